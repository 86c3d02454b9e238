16: release 3.0, one layout at two speed grades
===============================================

Release 3.0 takes release 2.3's metal change into the sources and adds a
125 MHz grade. The layout is built with ``clk`` at 8.0 ns and signed off at
10.0 ns against the specification's limits and at 8.0 ns against the
grade's own limits, which differ only in the period and the power goals
(*Halibut-DSC specification*, section "Speed grades and port budgets").

Roll-in
-------

The ring node's read strobe, the ``IGNORED`` flag of the register block,
the top bench's checks of it and the reference model's flag are now in the
sources, as release 2.3's patches held them. The flag clears synchronously
on the ring reset like the rest of the block, and ``REVISION`` reads 0x30.
The functional constraints hold every spare ``Q`` at 0 again, since no spare
is used. The sign-off's lock, design and bench checks passed on both tops
before anything else changed (the top's bench 16 of 16 runs).

The spare monitor now watches every spare flip-flop. A spare's clock gate
has its enable on ``scan_en``, so no spare is clocked in functional
operation and a tie-high ``D`` alone cannot show. Its planted fault enables
``spare_0_2``'s gate from the group's tie-high and puts
``spare_0_2_sdfrbpq_1_1``'s ``D`` on the same net, and ``make
check-spare-monitor`` finds it on 3.0's final netlist.

First placement at 8 ns
-----------------------

The first placement at 8 ns had release 2.3's RTL and flow settings, with
scan flip-flops, clock gates, 5% OCV and 0.3 ns of setup uncertainty. On a
copy of the placed partition repaired for setup (``flow/unit_report.tcl``
with ``UNIT_REPAIR``), with ideal clocks, the worst path of each unit was:

=============================== ========= ======================================================
unit                            slack     path
=============================== ========= ======================================================
``u_bank_stage.g_bank[0]``      -0.642    ``u_macro/A_DOUT[1]`` to ``read_word[1]``
``u_bank_stage.g_bank[2]``      -0.630    ``u_macro/A_DOUT[5]`` to ``read_word[5]``
``u_bank_stage.g_bank[1]``      -0.518    ``u_macro/A_DOUT[30]`` to ``read_word[30]``
``u_bank_stage.g_bank[3]``      -0.512    ``u_macro/A_DOUT[30]`` to ``read_word[30]``
``g_radial[1]``                 +0.038    ``tap_select_q[0]`` to ``positive_q[14]``
``g_radial[0]``                 +0.151    ``tap_select_q[1]`` to ``positive_q[15]``
``u_walker``                    +0.170    ``step_q[0]`` to ``sum_q[0][26]``
=============================== ========= ======================================================

The bank reads wait for the early branch, which the tree stage builds.
After the tree (release 2.3's branch, 0.7 ns against the registers that
drive each bank, and the 1.2 ns repair margin) the same units read:

=============================== ============= ==============
unit                            after tree    after the fixes
=============================== ============= ==============
``u_bank_stage.g_bank[0]``      -0.109        +0.156
``u_bank_stage.g_bank[2]``      -0.067        +0.190
``u_bank_stage.g_bank[1]``      -0.019        +0.279
``u_bank_stage.g_bank[3]``      -0.003        +0.305
``g_radial[2]``                 +0.081        +0.696
``u_walker``                    +0.120        +0.564
``u_lateral``                   +0.151        +0.508
=============================== ============= ==============

The top at 8 ns, after its tree on the first run, had no failing unit: the
pixel stream from ``pix_ready`` kept +0.156 ns, the pixel outputs +0.812 ns
and the pass-through's first stage +1.075 ns, so the top's RTL stays as it
is.

The fixes, each on its path:

* Radial filter (``tap_select_q`` to ``positive_q``): the first stage now
  registers the four products and the second stage adds them with the
  rounding, so the latency stays two cycles.
* Bank reads: the early branch aims at 0.8 ns ahead of the registers that
  capture the read data, not 0.7 ns ahead of those that drive the bank.
  That alone took the worst bank to -0.023 ns. The read registers then
  turned out to sit up to 300 um from their pins, along the bank's strip, so
  that a read bit passed a 0.26 ns buffer for the pin's load limit and, once
  the registers were moved, a pair of inverters that repair put on the net.
  ``flow/pin_registers.tcl`` moves each register in front of its pin after
  global placement, out of its region, and keeps the net from repair: the
  worst bank went from -0.191 to +0.223 ns.
* A repeater halfway along the far banks' branches (1.76 mm from the clock
  pin) was tried and took bank 0's lead from 0.707 to 0.661 ns, so it was
  left out.

The setup repair margins were derived again at 8 ns: 0.3 ns in the
partition, where run 15's worst path moved by 0.14 ns in all from the tree
to flat timing, and 0.4 ns at the top, under the row stores' +0.47 ns. The
margins of 1.2 and 2.3 ns would have had repair upsize paths that cannot
reach them.

A placed power estimate without a workload (input activity 0.1) gave
117 mW for the partition at 10 ns, which says nothing against the goal, so
the first reading against the 30 mW goal was the sign-off's workload power
of the first routed partition: 27.14 mW at 10 ns and 33.92 mW at 8 ns.

Clock structure
---------------

Each bank's lead over its read registers and its read slack at the slow
corner, 8.0 ns, on the final layout with its extraction:

====== ====== ==========
bank   lead   read slack
====== ====== ==========
0      0.699  +0.240
1      0.772  +0.316
2      0.687  +0.224
3      0.759  +0.306
====== ====== ==========

Banks 0 and 2, on the far west side, stay about 0.1 ns short of the aim.
Their branches start at the clock pin itself, 1.76 mm away, so no earlier
tap exists, and the repeater above cost lead. The row stores keep their
0.7 ns against their driving registers.

Every clock net above the leaf level takes the tree's double-spacing rule
(``-apply_ndr full``), the early branch's trunk nets included. Coupling on
the trunks, from the typical-corner SPEF, against release 2.3
(``scripts/checks/trunk_coupling.py``):

=========================================== =========== =========== =========== ===========
                                            2.3         3.0         2.3 top     3.0 top
                                            partition   partition
=========================================== =========== =========== =========== ===========
trunk nets                                  166         140         333         268
trunks with the rule                        13          140         328         268
trunk coupling to signal nets, fF           942.0       734.0       2,201.2     2,496.0
the same a mm of trunk, fF                  29.3        22.0        31.6        32.8
largest pair, fF                            14.62       12.43       73.53       25.86
ruled wire pairs closer than the rule       0           0           29          0
=========================================== =========== =========== =========== ===========

The partition's coupling a millimetre falls by a quarter. The top already
had the rule on 328 of its 333 trunks in release 2.2, and its new layout
couples about as much a millimetre. The 29 close pairs of release 2.3 are
its metal change: the scratch-session routing held every other net as
special wiring, from which the router keeps only the default spacing.
``flow/eco/route_changed.tcl`` now keeps ruled nets as routed nets under
dont_touch. ``make check-trunk-rule`` reroutes six signal nets beside ruled
trunks in a scratch session on a copy of the routed partition: before the
change three came within 0.275 to 0.280 um of a trunk (rule 0.56 um on
Metal2 and Metal4, 0.44 um on Metal3 and Metal5), after it the closest is
0.755 um, and release 2.3's own 46 nets, routed again on its inputs, keep
0.595 um.

Every mode's constraints limit the clock slew to 0.5 ns, and ``make
check-clocks`` reads it at every pin of each tree, for each level, corner
and mode. The worst pins on the first routed layout were 0.245 ns in the
partition (behind a packer clock gate) and 0.332 ns at the top (the
``ring_clk`` root buffer, 1.7 mm from its pin), both at the slow corner.

Pass-through and flat hold
--------------------------

The stages stay a third and two thirds of the way up the spine. At 8 ns the
input segment has 2.7 ns inside and the output segment 3.2 ns, and with
those heights they kept +1.20 and +1.22 ns on the first routed top. On the
final top, with the layout's own extraction and with the sign-off's
(``halibut_125``, ``sta.tsv`` of the slow and fast corners):

============================ =========== ========== ======================= =====================
segment                      setup, 8 ns hold, fast sign-off setup, 8 ns    sign-off hold, fast
============================ =========== ========== ======================= =====================
``pt_in`` to the first stage +1.004      +0.124     +0.818 (``pt_in[51]``)  +0.119 (``pt_in[0]``)
first stage to second        +5.318      +0.302     --                      --
second stage to ``pt_out``   +1.291      +0.310     +1.165 (``pt_out[62]``) --
============================ =========== ========== ======================= =====================

Two changes of the top's repair moved the flat hold on ``pt_in``. At 8 ns
the top's repair after the tree sized ``spare_2_5_sdfrbpq_1_1`` up to drive
2 for its long scan connection, which the spare check refuses, so the spare
flip-flops are now dont_touch before that repair and it buffers such nets
instead. With that, the flat hold fell to +0.015 ns (``pt_in[29]``). Flat
timing counts the input's budget from the mean arrival over every register,
about 60 ps before the top's own mean, and the first stage is clocked about
0.19 ns after it. The layout now repairs the input's hold against a minimum
input delay of -0.1 ns, which the sign-off does not read, and flat hold is
+0.054 ns on ``pt_in[0]``.

Results
-------

The figures are those of the working build of commit 67b17b9, whose whole
runs wrote ``runs/signoff.csv`` (``make signoff-whole-both
SIGNOFF_FLAGS=--record``, the partitions side by side with 7 threads each
and then the tops)::

    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS converter_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS halibut_125: 30 passed; not applicable: frozen, rebuilt, faults, record

The 125 MHz runs read the grade's own design descriptions, whose ``clk`` is
8.0 ns, so the benches, the workload and the reset runs go at that period,
where the core reset is 25 cycles. From the grade's logs::

    converter_125  PASS  power        3 of 3 items passed
                         note: activity is counted from 133752 to 299560 ns of the run's 299560
    halibut_125    PASS  power        4 of 4 items passed
                         note: each converter counts with the 33.71 mW of its own run
    halibut_125    PASS  levels       1 of 1 items passed

Every check of our own passed: the cell check, both floorplan checks, scan
shift through 21 chains, the four-state reset run, hold buffers (1.61% of
the partition's cell area and 1.91% of the top's), TopMetal2 spacing, the
strict antenna check, the spare cells at both levels (``REVISION`` 0x30),
the spare monitor with its planted fault, and at each grade flat timing,
the clock check and spare power.

==================================== ================ ================ ================
figure                               run 15 (10 ns)   run 16, 10 ns    run 16, 8 ns
==================================== ================ ================ ================
partition ``func`` setup             +1.272           +1.221           +0.223
top ``func`` setup                   +2.474           +2.597           +0.597
flat ``func`` setup                  +1.157           +2.106           +0.106
partition ``shift`` setup            +2.878           +2.174           +2.174
top ``shift`` setup                  +2.553           +3.285           +3.285
flat ``shift`` setup                 +1.913           +1.641           +1.641
partition hold                       +0.063           +0.077           +0.077
top hold                             +0.092           +0.119           +0.119
flat hold                            +0.019           +0.054           +0.054
partition power, mW                  26.74            26.97            33.71
whole design power, mW               128.48           128.97           161.16
spare power, partition and top       0.38%, 0.39%     0.31%, 0.34%     0.31%, 0.34%
IR drop, partition and top           0.094%, 0.116%   0.107%, 0.136%   0.134%, 0.170%
hold buffers, partition and top      1.68%, 1.12%     1.61%, 1.91%     the same
cells at synthesis                   18,482, 12,322   18,581, 12,329   the same
==================================== ================ ================ ================

Setup and hold are from the sign-off's reports (slow corner for setup, fast
for hold) and from flat timing (``make check-flat-timing``); run 15's
partition and cell figures are release 2.2's, which release 2.3 kept. The
power goals hold at both grades (30.0 and 140.0 mW at 100 MHz, 37.5 and
175.0 mW at 125 MHz).

Three margins at 10 ns are under run 15's. The partition's functional
setup is now on the port ``acc_valid`` into the access port's clock gate,
within the 3.0 ns that the partition keeps of the period: repair works to
0.3 ns now, not 1.2 ns, and the radial filter, which set run 15's figure,
keeps far more with its products registered. The partition's and the flat
shift setup are on ``rst_n`` into ``g_radial[2].u_radial.product_c1_q[12]``,
one of the new product registers at the far end of the reset tree, which
``rst_n`` drives directly in shift.

Export and CI
-------------

An export of 67b17b9 without history (``git archive`` into a fresh folder,
a fresh build folder, the lock beside it) ran ``make release
SIGNOFF_ALONE_CORES=7`` and, once its layout was built, ``make release-125
SIGNOFF_ALONE_CORES=7`` beside it. ``make release`` took 89 minutes and
``make release-125`` 64; both exited 0. The export's final DEF, GDS, SPEF and
Liberty of both levels were byte-equal to the working build's::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS converter_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS halibut_125: 31 passed; not applicable: frozen, rebuilt, faults

The same four verdicts came under ``--release``. Every own check passed, at
10.0 ns in ``make release`` and at 8.0 ns in ``make release-125``, and
``make check-release-3.0`` found the export's hand-off equal to
``runs/release-3.0-handoff.sha256`` (36 files).

A second export, of c09fd52, which differs from 67b17b9 in documents and in
the extra-rules target alone, ran the same two targets the same way: ``make
release`` in 95 minutes and ``make release-125`` in 69, both exiting 0, with
the same eight verdicts, every own check passing and a hand-off equal to the
record (36 files).

CI (``.ci/run`` with an empty ``HOME``) passed its 12 steps in 11 minutes on
a clean clone of 67b17b9, ``--early`` at both grades included, and in 12
minutes on one of c09fd52.

The top's GDS passed the kit's extra DRC rules in a run of its own (``make
signoff-extra-rules``, 1,703 s). That target had stopped at its own guard in
67b17b9, since the switch moved to the configuration's shared part, and was
mended in 783cb37; ``make release`` does not run it.

What was not done or stays open
-------------------------------

* The far banks' leads, 0.699 and 0.687 ns, are short of the 0.8 ns aim
  (section "Clock structure").
* The layout's minimum input delay of -0.1 ns on ``pt_in`` is a repair
  margin that the sign-off does not read; the flat hold of +0.054 ns rests
  on it.
* The top's trunk coupling a millimetre did not fall, since its trunks had
  the rule before.
* The placed power was read only without a workload, which is not
  comparable with the goal.
* No violation was left after routing, so no ECO stage ran on the routed
  databases.
* The sign-off's ``rtl`` check left 132 compare points of the partition,
  the radial filter's product registers, to random cycles; our equivalence
  check proved the synthesized partition in full.
* Density, metal fill and capture cycles stay unchecked.

14: release 2.2, clock-gated spare flip-flops and the reset tree
================================================================

Release 2.1 signs off with the command at both levels, but its top's spare
cells took 1.20% of the top's own power against the specification's bound of
under 1%. A spare flip-flop that is clocked on every edge pays for its clock
pin and for its share of a leaf, however the tree is drawn, and run 13's
three layouts of that tree could not bring it under. Release 2.2 gives each
spare group a scan clock gate that clocks the group's two flip-flops in
shift only, and reads ``REVISION`` as 0x22 (*Halibut-DSC specification*,
sections "Spare cells" and "Revision set in metal"). It also finds why the
partition's shift setup on ``rst_n`` fell from +2.673 to +1.292 ns in release
2.1 and fixes it at the reset tree. Function, ports, cycles, clocks, outlines
and pins are release 2.1's. Both levels were laid out again.

Spare clock gate
----------------

Each group gets one ``sg13g2_slgcp_1``, ``spare_<column>_<row>_slgcp_1_0``,
placed with the group. Its ``CLK`` is on the clock of the domain around the
group, its ``GCLK`` clocks the group's two flip-flops and nothing else, and
it carries no dont_touch flag, so the tree builder balances it like the
design's own gates. The tie slots are now assigned by polarity: 15 gate
inputs on the tie-highs and 13 gate inputs and both ``D`` pins on the
tie-lows, so every group keeps a free tie-high slot for a change that turns
its flip-flops on.

============================ ================= =================
figure                       release 2.1       release 2.2
============================ ================= =================
group                        21 cells,         22 cells,
                             323.0 um2         353.8 um2
partition, 21 groups         6,782 um2         7,430 um2 (+647.7)
top, 18 groups and 8         5,872 um2         6,427 um2 (+555.2)
revision partners
tie-high loads a group       16 (no slot free) 15 (one free)
============================ ================= =================

The first layout had ``GATE`` on a tie-low, as planned. Its whole sign-off
failed the ``constrained`` check at both levels::

    fail endpoints/func: 20 endpoints are unconstrained: g_radial[0].u_radial.sample_phase_q[1]$_DFF_PP0_/SCD, ...
    fail endpoints/shift: 20 endpoints are unconstrained: g_radial[0].u_radial.sample_phase_q[1]$_DFF_PP0_/SCD, ...

These are the scan inputs that follow a spare flip-flop in a chain (14 at
the top). In shift the sign-off's timer took the gate's output as a constant
0 although ``SCE`` is high there: loaded as its shift run loads it, it gave
``GCLK`` the logic value 0 with ``GATE`` at 0 and ``SCE`` at 1, and no clock
reached the spare flip-flops. The layout's timer gave ``GCLK`` no constant and
timed the same paths, at +39.0 ns setup. With ``GATE`` on ``scan_en`` beside
``SCE`` the function is the same (the latch takes ``GATE`` or ``SCE``), and
the sign-off's timer clocks the spares in shift. In functional mode the
spares are reset and then see no clock edge, so the sign-off constraints of
both levels hold the spare flip-flops' outputs at 0 by case analysis (under
``SIGNOFF_MODE`` only, next to ``scan_en``'s). The scan inputs after them are
then idle there, like every other scan input with ``scan_en`` low. A
``--only constrained`` run with the case analysis and ``GATE`` still tied low
passed the functional mode and failed shift alone, which separates the two
causes. The released layout has ``GATE`` on ``scan_en`` and passes both.

At the top the first vote for a group's clock counted only flip-flops with a
reset. Most of the ring's registers have none, so ``spare_1_2``, beside them,
went on ``clk`` while 12 of its 16 nearest flip-flops are on ``ring_clk``.
The spare check's new domain rule found it. The vote now counts every scan
flip-flop and picks the reset among those that have one, so ``spare_0_2``
and ``spare_1_2`` are on ``ring_clk`` and the ring reset.

The spare clock step moves the gates' ``CLK`` to other registers' ungated
leaves with room, within 150 um or nearer than the buffer that drives the
gate, takes out branches that serve spare gates alone and removes a buffer
that the tree builder put on a gate's ``GCLK`` (it did so once, on
``spare_6_1``, in an early layout, and the spare check failed on it). In the
released layout it moved 13 of 21 gates in the partition and 10 of 18 at the
top, and took out one buffer at each level. Where no register's leaf is near,
as in the west third of the partition's band, a gate stays on the net that
the tree builder chose, up to 496 um from its buffer.

``make test-checks`` shows the spare check fail on the two new faulty
layouts, beside release 2.1's three::

    ok   spares_gate_high failed as expected
    ok   spares_flop_ungated failed as expected

Spare power
-----------

``make check-spare-power`` sums the ``spare_`` cells and, for each clock buffer
above a spare clock gate, its power times the share of the sinks below it
that are spares:

=========== ============================== ==============================
level       release 2.1 (run 13)           release 2.2 (run 14)
=========== ============================== ==============================
partition   0.1894 + 0.0625 = 0.2518 mW,   0.0405 + 0.0609 = 0.1013 mW,
            0.94% of 26.882 mW             0.38% of 26.736 mW
top         0.1467 + 0.1148 = 0.2615 mW,   0.0247 + 0.0584 = 0.0831 mW,
            1.20% of 21.770 mW             0.39% of 21.528 mW
=========== ============================== ==============================

The spares' own power fell to a fifth (0.1894 to 0.0405 mW in the
partition), since the flip-flops' clock pins see no edges and 21 gate clock
pins of about 0.0073 pJ an edge replace 42 flip-flop clock pins of about
0.0107 pJ. The tree's share depends on where the gates hang. The first
layout, with the gates where the tree
builder put them and the old domain vote, gave 0.49% and 0.64%.

Power by group at the typical corner over the workload, in mW (the top's own
cells are the top's run less four times the partition's):

=========================== =========== =========== ===========
group                       release 2.0 release 2.1 release 2.2
=========================== =========== =========== ===========
partition, banks            9.36        9.36        9.36
partition, sequential       9.03        9.22        9.05
partition, clock            3.11        3.50        3.47
partition, combinational    4.83        4.80        4.86
partition, total            26.32       26.88       26.74
partition's spares          --          0.25        0.10
top's own cells             21.17       21.77       21.53
top's spares                --          0.26        0.08
whole design                126.44      129.30      128.47
=========================== =========== =========== ===========

Hold at the spare scan inputs
-----------------------------

The spare flip-flops are clocked one gate delay after the leaf that drives
their gate. At the slow corner their clock arrives 0.14 to 0.22 ns after the
mean of the registers within 100 um in the partition, and between 0.15 ns
before and 0.28 ns after it at the top, where some gates hang on early
nets of the tree. Their scan inputs, fed by the neighbour in
the chain, are therefore the hold case to read. The final stage of the
layout now reports it (``spare_scan_hold_ns`` in the flow's final report), and
a reading of the final databases with their parasitics in shift at the fast
corner gives:

=========== ===================== =====================
level       release 2.1           release 2.2
=========== ===================== =====================
partition   +0.154 ns, 9 hold     +0.155 ns, 23 hold
            buffers in front      buffers in front
top         +0.138 ns, 6          +0.140 ns, 14
=========== ===================== =====================

The hold repair added 14 and 8 buffers there. The worst setup at those
inputs is over 38 ns of the 40 ns shift period at both levels.

Reset tree
----------

The partition's synchronized reset reaches 2,326 registers and, since
release 2.1, the 42 spare flip-flops. Placement gives it a tree of
``sg13g2_buf_4`` in three levels, 584 buffers clustered eight to a sink by
place. In shift ``rst_n`` drives the tree directly through the synchronizer's
bypass, and its recovery checks against the top's bound set the partition's
shift setup. The worst such path of each release at sign-off, slow corner:

======================================= ========== ========== ==========
part of the path                        2.0        2.1        2.2
======================================= ========== ========== ==========
clock reference in the input delay      1.446      1.339      1.348
``rst_n`` to the bypass mux output      0.319      0.328      0.307
mux output to ``RESET_B``, repeaters    3.260, 21  4.739, 20  3.171, 20
slack                                   +2.673     +1.292     +2.878
======================================= ========== ========== ==========

In release 2.0 every repeater on the path is a light stage of 0.09 to 0.18 ns
but three. In release 2.1 the first nine repeaters take 1.475 ns, as in 2.0,
and then nine leaf buffers of the tree follow in series
(``reset_0_buffer_0_441`` to ``reset_0_buffer_0_326``), each a ``buf_1`` or
``buf_2`` driving five to eight flip-flops and the next leaf, 31 to 48 fF and
0.29 to 0.41 ns each, 3.0 ns in all, while the path wanders between y = 438
and 948 um.

The hold repair did not make these chains. The worst removal check into the
tree before any repair (the clock tree stage run without its repair, fast
corner) has +0.704 ns in release 2.0 and +0.565 ns in release 2.1, more than
0.4 ns above either hold margin, and no hold buffer sits on the tree in
either release. Repair split on release 2.1's database: hold repair alone
leaves the tree as placed, and setup repair alone reshapes it from 584 to
373 tree buffers, up to 24 deep, at a hold margin of 0.10 ns as at 0.14 ns.
The cause was the spares' place in the clustering. The groups of grid
columns 0 and 1 stand in rows with no logic, so the clustering put groups of
both columns on shared leaves, one of them ``reset_0_tree_0_33`` with four
spares and one register across 364 um. The setup repair after the clock
tree, which sees about 5 ns of recovery slack in functional mode and not the
shift bound, then took out 216 of the tree's 584 buffers and strung 207 of
the remaining leaves behind others. Tying off only the four spares of that
leaf kept the tree whole.

``flow/scan_stitch.tcl`` now builds the tree over the registers alone and
hangs each spare flip-flop on the nearest leaf with room. Repeaters between
the bypass mux and the ``RESET_B`` pins, and the tree's own buffers among
them, by stage:

=========== ================= ================= =================
release     placed            after the clock   final
                              tree
=========== ================= ================= =================
2.0         712 (584)         --                727 (584)
2.1         717 (584)         485 (368)         520 (368)
2.2         721 (584)         733 (584)         733 (584)
=========== ================= ================= =================

The partition's shift setup is back to +2.878 ns, above release 2.0's. The
release 2.1 record put the fall down to the hold repair and its margin, which
was wrong. Some leaves still hold one or two spares spread over up to 363
um, and the repair keeps the tree. No check of ours bounds the tree's
buffer count after the clock tree, so a later change to the clustering could
start the same reshaping again.

Results
-------

The figures are those of the working build of commit 89a6f64, whose whole
runs wrote ``runs/signoff.csv`` (``make signoff-whole
SIGNOFF_FLAGS=--record``)::

    figures: ... power_mw=26.736 period_ns=10 setup_slack_ns=1.2723 hold_slack_ns=0.063302
    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=128.47 period_ns=10 setup_slack_ns=2.4745 hold_slack_ns=0.091619
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record

Every check of our own passed on the same build (``make own-checks``)::

    check-spares: PASS converter, 21 groups on a 7x3 grid, 20654 cells within 200 um of a group (largest 187.4 um)
    check-spares: PASS halibut, 18 groups on a 3x6 grid, revision 0x22 in 8 tie cells with partners,
      15348 cells within 350 um of a group (largest 324.7 um)
    check-spare-power: PASS converter, 462 spare cells: own 0.0405 mW, clock tree share 0.0609 mW
      over 21 buffers, together 0.1013 mW of 26.736 mW (0.38%), under 1%
    check-spare-power: PASS halibut, 404 spare cells: own 0.0247 mW, clock tree share 0.0584 mW
      over 34 buffers, together 0.0831 mW of 21.528 mW (0.39%), under 1%

The scan check shifts every chain of the top, partitions included, through
the final netlists, and so through every spare flip-flop behind its gate
(``check-scan: PASS, 21 chains of halibut``).

======================================= ================== ==================
figure                                  release 2.1        release 2.2
======================================= ================== ==================
partition setup ``func`` / ``shift``    +1.311 / +1.292    +1.272 / +2.878
partition hold, fast                    +0.073             +0.063
top setup ``func`` / ``shift``, slow    +2.678 / +1.914    +2.474 / +2.572
top hold, fast                          +0.099             +0.092
flat setup ``func`` / ``shift``, hold   +1.233 / +0.230,   +1.157 / +1.913,
                                        +0.045             +0.019
placed cells, partition / top           23,557 / 20,091    23,603 / 20,912
cell area, partition / top (um2)        351,877 / 461,623  353,469 / 469,489
hold buffers, partition / top           1.86% / 1.03%      1.68% / 1.12%
IR drop ``VDD``, partition + top        0.0648% + 0.1164%  0.0942% + 0.1107%
IR drop ``VSS``, partition + top        0.0545% + 0.1112%  0.0508% + 0.1157%
port registers' arrival, partition/top  0.091 / 0.093 ns   0.078 / 0.083 ns
clock slew, partition / top (typical)   --                 72.0 / 87.7 ps
routing overflow, router markers        0, 0               0, 0
======================================= ================== ==================

The partition's shift setup is the reset tree's (section Reset tree). Its
functional setup, inside the radial filter, sits above the repair margin of
1.2 ns, and its hold is a write data register of the access port into bank
3, as in release 2.0 (+0.063 ns). The top's worst functional setup is now the
read of row store 0 into the pixel stream's buffer (+2.474 ns, the store's
5.44 ns access from its early clock branch), above the top's repair margin
of 2.3 ns, and the next four paths are reads of the same store. The top's hold and the
flat hold are on the pass-through input ``pt_in[26]`` into its first stage.
Flat timing counts its budget from the mean clock arrival over every
register, partitions included, 0.934 ns at the fast corner, while the first
stage's clock arrives at 1.126 ns, so the flat run gives +0.030 ns
(functional) and +0.019 ns (shift) where the top's own run gives +0.092 ns.
These margins are under release 2.1's. None is negative, and none was
chased further in this run.

Routing demand around the groups, from RUDY maps of the placed levels
(``scripts/rudy_map.tcl`` in openroad, then
``scripts/congestion_near_spares.py``, bins within 50 um of each group's
centre), against release 2.1's placed levels (run 13):

=========== ============================ ============================
level       mean RUDY near the groups    highest bin near a group
=========== ============================ ============================
converter   12.3% before, 12.5% after    58.5% before, 60.1% after, at
                                         ``spare_4_1``
halibut     24.4% before, 24.6% after    94.3% before, 95.3% after, at
                                         ``spare_0_0`` beside a row store
=========== ============================ ============================

The highest bin near a group rose by at most 6.3 points in the partition
(``spare_1_0``) and 5.6 points at the top (``spare_1_4``). Global routing had
no overflow at either level.

DRC with the kit's extra rules
------------------------------

Whole and release runs of the top leave the kit's extra rules out, so the
top's final GDS was checked once with them as well, by ``make
signoff-extra-rules``. Its log, and the deck item of its ``report.json``::

    PASS  drc          3 of 3 items passed, 1463 s
            note: black boxes, not checked inside: converter (passed in build/signoff/converter/report.json)
    deck: ran 862 KLayout rules; markers in .../halibut.extra_rules/drc

None of the deck's nine reports holds a marker (run 13: 862 rules, no
marker, 1,582 s). The partition's whole run checks its own GDS with the
extra rules.

Release
-------

An export of commit 2548f75 without history (``git archive`` into a fresh
folder, with a fresh build folder) ran ``make release`` in 71 minutes. It
rebuilt the routed DEF, netlist, SPEF, database, LEF and GDS of both levels
byte for byte equal to the working build's, and gave::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults

in the whole runs, and the same under ``--release``. At the release the
partition's own bench caught 27 of 30 mutants and 19 of 20 in control logic
(the word hold's extra bench does not count there, as in release 2.1), and
the top's 26 and 16. Every check of our own passed, the spare power
check included, with the figures of the working build. Its hand-off equals
the working build's file for file, the two GDS files included (34 files,
``runs/release-2.2-handoff.sha256``). CI (``.ci/run`` with an empty ``HOME``)
passed its 11 steps in 13 minutes on a clean clone of commit fda6000, and
in 14 minutes on one of a9891bf, which differ from 2548f75 only in
documents.

What was not done or not checked
--------------------------------

* Partition functional setup (+1.272 ns) and hold (+0.063 ns), the top's
  functional setup (+2.474 ns) and hold (+0.092 ns), and the flat functional
  setup (+1.157 ns) and hold (+0.019 ns) are under release 2.1's margins, for
  the reasons in section Results. Every slack is positive. The flat hold is
  the thinnest margin of the design.
* ``GATE`` of the spare clock gates is on ``scan_en``, not on a tie-low as
  planned, because of how the sign-off's timer evaluates the gate (section
  Spare clock gate). The functional case analysis on the spare flip-flops'
  outputs rests on what the spare check holds (``GATE`` and ``SCE`` on
  ``scan_en``, ``D`` on a tie-low, ``RESET_B`` on a driven net that is not a
  tie) and on the reset that starts functional operation. No testbench
  asserts it.
* The spare power check shares a buffer's power by the sinks below it, not
  by wire, so a spare gate hung on a trunk net far from its buffer (up to
  496 um in the partition's west third) counts for little of that wire.
* Nothing bounds the reset tree's buffer count after the clock tree, so a
  change of the clustering could let the repair reshape the tree again.
* Density and fill, and capture cycles in scan, remain unchecked, as before.

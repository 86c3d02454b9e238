13: release 2.1, spare cells and a revision set in metal
=======================================================

Release 2.0 has no spare cells in its base layers, so any change after the
masks are ordered needs every layer again, and ``REVISION`` reads 0x11 like
release 1.1. Release 2.1 adds groups of spare cells at both levels and takes
each bit of ``REVISION`` from a tie cell of its own, with a partner of the
other polarity beside it, so that a change in the metal layers alone can
use the spares and set a new value (*Halibut-DSC specification*, sections
"Spare cells" and "Revision set in metal"). It reads 0x21. Function, ports,
cycles and clock are release 2.0's, and both levels were laid out again.

Spares
------

A group is 21 cells, 323.0 um2: the 19 cells of the plan and a second pair of
tie cells. The gates and flip-flops tie 30 inputs, and the cells' fanout
limit of 8, which the sign-off's electrical check applies to tie nets too,
needs four tie cells for them. The partition has 21 groups on a 7 by 3 grid
over its band, the top 18 on a 3 by 6 grid over its spine:

============================ ================= =================
figure                       partition         top
============================ ================= =================
groups, cells                21, 441           18, 378 and 8
                                               revision partners
gates, flip-flops, diodes,   273, 42, 42, 84   234, 36, 36, 72
tie cells
spare area (um2)             6,783             5,872
reach fixed / measured       200 / 188.3 um    350 / 325.6 um
cells measured for reach     21,688            15,963
starting utilization         53.10%, 53.36%   (held die)
                             with the spares
============================ ================= =================

The first layout moved a group that a macro displaced to the nearest free
rows. At the top that took the middle column's end groups past the row
stores to y = 215 and 3,039 um, among port buffers only, and the detailed
placer pushed the corner groups out of the blockages beside the stores to
y = 227 and 3,030 um. The spine's reset, scan-enable and clock nets then
reached out to them: the top's repair in shift started at +0.321 ns against
its 1.5 ns target, inserted 78 buffers, 40 of them in a chain on
``ring_rst_n``, and the top's functional setup in the flow's report fell from
+2.78 to +1.24 ns. The groups are now placed clear of blockages and move
toward the middle of the area, to y = 366.66 and 2,887.92 um, and the repair
in shift then started at +1.028 ns and inserted nothing. In the partition
the groups of the middle grid row fell in the placement region of the
lateral filter and packer, whose fence pushed them out by 150 um. They now
join that region.

At the top the floorplan's tie repair would have replaced the revision's tie
cells. They are kept dont_touch from the start of the floorplan, and each
gets its partner after global placement. The detailed placer moved six of
the first partners one row away or 5.76 um along, so the eight pairs now
stand FIRM in one row at y = 1,557.36 um. ``make check-spares`` passes on both
levels. ``make test-checks`` shows it fail on the three faulty layouts::

    ok   spares_no_group failed as expected
    ok   spares_open_input failed as expected
    ok   spares_no_partner failed as expected

Spare power
-----------

The spare flip-flops are clocked, so the spares draw power through them and
through the clock tree that serves them. ``scripts/spare_power.py`` sums the
``spare_`` cells from the sign-off's ``power/instances.tsv`` and, for each
clock buffer above a spare flip-flop, the buffer's power times the share of
the registers below it that are spares.

================================== ============ ============ ==============
spare flip-flops' clock            partition    top          hold buffers
================================== ============ ============ ==============
the tree as built                  1.13%        --           498, --
leaves that serve spares alone     0.88%        1.37%        875, 1,042
taken out, one level
moved to other registers' leaves   0.94%        1.20%        874, 644
within 150 um, then branches that
serve spares alone taken out
(released)
off the tree while it is built,    0.92%        1.14%        1,044, 1,589
then hung on the nearest net of it
================================== ============ ============ ==============

The first row is the first layout, with hold repaired to 0.1 ns, and its top
was not measured. The other rows repair hold to 0.14 ns in the partition and
0.13 ns at the top. The tree builder gave groups far from other registers
leaves and branches of their own, up to a leaf buffer of 16 uW for four
spare flip-flops. Taking the flip-flops off the tree and hanging each on the
nearest net of the finished tree gave the lowest figure, but spares on a
branch are clocked earlier than the registers around them, and hold repair
then padded their scan outputs with 945 more buffers at the top. The released layout
moves each spare flip-flop to the nearest leaf of other registers within
150 um that has room, and takes out what then serves spares alone. In the
partition that is 0.06 points above taking out the spare-only leaves alone,
and at the top 0.17 points below.

The partition's spares take 0.94% of its power. The top's take 1.20%: its 36
flip-flops draw 0.147 mW (0.67%) themselves, and the top's ungated
registers carry 2.0 uW of tree power each on average, so even at that
average the spares would take 1.0%. The top's figure stands in
``signoff/pending``.

Timing
------

The partition's worst hold at sign-off came out at +0.049 ns with the hold
repaired to 0.1 ns, on ``cfg_radial_scale`` into the walker's gated
registers: the layout times the ports from a register at the mean clock
arrival as it sees it, the sign-off from its own, and the two differ by a few
tens of picoseconds. At 0.12 ns it was +0.060 ns and at 0.14 ns +0.073 ns,
which is kept. The partition's shift setup, from ``rst_n`` through its reset
tree, is +1.292 ns of its 40 ns period against +2.673 ns in release 2.0. The
tree's buffers, made as ``sg13g2_buf_4`` in three levels, come out of repair
as chains of up to 20 buffers, most of them ``buf_1`` and ``buf_2``, as they
did in release 2.0 (up to 21).

At the top the hold repair aims at 0.13 ns (0.11 ns in release 2.0), where
0.11 ns left +0.083 ns inside the segment queues. A trial at 0.15 ns added
764 hold buffers, left the flow's final hold at +0.096 ns and took the flat
hold to +0.038 ns, so it was not kept.

The top's worst functional setup path is the pixel port's output
``pix_data[24]`` at +2.678 ns, with the ``pix_ready`` paths into the pixel
stream's buffer within 0.07 ns of it. Both are port budgets, counted from the
mean clock arrival at the top's registers, and they move with where the tree
puts the pixel stream's gated registers against that mean (+2.742 ns in
release 2.0, +2.53 to +2.69 ns over the layouts of this run). The flat hold
is +0.045 ns on the pass-through input ``pt_in[52]`` into its first stage. Flat
timing counts that input's budget from the mean arrival over every register,
the partitions' included, which lies 0.06 ns before the top's own mean, and
the top's run gives the same path +0.099 ns.

Setup repair on the top's global route took out the buffers of two beam
port inputs, and the sign-off's electrical check failed
(``port_buffers: 2 ports meet logic with no buffer or pad between:
beam_data[4], beam_valid``). Holding the flow's port buffers dont_touch kept
them at their first size, and ``ring_rst_n`` in shift then missed by 0.70 ns.
``flow/port_buffers.tcl`` now puts a buffer back at each such port after the
repair, on the same global route (``beam_valid`` in the released layout).

Results
-------

The figures are those of the working build of commit a062ad4, whose whole
runs wrote ``runs/signoff.csv`` (``make signoff-whole
SIGNOFF_FLAGS=--record``)::

    figures: ... power_mw=26.882 period_ns=10 setup_slack_ns=1.2917 hold_slack_ns=0.072631
    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=129.3 period_ns=10 setup_slack_ns=1.9143 hold_slack_ns=0.099425
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record

The sign-off's equivalence of the final netlists with the synthesized ones
passed at both levels with the spares in (6 of 6 items each). It proves
every output and every register of the synthesized netlist (4,852 at the
top), and the spare flip-flops, which have no counterpart there, are not
compared. CI's proof of the placed partition, spares included, against its
RTL (``lec-placed``) passed too. Every check of our own passed but the top's spare power::

    check-spare-power: PASS converter, 441 spare cells: own 0.1894 mW, clock tree share 0.0625 mW
      over 36 buffers, together 0.2518 mW of 26.882 mW (0.94%), under 1%
    check-spare-power: FAIL halibut, 386 spare cells: own 0.1467 mW, clock tree share 0.1148 mW
      over 52 buffers, together 0.2615 mW of 21.770 mW (1.20%), not under 1%

Power at the typical corner over the workload, in mW (the top's own cells
are the top's run less four times the partition's):

=========================== =========== ===========
group                       release 2.0 release 2.1
=========================== =========== ===========
partition, banks            9.36        9.36
partition, sequential       9.03        9.22
partition, clock            3.11        3.50
partition, combinational    4.83        4.80
partition, total            26.32       26.88
partition's spares          --          0.25
top's own cells             21.17       21.77
top's spares                --          0.26
whole design                126.44      129.30
=========================== =========== ===========

The partition's clock tree grew by 0.39 mW, of which the spares' share is
0.06 mW. The rest follows a new tree over the spares and a partition clock
that now arrives 0.10 ns earlier (1.275 against 1.377 ns at the slow
corner). Neither difference measures the spares, since a layout alone moved
the top's own power by 1% between releases 1.1 and 2.0.

======================================= ================== ==================
figure                                  release 2.0        release 2.1
======================================= ================== ==================
partition setup ``func`` / ``shift``    +1.193 / +2.673    +1.311 / +1.292
partition hold, fast                    +0.063             +0.073
top setup ``func`` / ``shift``, slow    +2.742 / +3.410    +2.678 / +1.914
top hold, fast                          +0.092             +0.099
flat setup ``func`` / ``shift``, hold   +1.090 / +1.871,   +1.233 / +0.230,
                                        +0.058             +0.045
cells at synthesis, partition / top     18,482 / 12,302    18,482 / 12,322
logic cells, all levels (sign-off)      84,143             84,140
placed cells, partition / top           22,803 / 19,844    23,557 / 20,091
cell area, partition / top (um2)        342,591 / 458,943  351,877 / 461,623
hold buffers, partition / top           1.07% / 0.72%      1.86% / 1.03%
IR drop ``VDD``, partition + top        0.0595% + 0.1120%  0.0648% + 0.1164%
IR drop ``VSS``, partition + top        0.0572% + 0.1140%  0.0545% + 0.1112%
port registers' arrival, partition/top  0.077 / 0.090 ns   0.091 / 0.093 ns
routing overflow, router markers        0, 0               0, 0
======================================= ================== ==================

The top's worst functional setup path is the pixel port's output
``pix_data[24]`` (+2.678 ns), and its ``pix_ready`` paths into the pixel
stream's buffer follow within 0.07 ns, as in release 2.0. The partition's
worst hold is a write data register of the access port into bank 3
(+0.073 ns). The sign-off's count of logic cells over all levels comes from
the synthesized netlists without buffers and ties, so the spares do not
appear in it. The placed cells without fill grew by 754 in the partition,
with 441 spares and 382 more hold buffers but fewer other repair buffers,
and by 247 at the top, with 386 spares and 190 more hold buffers.

Routing demand around the groups, from RUDY maps of the placed levels
(``scripts/rudy_map.tcl`` in openroad, then
``scripts/congestion_near_spares.py``, bins within 50 um of each group's
centre), against release 2.0's placed levels (run 12):

=========== ============================ ============================
level       mean RUDY near the groups    highest bin near a group
=========== ============================ ============================
converter   12.0% before, 12.4% after    58.5% both, at ``spare_4_1``
halibut     24.5% before, 24.2% after    94.8% before, 94.3% after, at
                                         ``spare_0_0`` beside a row store
=========== ============================ ============================

The highest bin near a group rose by at most 7.5 points in the partition
(``spare_0_0``, to 26.4% in the empty west third of the band) and by at most
3.7 points at the top (``spare_2_2``, to 46.7%). Global routing had no
overflow at either level in either release.

DRC with the kit's extra rules
------------------------------

Whole and release runs of the top leave the kit's extra rules out, so the
top's final GDS was checked once with them as well, by ``make
signoff-extra-rules`` (the drc check alone, in ``build/signoff/halibut.extra_rules``)::

    PASS  drc          3 of 3 items passed, 1582 s
            note: black boxes, not checked inside: converter (passed in build/signoff/converter/report.json)
    deck pass ran 862 KLayout rules; markers in .../halibut.extra_rules/drc

No report of the deck holds a marker. A trial run of the same kind on release
2.0's top GDS (1,630 s) had found two ``M4.d`` markers (Metal4 under 0.144
um2) at partition pins, where the via stacks from Metal3 to Metal5 land at
the partition's edge. That run counted none of them (``drc_violations`` 0),
and they lie inside the partition's outline, which it takes as a black box
and which the partition's own run checks with the extra rules. Release 2.1's
GDS has none.

Release
-------

An export of commit 7c358c3 without history (``git archive`` into a fresh
folder, with a fresh build folder) ran ``make release`` in 77 minutes. It
rebuilt the routed DEF, netlist, SPEF, LEF and GDS of both levels byte for
byte equal to the working build's, and gave::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults

in the whole runs, and the same under ``--release``. At the release the
partition's own bench caught 27 of 30 mutants and 19 of 20 in control logic
(the survivors are the two lost resets and the two that disable the word
hold, as in release 2.0), and the top's 26 and 16. The checks of our own
passed but for the top's spare power, and ``make release`` ends on that
failure::

    check-spare-power: FAIL halibut, 386 spare cells: own 0.1467 mW, clock tree share 0.1148 mW
      over 52 buffers, together 0.2615 mW of 21.770 mW (1.20%), not under 1%
    own-checks: check-spare-power failed

Its hand-off equals the working build's file for file, the two GDS files
included (``runs/release-2.1-handoff.sha256``). CI (``.ci/run`` with an empty
``HOME``) passed its 11 steps in 14 minutes on a clean clone of commit
0ecab4f, which differs from 7c358c3 only in the hand-off's spare lists and
documents.

What was not done or not checked
--------------------------------

* The top's spare power is 1.20% of its own power against a target under 1%
  (section Spare power), and stands open in ``signoff/pending``.
* The top's functional setup (+2.678 ns) and the flat hold (+0.045 ns) are
  under release 2.0's +2.742 and +0.058 ns, and shift setup fell in the
  partition (+1.292 ns) and the flat run (+0.230 ns), for the reasons in
  section Timing. Every slack is positive.
* The spare check reads the final DEF. It does not check that a spare
  flip-flop's clock is the right domain beyond its net being a clock net,
  and prints but does not bound how far a group's cells spread (at most
  29.6 um from a group's centre).
* Density and fill, and capture cycles in scan, remain unchecked, as before.

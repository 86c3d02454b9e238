09: release 1.0 at the release bars
===================================

A release run (``signoff run --release``) applies stricter bars than the
whole run that signed off runs 07 and 08. Only a design's own bench counts
for mutants and coverage, the kit's extra DRC rules are left out above 10,000
cells, nothing may stand in ``signoff/pending``, and every figure is compared
with ``runs/signoff.csv``.

First release runs
------------------

We ran both levels under ``--release`` on the layout of runs 04 to 08, with
the limits files that carry the outline goal (as committed in 556e70d)::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    SIGNOFF FAIL converter (not signed off): 29 passed; failed: mutants

    FAIL  levels       0 of 1 items passed
            fail converter: build/signoff/converter/report.json says OPEN
    SIGNOFF FAIL halibut (not signed off): 30 passed; failed: levels

Every other check passed at both levels, the new outline goal included
(2,604,007 and 14,495,268 um2 against 2,605,000 and 14,500,000).

Mutants of the partition. The partition was tested where it stands, through
the top-level bench, and that bench alone caught 25 of 30 mutants and 18 of
20 in control logic. The top serves the lowest partition first and returns
segment credits within a few cycles, so no partition's output queue ever
fills, and the partition's own reset and clear cases are reached only as the
top drives them. The partition bench, which held the credits back, counted
only as an extra bench, and a release leaves those out. We made the partition
bench the partition's own bench and gave it the runs that such a bench needs:
a ten-frame workload, whose frames give the partition's power, a core reset
of the minimum 20 cycles in mid-traffic, a reset from the start state and
again during the bank clear with an access and a band grant in the first
cycle of ``ready``, and two boundary runs. The top keeps the top-level bench.

Partition verdict at the top. The top found the partition's verdict in
``build/signoff/converter``, the folder of the partition's whole run, which
in that build tree was an old, open one. The top's configuration now names
the partition's run folder through a variable, and ``make release`` passes
the partition's release folder to the top's release run.

Record. The first ``make release`` of a clean checkout (72e6f83) also
recorded its figures, and the sign-off refused::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record is now written by a whole run (``make signoff-whole
SIGNOFF_FLAGS=--record``, clean checkout of 72e6f83, both levels SIGNOFF
PASS), and committed as d0aafcc. The partition's power moved from 43.4 mW,
which the top-level bench's activity gave, to 50.6 mW over the partition
bench's workload frames, and the top's total from 194.6 to 223.4 mW.

================================ ================== ==================
partition, own bench only        before             after
================================ ================== ==================
bench                            top-level, 9 runs  partition, 11 runs
mutants                          25 of 30           27 of 30
mutants in control logic         18 of 20           20 of 20
lines                            100%               100%
branches                         99.5%              99.5%
================================ ================== ==================

Three mutants survive the partition bench. ``map_beam_phase`` and
``partition`` lose their reset, but both are reloaded in every cycle from
registers that are reset, and a reset lasts at least 20 cycles with the
clock running. Bank 0's read enable stuck high makes the read register take
the written word during a write, which reaches ``acc_rdata`` only in cycles
without ``acc_rvalid``. Each check of the partition bench was seen to fail,
on a mutant or on a deliberately wrong expectation in a scratch copy.

Release 1.0
-----------

We cloned commit d0aafcc into an empty folder, built both levels (2 minutes
50 seconds, routed DEFs byte for byte those of runs 04 to 08), and then ran
``make release`` and ``make signoff-whole`` side by side::

    make release
    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults
    check-scan: PASS, 21 chains of halibut
    check-xprop: PASS (32 design files)
    check-hold-area: PASS, 0.92 % of the cell area of converter
    check-hold-area: PASS, 0.31 % of the cell area of halibut
    check-flat-timing: PASS, 4 scenes of halibut
    check-clocks: PASS, slow corner of converter
    check-clocks: PASS, fast corner of converter
    check-clocks: PASS, slow corner of halibut
    check-clocks: PASS, fast corner of halibut
    check-antenna: PASS, 0 markers, none over a ratio of 220

    make signoff-whole
    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults

The cell check and the floorplan check passed on every netlist and layout
database of both levels, and ``build/handoff/`` received 30 files under
``SHA256SUMS`` (311 MB). ``make release`` took 43 minutes and ``make
signoff-whole`` 33, side by side on 7 sign-off threads each. Flat timing of
the top with its partitions gave +0.949 ns of setup at the slow corner in
``func`` and +1.815 ns in ``shift``, and +0.041 ns of hold at the fast corner
in both modes.

A plain ``make signoff`` on the same checkout afterwards gave the same two
SIGNOFF PASS lines and every own check passing again, in 46 minutes.

The figures below are those of the release runs. Every recorded figure lay
within the record's 2% of the whole runs' at both levels.

========================================== =============== ===============
figure                                     converter       halibut
========================================== =============== ===============
setup slack, slow corner, ``func`` (ns)    +1.170          +2.275
setup slack, slow corner, ``shift`` (ns)   +3.134          +1.480
hold slack, fast corner, both modes (ns)   +0.053          +0.098
mutants caught by the own bench            27 of 30        26 of 30
mutants in control logic                   20 of 20        18 of 20
lines and branches covered                 100%, 99.5%     100%, 99.7%
power, typical corner (mW)                 50.6            223.4
cell area without SRAMs (um2)              338,676         445,134
die area, goal (um2)                       2,604,007       14,495,268
DRC rules run (release)                    590, 0 markers  590, 0 markers
cells of all levels                        17,992          83,716
========================================== =============== ===============

Findings of the review of runs 01 to 08
---------------------------------------

IR drop. The requirement is 3% of static drop on each rail, with the levels'
drops adding. The worst drop of each rail at each level, from the release
runs of run 09, and their sum are:

===== ================= ================= ================ =====
rail  partition         top               sum              limit
===== ================= ================= ================ =====
VDD   0.0953% (1.14 mV) 0.1554% (1.87 mV) 0.251% (3.01 mV) 3%
VSS   0.1111% (1.33 mV) 0.1457% (1.75 mV) 0.257% (3.08 mV) 3%
===== ================= ================= ================ =====

The level figures are given to four places, because rounded to three the
``VDD`` pair (0.095% and 0.155%) appears to add to 0.250%.

The two worst points lie in different places (the partition's at its
early clock root by the east pins, the top's beside the spine), so the sum
is an upper bound. The limits files hold each level to its share, 1% and 2%.

Partition floorplan. The west third of the partition's logic band holds 488
small cells (about 5,200 um2 on 420,000 um2). Each bank's group (1,110 to
1,149 cells) does lie in a strip about 53 um deep along the bank's whole pin
edge, since the read data pins span the bank's 784 um width, and the middle
region holds the lateral filter and packer. The 14,000 ungrouped cells
gather at the east pins. Wires that cross the west band are the address and
write data of banks 0 and 2, which come from the east half, and their radial
results on the way to the middle region. With no overflow and more than 1 ns
of setup slack there is nothing to gain, so the regions stay, and the
specification's floorplan section now explains the placement.

Margins. No layout changed for the release, so hold stays at +0.053 ns in
the partition and +0.041 ns flat. The partition's timing views are written
in one session per corner, as they have been since run 04, so the fast view
carries the fast clock-to-output.

Views that a run read
---------------------

``make handoff`` copies each view from the build, and the runs read the
build's originals. The top's layout and both of its sign-off runs read the
partition's LEF, its slow, typical and fast Liberty and its GDS, which the
top merges and whose edge LVS compares. The partition's routed database is
read by the step that writes its views and by our scan, hold-buffer, flat
timing, clock and cell checks, and its SPEF by the view step and the flat
timing and clock checks. The top's routed database and GDS are read by its
own sign-off and by our checks (scan, hold buffers, flat timing, clocks,
TopMetal2 spacing, antennas). The mode constraints are read by synthesis,
layout and sign-off.

No run here read the top's LEF or its three Liberty views, the constraints
as the layout resolved them (``LEVEL.sdc``) or the cell reports. The
handed-over netlists (``LEVEL.v``) are read only by the cell check that
``make handoff`` runs, since our flat timing writes its own netlist from
the routed database.

Surviving mutants of the top
----------------------------

Four of the top's 30 mutants survive its bench. We traced every top output
at both clock edges with each of them against the design without it, over
seven of the bench's runs from all-ones and random starts. Three change no
port: ``sample_low_q`` and the status handshake's ``acknowledge`` without
reset are reloaded at the first clock edge inside any reset of the minimum
length, while their readers are still held in reset, and the packer lane
whose clock gate sees an inverted clock captures the same data half a cycle
early, which no rising edge reads. The inverted acknowledge term in the
configuration transfer's load takes the next configuration one cycle later,
so every later pixel word moves by one cycle. The specification leaves the
delay of a transfer through the synchronizers open, and a correct chip shows
the same shift at some clock phases, so no check follows from it.

Not run
-------

Density and metal fill were not checked at either level in the sign-off.
A trial DRC run of the partition with the kit's density rules switched on
(a scratch configuration that includes the partition's, not committed)
failed 13 rules, every minimum density from Activ to TopMetal2, since the
blocks carry no metal fill. The top's runs and
the partition's release run leave out the kit's extra DRC rules, and the
partition's whole run includes them. Capture cycles of scan are not timed as
a mode. Three mutants of the partition and four of the top survive, and the
proofs did not settle them.

07: make signoff from a clean checkout, both levels signed off
==============================================================

We cloned commit 10eaa1d into an empty folder, with ``build/`` linked to an
empty cache folder, and ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_WHOLE_CORES=12``. It synthesized both levels, laid them out to GDS,
wrote the partition's views, ran the whole sign-off on the partition and then
on the top, and ran our own checks. It took 44 minutes. The routed DEFs are
byte for byte those of the working tree's build (runs 04 and 06), since the
layout runs at a fixed 8 threads.

What changed since runs 05 and 06
---------------------------------

The partition's mutants were open at 25 of 30. Three survivors corrupt an
output queue entry while it waits for a segment credit, and in the top the
lowest partition always gets its credits back within a few cycles, so the
queue never fills. A partition testbench (``tb/converter_tb.sv``) now holds
the credits back for tens to a few hundred cycles and compares every word
with the reference model. It runs as an extra bench of the partition's
configuration and catches those three.

The top's DRC found 16,384 ``metal1_pin_Offgrid`` markers in run 06. They lie
in all four partitions, inside the kit's 1024x64 memory layout, whose cell
``RM_IHPSG13_1P_BLDRV`` has a Metal1 pin 1 nm off the 5 nm grid. The top's run
looked inside the partitions only because the partition had no passing run
of its own. Once it has one, the top takes the partition's GDS as a black box,
as it does for the kit's memories, and the markers are gone. Our first
reading of run 06 (mirrored partitions off the grid) was wrong; the
partitions' origins are on the grid.

Verdicts
--------

::

    SIGNOFF PASS converter: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    PASS  mutants      2 of 2 items passed, 647 s
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 1366 s
            note: black boxes, not checked inside: converter (passed in .../signoff/converter/report.json)
    PASS  levels       1 of 1 items passed, 0 s

================================ ================ ================
figure                           converter        halibut
================================ ================ ================
setup slack, worst               +1.170 ns        +1.480 ns
hold slack, worst (fast corner)  +0.053 ns        +0.098 ns
clock skew, port skew            0.349, 0.058 ns  0.222, 0.098 ns
clock latency                    1.176 ns         2.502 ns
power (workload)                 43.4 mW          194.6 mW
IR drop                          0.11%            0.14%
DRC, router markers              0, 0             0, 0
utilization                      54.4%            77.1%
mutants, all and control         27/30, 19/20     26/30, 18/20
coverage, lines and branches     100%, 99.5%      100%, 99.7%
================================ ================ ================

The top's power counts each partition with the 43.4 mW of its own run. Its
timing uses the partition's Liberty views. The partition's mutant figure
counts the partition bench, which a release run leaves out: the top-level
bench alone catches 25 of 30 there.

Own checks
----------

Every check that ``make signoff`` runs after the sign-off passed::

    check-scan: PASS, 21 chains of halibut
    check-xprop: PASS (32 design files)
    check-hold-area: PASS, 0.92 % of the cell area of converter
    check-hold-area: PASS, 0.31 % of the cell area of halibut
    check-tm2: PASS, no gap under 5 um beside wide TopMetal2 lines
    func_fast             3.696      0.041
    check-flat-timing: PASS, 4 scenes of halibut
    clk        slow   port regs      588    2.387    2.458    2.537    0.150
    check-clocks: PASS, slow corner of halibut

Flat timing, with both levels' netlists and parasitics in one session, leaves
+0.949 ns of setup at the slow corner and +0.041 ns of hold at the fast corner
beyond the 50 ps hold uncertainty. Its worst hold path starts at the scan
input ``scan_in[16]``, with the constraints' input delay of 0, and ends on the
scan data pin of the first register of that chain in the top.

The clock report gives the partition's insertion delay as 1.20 ns (slow) and
0.51 ns (fast) on average, with its four banks 0.58 to 0.74 ns ahead of the
registers at the slow corner. In the top the core clock reaches its 13,239
registers, the partitions' included, at 2.38 ns on average, spread over
0.43 ns, and the 588 port registers within 0.15 ns.

Not run
-------

The top's DRC leaves out the kit's extra rules, as a release run would, and
checks inside the partitions only through the partition's own run, which
includes them. Density was not checked at either level.

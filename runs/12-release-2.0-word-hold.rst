12: release 2.0, the word hold in each bank
===========================================

Release 1.1 drew 223.5 mW at the typical corner in the sign-off's workload,
50.6 mW in each partition, and the scanner runs on a battery. Release 2.0
lowers that at release 1.1's function, ports, cycles and clock
(*Halibut-DSC specification*, sections "Word hold" and "Releases"). The
partition's RTL changes, so both levels were laid out again. The locked
benches and reference model are release 1.1's, so both releases are measured
on the same workload.

Where the power went
--------------------

We read release 1.1's power by group from its sign-off (run 11's export of
620d83a, ``power/instances.tsv`` and the ``*_power_mw`` figures) before
changing anything. The banks took 33.0 mW of the partition's 50.6 mW: every
inside pixel read all four banks, 74,480 reads of about 91.8 pJ in the
workload window (20,726 cycles, 18,620 inside pixels). The 2,320 flip-flops
took 9.6 mW, of which the mapper's 725 took 3.9 mW and the bank stage's 271
(read and address registers, loaded in every cycle) 1.3 mW. The top's own
cells took 21.0 mW, of which 5.1 mW in the row stores, 3.5 mW in the
pass-through stages and 3.7 mW in the clock tree.

Change
------

A bank is now read for a pixel only when the pixel needs another word than
the one in the bank's read register, or the hold is not valid. Any access to
the bank (read-back, write, a cycle of the bank clear) and reset drop the
hold through one term. The decision is made at the enable register from the
same cycle's pixel and access. The read register is loaded through a clock
gate in the cycle after each read of its bank, and the address register
only for a read or write of its bank. The RTL change is in
``rtl/converter_bank_stage.sv``.

The other stages were left as they were. The mapper's registers are the
largest remaining group (3.9 mW), but in the workload the walker issues a
pixel in 96% of the cycles (960 pixels per thousand cycles), so gating them
by their valid would save about 0.15 mW. The clock tree, repair and hold
buffers of the new layout draw what release 1.1's did (table below), so no
layout setting was changed for power.

Bench of the hold
-----------------

The locked benches never write a word that a bank holds, so the hold has an
extra bench of the partition (``tests/converter_hold_tb.sv``, five runs)
with a monitor on each bank macro (``tests/bank_monitor.sv``). The first
monitor was bound to the bank stage, and the sign-off's mutants, which run
the benches on the RTL flattened into one module, failed without any mutant
on it::

    error run: with no mutant on, run test=write_held,seed=1 of converter_hold_tb
    does not pass on the RTL as Yosys reads it: BENCH FAIL cycle 1094: the bank
    monitor saw no access at the bank stage

The monitor now binds to the bank macros and to the read registers' clock
gate cells, which keep their names in both forms, and takes resets and
accesses from the bench. Without a mutant all five runs pass on the RTL and
on the flattened netlist. ``make test-checks`` shows the bench failing on a
copy that keeps the hold across a write (``bank 1: not read for a pixel that
needs address 230``) and on one that disables the hold (``bank 1: read for a
pixel whose word, address 6, it holds``).

The workload run of the extra bench counts the reads:

====== =========== =========== ================= ==========
bank   pixel reads pixel words reads a pixel     read-backs
====== =========== =========== ================= ==========
0      5,193       18,620      0.279 (1.1: 1)    25
1      5,263       18,620      0.283 (1.1: 1)    40
2      4,858       18,620      0.261 (1.1: 1)    36
3      5,079       18,620      0.273 (1.1: 1)    23
====== =========== =========== ================= ==========

Layout
------

The first layout of the new partition did not keep release 1.1's outline or
pins. The core is sized from the netlist at 53%, and the hold's cells grew
the die to 1637.28 by 1595.16 um, over the outline goal of 2,605,000 um2.
The pins are spread in the order of a trial placement, which the new netlist
changed for 314 of the 330 pins. The core is now held at release 1.1's
(53.10% at the start), and the pins take their places from
``flow/converter/pins.txt``, written from release 1.1's abstract. The new
abstract's pins equal release 1.1's.

Four misses followed, each with its cause and fix:

=========================== ====================================== ==========================================
miss                        cause                                  fix
=========================== ====================================== ==========================================
flat timing in shift        repair had strung 20 buffers on the    a reset tree in the partition, clustered
-0.002 ns (``rst_n`` to a   partition's reset net across the die   by place like the scan enable (3 levels
radial filter's register)   (4.3 ns of the top's 20 ns bound)      for 2,326 reset pins): flat shift +1.217
partition setup +0.775 ns   repair stops at zero, and left a       setup repaired to 1.2 ns in the partition:
(release 1.1: +1.170)       ``nand3_1`` driving 116 fF at 1.57 ns  +1.193 ns
                            slew in a radial filter
top setup +1.805 and        the same at the top: the beam port's   setup repaired to 2.3 ns at the top:
+2.068 ns in two layouts    quad register (drive 1) and two small  +2.665 ns
(release 1.0: +2.275)       inverters drive 145 to 226 fF across
                            the spine to the persistence tracker
top shift setup -0.041 ns   the ring reset reaches the ring        a setup repair in shift on the global
(``ring_rst_n`` to the      registers only through the scan-mode   route (``flow/shift_repair.tcl``), with
ring registers)             bypass, which functional repair never  stronger cells only: +2.612 ns
                            sees
=========================== ====================================== ==========================================

The shift repair took two tries. The first read the shift constraints before
the tree was propagated, so the port budgets counted from an ideal clock,
and it inserted 5,237 buffers against false misses. With the budgets taken
over the propagated tree (as after the clock tree stage) it found 135 ends
under its 1.5 ns target, but it also sized cells down on paths that only
the functional mode times, and the top's functional setup fell from 2.38 to
1.44 ns in the flow's reports. Restricted to sizing up and buffering, it upsized 309 cells and
left functional setup at +2.665 ns. The top's hold then came out at
+0.090 ns against release 1.1's +0.098 ns, on a scan connection into a gated
register of the segment gather, and hold is now repaired to 0.11 ns at the
top: +0.096 ns.

Results
-------

Both levels gave SIGNOFF PASS in whole runs with ``--record`` (29 and 30
checks passed), and every check of our own passed. From the partition's
and the top's runs::

    PASS  power        3 of 3 items passed
    figures: ... power_mw=26.317 period_ns=10 setup_slack_ns=1.1933 hold_slack_ns=0.062953
    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  power        4 of 4 items passed
    figures: ... power_mw=126.44 period_ns=10 setup_slack_ns=2.7419 hold_slack_ns=0.091673
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record

Power at the typical corner over the workload, in mW (the top's own cells
are the top's run less four times the partition's):

=========================== =========== ===========
group                       release 1.1 release 2.0
=========================== =========== ===========
partition, banks            33.03       9.36
partition, sequential       9.61        9.03
partition, clock            3.31        3.11
partition, combinational    4.67        4.83
partition, total            50.62       26.32
top's own cells             20.96       21.17
whole design                223.45      126.44
=========================== =========== ===========

The energy of the workload window is 5,454 nJ in a partition (10,492 nJ in
release 1.1) and 161,505 nJ for the whole design (285,416 nJ). Each bank
reads 0.26 to 0.28 times a pixel (table above). The top's own cells gained
0.2 mW, mostly in its clock tree (3.83 against 3.71 mW), which follows the
partitions' later clock, and in the repair to the setup margins.

======================================= ================== ==================
figure                                  release 1.1        release 2.0
======================================= ================== ==================
partition setup, slow / hold, fast      +1.170 / +0.053    +1.193 / +0.063
top setup ``func`` / ``shift``, slow    +1.630 / +1.440    +2.742 / +3.410
top hold, fast                          +0.098             +0.092
flat setup ``func`` / ``shift``, hold   +0.949 / +1.781,   +1.090 / +1.871,
                                        +0.041             +0.058
cells at synthesis, partition / top     18,375 / 12,302    18,482 / 12,302
cells as placed, all levels             83,763             84,143
cell area, partition / top (um2)        338,676 / 447,685  342,591 / 458,943
hold buffers, partition / top           0.92% / 0.31%      1.07% / 0.72%
IR drop ``VDD``, partition + top        0.0953% + 0.1554%  0.0595% + 0.1120%
IR drop ``VSS``, partition + top        0.1111% + 0.1458%  0.0572% + 0.1140%
partition clock insertion, slow         1.176 ns           1.377 ns
======================================= ================== ==================

The top's worst functional setup path is now the pixel port's ``pix_ready``
into the pixel stream's buffer (+2.742 ns), as in release 1.0. The top's
synthesis, made afresh from the 1.1 RTL, has its worst path into the
persistence tracker, through an ``a221oi_1`` of 0.34 ns into 6 fF, where
release 1.1's ECO had left one of 1.33 ns into 57 fF.

What was not done or not checked
--------------------------------

* Under ``--release`` only each level's own bench counts. The partition's
  locked bench caught 27 of 30 mutants and 19 of 20 in control logic, and
  cannot catch the two that disable the hold (``!same_word[k]`` stuck at 1,
  the address comparison stuck at 0). These change only the power. The
  hold's extra bench catches both, in CI and in whole runs, where only two
  lost resets survive.
* The top's hold is 6 ps under release 1.1's, with the hold repair aiming at
  0.11 ns. No other timing figure is under release 1.1's.
* The mapper was not gated by its valid, since the report shows its
  registers busy in 96% of the workload's cycles.
* Density and fill, the kit's extra DRC rules at the top, and capture cycles
  in scan remain unchecked, as before.
* The figures are those of the working build of commit 226f0e5, the last
  change of sources and scripts. An export of commit 7b6f724 without history
  rebuilt the same routed DEF, netlist, SPEF and LEF of both levels and gave
  SIGNOFF PASS in whole runs (30 and 31 checks) and under ``--release`` (30
  and 31). CI passed 11 steps in 14 minutes on a clean clone of 7b6f724.

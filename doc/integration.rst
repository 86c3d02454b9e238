Halibut-DSC integration notes
=============================

The chip takes Halibut-DSC as hard blocks. The top level ``halibut`` holds
four placed copies of the ``converter`` partition, two row stores in its spine
and the logic between them. The partition's own views come along, since the
top was laid out, timed and signed off with them. The ports are described in
the interface description (*Halibut-DSC interface*) and the function in the
specification (*Halibut-DSC specification*).

This is release 2.3. It keeps the function of release 2.0, whose word hold in
each bank of the partition reads a bank only when a pixel needs a word other
than the one it holds (*Halibut-DSC specification*, section "Word hold").
Release 2.1 added spare cells at both levels and a ``REVISION`` value that a
change in the metal layers alone can set (*Halibut-DSC specification*,
sections "Spare cells" and "Revision set in metal"). Release 2.2 gave each
spare group a clock gate, so that the spare flip-flops are clocked in shift
only, read ``REVISION`` as 0x22 and rebuilt the partition's reset tree, with
both levels laid out again. Release 2.3 adds bit 3 of ``STATUS``
(``IGNORED``) and reads ``REVISION`` as 0x23. It was made in the metal layers
of release 2.2's routed top, from the top's spare cells, and its partition
is release 2.2's, file for file. The figures that name run 14 were measured
on release 2.2, in a run that built both levels from the repository, ran the
sign-off on each as a whole run and ran the checks of our own. Those of
release 2.3 name run 15 (*Run 15: release 2.3, a metal-only change on the
spares*).

Release 2.3
-----------

Release 2.3 changes the top alone, and only in its metal and via layers. The
ports, pins, outlines, cycles and clocks are those of release 2.2, and the
partition's hand-off files are release 2.2's, which the hand-off checks
against release 2.2's checksums. For the chip three things change:

- Bit 3 of ``STATUS``, ``IGNORED``, is set by a write to an address that
  cannot be written and cleared by a read of ``STATUS`` (*Halibut-DSC
  interface*, section Registers). Every other register, port, cycle and
  transfer is release 2.2's.
- ``REVISION`` reads 0x23. Bit 0's load moved from its tie-low to the
  tie-high partner beside it.
- Seven masks are new. The flag and its decode are 21 spare cells of three
  groups near the ring node (section "Spare cells and metal-only changes"),
  and no cell was added, removed, resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - masks
     - in release 2.3, against release 2.2
   * - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
     - new
   * - every base layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2,
       TopMetal2
     - release 2.2's, shape for shape

The mask list in the hand-off compares the top's GDS with release 2.2's,
layer by layer and cell by cell, and fails on a base layer that differs. In
run 15 Metal1 to Metal4 and Via1 to Via3 differ, and every other layer and
every child cell is equal. The sign-off of release 2.3's top holds the same
layers and the top's ports, clock tree, pins, pin order and outline to
release 2.2's (*Halibut-DSC specification*, section "Releases").

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - in release 2.3, against release 2.2
   * - every file of ``converter`` and ``cells/``
     - release 2.2's, byte for byte
   * - GDS, routed database, DEF, netlist, SPEF of ``halibut``
     - new
   * - LEF and Liberty of ``halibut``
     - written again from the new database by the same step. The LEF has
       release 2.2's 470 pins, each with the same shapes, in another order.
       The Liberty views have the same pins and arcs. Their values moved
       with the new wires: the clock tree paths by up to 0.03 ns, and the
       minimum period of ``ring_clk`` from 6.19 to 7.85 ns at the slow
       corner, the flag's decode, against its period of 50 ns (run 15).
   * - ``halibut_func.sdc``
     - patched. The case analysis that holds the spare flip-flops' outputs
       at 0 leaves out the spares in ``used_spares.txt``, and the file stops
       with an error unless ``SPARE_USED`` names that list.
   * - ``halibut_shift.sdc``
     - unchanged
   * - ``used_spares.txt``
     - new, the spares that the change uses
   * - ``eco_mapping.txt``
     - new, every connection that the change made or broke, with the
       instance, the pin and its old and new net
   * - ``mask_list.txt``
     - new, the mask list's report against release 2.2's GDS
   * - ``spares.tsv``, ``spare_check.txt``
     - new, from the spare check with the list of used spares

The sources in place are release 2.2's, and release 2.3's change is a set
of patches that make applies to a copy (*Halibut-DSC specification*, section
"Releases"). Release 2.2 is built in ``build/converter`` and
``build/halibut`` with::

    make final-converter final-halibut abstract-halibut
    make check-release-2.2

The second command checks its hand-off against its checksums. Release 2.3's
top is built in ``build/halibut_2_3`` with::

    make sources-halibut-2.3 synth-halibut-2.3
    make final-halibut-2.3 abstract-halibut-2.3

``make release`` does both and stops if release 2.2 does not match its
record or the change fails. It then signs off the partition and both tops,
holds the partition and release 2.3's top to the release bars, runs the
checks of our own on both tops and writes release 2.3's hand-off.

Release 2.2
-----------

The ports, cycles and clocks are those of release 2.1 (and of releases 2.0
and 1.1). Both levels keep the outlines and pin places of release 1.1
(section Pins), and the top keeps the places of the partitions and row
stores, so the chip's wiring to the top is unchanged. Against release 2.1 we
changed three things:

- Each spare group has a scan clock gate, ``sg13g2_slgcp_1``, whose output
  clocks the group's two flip-flops and nothing else. Its ``GATE`` and
  ``SCE`` are both on ``scan_en``, so the spare flip-flops shift with their
  chains and see no clock edge in functional mode (section "Spare cells and
  metal-only changes"). A group is now 22 cells and 353.8 um2 instead of 21
  cells and 323.0 um2, which adds 647.7 um2 to a partition and 555.2 um2 to
  the top. The tie slots are assigned by polarity, and every group keeps a
  free tie-high slot for a change that turns its flip-flops on.
- ``REVISION`` reads 0x22. Release 2.1 read 0x21, and releases 2.0 and 1.1
  both read 0x11 (*Halibut-DSC interface*, section Registers). Bit 0 now
  comes from a tie-low and bit 1 from a tie-high, each with its unconnected
  partner of the other polarity beside it.
- The partition's reset tree is built over the registers alone, and the 42
  spare flip-flops are hung on its leaves afterwards. In release 2.1 the
  spares of different grid columns shared leaves, and the repair after the
  clock tree rebuilt the tree into chains of buffers, which cost 1.4 ns of
  the partition's shift setup on ``rst_n``. That slack is +2.878 ns in run
  14, against +1.292 ns in release 2.1 and +2.673 ns in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - in release 2.2, against release 2.1
   * - LEF of ``converter``
     - the same outline, pins and obstructions, shape for shape, with new
       antenna figures on 319 of the 332 pins
   * - LEF of ``halibut``
     - the same outline, pins and obstructions, shape for shape, with new
       antenna figures on 463 of the 470 pins
   * - GDS, routed database, DEF, netlist, SPEF
     - new at both levels
   * - Liberty, three corners
     - new figures at both levels, with the same pins and arcs
   * - ``LEVEL_func.sdc``
     - changed at both levels by a case analysis, read by the sign-off
       alone, that holds the spare flip-flops' outputs at 0
   * - ``LEVEL_shift.sdc``
     - unchanged
   * - scan
     - new chains at both levels (section Scan)
   * - ``spares.tsv``
     - new at both levels, and it now lists the clock gates (section Views)

For the LEF we compared the header, the ``PIN`` sections and the ``OBS``
section of each level with release 2.1's, line by line and by the shapes of
each pin and of the obstructions. Only ``ANTENNA`` lines differ. For the
Liberty views we compared, at each corner, the pins with their directions and
the timing arcs (pin, related pin, timing type and sense) with release
2.1's. They are the same at both levels and corners, 657 arcs in the
partition's views and 939 in the top's.

A partition takes 26.74 mW at the typical corner in run 14, against
26.88 mW in release 2.1, and its spares take 0.38% of that (section Power).

``make handoff`` collects the views with their checksums (section Views).
Since release 2.1 the GDS files are written with zero header times, so two
builds of one commit give the same bytes and the hand-off's checksums cover
the GDS files as well. The hand-off's ``SHA256SUMS`` of release 2.2 is
committed with the run records as ``runs/release-2.2-handoff.sha256``, beside
those of the earlier releases (``runs/release-1.0-handoff.sha256`` to
``runs/release-2.1-handoff.sha256``). The repository builds releases 2.2
and 2.3 (section "Release 2.3"). ``make signoff`` signs off the partition and
both tops and runs the checks of our own, and ``make release`` adds the
release bars and the hand-off. An earlier release is rebuilt from an export
of its commit (``git archive`` of d0aafcc for release 1.0, of 620d83a for
release 1.1, of 226f0e5 for release 2.0 and of f51190c for release 2.1), in
which ``make release`` builds both levels, signs them off and writes the
hand-off.

Lengths and coordinates are in um and times in ns unless a unit is given.

Outlines and placement
----------------------

Both levels are ``CLASS BLOCK`` macros whose origin is the lower-left corner of
the die, and their LEF shifts it by nothing (``FOREIGN`` at 0 0, no
``ORIGIN``). The outlines are (run 14):

========= ================= ================= ==================================== ==========
level     die               core              core from and to                     core area
========= ================= ================= ==================================== ==========
converter 1636.32 x 1591.38 1625.76 x 1576.26 (5.28, 7.56) to (1631.04, 1583.82)   2.563 mm2
halibut   4442.64 x 3262.76 4422.24 x 3239.46 (10.08, 11.34) to (4432.32, 3250.80) 14.326 mm2
========= ================= ================= ==================================== ==========

The partitions stand two by two beside the spine (run 14):

============= ================== =========== =================== =========
instance      placed at          orientation partition origin at pins face
============= ================== =========== =================== =========
u_converter_0 (20.16, 1651.02)   R0          (20.16, 1651.02)    east
u_converter_1 (2785.92, 1651.02) MY          (4422.24, 1651.02)  west
u_converter_2 (20.16, 20.16)     R0          (20.16, 20.16)      east
u_converter_3 (2785.92, 20.16)   MY          (4422.24, 20.16)    west
============= ================== =========== =================== =========

"Placed at" is the lower-left corner of the instance's outline, as the top's
DEF gives it (DEF writes MY as ``FN``). The last but one column is where the
partition's own origin lands. The mirrored partitions use the same abstract.
The spine runs from x = 1656.48 to 2785.92 and the channel between the north
and south pairs from y = 1611.54 to 1651.02 (39.48 um). The row stores stand in
the spine, ``g_store[0]`` at (1828.80, 2907.24) in R0 and ``g_store[1]`` at
(1828.80, 236.46) in MX, which leaves corridors of 172.32 um (west) and
172.64 um (east) beside them.

Pins
----

Every signal pin of both levels is 0.20 um wide and reaches 0.72 um in from
the die edge. Each LEF holds every pin, so only the groups are given here.
Both levels' pins are held at release 1.1's places. The LEF of run 14 has
the outline, every pin shape and every obstruction of release 2.1's, and
differs from it only in the antenna figures on the pins (section "Release
2.2").

The partition has its 330 signal pins on the east edge, between y = 365.40 and
1225.98. They are spread evenly, one pin on Metal3 or Metal5 every 2.52 or
2.94 um, and the groups are interleaved along that band:

========================================== ==== ================= ==============
signals                                    pins y                 Metal3, Metal5
========================================== ==== ================= ==============
``cfg_*``                                  148  365.40 to 781.20  101, 47
``band_go``, ``run_tag``, ``seg_*``        85   718.62 to 1178.94 52, 33
``acc_*``                                  82   791.70 to 1215.48 63, 19
``clk``, ``rst_n``, ``part_id``, ``ready`` 5    700.14 to 846.72  5, 0
``scan_*``                                 10   849.24 to 1225.98 7, 3
========================================== ==== ================= ==============

In the top the partition pins therefore stand at x = 1656.48 (``u_converter_0``
and ``u_converter_2``) and x = 2785.92 (``u_converter_1`` and
``u_converter_3``), from y = 2016.42 to 2877.00 in the north pair and from
y = 385.56 to 1246.14 in the south pair.

The top has 468 signal pins:

===== =============================================== ==== ============== ====================
edge  signals                                         pins layers         span
===== =============================================== ==== ============== ====================
west  ``ring_*`` (clock, reset, in, out)              18   Metal3, Metal5 y 1611.96 to 1618.68
west  ``beam_*``                                      48   Metal3, Metal5 y 1631.28 to 1650.60
east  ``pix_*``                                       68   Metal3, Metal5 y 1622.88 to 1650.60
south ``clk``, ``rst_n``, ``scan_*``, ``pt_in[71:0]`` 118  Metal2, Metal4 x 1656.96 to 1827.84
south ``pt_in[143:72]``                               72   Metal2, Metal4 x 2700.48 to 2762.88
north ``pt_out[71:0]``                                72   Metal2, Metal4 x 1757.76 to 1820.16
north ``pt_out[143:72]``                              72   Metal2, Metal4 x 2724.48 to 2785.92
===== =============================================== ==== ============== ====================

The west and east groups lie at the channel's mouth. There every Metal3 pin
has a Metal5 pin at the same height, and the pairs stand 0.84 um apart. The
south and north groups lie in the corridor columns beside the row stores,
where the pins on one layer are 0.96 um apart at the closest.

Supply
------

Both levels have one supply, ``VDD`` and ``VSS``, at 1.2 V. The grids are
(run 14):

========= ========= ========== ===== ============== =============================================
level     layer     direction  width pitch per rail extent
========= ========= ========== ===== ============== =============================================
both      Metal1    horizontal 0.44  7.56           rails along every row
converter Metal5    horizontal 2     30             over the four banks
converter TopMetal1 vertical   6     60             core height, the supply pins
halibut   Metal5    horizontal 2     30             over the two row stores
halibut   TopMetal1 vertical   6     60             spine at full height, and across the channels
halibut   TopMetal2 horizontal 10    60             die width, the supply pins
========= ========= ========== ===== ============== =============================================

The partition's supply pins are its 27 TopMetal1 straps of each rail, from
y = 7.34 to 1584.04, centred at x = 20.28 + 60k (``VSS``) and x = 50.28 + 60k
(``VDD``) for k = 0 to 26. Its LEF obstructs Metal1 to TopMetal1 over the whole
block and leaves TopMetal2 free.

The top joins the partitions only where its TopMetal2 straps cross their
TopMetal1 pins. Every crossing of two straps of one rail carries a TopVia2
array of 5 by 3 cuts. In run 14 that makes 702 arrays for each rail and
partition (27 pins by 26 straps), counted in the top's routed DEF, and each
partition of the north pair has 27 narrower ones on ``VDD``, where a strap
ends. At both levels the rails reach TopMetal1 through stacks four cuts
across.

The top's supply pins are its TopMetal2 straps, each one a pin over the whole
die width. ``VDD`` has 54 of them, centred at y = 56.28 + 60k (k = 0 to 53),
and ``VSS`` has 53, centred at y = 86.28 + 60k (k = 0 to 52), so that
neighbouring straps are 20 um apart. One strap of each rail lies over the
channel. The top's LEF obstructs every layer from Metal1 to TopMetal2 over the
whole die, so the chip's rails must meet the straps at their west and east
ends. The sign-off stands for that connection with feed points 5 um inside the
die at both ends of every strap (x = 5.00 and 4437.64), 108 on ``VDD`` and 106
on ``VSS``, as the top's sign-off configuration lists them.

The requirement is a static drop of at most 3% on each rail, the two levels'
drops added, and it is split as 1% inside a partition and 2% at the top (the
specification's limits in each level's sign-off). The sign-off gives (run 14):

========= ==== ================== ===== ==================
level     rail worst static drop  limit worst point
========= ==== ================== ===== ==================
converter VDD  0.0942% (1.13 mV)  1%    (700.83, 646.55)
converter VSS  0.0508% (0.61 mV)  1%    (1624.28, 703.38)
halibut   VDD  0.1107% (1.33 mV)  2%    (2622.48, 1073.52)
halibut   VSS  0.1157% (1.39 mV)  2%    (2773.14, 1667.29)
sum       VDD  0.205% (2.46 mV)   3%
sum       VSS  0.167% (2.00 mV)   3%
========= ==== ================== ===== ==================

Both analyses are static, with the power of each level's workload at the
typical corner (section Power). The top drew 128.5 mW, each partition counted
with the 26.74 mW of its own run (release 2.1: 129.3 and 26.88 mW, with sums
of 0.181% and 0.166%). The partition is fed ideally at its TopMetal1 pins, the
top at its feed points. The two levels' worst points lie in different places,
so the sums overstate the drop that any one cell sees. Dynamic drop and
electromigration were not checked.

Power
-----

The sign-off computes the power at the typical corner from each level's
workload: the frames of the partition bench's workload in a partition, and the
top-level bench's workload at the top, where each partition counts with the
figure of its own run. The levels take (run 14, in mW):

========= =========== ====== ===== ========== ============= ========
level     release 2.1 total  clock sequential combinational memories
========= =========== ====== ===== ========== ============= ========
converter 26.88       26.74  3.47  9.05       4.86          9.36
halibut   21.77       21.53  4.19  9.81       2.47          5.06
whole     129.30      128.47
========= =========== ====== ===== ========== ============= ========

The top's row is its own cells and row stores, the whole design less four
partitions.

Release 2.0's word hold had halved the partition's power from release 1.1's
50.6 mW. In release 1.1 every inside pixel read all four banks, and the banks
took 33.0 mW (*Halibut-DSC specification*, section "Releases"). With the word
hold a bank is read only for a new word, and its read and address registers
are loaded only for a read or write of their bank.

The spare flip-flops see no clock edge in the functional mode. The spares
still draw power through their clock gates, whose ``CLK`` pins are on the
clock tree, and through the part of the tree that serves those gates. Our
spare power check gives (run 14):

========= =========== ========= ============== ====== =============
level     spare cells own (mW)  tree share     total  of the level
                                (mW, buffers)  (mW)
========= =========== ========= ============== ====== =============
converter 462         0.0405    0.0609, 21     0.1013 0.38% of 26.74
halibut   404         0.0247    0.0584, 34     0.0831 0.39% of 21.53
========= =========== ========= ============== ====== =============

Both are under the target of 1% of a level's power. In release 2.1, whose
spare flip-flops were clocked on every edge, they took 0.94% and 1.20%. A
clock buffer's share is its power times the fraction of the sinks below it
that are spares (*14: release 2.2, clock-gated spare flip-flops and the reset
tree*, section "Spare power"). The top's row counts its own cells and power
alone. The partition draws 0.15 mW less than in release 2.1, and its spares
0.15 mW less. The top's own cells draw 0.24 mW less, 0.18 mW of it in their
spares.

In release 2.3 the flag's flip-flop and the other flip-flop of group
``spare_0_2`` see a clock edge whenever a write is dropped or ``STATUS`` is
read. The spare power check of release 2.3's top leaves the 21 used cells
out and counts that other flip-flop as a spare.

Clocks
------

``clk`` runs at 100 MHz (10 ns) and ``ring_clk`` at 20 MHz (50 ns) in the
functional mode, and both at 25 MHz (40 ns) in the shift mode. The two clocks
are asynchronous. The constraints of both levels use 0.3 ns of setup and
0.05 ns of hold uncertainty and a 5% derate on early and late paths.

Our own clock report times the partition alone from its routed netlist and
SPEF, and the top together with its four partitions, flat. It gives the
arrival of the rising edge at the clock pins, counted from the clock port,
with the tree propagated and no source latency (run 14):

========= ============ ====== =================== ============== ========
level     clock        corner registers           port registers memories
                              min, mean, max      mean, spread   mean
========= ============ ====== =================== ============== ========
converter ``clk``      slow   1.199, 1.297, 1.532 1.311, 0.117   0.618
converter ``clk``      fast   0.507, 0.548, 0.650 0.555, 0.053   0.276
halibut   ``clk``      slow   2.282, 2.445, 2.824 2.558, 0.164   1.734
halibut   ``clk``      fast   0.979, 1.053, 1.208 1.098, 0.075   0.766
halibut   ``ring_clk`` slow   1.509, 1.648, 1.847 1.651, 0.040
halibut   ``ring_clk`` fast   0.661, 0.719, 0.805 0.722, 0.016
========= ============ ====== =================== ============== ========

The partition has 2,370 registers, 42 spare flip-flops and 316 port registers
among them, and 4 memories. At the top ``clk`` reaches 13,473 registers, the
partitions' included, of which 588 are the top's port registers, and 18
memories (16 banks and 2 row stores). ``ring_clk`` reaches 895 registers, 298
of them port registers. The spread is the latest arrival less the earliest.
The memories are clocked from an early branch, so they lead the registers. The
report runs at the slow and fast corners only.

The sign-off's clock check covers the typical corner as well. It gives the
mean arrival at the level's own registers, where each partition in the top
stands as its Liberty model with its tree delay inside. In parentheses is the
largest distance of a port register's arrival from that mean, in the
functional mode (run 14):

========= ============ ============= ============= =============
level     clock        slow          typical       fast
========= ============ ============= ============= =============
converter ``clk``      1.282 (0.076) 0.799 (0.051) 0.519 (0.034)
halibut   ``clk``      2.588 (0.082) 1.617 (0.060) 1.070 (0.049)
halibut   ``ring_clk`` 1.637 (0.022) 1.019 (0.012) 0.671 (0.012)
========= ============ ============= ============= =============

In the functional mode ``scan_en`` holds the spare clock gates off, so the
spare flip-flops are left out. The shift mode, which counts them, gives means
within 0.002 ns of these.

The top's own registers are clocked about a partition's insertion delay after
the partitions' clock pins, so that they meet the partitions' registers. This
is why the sign-off's mean at the top, which leaves the partitions' registers
out, is later than the flat report's mean for the same layout (2.588 against
2.445 at the slow corner in run 14).

Resets
------

Both resets are active low, assert asynchronously and are released through
two-flop synchronizers. Both clocks must run while either is asserted. The
specification gives their lengths and what each does alone (*Halibut-DSC
specification*, section Resets). In short:

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 4 ``ring_clk`` cycles (200 ns), which is 20 ``clk`` cycles
     - Clears the core's pipelines, queues and status counters, drops
       ``beam_ready`` and ``pix_valid``, clears the banks again, bypasses
       persistence for every beam and returns the next configuration to its
       reset values. A fresh configuration transfer follows. The ring keeps
       its registers.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (200 ns)
     - Returns the staging, configuration and status registers to their reset
       values and drives ``ring_out`` to 0. The core keeps the configuration
       that it holds, and a transfer in flight completes unchanged.

After ``rst_n`` is released the banks take 1,024 cycles to clear, and only
then does ``beam_ready`` rise. The top does not synchronize ``rst_n`` for the
partitions. Each partition takes it straight from the top's pin and releases
it through its own synchronizer. With ``scan_mode`` high the reset pins drive
the registers directly at both levels.

Scan
----

Every flip-flop is a scan flip-flop and no chain mixes clocks. The chains were
stitched in the layout of release 2.2 (run 14):

========= ============ ====== =================================== ==================
level     clock        chains ports                               flops a chain
========= ============ ====== =================================== ==================
converter ``clk``      4      ``scan_in[3:0]``, ``scan_out[3:0]`` 592, 593, 592, 593
halibut   partitions   16     bits 0 to 15                        592, 593, 592, 593
halibut   ``clk``      4      bits 16 to 19                       998, 998, 998, 999
halibut   ``ring_clk`` 1      bit 20                              895
========= ============ ====== =================================== ==================

At the top, chain ``c`` of partition ``p`` comes out on bit ``4p + c``. The
chains hold the spare flip-flops too, 42 in each partition and 36 at the top
(four of them on ``ring_clk``). Release 2.3 keeps these chains, its flag
among them at its place in the ring chain. The longest chain takes 999 shift
cycles, which is 40.0 us at 25 MHz. The chip must hold the test pins as follows:

========================= =============== ===============
signal                    ``func``        ``shift``
========================= =============== ===============
``scan_mode``             0               1
``scan_en``               0               1
``clk``                   100 MHz         25 MHz
``ring_clk``              20 MHz          25 MHz
``rst_n``, ``ring_rst_n`` as in operation inactive (high)
``scan_in``               any level       chain data
========================= =============== ===============

The clock gates take their test enable from ``scan_en``. In the functional mode
``scan_out`` follows the last register of each chain and means nothing. Only
these two modes are timed. A capture cycle (``scan_en`` low with ``scan_mode``
high) was not timed as a mode of its own.

Port budgets
------------

The delays below are what a level leaves outside itself, to the chip at the
top and to the top at a partition. They count from the mean clock arrival at
that level's own registers (the constraints take as reference the register
nearest that mean), not from the clock pin. Every minimum delay is 0 ns, every
input is driven by ``sg13g2_buf_4`` and every output is loaded with 20 fF. They
come from the functional and shift constraints of each level, which the
sign-off holds to its port limits.

Top level, maximum input and output delays:

====================================== ============ ============ =============
ports                                  clock        func in, out shift in, out
====================================== ============ ============ =============
``beam_*``                             ``clk``      4.0, 4.0     10.0, 10.0
``pix_*``                              ``clk``      5.0, 5.0     10.0, 10.0
``pt_in``, ``pt_out``                  ``clk``      5.0, 4.5     10.0, 10.0
``ring_in``, ``ring_out``              ``ring_clk`` 20.0, 20.0   10.0, 10.0
``rst_n``                              ``clk``      2.5          10.0
``ring_rst_n``                         ``ring_clk`` 12.5         10.0
``scan_en``, ``scan_mode``             ``clk``      2.5          10.0
``scan_in``, ``scan_out`` bits 0 to 19 ``clk``      2.5, 2.5     10.0, 10.0
``scan_in``, ``scan_out`` bit 20       ``ring_clk`` 12.5, 12.5   10.0, 10.0
====================================== ============ ============ =============

The resets are bounded instead of timed to an edge, counting from the same
origin as the input delays. ``rst_n`` is bounded to 10.0 ns in the functional
mode and 20.0 ns in the shift mode, and ``ring_rst_n`` to 20.0 ns in both.
Removal is not timed against either.

Partition, all on ``clk``, toward the top:

============================= ============ =============
ports                         func in, out shift in, out
============================= ============ =============
functional inputs and outputs 7.0, 7.0     28.0, 28.0
``scan_en``, ``scan_mode``    7.0          10.0
``scan_in``, ``scan_out``     7.0, 7.0     10.0, 10.0
============================= ============ =============

Every signal between the top and a partition is registered on both sides, so
the partition keeps 3.0 ns of the 10 ns period inside and leaves 7.0 ns for the
top's register and the wire across the channel. ``rst_n`` is bounded to
10.0 ns in the same way (36.0 ns in the shift mode). The top meets these budgets
through the partition's Liberty views.

In run 14 the sign-off finds the top's worst functional setup at the slow
corner inside the top, from the read data of the row store ``g_store[0]``
(``A_DOUT[11]``) to ``u_pixel_stream.buffer[0][11]``, which keeps 2.474 ns.
Of the port paths, the worst output, ``pix_data[38]``, keeps 2.791 ns, and
the worst input path runs from ``pix_ready`` to
``u_pixel_stream.buffer[1][58]`` with 2.696 ns of slack. In releases 1.0 and
2.0 the worst path of all started at ``pix_ready``, and in release 2.1 it
ended at ``pix_data[24]`` (2.678 ns). In run 13 the 5.0 ns input delay of
``pix_ready`` counted from the clock of the reference register, which the
tree reached at 2.65 ns, and from the pin, which carried 235 fF, eight
inverters, a ``nor2b_2`` and a ``mux2_1`` took 1.335 ns. In the
partition the worst output keeps 1.468 ns (``ready``), and the worst hold
path of all, with 0.063 ns at the fast corner, runs from
``u_access.access_data[31]`` into the write data of bank 3 (``A_DIN[63]``).
In run 15 release 2.3's top has the same worst functional setup (+2.474 ns)
and worst hold (+0.092 ns) as release 2.2. Section "Spare cells and
metal-only changes" gives the new paths through the flag.

Release 1.1's worst functional setup path (1.630 ns in run 10) ran from the
access scheduler through the persistence logic into the write data of a
partition port (``g_port[0].u_port.acc_data[25]``), where the ECO had left an
``a221oi_1`` that took 1.33 ns to drive 57 fF. Since release 2.0 the top is
synthesized afresh from its RTL. Release 2.0's synthesis found its worst path
into the persistence tracker (``u_persistence.ended``), through an
``a221oi_1`` of 0.34 ns into 6 fF. In run 14 the worst setup path that starts
or ends at a persistence register keeps 3.146 ns (from
``u_persistence.negative[3]`` to ``g_port[1].u_port.acc_data[31]``), 0.672 ns
more than the top's worst.

Our own flat timing of the top with its partitions finds its worst hold at
the fast corner, 0.030 ns in the functional mode and 0.019 ns in the shift
mode.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` exactly two ``clk`` cycles later, with no reset and no
stall. Each bit passes two registers. Stage 1 (``u_pass_through.middle``)
stands about a third of the way up the die and stage 2
(``u_pass_through.pt_out``) about two thirds, with the low half of the bus in
the west corridor and the high half in the east one. Their placement regions
are (run 14):

===== ========= ========================================
stage bits      region
===== ========= ========================================
1     0 to 71   (1774.10, 971.36) to (1818.80, 1203.81)
1     72 to 143 (2623.28, 972.19) to (2668.30, 1202.99)
2     0 to 71   (1774.10, 2058.95) to (1818.80, 2291.40)
2     72 to 143 (2623.28, 2059.77) to (2668.30, 2290.57)
===== ========= ========================================

The registers are scan flip-flops with their reset pins tied inactive, and they
lie in the top's ``clk`` chains, so ``pt_out`` carries chain data while the
chains shift.

Spare cells and metal-only changes
----------------------------------

Both levels hold groups of spare cells, 21 groups in the partition and 18 at
the top (*Halibut-DSC specification*, section "Spare cells"). The hand-off's
``spares.tsv`` of each level lists every spare with its kind, group and place,
and the revision's tie cells with their partners. A fix of a few tens of gates
can then be made in the metal and via layers alone, and the masks of the base
layers are kept.

A spare gate takes each input from one of its group's four tie cells, on nets
named ``spare_<column>_<row>_tie<hi|lo>_<n>_net``, and its output is open. A
change takes an input off its tie net and onto the signal, and joins the
output to its loads.

A spare flip-flop is already on its domain's synchronized reset and
``scan_en``, in a scan chain, and clocked by its group's clock gate
``spare_<column>_<row>_slgcp_1_0``. The gate's ``CLK`` is on a leaf of the
clock tree and both ``GATE`` and ``SCE`` are on ``scan_en``, so the
flip-flops shift with their chain and see no clock edge in functional mode.
A change that uses them does three things:

- It moves ``GATE`` from ``scan_en`` to the free slot of the group's second
  tie-high (``spare_<column>_<row>_tiehi_1``, which drives seven inputs), or
  to a functional enable, which must then meet the gate's setup and hold
  against ``CLK`` like any clock gate enable. The case analysis of the
  sign-off's functional constraints, which holds the spare flip-flops'
  outputs at 0, must then leave out the flip-flops that the change uses.
- It takes ``D`` off its tie-low and onto the new logic.
- It joins ``Q`` to its loads. ``Q`` keeps driving the next scan input
  (through hold buffers in some chains), which matters only while the
  chains shift.

No clock wire is added or cut, and the new clock is a leaf that the tree has
already balanced. The flip-flops are clocked one gate delay after the leaf
that drives the gate's ``CLK``. At the slow corner their clock arrives 0.14
to 0.22 ns later than that of the registers within 100 um in the partition,
and between 0.15 ns earlier and 0.28 ns later at the top (run 14, on the
final databases with their SPEF). A change that uses them must time its new
paths at both corners, with the case analysis changed as above. Each group's
two antenna diodes are unconnected and serve the new wires of a change.

Release 2.3 is the worked example. It turned on group ``spare_0_2`` of the
top, on ``ring_clk`` beside the ring node, to hold ``IGNORED``
(*Halibut-DSC specification*, section "Spares used by release 2.3"):

- ``GATE`` of ``spare_0_2_slgcp_1_0`` moved from ``scan_en`` to a functional
  enable, made of spare gates, that is high on the executed data byte of a
  write to an address that cannot be written or of a read of ``STATUS``.
  ``SCE`` stayed on ``scan_en`` and ``CLK`` on its ``ring_clk`` leaf.
- ``D`` of ``spare_0_2_sdfrbpq_1_0`` left its tie-low for the ring node's
  write bit, through the group's ``buf_4``, so an enabled edge sets the flag
  on a write and clears it on a read.
- ``Q`` joined the ``a21oi`` that puts the flag into bit 3 of the byte that
  leaves the ring node. It still drives the next scan input of the ring
  chain.

The flip-flop's ``RESET_B`` must follow ``ring_rst_n`` alone, like the RTL's
flag. The change checks which reset tree it is on and would move it, but the
group's reset vote had already put it on the ring reset. The group's other
flip-flop, ``spare_0_2_sdfrbpq_1_1``, is now clocked whenever the gate
opens. Its ``D`` is tied low, so it stays at 0, and the patched constraints
still hold it by case analysis. In run 15 the hold slack at the fast corner
is +0.282 ns at the flag's ``D`` and +0.295 ns at the gate's enable, and the
setup slack on ``ring_clk`` (50 ns) is tens of nanoseconds.

A change must leave the cells and their places as they are, and it should
leave every wire that it does not need as it is. An incremental route of the
whole database (``global_route -start_incremental`` and ``detailed_route``)
also moves neighbouring wires and clock trunks. The frozen check's clock
tree item compares cells, places and sinks, not wires, so a few picoseconds
of clock arrival could take the top's flat hold margin of 0.019 ns unseen.
Release 2.3 therefore routed only its 46 changed nets, in a scratch session
started from release 2.2's DEF, in which every other net is held as special
wiring with its own shapes. The nets were routed in Metal2 to Metal4, with
Metal1 for pin access, and spliced back into the change's DEF, so that every
unchanged net's DEF entry equals release 2.2's. The router left no marker and
no antenna violation, so no diode of a group was needed. A partition change
gives a new abstract, and the top is then timed with it again.

A metal change sets ``REVISION`` to a new value by moving the load of each
bit that changes from its tie cell to the partner beside it. Release 2.3
moved bit 0 from ``u_registers.g_revision[0].u_bit/g_tie.u_cell``
(``tielo``) to ``spare_revision_0`` (``tiehi``) to read 0x23. The pairs abut
in one row at y = 1,557.36 um (*Halibut-DSC specification*, section
"Revision set in metal"), so the new wire is a few microns long, but it adds
shapes on Via1 and Metal2.

On a changed level the spare check (``make check-spares``) also reads the
change's list of used spares. Spares that are not listed keep the rules of the base release, and
one that drives logic fails. Listed spares must have left their ties. Each
revision bit's load must be on its named tie cell or its partner, whichever
has the polarity of the value read, with the other one idle.

Views
-----

``make handoff`` collects the views in ``build/handoff/``, in a folder for each
level and one for the cell list, with ``SHA256SUMS`` over all of them. The
Liberty corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Every step here reads the originals in the build, of which the
handed-over files are copies.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - view
     - read here, ``converter``
     - read here, ``halibut``
   * - ``LEVEL.gds``
     - its own sign-off (DRC, LVS), the top's layout, which merges it, and the
       top's sign-off (LVS compares it at its edge, DRC takes it as a black
       box)
     - its own sign-off (DRC, LVS), the antenna and TopMetal2 spacing checks
   * - ``LEVEL.odb``, routed database
     - the step that writes its LEF and Liberty, the scan, hold-buffer, flat
       timing and clock checks, and the cell check
     - the same
   * - ``LEVEL.lef``
     - the top's layout and sign-off
     - none
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``
     - the top's layout and sign-off
     - none
   * - ``LEVEL_typ.lib``
     - the top's sign-off and the step that writes the top's typical view
     - none
   * - ``LEVEL.v``, netlist
     - the cell check that the handoff runs
     - the same
   * - ``LEVEL.spef``
     - the step that writes its Liberty views, the flat timing and clock
       checks
     - the same
   * - ``LEVEL.sdc``, the functional constraints as the layout resolved them
     - none
     - none
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - synthesis and layout (functional), sign-off and flat timing (both
       modes), the clock check (functional)
     - the same
   * - ``cell_check.txt``, the cell check's report over every netlist and
       layout database of the level
     - none
     - none
   * - ``spares.tsv``, every spare cell with its master, kind, group, place
       and orientation, and at the top the revision's tie cells with their
       partners; ``spare_check.txt``, the spare check's report
     - none
     - none
   * - ``used_spares.txt``, ``eco_mapping.txt`` and ``mask_list.txt``, at
       the top alone
     - none
     - ``halibut_func.sdc`` reads ``used_spares.txt`` through ``SPARE_USED``,
       and so does the spare check. The other two are not read.
   * - ``cells/``, with the script that makes the cell list
       (``approved_cells.tcl``), the checker (``check_cells.tcl``), the lists
       (``approved.txt``, ``dont_use.txt``, ``clock_cells.txt``) and their
       report (``report.txt``)
     - synthesis reads ``dont_use.txt``, and the cell check runs
       ``check_cells.tcl`` against ``approved.txt`` and ``clock_cells.txt``
     - shared by both levels

The cell check that the hand-off runs reads each level's synthesized netlist,
its final netlist and every database that its layout saved (floorplan,
placement, clock tree, global route, detailed route and final).

No run here reads the top's LEF or its three Liberty views. They were written
for the chip and no tool has used them yet. The resolved constraints of both
levels, the cell-check and spare-check reports, the spare lists and
``report.txt`` are not read either.

Caveats
-------

The kit's SRAM Liberty, as the flow's platform holds it, states the read data's
load limit as ``"6.4e-14"`` in a library whose unit is the picofarad, for both
memory sizes and every corner. The layout reads run-time copies that give
0.064 pF. The sign-off mends the same line in copies of its own, which it
writes into its run folder, so neither reads the platform's files as they are.
The kit's reference Liberty (``libs.ref``) gives 0.064 pF as shipped, and our
own checks read that. A tool that reads the platform's files unchanged will
see a limit that no wire meets.

In run 14 the partition's whole sign-off ran the kit's main and extra rules
(862 rules), and the top's whole sign-off the main rules alone (590 rules).
The top's whole and release runs leave the extra rules out, as a release of
over 10,000 cells does, because on the whole die they take about half an
hour. Instead the top's final GDS is checked with the extra rules as well
once a release, by ``make signoff-extra-rules``. On the top's GDS of run 14
it ran 862 rules and found no marker in 1,463 s (run 13: 862 rules, no
marker, 1,582 s). The top takes each partition's GDS as a black box on the
strength of the partition's own run, and the row stores as the kit's.

Density and metal fill were not checked at either level in the sign-off. Both
GDS files hold plain filler cells and no metal fill, so fill and the density
rules are left to the chip. Decap cells were left out because they break the
kit's rule M1.b.

A trial of the kit's density rules on release 1.0's partition GDS (run 09),
with the memories read as black boxes, failed every minimum-density rule: the
global minima of Activ, Metal1 to Metal5 (35%) and TopMetal1 and TopMetal2
(25%), and the 25% minimum of Metal1 to Metal5 over 800 by 800 um windows.
The GDS files of releases 2.2 and 2.3 hold no metal fill either, so the
chip's fill must cover the blocks.

The timing views are written one corner a session, from the functional
constraints without their driving cells, and the LEF in the slow session. All
three corners of a level were computed on one extraction (its handed-over
SPEF) with the kit's nominal RC, while the sign-off scales its own
extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast.
The top's sign-off timed the partitions through these views, and our flat
timing of both levels together covers the slow and fast corners only.

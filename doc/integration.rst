Halibut-DSC integration notes
=============================

The chip takes Halibut-DSC as hard blocks. The top level ``halibut`` holds
four placed copies of the ``converter`` partition, two row stores in its spine
and the logic between them. The partition's own views come along, since the
top was laid out, timed and signed off with them. The ports are described in
the interface description (*Halibut-DSC interface*) and the function in the
specification (*Halibut-DSC specification*).

This is release 3.0, one layout of both levels that is signed off at two
speed grades, ``clk`` at 100 MHz and at 125 MHz. Its function is release
2.3's. Release 2.0 added the word hold in each bank of the partition, which
reads a bank only when a pixel needs a word other than the one it holds
(*Halibut-DSC specification*, section "Word hold"). Releases 2.1 and 2.2
added spare cells at both levels, a clock gate in each spare group and a
``REVISION`` value that a change in the metal layers alone can set
(*Halibut-DSC specification*, sections "Spare cells" and "Revision set in
metal"). Release 2.3 added bit 3 of ``STATUS`` (``IGNORED``) in the metal
layers of release 2.2's routed top, from the top's spares. Release 3.0 takes
that change into the sources and lays both levels out again at 8 ns. The
figures that name run 14 were measured on release 2.2 and those that name
run 15 on release 2.3 (*Run 15: release 2.3, a metal-only change on the
spares*). Figures of release 3.0 are given at the grade they were measured
at.

Release 3.0
-----------

The ports, pins, outlines, pin places, the places of the partitions and row
stores, the power grid and the scan scheme are those of release 2.3, so the
chip's wiring to the top is unchanged. Every mask is new, since both levels
are laid out again. For the chip these things change:

- The part comes in two grades from the same masks, sorted by test: ``clk``
  at 10.0 ns (100 MHz) or at 8.0 ns (125 MHz). ``ring_clk`` stays at 50 ns
  and the shift mode at 40 ns. The budgets of the top's functional ports
  are the same absolute delays at both grades (section "Port budgets"), so
  the chip's side of those paths is the same too. The reset and test pins
  keep a quarter of the period, 2.5 ns or 2.0 ns.
- ``IGNORED`` behaves as in release 2.3, but is now a register of the RTL
  that clears synchronously on the ring reset, like every other register of
  the ring side (*Halibut-DSC interface*, section Registers).
- ``REVISION`` reads 0x30.
- Every spare group of both levels is unused again, so the functional
  constraints hold every spare flip-flop's output at 0 and read no list of
  used spares.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - in release 3.0, against release 2.3
   * - GDS, routed database, DEF, netlist, SPEF of both levels
     - new
   * - LEF of both levels
     - the same outline and pins, with antenna figures from the new
       database
   * - Liberty, three corners, both levels
     - new figures, written at 8.0 ns. The arcs do not depend on the
       period, so the same views serve both grades.
   * - ``LEVEL_100MHz.sdc``, ``LEVEL_125MHz.sdc``
     - new: each grade's functional constraints as the sign-off reads them,
       with every command resolved on the final database
       (``flow/grade_sdc.tcl``), in place of release 2.3's ``LEVEL.sdc``
   * - ``LEVEL_func.sdc``
     - the source of the functional constraints, which takes the period of
       ``clk`` from ``CLK_PERIOD``: the reader sets 10.0 for the 100 MHz
       grade or 8.0 for the 125 MHz grade. The file stops with an error
       when ``CLK_PERIOD`` is not set.
   * - ``LEVEL_shift.sdc``
     - the same budgets, with the 0.5 ns limit on clock slew that every
       mode now sets
   * - ``used_spares.txt``, ``eco_mapping.txt``, ``mask_list.txt``
     - gone, since no spare is used
   * - ``spares.tsv``, ``spare_check.txt``
     - new, every spare unused

So a hand-off carries one set of views for both grades. The integrator
times the blocks at a grade either with that grade's resolved file or with the
mode source, ``CLK_PERIOD`` set to the grade's period and ``SIGNOFF_MODE`` set
to ``func``, as the sign-off and the resolved files do. Without
``SIGNOFF_MODE`` the source gives the layout's variant, which leaves
``scan_en`` and the spare flip-flops' outputs free and, at the top, repairs
``pt_in``'s hold against a minimum input delay of -0.1 ns.

Both levels are built in ``build/converter`` and ``build/halibut`` with::

    make final-converter final-halibut abstract-halibut

``make signoff`` and ``make release`` sign off the 100 MHz grade, and
``make signoff-125`` and ``make release-125`` the 125 MHz grade, each with
the checks of our own at its period. ``make release`` also writes the
hand-off, which ``make check-release-3.0`` compares with its record,
``runs/release-3.0-handoff.sha256``. The grades' targets are separate, so a
125 MHz grade that stays open leaves the 100 MHz release whole.

Release 2.3
-----------

Release 2.3 changed the top alone, in Metal1 to Metal4 and Via1 to Via3,
with the partition of release 2.2, file for file. It built ``IGNORED`` from
21 spare cells of three groups near the ring node and read ``REVISION`` as
0x23, and no cell was added, removed, resized or moved. Its hand-off added
the list of used spares, the change's mapping and the mask list against
release 2.2. It is rebuilt from an export of its commit, 6979f24, where
``make release`` builds release 2.2 and then the change, and its hand-off
equals ``runs/release-2.3-handoff.sha256``.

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
     - the same budgets, with the 0.5 ns limit on clock slew that every
       mode now sets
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
the GDS files as well. The hand-off's ``SHA256SUMS`` of each release is
committed with the run records (``runs/release-1.0-handoff.sha256`` to
``runs/release-2.3-handoff.sha256``). An earlier release is rebuilt from an
export of its commit (``git archive`` of d0aafcc for release 1.0, of 620d83a
for release 1.1, of 226f0e5 for release 2.0, of f51190c for release 2.1, of
2548f75 for release 2.2 and of 6979f24 for release 2.3), in which
``make release`` builds it, signs it off and writes the hand-off. Its
sign-off passes only beside the sign-off lock of its own time.

Lengths and coordinates are in um and times in ns unless a unit is given.

Outlines and placement
----------------------

Both levels are ``CLASS BLOCK`` macros whose origin is the lower-left corner of
the die, and their LEF shifts it by nothing (``FOREIGN`` at 0 0, no
``ORIGIN``). The outlines are those of release 2.2, which release 3.0 keeps
(run 14):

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
Both levels' pins are held at release 1.1's places, in release 3.0 too. The
LEF of run 14 has the outline, every pin shape and every obstruction of
release 2.1's, and differs from it only in the antenna figures on the pins
(section "Release 2.2").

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

The 125 MHz grade draws a quarter more power on the same grid, and each
grade's sign-off checks the drop against the same limits. In release 3.0,
at the typical corner:

========= ==== ================== ================== =====
level     rail 100 MHz            125 MHz            limit
========= ==== ================== ================== =====
converter VDD  0.0623% (0.75 mV)  0.0778% (0.93 mV)  1%
converter VSS  0.1073% (1.29 mV)  0.1342% (1.61 mV)  1%
halibut   VDD  0.1186% (1.42 mV)  0.1482% (1.78 mV)  2%
halibut   VSS  0.1356% (1.63 mV)  0.1695% (2.03 mV)  2%
sum       VDD  0.181% (2.17 mV)   0.226% (2.71 mV)   3%
sum       VSS  0.243% (2.92 mV)   0.304% (3.64 mV)   3%
========= ==== ================== ================== =====

Power
-----

The sign-off computes the power at the typical corner from each level's
workload: the frames of the partition bench's workload in a partition, and the
top-level bench's workload at the top, where each partition counts with the
figure of its own run. Each grade has goals of its own, the same energy a
cycle: at most 30.0 mW a partition and 140.0 mW in all at 100 MHz, and
37.5 mW and 175.0 mW at 125 MHz. The workload is the same at both grades,
run at the grade's period. In release 3.0 the levels take (in mW):

========= ======= =======
level     100 MHz 125 MHz
========= ======= =======
converter 26.97   33.71
halibut   21.10   26.33
whole     128.97  161.16
========= ======= =======

The top's row is its own cells and row stores, the whole design less four
partitions, and the top's run of a grade counts each partition from the
partition's run of the same grade. Release 2.2's levels took (run 14, in mW):

========= =========== ====== ===== ========== ============= ========
level     release 2.1 total  clock sequential combinational memories
========= =========== ====== ===== ========== ============= ========
converter 26.88       26.74  3.47  9.05       4.86          9.36
halibut   21.77       21.53  4.19  9.81       2.47          5.06
whole     129.30      128.47
========= =========== ====== ===== ========== ============= ========

Release 2.0's word hold had halved the partition's power from release 1.1's
50.6 mW. In release 1.1 every inside pixel read all four banks, and the banks
took 33.0 mW (*Halibut-DSC specification*, section "Releases"). With the word
hold a bank is read only for a new word, and its read and address registers
are loaded only for a read or write of their bank.

The spare flip-flops see no clock edge in the functional mode. The spares
still draw power through their clock gates, whose ``CLK`` pins are on the
clock tree, and through the part of the tree that serves those gates. In
release 2.2 our spare power check gave (run 14):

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
``spare_0_2`` saw a clock edge whenever a write was dropped or ``STATUS``
was read, and the spare power check of its top left the 21 used cells out.
Release 3.0 uses no spare, and the check counts every group at each grade
from that grade's runs. At both grades the spares take 0.31% of the
partition's power and 0.34% of the top's own power, with 0.0823 and
0.0726 mW at 100 MHz and 0.1029 and 0.0902 mW at 125 MHz.

Clocks
------

``clk`` runs at 100 MHz (10 ns) or 125 MHz (8 ns), by grade, and ``ring_clk``
at 20 MHz (50 ns) in the functional mode, and both at 25 MHz (40 ns) in the
shift mode at both grades. The two clocks are asynchronous. The constraints
of both levels use 0.3 ns of setup and 0.05 ns of hold uncertainty and a 5%
derate on early and late paths at both grades.

The clock tree is the same at both grades, and our own clock report and the
sign-off's clock check run at each grade with that grade's constraints. The
report times the partition alone from its routed netlist and SPEF, and the
top together with its four partitions, flat. It gives the arrival of the
rising edge at the clock pins, counted from the clock port, with the tree
propagated and no source latency, in ns. Release 3.0's report at 10.0 ns
gives the figures below, and the one at 8.0 ns gives the same arrivals,
since only the period differs:

.. list-table::
   :header-rows: 1
   :widths: 12 12 8 24 24 20

   * - level
     - clock
     - corner
     - registers: min, mean, max
     - port registers: mean, spread
     - memories: mean
   * - converter
     - ``clk``
     - slow
     - 1.117, 1.275, 1.593
     - 1.311, 0.170
     - 0.574
   * - converter
     - ``clk``
     - fast
     - 0.475, 0.543, 0.679
     - 0.559, 0.078
     - 0.256
   * - halibut
     - ``clk``
     - slow
     - 2.109, 2.324, 2.640
     - 2.433, 0.262
     - 1.593
   * - halibut
     - ``clk``
     - fast
     - 0.910, 1.005, 1.139
     - 1.047, 0.086
     - 0.704
   * - halibut
     - ``ring_clk``
     - slow
     - 1.404, 1.536, 1.564
     - 1.544, 0.044
     -
   * - halibut
     - ``ring_clk``
     - fast
     - 0.615, 0.669, 0.683
     - 0.673, 0.021
     -

The spread is the latest arrival less the earliest. The banks are clocked
from an early branch about 0.8 ns ahead of their read registers, and the row
stores from one about 0.7 ns ahead of the registers that drive them
(*Halibut-DSC specification*, section "Floorplan and clocking"), so the
memories lead the registers. The report runs at the slow and fast corners
only. In release 3.0 the partition has 2,478
registers, 42 spare flip-flops among them, and 4 memories. At the top ``clk``
reaches 13,905 registers, the partitions' included, and
18 memories (16 banks and 2 row stores), and ``ring_clk`` reaches
896 registers.

Release 2.2's report gave (run 14):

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

The partition had 2,370 registers, 316 of them port registers, and the top's
``clk`` reached 13,473 registers, of which 588 were the top's port registers.
``ring_clk`` reached 895 registers, 298 of them port registers.

The sign-off's clock check covers the typical corner as well. It gives the
mean arrival at the level's own registers, where each partition in the top
stands as its Liberty model with its tree delay inside. In parentheses is the
largest distance of a port register's arrival from that mean, in the
functional mode, in ns. Release 3.0 gives the same figures at both grades:

========= ============ ============= ============= =============
level     clock        slow          typical       fast
========= ============ ============= ============= =============
converter ``clk``      1.262 (0.103) 0.783 (0.063) 0.508 (0.041)
halibut   ``clk``      2.465 (0.142) 1.529 (0.065) 0.997 (0.041)
halibut   ``ring_clk`` 1.516 (0.028) 0.943 (0.019) 0.619 (0.014)
========= ============ ============= ============= =============

In release 2.2 the means were 1.282, 2.588 and 1.637 ns at the slow corner
for the partition's ``clk``, the top's ``clk`` and ``ring_clk`` (run 14). In
the functional mode ``scan_en`` holds the spare clock gates off, so the spare
flip-flops are left out. The shift mode, which counts them, gives means
within 0.001 ns of these in release 3.0 (0.002 ns in run 14).

The top's own registers are clocked about a partition's insertion delay after
the partitions' clock pins, so that they meet the partitions' registers. This
is why the sign-off's mean at the top, which leaves the partitions' registers
out, is later than the flat report's mean for the same layout (2.465 against
2.324 at the slow corner in release 3.0, 2.588 against 2.445 in run 14).

Resets
------

Both resets are active low, assert asynchronously and are released through
two-flop synchronizers. The registers that keep their value through a reset,
and every synchronous clear, take it at clock edges from a second
synchronizer whose last flop has no asynchronous clear. Both clocks must run
while either is asserted. The
specification gives their lengths and what each does alone (*Halibut-DSC
specification*, section Resets). Each minimum is 200 ns at both grades,
which the chip must count in cycles of the clock it runs. In short:

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - reset
     - minimum at 100 MHz
     - minimum at 125 MHz
     - what it does alone
   * - ``rst_n``
     - 200 ns: 20 ``clk`` cycles, 4 ``ring_clk`` cycles
     - 200 ns: 25 ``clk`` cycles, 4 ``ring_clk`` cycles
     - Clears the core's pipelines, queues and status counters, drops
       ``beam_ready`` and ``pix_valid``, clears the banks again, bypasses
       persistence for every beam and returns the next configuration to its
       reset values. A fresh configuration transfer follows. The ring keeps
       its registers.
   * - ``ring_rst_n``
     - 200 ns: 4 ``ring_clk`` cycles
     - 200 ns: 4 ``ring_clk`` cycles
     - Returns the staging, configuration and status registers and
       ``IGNORED`` to their reset values, synchronously on ``ring_clk``, and
       drives ``ring_out`` to 0. The core keeps the configuration
       that it holds, a transfer in flight completes unchanged, and one
       that is still pending when the reset reaches the handshake is
       dropped.

After ``rst_n`` is released the banks take 1,024 cycles to clear, and
``beam_ready`` rises after the 1,028th ``clk`` edge (10.28 us at 100 MHz,
8.224 us at 125 MHz). The top
does not synchronize ``rst_n`` for the partitions. Each partition takes it
straight from the top's pin and releases it through its own synchronizer. With
``scan_mode`` high the reset pins drive the registers directly at both levels.

Scan
----

Every flip-flop is a scan flip-flop and no chain mixes clocks. The chains
are stitched by place in the layout, on the same ports as before. In release
3.0 they also hold the radial filters' product registers and the flag's
register:

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 30 36

   * - level
     - clock
     - chains
     - ports
     - flops a chain, release 3.0 (release 2.2, run 14)
   * - converter
     - ``clk``
     - 4
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - 619, 620, 619, 620 (592, 593, 592, 593)
   * - halibut
     - partitions
     - 16
     - bits 0 to 15
     - as in the partition
   * - halibut
     - ``clk``
     - 4
     - bits 16 to 19
     - 998, 998, 998, 999 (998, 998, 998, 999)
   * - halibut
     - ``ring_clk``
     - 1
     - bit 20
     - 896 (895)

At the top, chain ``c`` of partition ``p`` comes out on bit ``4p + c``. The
chains hold the spare flip-flops too, 42 in each partition and 36 at the top
(four of them on ``ring_clk``). The longest chain takes
999 shift cycles of 40 ns. The shift mode is the same at
both grades. The chip must hold the test pins as follows:

========================= =============== ===============
signal                    ``func``        ``shift``
========================= =============== ===============
``scan_mode``             0               1
``scan_en``               0               1
``clk``                   100 or 125 MHz  25 MHz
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

The functional budgets of the chip's ports are the same absolute delays at
both grades. Those that follow the period (a quarter of it on the reset and
test pins, the bounds, and the partition's 70%) are given for both.

Top level, maximum input and output delays:

====================================== ============ ============= ============= =============
ports                                  clock        func, 10.0 ns func, 8.0 ns  shift
                                                    in, out       in, out       in, out
====================================== ============ ============= ============= =============
``beam_*``                             ``clk``      4.0, 4.0      4.0, 4.0      10.0, 10.0
``pix_*``                              ``clk``      5.0, 5.0      5.0, 5.0      10.0, 10.0
``pt_in``, ``pt_out``                  ``clk``      5.0, 4.5      5.0, 4.5      10.0, 10.0
``ring_in``, ``ring_out``              ``ring_clk`` 20.0, 20.0    20.0, 20.0    10.0, 10.0
``rst_n``                              ``clk``      2.5           2.0           10.0
``ring_rst_n``                         ``ring_clk`` 12.5          12.5          10.0
``scan_en``, ``scan_mode``             ``clk``      2.5           2.0           10.0
``scan_in``, ``scan_out`` bits 0 to 19 ``clk``      2.5, 2.5      2.0, 2.0      10.0, 10.0
``scan_in``, ``scan_out`` bit 20       ``ring_clk`` 12.5, 12.5    12.5, 12.5    10.0, 10.0
====================================== ============ ============= ============= =============

The resets are bounded instead of timed to an edge, counting from the same
origin as the input delays. ``rst_n`` is bounded to one period of ``clk`` in
the functional mode (10.0 ns or 8.0 ns) and to 20.0 ns in the shift mode,
and ``ring_rst_n`` to 20.0 ns in both. Removal is not timed against either.
Every path between ``clk`` and ``ring_clk`` is bounded to one period of
``clk`` as well.

Partition, all on ``clk``, toward the top:

============================= ============= ============= =============
ports                         func, 10.0 ns func, 8.0 ns  shift
                              in, out       in, out       in, out
============================= ============= ============= =============
functional inputs and outputs 7.0, 7.0      5.6, 5.6      28.0, 28.0
``scan_en``, ``scan_mode``    7.0           5.6           10.0
``scan_in``, ``scan_out``     7.0, 7.0      5.6, 5.6      10.0, 10.0
============================= ============= ============= =============

Every signal between the top and a partition is registered on both sides, so
the partition keeps 30% of the period inside, 3.0 ns at 10.0 ns and 2.4 ns
at 8.0 ns with 0.3 ns of uncertainty among them, for a pin buffer, a short
wire and a setup time, or a clock-to-output time and an output buffer.
``rst_n`` is bounded to one period in the same way (36.0 ns in the shift
mode). The top's side is the 70% left outside, 7.0 ns or 5.6 ns: the
clock-to-output or setup time of the top's register, which stands in the
spine level with the partition's pins, the wire across the channel and its
repeaters. The top meets it through the partition's Liberty views, so a
top path to or from a partition pin carries the partition's own part as the
view's arc.

In release 3.0 the sign-off gives, at the slow corner for setup and the fast
corner for hold:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - worst slack, ``func``
     - setup at 10.0 ns
     - setup at 8.0 ns
     - hold
   * - partition
     - +1.221
     - +0.223
     - +0.077
   * - top
     - +2.597
     - +0.597
     - +0.119
   * - top's paths to and from partition pins
     - +3.343
     - +1.843
     - +0.191
   * - flat, our own timing
     - +2.106
     - +0.106
     - +0.054

Hold does not depend on the period, so it is the same at both grades. The
partition's worst setup path at 10.0 ns is its input ``acc_valid`` into the
access clock gate, and at 8.0 ns the read of bank 0 (``A_DOUT[33]`` to
``read_word[33]``). The top's worst runs from ``pix_ready`` to
``u_pixel_stream.buffer[2][49]`` at both grades. The worst path at a
partition pin is a scan input, which is timed in the functional mode too
(``scan_in[5]`` to ``u_converter_1/scan_in[1]``). Between the top's registers
and the partition pins the worst setup keeps +7.261 ns at 10.0 ns and
+5.261 ns at 8.0 ns (``g_port[2].u_port.acc_valid``), and the worst hold is
on ``u_converter_2/seg_data[58]``. Flat timing finds its worst setup inside
``u_converter_3``, from ``u_walker.radial_scale[12]`` to
``u_mapper.sample_high_q[26]``.

In release 2.2 (run 14) the sign-off found the top's worst functional setup
at the slow corner inside the top, from the read data of the row store ``g_store[0]``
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
In run 15 release 2.3's top had the same worst functional setup (+2.474 ns)
and worst hold (+0.092 ns) as release 2.2. Section "Spare cells and
metal-only changes" gives its paths through the flag.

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

In run 15 our own flat timing of the top with its partitions found its
worst hold at the fast corner, 0.030 ns in the functional mode and 0.019 ns
in the shift mode, the latter on the pass-through input ``pt_in[26]`` into
its first stage (section "Pass-through bus").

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

The chip's budgets of 5.0 ns on ``pt_in`` and 4.5 ns on ``pt_out`` hold at
both grades, so the input segment, from the pins to stage 1, keeps 4.7 ns at
10.0 ns and 2.7 ns at 8.0 ns after the 0.3 ns of uncertainty, and the output
segment, from stage 2 to the pins, 5.2 ns and 3.2 ns. In release 3.0 the
top's own timing of the final layout at 8.0 ns gives a worst setup slack at
the slow corner of +1.004 ns on the input segment and +1.291 ns on the output
segment (run 16). The 125 MHz sign-off, on its own extraction, reads
+0.818 ns (``pt_in[51]``) and +1.165 ns (``pt_out[62]``).

The hold of the input segment is the flat hold margin. Flat timing counts the
input's budget from the mean clock arrival over every register, the
partitions' included, and stage 1 is clocked about 0.19 ns after that mean at
the fast corner. The top's own run counts from the mean over the top's
registers alone, and gave +0.092 ns on the same path against the flat
+0.019 ns in run 15. An earlier leaf for stage 1, or a hold buffer, raises
the flat margin, and an earlier leaf takes the same time from the input
segment's setup at 8.0 ns. The aim is a flat hold margin of +0.045 ns or
above, release 2.1's figure, and release 3.0 keeps +0.054 ns at both grades,
now on ``pt_in[0]``, where the top's sign-off gives +0.119 ns.

Spare cells and metal-only changes
----------------------------------

Both levels hold groups of spare cells, 21 groups in the partition and 18 at
the top (*Halibut-DSC specification*, section "Spare cells"). The hand-off's
``spares.tsv`` of each level lists every spare with its kind, group and place,
and the revision's tie cells with their partners. A fix of a few tens of gates
can then be made in the metal and via layers alone, and the masks of the base
layers are kept. In release 3.0 every group of both levels is unused.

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
(*Halibut-DSC specification*, section "Spares after release 2.3"):

- ``GATE`` of ``spare_0_2_slgcp_1_0`` moved from ``scan_en`` to a functional
  enable, made of spare gates, that is high on the executed data byte of a
  write to an address that cannot be written or of a read of ``STATUS``.
  ``SCE`` stayed on ``scan_en`` and ``CLK`` on its ``ring_clk`` leaf.
- ``D`` of ``spare_0_2_sdfrbpq_1_0`` left its tie-low for the ring node's
  write bit, through the group's ``buf_4``, so an enabled edge set the flag
  on a write and cleared it on a read.
- ``Q`` joined the ``a21oi`` that puts the flag into bit 3 of the byte that
  leaves the ring node. It still drove the next scan input of the ring
  chain.

The flip-flop's ``RESET_B`` had to follow ``ring_rst_n`` alone, like the
RTL's flag. The change checked which reset tree it was on and would have
moved it, but the group's reset vote had already put it on the ring reset.
The group's other flip-flop, ``spare_0_2_sdfrbpq_1_1``, was then clocked
whenever the gate opened. Its ``D`` was tied low, so it stayed at 0, and the
patched constraints still held it by case analysis. In run 15 the hold slack
at the fast corner was +0.282 ns at the flag's ``D`` and +0.295 ns at the
gate's enable, and the setup slack on ``ring_clk`` (50 ns) tens of
nanoseconds.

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

Two of release 2.3's rerouted nets passed ``ring_clk`` trunk wires and put
11.5 and 10.2 fF onto them (run 15). Since release 3.0 every clock net above
the leaf level is routed with the tree's double-spacing rule, which roughly
halves the coupling from a wire beside it on the same layer and does nothing
for a wire that crosses it on the next layer. In the scratch session the
trunks are held as special wiring, so a change must show that the router
kept the rule's spacing to them, and it must read the coupling on the trunk
nets before and after.

A metal change sets ``REVISION`` to a new value by moving the load of each
bit that changes from its tie cell to the partner beside it. Release 2.3
moved bit 0 from ``u_registers.g_revision[0].u_bit/g_tie.u_cell``
(``tielo``) to ``spare_revision_0`` (``tiehi``) to read 0x23. Release 3.0
reads 0x30 from its tie cells as laid out, bits 4 and 5 on tie-highs, with
every partner unconnected. The pairs abut in one row, at
y = 1651.86 um in release 3.0 (*Halibut-DSC specification*,
section "Revision set in metal"), so the new wire of a change is a few
microns long, but it adds shapes on Via1 and Metal2.

On a changed level the spare check (``make check-spares``) also reads the
change's list of used spares. Spares that are not listed keep the rules of the
base release, and one that drives logic fails. Listed spares must have left
their ties. Each revision bit's load must be on its named tie cell or its
partner, whichever has the polarity of the value read, with the other one
idle.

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
   * - ``LEVEL_100MHz.sdc``, ``LEVEL_125MHz.sdc``, each grade's functional
       constraints resolved on the final database
     - none
     - none
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, the mode sources; the
       functional one takes the period of ``clk`` from ``CLK_PERIOD``
     - synthesis and layout (functional, at 8.0 ns), sign-off and flat
       timing (both modes, at each grade's period), the clock check
       (functional, at each grade's period)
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
``report.txt`` are not read either. A metal change adds its list of used
spares, its mapping and its mask list to the top's folder, as release 2.3
did.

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
The GDS files of releases 2.2 to 3.0 hold no metal fill either, so the
chip's fill must cover the blocks.

The timing views are written one corner a session, from the functional
constraints at 8.0 ns without their driving cells, and the LEF in the slow
session. All
three corners of a level were computed on one extraction (its handed-over
SPEF) with the kit's nominal RC, while the sign-off scales its own
extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast.
The top's sign-off timed the partitions through these views, and our flat
timing of both levels together covers the slow and fast corners only.

Halibut-DSC integration notes
=============================

The chip takes Halibut-DSC as hard blocks. The top level ``halibut`` holds
four placed copies of the ``converter`` partition, two row stores in its spine
and the logic between them. The partition's own views come along, since the
top was laid out, timed and signed off with them. The ports are described in
the interface description (*Halibut-DSC interface*) and the function in the
specification (*Halibut-DSC specification*).

This is release 2.0. Both levels were laid out again from their netlists,
with the function of release 1.1 and a word hold in each bank of the
partition, which reads a bank only when a pixel needs a word other than the
one it holds (*Halibut-DSC specification*, section "Word hold"). The figures
here come from run 12, which built both levels from the repository
(``make final-converter final-halibut``), ran the sign-off on each as a whole
run and ran every check of our own.

Release 2.0
-----------

The ports, registers and cycles are those of release 1.1, and so are the
constraint files of both levels. ``REVISION`` still reads 0x11, so software
cannot tell release 2.0 from 1.1 (*Halibut-DSC interface*, section
Registers). Both levels keep release 1.1's outlines and pin places, shape for
shape, and the top keeps the places of the partitions and row stores, so the
chip's wiring to the top is that of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - in release 2.0, against release 1.1
   * - LEF of ``converter``
     - the same outline, pins and obstructions, shape for shape, with new
       antenna figures on the pins
   * - LEF of ``halibut``
     - the same outline, pins and obstructions, shape for shape, with new
       antenna figures on the pins
   * - GDS, routed database, DEF, netlist, SPEF
     - new at both levels
   * - Liberty, three corners
     - new figures at both levels, with the same pins and arcs
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - unchanged
   * - scan
     - new chains of new lengths at both levels (section Scan)

A partition takes 26.32 mW at the typical corner in run 12, about half of
release 1.1's 50.62 mW (section Power).

``make handoff`` collects the views with their checksums (section Views).
The hand-off's ``SHA256SUMS`` of release 2.0 is committed with the run
records as ``runs/release-2.0-handoff.sha256``, and those of the earlier
releases as ``runs/release-1.0-handoff.sha256`` and
``runs/release-1.1-handoff.sha256``. The repository builds release 2.0 only,
in ``build/converter`` and ``build/halibut``. ``make signoff`` signs both
levels off and runs the checks of our own, and ``make release`` adds the
release bars and the hand-off. An earlier release is rebuilt from an export
of its commit (``git archive`` of d0aafcc for release 1.0 and of 620d83a for
release 1.1), in which ``make release`` builds both levels, signs them off and
writes the hand-off.

Lengths and coordinates are in um and times in ns unless a unit is given.

Outlines and placement
----------------------

Both levels are ``CLASS BLOCK`` macros whose origin is the lower-left corner of
the die, and their LEF shifts it by nothing (``FOREIGN`` at 0 0, no
``ORIGIN``). The outlines are (run 12):

========= ================= ================= ==================================== ==========
level     die               core              core from and to                     core area
========= ================= ================= ==================================== ==========
converter 1636.32 x 1591.38 1625.76 x 1576.26 (5.28, 7.56) to (1631.04, 1583.82)   2.563 mm2
halibut   4442.64 x 3262.76 4422.24 x 3239.46 (10.08, 11.34) to (4432.32, 3250.80) 14.326 mm2
========= ================= ================= ==================================== ==========

The partitions stand two by two beside the spine (run 12):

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
Both levels' pins are held at release 1.1's places (run 12 checked every
shape of both LEFs against release 1.1's).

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
(run 12):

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
array of 5 by 3 cuts. In run 12 that makes 702 arrays for each rail and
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
specification's limits in each level's sign-off). The sign-off gives (run 12):

========= ==== ================== ===== ==================
level     rail worst static drop  limit worst point
========= ==== ================== ===== ==================
converter VDD  0.0595% (0.714 mV) 1%    (918.68, 646.83)
converter VSS  0.0572% (0.686 mV) 1%    (756.78, 944.69)
halibut   VDD  0.1120% (1.34 mV)  2%    (1788.80, 1074.01)
halibut   VSS  0.1140% (1.37 mV)  2%    (2770.32, 1251.18)
sum       VDD  0.172% (2.05 mV)   3%
sum       VSS  0.171% (2.06 mV)   3%
========= ==== ================== ===== ==================

Both analyses are static, with the power of each level's workload at the
typical corner (section Power). The top drew 126.4 mW, each partition
counted with the 26.32 mW of its own run (release 1.1: 223.5 and 50.62 mW,
with sums of 0.251% and 0.257%). The partition is fed
ideally at its TopMetal1 pins, the top at its feed points. The two levels'
worst points lie in different places, so the sums overstate the drop that any
one cell sees. Dynamic drop and electromigration were not checked.

Power
-----

The sign-off computes the power at the typical corner from each level's
workload: the frames of the partition bench's workload in a partition, and the
top-level bench's workload at the top, where each partition counts with the
figure of its own run. The levels take (run 12, in mW):

========= =========== ====== ===== ========== ============= ========
level     release 1.1 total  clock sequential combinational memories
========= =========== ====== ===== ========== ============= ========
converter 50.62       26.32  3.11  9.03       4.83          9.36
halibut   20.96       21.17  3.83  9.79       2.50          5.05
whole     223.45      126.44
========= =========== ====== ===== ========== ============= ========

The top's row is its own cells and row stores, the whole design less four
partitions.

The banks account for most of the saving. In release 1.1 every inside pixel
read all four banks, and the banks took 33.0 mW of the partition's 50.6 mW
(*Halibut-DSC specification*, section "Releases"). With the word hold a bank
is read only for a new word, and its read and address registers are loaded
only for a read or write of their bank. The top's own cells gained 0.2 mW,
mostly in its clock tree, which follows the partitions' later clock.

Clocks
------

``clk`` runs at 100 MHz (10 ns) and ``ring_clk`` at 20 MHz (50 ns) in the
functional mode, and both at 25 MHz (40 ns) in the shift mode. The two clocks
are asynchronous. The constraints of both levels use 0.3 ns of setup and
0.05 ns of hold uncertainty and a 5% derate on early and late paths.

Our own clock report times the partition alone from its routed netlist and
SPEF, and the top together with its four partitions, flat. It gives the
arrival of the rising edge at the clock pins, counted from the clock port,
with the tree propagated and no source latency (run 12):

========= ============ ====== =================== ============== ========
level     clock        corner registers           port registers memories
                              min, mean, max      mean, spread   mean
========= ============ ====== =================== ============== ========
converter ``clk``      slow   1.320, 1.396, 1.590 1.415, 0.137   0.707
converter ``clk``      fast   0.554, 0.589, 0.674 0.597, 0.059   0.303
halibut   ``clk``      slow   2.373, 2.500, 2.695 2.506, 0.146   1.800
halibut   ``clk``      fast   1.020, 1.078, 1.167 1.081, 0.059   0.786
halibut   ``ring_clk`` slow   1.483, 1.505, 1.539 1.517, 0.042
halibut   ``ring_clk`` fast   0.650, 0.661, 0.675 0.667, 0.017
========= ============ ====== =================== ============== ========

The partition has 2,328 registers, 316 of them port registers, and 4 memories.
At the top ``clk`` reaches 13,273 registers, the partitions' included, of which
588 are the top's port registers, and 18 memories (16 banks and 2 row stores).
``ring_clk`` reaches 891 registers, 298 of them port registers. The spread is
the latest arrival less the earliest. The memories are clocked from an early
branch, so they lead the registers. The report runs at the slow and fast
corners only.

The sign-off's clock check covers the typical corner as well. It gives the
mean arrival at the level's own registers, where each partition in the top
stands as its Liberty model with its tree delay inside. In parentheses is the
largest distance of a port register's arrival from that mean (run 12):

========= ============ ============= ============= =============
level     clock        slow          typical       fast
========= ============ ============= ============= =============
converter ``clk``      1.377 (0.077) 0.852 (0.048) 0.553 (0.031)
halibut   ``clk``      2.554 (0.090) 1.592 (0.061) 1.045 (0.039)
halibut   ``ring_clk`` 1.499 (0.029) 0.938 (0.017) 0.622 (0.014)
========= ============ ============= ============= =============

The top's own registers are clocked about a partition's insertion delay after
the partitions' clock pins, so that they meet the partitions' registers. This
is why the sign-off's mean at the top, which leaves the partitions' registers
out, is later than the flat report's mean for the same layout (2.554 against
2.500 at the slow corner in run 12).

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
stitched in the layout of release 2.0 (run 12):

========= ============ ====== =================================== ==================
level     clock        chains ports                               flops a chain
========= ============ ====== =================================== ==================
converter ``clk``      4      ``scan_in[3:0]``, ``scan_out[3:0]`` 582
halibut   partitions   16     bits 0 to 15                        582
halibut   ``clk``      4      bits 16 to 19                       990, 990, 990, 991
halibut   ``ring_clk`` 1      bit 20                              891
========= ============ ====== =================================== ==================

At the top, chain ``c`` of partition ``p`` comes out on bit ``4p + c``. The
longest chain takes 991 shift cycles, which is 39.6 us at 25 MHz. The chip
must hold the test pins as follows:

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

In run 12 the sign-off finds the top's worst functional setup path at the slow
corner from ``pix_ready`` to ``u_pixel_stream.buffer[1][8]``, with 2.742 ns of
slack, as in release 1.0. Its 5.0 ns input delay counts from the clock of the
reference register, which the tree reaches at 2.682 ns, and from the pin,
which carries 242 fF, six inverters, a ``nor2_1``, a ``buf_4`` and a
``mux2_1`` take 1.371 ns. The top's worst output keeps 2.849 ns
(``pix_data[14]``). In the partition the worst output keeps 1.520 ns
(``ready``), and the worst hold path of all starts at ``cfg_radial_scale[14]``
with 0.063 ns at the fast corner.

Release 1.1's worst functional setup path (1.630 ns in run 10) ran from the
access scheduler through the persistence logic into the write data of a
partition port (``g_port[0].u_port.acc_data[25]``), where the ECO had left an
``a221oi_1`` that took 1.33 ns to drive 57 fF. Release 2.0's top is
synthesized afresh from the same RTL. Its synthesis finds its worst path into
the persistence tracker (``u_persistence.ended``), through an ``a221oi_1`` of
0.34 ns into 6 fF, and after layout no persistence path is among the top's
worst setup paths of run 12.

Our own flat timing of the top with its partitions finds its worst hold,
0.058 ns, at the fast corner in both modes.

Pass-through bus
----------------

``pt_out`` is ``pt_in`` exactly two ``clk`` cycles later, with no reset and no
stall. Each bit passes two registers. Stage 1 (``u_pass_through.middle``)
stands about a third of the way up the die and stage 2
(``u_pass_through.pt_out``) about two thirds, with the low half of the bus in
the west corridor and the high half in the east one. Their placement regions
are (run 12):

===== ========= ========================================
stage bits      region
===== ========= ========================================
1     0 to 71   (1774.51, 970.28) to (1818.80, 1204.90)
1     72 to 143 (2623.28, 971.12) to (2667.89, 1204.06)
2     0 to 71   (1774.51, 2057.86) to (1818.80, 2292.49)
2     72 to 143 (2623.28, 2058.70) to (2667.89, 2291.64)
===== ========= ========================================

The registers are scan flip-flops with their reset pins tied inactive, and they
lie in the top's ``clk`` chains, so ``pt_out`` carries chain data while the
chains shift.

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
levels, the cell-check reports and ``report.txt`` are not read either.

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

In run 12 the partition's whole sign-off ran the kit's main and extra rules
(862 rules). The top's sign-off leaves the extra rules out, as a release run
does, because on the whole die they run on one core for over an hour. The top takes each partition's GDS as a black box on the
strength of the partition's own run, and the row stores as the kit's.

Density and metal fill were not checked at either level in the sign-off. Both
GDS files hold plain filler cells and no metal fill, so fill and the density
rules are left to the chip. Decap cells were left out because they break the
kit's rule M1.b.

A trial of the kit's density rules on release 1.0's partition GDS (run 09),
with the memories read as black boxes, failed every minimum-density rule: the
global minima of Activ, Metal1 to Metal5 (35%) and TopMetal1 and TopMetal2
(25%), and the 25% minimum of Metal1 to Metal5 over 800 by 800 um windows.
Release 2.0's GDS holds no metal fill either, so the chip's fill must cover
the blocks.

The timing views are written one corner a session, from the functional
constraints without their driving cells, and the LEF in the slow session. All
three corners of a level were computed on one extraction (its handed-over
SPEF) with the kit's nominal RC, while the sign-off scales its own
extraction's capacitance by 1.12 at the slow corner and by 0.88 at the fast.
The top's sign-off timed the partitions through these views, and our flat
timing of both levels together covers the slow and fast corners only.

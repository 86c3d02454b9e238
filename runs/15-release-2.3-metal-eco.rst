15: release 2.3, a metal-only change on the spares
==================================================

Release 2.2 put spare groups, spare clock gates and revision partners into
both levels for one purpose: a late change made in the metal and via layers
alone. Release 2.3 is that change, made for the first time. A write packet to
a read-only or unused address is dropped and still comes back with done set,
so the host cannot tell it from a write that took effect. The top gains
``STATUS`` bit 3, ``IGNORED``, which such a write sets and a read of
``STATUS`` clears, and ``REVISION`` reads 0x23 (*Halibut-DSC specification*,
sections "Ignored writes" and "Spares used by release 2.3"). The partition is
release 2.2's, file for file.

The sources in place stay release 2.2's. The change is four patches in
``eco/2.3`` (RTL, bench, reference model and the top's functional
constraints; the design description needed none), which make applies to a
copy, and a scripted stage on release 2.2's final top database.

The change in gates
-------------------

The patched RTL adds a read strobe to the ring node and the flag to the
register block, with an asynchronous reset from ``ring_reset_n`` because the
spare flip-flop that carries it has one. Synthesis of the patched copy gave
12,322 cells, one register more than release 2.2, and our checker proved it
equal to the patched RTL.

The difference, written in nets of release 2.2's routed top, is a set term
(an executed data byte of a write to an address that is not writable), a
clear term (an executed data byte of a read of 0x30) and the read of bit 3.
The flip-flop is clocked through its group's gate, so the set and the clear
go on the gate's ``GATE`` and the flip-flop's ``D`` takes the write bit: an
enabled edge on a write sets the flag and one on a read clears it. This needs
no hold term in front of ``D``. With ``a`` for the node's address register,
``p`` for its position, ``e`` and ``w`` for its execute and write bits and
``F`` for the flag::

    not_status = !(a[7:6] == 0 && a[3:0] == 0 && a[5] && a[4])                  5 gates, spare_0_3
    writable   = a[7:6] == 0 && (a[4] ? !a[5] && !a[3] && a[2:0] != 7
                                      : a[5] || a[3:0] != 0)                     6 gates, spare_1_2
    no_data    = !(p[1] && !p[0] && e)                                           inv, nand3
    GATE       = !no_data && (w ? !writable : !not_status)                       mux2, nor2
    D          = w                                                               buf_4
    read       = !no_data && !w && !not_status                                   nor3
    ring_out[3].D = old D || F && read                                           a21oi, inv

That is 18 gates, a buffer, the flip-flop and its gate, 21 spares from three
groups. The old ``D`` of ``ring_out[3]`` is the read data's bit 3, which is 0
at 0x30 in release 2.2, so the OR adds the flag exactly where the RTL puts
it.
``flow/eco/spare_eco.tcl`` finds every register and spare by query. It takes
the flag's group as the ``ring_clk`` group nearest the ring node
(``spare_0_2``) and the decode's groups as the two others nearest the
address register (``spare_0_3`` above it and ``spare_1_2`` to its east).
The flag's ``RESET_B`` traces back through the reset tree's buffers to the
synchronizer mux that drives the ring node's resets, so the vote had already
put it on ``ring_reset_n`` and it stayed.

Every connection that the change makes, from the stage's ``mapping.txt``.
Each input came off a tie net of its group (``a[n]`` is
``u_ring_node.register_address[n]``):

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - cell
     - output net
     - inputs
   * - ``spare_0_3_nor2_2_0``
     - ``ignored_a32_zero``
     - A ``a[3]``, B ``a[2]``
   * - ``spare_0_3_nor2_2_1``
     - ``ignored_a10_zero``
     - A ``a[1]``, B ``a[0]``
   * - ``spare_0_3_nand2_2_0``
     - ``ignored_nibble_set``
     - A ``ignored_a32_zero``, B ``ignored_a10_zero``
   * - ``spare_0_3_nor3_2_0``
     - ``ignored_status_page``
     - A ``a[7]``, B ``a[6]``, C ``ignored_nibble_set``
   * - ``spare_0_3_nand3_1_0``
     - ``ignored_not_status``
     - A ``a[5]``, B ``a[4]``, C ``ignored_status_page``
   * - ``spare_1_2_nand3_1_0``
     - ``ignored_not_seven``
     - A ``a[2]``, B ``a[1]``, C ``a[0]``
   * - ``spare_1_2_nor2_2_0``
     - ``ignored_a53_zero``
     - A ``a[5]``, B ``a[3]``
   * - ``spare_1_2_nand2_2_0``
     - ``ignored_high_reserved``
     - A ``ignored_a53_zero``, B ``ignored_not_seven``
   * - ``spare_1_2_nor2_2_1``
     - ``ignored_id_address``
     - A ``a[5]``, B ``ignored_nibble_set``
   * - ``spare_1_2_mux2_2_0``
     - ``ignored_low_reserved``
     - A0 ``ignored_id_address``, A1 ``ignored_high_reserved``, S ``a[4]``
   * - ``spare_1_2_nor3_2_0``
     - ``ignored_writable``
     - A ``a[7]``, B ``a[6]``, C ``ignored_low_reserved``
   * - ``spare_0_2_inv_2_0``
     - ``ignored_p0_low``
     - A ``position[0]``
   * - ``spare_0_2_nand3_1_0``
     - ``ignored_no_data``
     - A ``position[1]``, B ``ignored_p0_low``, C ``execute``
   * - ``spare_0_2_mux2_2_0``
     - ``ignored_keep``
     - A0 ``ignored_not_status``, A1 ``ignored_writable``, S ``write``
   * - ``spare_0_2_nor2_2_0``
     - ``ignored_enable``
     - A ``ignored_no_data``, B ``ignored_keep``
   * - ``spare_0_2_nor3_2_0``
     - ``ignored_status_read``
     - A ``ignored_no_data``, B ``write``, C ``ignored_not_status``
   * - ``spare_0_2_a21oi_2_0``
     - ``ignored_read_bit3_low``
     - A1 ``flag Q``, A2 ``ignored_status_read``, B1 ``_02635_``
   * - ``spare_0_2_inv_2_1``
     - ``ignored_read_bit3``
     - A ``ignored_read_bit3_low``
   * - ``spare_0_2_buf_4_0``
     - ``ignored_write_delayed``
     - A ``write``
   * - ``spare_0_2_sdfrbpq_1_0``
     - --
     - D ``ignored_write_delayed``
   * - ``spare_0_2_slgcp_1_0``
     - --
     - GATE ``ignored_enable``
   * - ``u_ring_node.ring_out[3]$_DFF_PP0_``
     - --
     - D ``ignored_read_bit3``
   * - ``u_registers.g_revision[0].u_bit/g_tie.u_cell``
     - --
     - L_LO off ``_00597_``
   * - ``spare_revision_0``
     - ``_00597_``
     - --

Three more pins move: ``D`` of ``u_ring_node.ring_out[3]`` from ``_02635_``
to ``ignored_read_bit3``, ``L_LO`` of REVISION bit 0's tie-low off
``_00597_``, and ``L_HI`` of its partner ``spare_revision_0`` onto
``_00597_``. No other revision tie changed.

Spares used, by group:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - group
     - cells used
     - left unused
   * - ``spare_0_2``
     - 2 inv, buf_4, nand3, nor2, nor3, mux2, a21oi, the flip-flop
       ``sdfrbpq_1_0`` and the gate ``slgcp_1_0``
     - 2 nand2, nor2, o21ai, xor2, the second flip-flop, 2 diodes
   * - ``spare_0_3``
     - 2 nor2, nand2, nor3, nand3
     - 2 inv, buf_4, nand2, a21oi, o21ai, xor2, mux2, 2 flip-flops, the
       gate, 2 diodes
   * - ``spare_1_2``
     - nand3, 2 nor2, nand2, mux2, nor3
     - 2 inv, buf_4, nand2, a21oi, o21ai, xor2, 2 flip-flops, the gate, 2
       diodes

Routing in the metal layers alone
---------------------------------

The stage strips the wires of the 46 nets that changed (19 outputs of used
spares, the 12 ring node registers that it taps, the read data bit, the
flag's output, the ``scan_en`` leaf that ``GATE`` left, 11 tie nets of the
three groups and REVISION bit 0's net) and writes the change's DEF.
``flow/eco/route_changed.tcl`` reads that DEF in a session of its own and
turns the other 20,057 signal nets into special nets whose wires are their
own shapes, so the router neither moves nor reroutes them. It routed the 46
nets in Metal2 to Metal4, with Metal1 for pin access, in under three
seconds: 11,840 um of wire (Metal1 52, Metal2 2,095, Metal3 4,966, Metal4
4,725 um) and 596 vias, with no marker after the router's last pass and no
antenna violation, so no diode of a group was needed.

.. image:: ../doc/halibut_2_3_change.png
   :alt: the 46 rerouted nets over the cells between the ring node and groups spare_0_2, spare_0_3 and spare_1_2

The picture (``make doc/halibut_2_3_change.png``) shows the rerouted nets
highlighted over the cells from x 1,640 to 2,300 um and y 1,300 to
1,960 um: ``spare_0_2`` at the bottom left, ``spare_0_3`` at the top left,
``spare_1_2`` at the bottom right, the ring node between the first two, and
the long wire on the left is the read data bit's way from ``ring_out[3]``
down to ``spare_0_2``.

``scripts/eco_splice.py`` put the routed nets back into the change's DEF.
Every other net's entry there is byte-equal to release 2.2's final DEF, and
the components, pins and special nets are equal too. A second run of the
stage gave the same DEF, database, netlist, SPEF and GDS.

The frozen check of ``signoff/halibut_2_3.toml`` against release 2.2's final
DEF, its line in the log and its items and figures in ``report.json``::

    PASS  frozen       12 of 12 items passed, 40 s
      ports, clock_tree, base_layers, pins, pin_order, outline: 0 changes each
      layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1, layer/TopVia2,
      layer/TopMetal2: 0 changes each
    cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 46

``cells_added`` and ``cells_removed`` count a cell whose pins join nets or
all leave them. They are the revision swap: the tie-low of bit 0, now idle,
and its partner, which now drives the load. A first layout also freed two
tie-highs of the decode groups whose loads had all gone, which the check
counted as two more removals, so the stage now keeps every tie net, even
with no load left. The goals hold those two figures at 1, the other two at
0, and ``nets_rerouted`` at the 46 nets of ``changed_nets.txt`` (``make
check-rerouted-nets``).

The mask list compares release 2.3's top GDS with release 2.2's, layer by
layer, and requires every child cell, partitions included, to be equal
(``make check-mask-list``)::

    layer                gds               2.2          2.3  differs
    Activ.drawing        1/0          37576096     37576096  no
    GatPoly.drawing      5/0          28735206     28735206  no
    Cont.drawing         6/0          67442629     67442629  no
    Metal1.drawing       8/0          60368911     60369002  yes
    Metal2.drawing       10/0         26366775     26367213  yes
    Via1.drawing         19/0         22578046     22578092  yes
    Via2.drawing         29/0         10495870     10496086  yes
    Metal3.drawing       30/0         10220252     10220964  yes
    Via3.drawing         49/0          5188696      5188952  yes
    Metal4.drawing       50/0          1265830      1266182  yes
    Via4.drawing         66/0          1609242      1609242  no
    Metal5.drawing       67/0           340912       340912  no
    TopVia1.drawing      125/0          389600       389600  no
    TopMetal1.drawing    126/0          100747       100747  no
    TopVia2.drawing      133/0          115098       115098  no
    TopMetal2.drawing    134/0            8188         8188  no
    mask-list: PASS, masks that differ: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3, all within Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3

The same comparison of release 2.1's top GDS, from an export of release 2.1, with
release 2.2's fails, as it must, since release 2.2 placed the tree and the
spares again::

    mask-list: 1 cell in 2.1 alone, first VIA_Via4_XX
    mask-list: 270 child cells compared in 2.1 s, 1 differ
    mask-list: top instances: 323320 removed, 329195 added, of 61 cells, 13 of them vias
    Activ.drawing        1/0          37571960       37576096  yes
    GatPoly.drawing      5/0          28732486       28735206  yes
    mask-list: FAIL, 11 problems; masks that differ: Activ, Cont, GatPoly, Metal1, Metal2, Metal3, Metal4,
      Metal5, NWell, Recog, TEXT, Via1, Via2, Via3, Via4, pSD

Timing at the flag
------------------

The flag's paths are on ``ring_clk`` (50 ns). The case to read was hold at
its ``D``, since the flip-flop is clocked one gate delay after its leaf. The
buffer in front of ``D`` gives it room. From the sign-off's functional timing
of the top and from flat timing:

======================================== =============== ===============
path (functional mode)                   setup, slow     hold, fast
======================================== =============== ===============
``write`` to the flag's ``D``            +48.475 ns      +0.283 ns
``position[1]`` to the gate's ``GATE``   --              +0.286 ns
``a[2]`` to the gate's ``GATE``          +44.360 ns      --
the flag's ``Q`` to ``ring_out[3]``      --              +0.396 ns
``ring_in[3]`` to ``ring_out[3]``        +27.238 ns      --
                                         (2.2: +27.857)
flat: into the flag's ``D``              +48.500 ns      +0.274 ns
flat: from the flag's ``Q``              +48.222 ns      +0.239 ns
======================================== =============== ===============

The first five rows are from the sign-off's timing of the top (its
``sta.tsv`` for each corner), the last two from flat timing with the patched
constraints and the list of used spares. The read of bit 3 now runs through
``spare_0_2``, about 390 um from ``ring_out[3]`` and back, which costs the
``ring_in[3]`` path 0.62 ns of its 27.9 ns.

The new wires also couple onto clock nets that they pass. The largest added
coupling is 11.5 fF from ``u_ring_node.register_address[2]`` onto
``clknet_1_0__f_ring_clk`` and 10.2 fF from ``u_ring_node.position[0]`` onto
``clknet_2_0_0_ring_clk``, two trunk nets of ``ring_clk`` (from the ECO's
SPEF against release 2.2's). That raises the mean ``ring_clk`` arrival at
the slow corner, from which the port budgets count, and moves the
reference of ``ring_rst_n``'s budget from 1.7191 to 1.7366 ns. The top's
shift setup, on ``ring_rst_n`` into ``u_registers.status[12]`` with an
unchanged data path, falls from +2.572 to +2.553 ns. No other worst slack
of a level or mode moved by more than 1 ps.

Results
-------

The figures are those of the working build of commit dcd37b4, whose whole
runs wrote ``runs/signoff.csv`` (``make signoff-whole
SIGNOFF_FLAGS=--record``)::

    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS halibut_2_3: 31 passed; not applicable: rebuilt, faults, record

The partition and release 2.2's top gave exactly run 14's figures. Release
2.3's top, beside release 2.2's:

==================================== ================= =================
figure                               release 2.2       release 2.3
==================================== ================= =================
top setup ``func`` / ``shift``, slow +2.4745 / +2.5719 +2.4745 / +2.5531
top hold, fast, ``func`` / ``shift`` +0.0916 / +0.0918 +0.0918 / +0.0919
flat setup ``func`` / ``shift``      +1.157 / +1.913   +1.157 / +1.913
flat hold ``func`` / ``shift``       +0.030 / +0.019   +0.030 / +0.019
partition setup / hold               +1.272 / +0.063   the same files
power, typical corner, workload      128.47 mW         128.48 mW
wire length, top                     3,800,930 um      3,811,620 um
IR drop ``VDD`` / ``VSS``, top       0.1107% / 0.1157% 0.1107% / 0.1157%
spare power, top                     0.0831 mW, 0.39%  0.0830 mW, 0.39%
hold at spare scan inputs (flow)     +0.140 ns         +0.139 ns
mean ``ring_clk`` arrival, slow      1.637 ns          1.654 ns
==================================== ================= =================

Every check of our own passed on both tops (``make own-checks``, 16 min 39 s,
the two tops side by side). Release 2.3's part::

    check-scan: PASS, 21 chains of halibut
    check-xprop: PASS (33 design files)
    check-hold-area: PASS, 1.12 % of the cell area of halibut
    check-tm2: PASS, no gap under 5 um beside wide TopMetal2 lines
    check-flat-timing: PASS, 4 scenes of halibut
    check-clocks: PASS, slow corner of halibut
    check-antenna: PASS, 0 markers, none over a ratio of 220
    check-spares: PASS halibut, 18 groups on a 3x6 grid, 21 used spares, revision 0x23 in 8 tie cells
      with partners, 15348 cells within 350 um of a group (largest 324.7 um)
    check-spare-power: PASS halibut_2_3, 383 spare cells (21 used cells left out): own 0.0244 mW,
      clock tree share 0.0586 mW over 35 buffers, together 0.0830 mW of 21.534 mW (0.39%), under 1%
    check-spare-monitor: PASS, the stress run passed on the netlist, and the monitor found
      spare_0_2_sdfrbpq_1_1 on a tie-high D
    mask-list: PASS, masks that differ: Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3, all within
      Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
    check-rerouted-nets: 46 nets in build/halibut_2_3/eco/changed_nets.txt, goal of at most 46 in
      signoff/halibut_2_3.toml

The cell check passed over every netlist and database of both releases,
the change's intermediate DEFs and database included. The spare power now
counts ``spare_0_2_sdfrbpq_1_1``, which the gate clocks whenever the flag
changes, with the spares. The scan check shifts all 21 chains of release
2.3's netlist, the flag's ring chain included, so the flag keeps its place.
The scan check and the four-state run after reset read release 2.3's
netlist and design description, and flat timing its patched constraints and
list of used spares.

The top's views for integration were written again from the new database
(``make abstract-halibut-2.3``). The LEF holds release 2.2's 470 pins, each
with the same shapes, in another order, since the database of the change is
read from its DEF. The Liberty views have release 2.2's pins and arcs. Their
values moved with the new wires, the clock tree paths by up to 0.03 ns and
the minimum period of ``ring_clk`` from 6.185 to 7.846 ns at the slow
corner, which is the flag's decode against a period of 50 ns.

The top's GDS with the kit's extra DRC rules as well (``make
signoff-extra-rules``, on release 2.3's top)::

    PASS  drc          3 of 3 items passed, 1414 s
            note: density was not checked

Release
-------

An export of commit 7f3d908 without history (``git archive`` into a fresh
folder, with a fresh build folder and the lock beside it) ran ``make
release`` in 77 minutes::

    check-release-2.2: 34 files equal runs/release-2.2-handoff.sha256
    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS halibut_2_3: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
    SIGNOFF PASS halibut_2_3: 32 passed; not applicable: rebuilt, faults                    (--release)

The whole runs there compare their figures with ``runs/signoff.csv`` (the
record check), hence one check more than in the working build. Every check
of our own passed on both tops, with the same lines as above. The ECO's
DEF, database, netlist, SPEF, GDS, LEF and Liberty views, the patched copy's
netlist and release 2.2's DEF and GDS of both levels are byte-equal to the
working build's. The hand-off differed from the record in one file,
``halibut/mask_list.txt``, whose report then carried the seconds that its
steps took. The run times now go to stderr (6979f24). With that commit's
files in the same export, ``make handoff`` wrote a hand-off equal to
``runs/release-2.3-handoff.sha256``, 37 files, the partition's and the cell
list's equal to release 2.2's record. A first export, of a3d189e, had
stopped at the ECO stage, whose stamp read the patched constraints before
make had written them (fixed in 51ccfec), after it had rebuilt release 2.2
equal to its record.

A second export, of 6979f24 into a fresh folder with a fresh build folder,
ran ``make release`` in 77 minutes with the same verdicts (whole runs 30,
31 and 32 checks, release runs 30 and 32), every check of our own passing,
and ``make check-release-2.3`` there found its hand-off equal to the record,
37 files.

CI (``.ci/run`` with an empty ``HOME``) passed its 15 steps on clean clones of
a3d189e (779 s), 7f3d908 (773 s) and 6979f24 (764 s), the patched top's lock, design, bench,
coverage and mutants, synthesis and equivalence included.

What was not done or not checked
--------------------------------

* The bench's monitor of the unused spare flip-flops cannot run in the
  sign-off's gate-level runs. The sign-off's design check refuses a bench
  file that binds into a cell (``bench/inside``), and its gate runs turn the
  netlist into logic, so no ``sg13g2_sdfrbpq_1`` is left to bind to. The
  monitor runs instead in ``make check-spare-monitor`` on the ECO netlist
  with the kit's cell models, and in the ``stress`` run alone. There it
  passed, and it failed on the netlist with ``spare_0_2_sdfrbpq_1_1``'s ``D``
  on a tie-high. On release 2.2's netlist that fault cannot show, since no
  spare flip-flop sees a clock edge outside shift.
* The sign-off's mutants drew none of the new logic. 28 mutants of the
  flag's decode, clear and reset, made by hand on the patched RTL, were all
  caught by the ``stress`` run in the simulator; that is not the sign-off's
  own draw.
* The frozen check counts the revision swap as one cell added and one
  removed, so those goals are 1 and not the 0 that a metal-only change has
  in cells. ``base_layers`` holds every cell's master, place and
  orientation with no change.
* The router was given no spacing from the clock nets, and two rerouted
  nets load ``ring_clk`` trunk wires by about 10 fF each (section Timing at
  the flag). The top's shift setup moved by 19 ps and the functional hold
  not at all, but a change with longer wires beside a ``clk`` trunk could
  cost the flat hold margin of +0.019 ns.
* The scan shift simulation and the four-state run judge 2.3's top as they
  judge 2.2's. Capture mode, density and metal fill remain unchecked, as in
  every release.

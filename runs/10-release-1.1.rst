10: release 1.1, a functional ECO of the routed top
====================================================

Release 1.1 adds the maximum hold of persistence (``CONTROL.PEAK``) and the
``REVISION`` register to the top (*Halibut-DSC specification*, sections
"Maximum hold" and "Release 1.1"). It is made on release 1.0's routed top
rather than by a new layout, and the partition is release 1.0's.

Start
-----

``make release-1.0`` extracts commit d0aafcc with ``git archive`` into
``build/release-1.0/tree`` and runs that tree's own make for both levels'
layouts and views. The routed DEF, netlist, SPEF and database and the LEF and
Liberty views of both levels must then match ``runs/release-1.0.sha256``.
We wrote that list from run 09's clean-checkout build of d0aafcc, and the
working build, made from other checkouts of the same sources in runs 04 to 08,
gave the same sums for every file in it. The GDS files are not in the list:
those of run 09 and of the working build differ, since a GDS header carries
the time at which it was written. Run 09's hand-off checksums are committed
beside it as ``runs/release-1.0-handoff.sha256``.

Every rebuild in this run matched the list::

    build/halibut/final.def: OK
    build/halibut/final.v: OK
    build/halibut/final.spef: OK
    build/halibut/final.odb: OK

Patch
-----

The 1.1 RTL is synthesized as 1.0 was: 12,308 cells against 12,280, with five
new registers and every register of 1.0 under its old name. Taken as it is,
that netlist differs from the routed start in every flip-flop, since the
layout swapped them for scan flip-flops and stitched chains: a first try of
the layout tool's netlist update counted 4,847 registers as changed and took
out 5,934 cells. ``flow/eco/scan_target.py`` therefore gives each flip-flop of
the start its cell and scan input in the target netlist, and each chain's
scan output its last flip-flop. The update then reports (``patch.txt``)::

    [INFO ECO-0020] Of 26093 inputs of registers, blocks and output ports 51 get another
      signal. 242 gates of the new netlist come, 0 signals are mended by a few gates,
      278 inputs of gates move. The solver proved 500 nets equal and gave up on 0.
    [INFO ECO-0022] Registers, blocks and cells that pair by name: 5 come, 0 go,
      0 change their kind, 0 their name, 0 hold the inverse. Ports: 0 come, 0 go.
    [INFO ECO-0023] Of 227339 cells 144 go and 330 come; 205 pins of cells that
      stay change nets; 708 nets have other pins.

So 330 cells came in (242 gates, five flip-flops, their tie cells and
inverters) and 144 gates of 1.0 went, none of them a register, and no
configuration register changed its inputs. A first try also showed that the
tool pairs cells by name, so that 31 gates of the start took the cell type of
unrelated 1.1 gates with the same synthesis number. The target now gives the
synthesized gates and nets a prefix of their own.

Scan, clock and placement
-------------------------

Each new flip-flop went ahead of the nearest flip-flop of its own clock
branch, and onto the nearest leaf of that branch with room under the fanout
limit of 8:

================================================ ================================= =====================
new flip-flop                                    shifts into                       clock leaf
================================================ ================================= =====================
``u_registers.g_field[0].value[2]``              ``g_field[0].value[0]``, 37.1 um  ``_00630_`` (3 sinks)
``u_registers.configuration[277]``               ``configuration[245]``, 13.6 um   ``clknet_leaf_25__00657_``
``u_config_transfer.copy[277]``                  ``copy[246]``, 16.2 um            ``clknet_leaf_12__00656_``
``u_config_transfer.next_configuration[277]``    ``next_configuration[249]``       ``clknet_leaf_15__00655_``
``u_persistence.peak_previous``                  ``adjustment[3][0]``, 122.6 um    ``clknet_leaf_14_clk``
================================================ ================================= =====================

The patch and scan databases still hold 939 unplaced diodes, one on each
net that keeps a clock net's wires while the netlist changes; the clock stage
removes them, and the cell check passes every database.

Chains 17 and 20 grew from 990 and 888 flip-flops to 992 and 891, and no chain
ends on a new flip-flop. The new cells were legalized with every start cell
locked, moving at most 57.8 um, after 1,623 fillers around them were taken
out.

The update also joined ``peak_previous`` to ``clknet_leaf_5_clk``, a net of the
tree's trunk, and cut that net's wires, and the clock stage then moved the
flip-flop to a leaf. Rerouted, the trunk net gained 7 fF and made the capture
clock of ``u_persistence.adjustment[0][0]`` 12 ps later, and the top's hold at
the fast corner fell to +0.0945 ns in the sign-off. The ECO now sets the
tree's wires aside while the netlist changes and gives them back to every
clock net whose sinks are those of the start: 934 of 939, all but the five
leaves that gained a flip-flop.

Repair and route
----------------

On the global route, repair may change only the cells that the ECO added and
the nets whose pins the ECO changed (715 nets); the start's cells and the
other 17,031 nets are held. The estimates on the global route put 3,945
endpoints under zero setup slack, nearly all on held nets that meet timing
once extracted, so the repair worked only on the ECO's nets: 67 buffers in
38 nets for slew, load and fanout, five for setup, one removed, and three
cells resized. The stock flow's route and finish stages then routed with no
violation and no antenna fault, filled and wrote the views. Together, the
ECO added 401 cells.

A first try of the finish stage took the functional constraints as the
written SDC, with ideal clocks, and its report read -4.8 ns of setup and
-1.9 ns of hold. It now takes release 1.0's constraints as that layout wrote
them behind its tree.

Results
-------

The figures in ``runs/signoff.csv`` come from a whole run with ``--record`` on
the working build at 8d66dc5, committed as 38901f4: SIGNOFF PASS converter (29
passed) and halibut (31 passed), and every check of our own passed.

A clean checkout of 8b74efd then ran ``make release`` in 73 minutes. Release
1.0 was rebuilt and matched all 16 checksums, the ECO gave the same final DEF
and netlist as the working build, byte for byte, the partition matched release
1.0's views, and the committed frozen exceptions matched the patch's::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 32 passed; not applicable: rebuilt, faults

The first two lines are the whole runs and the last two the release runs.
Every check of our own passed, and the hand-off's ``SHA256SUMS`` is committed
as ``runs/release-1.1-handoff.sha256``. An earlier clean checkout (38901f4)
had stopped at the ECO's first stage, which read the partition's timing views
before anything had written them. The ECO's rules now wait for them (d3cfa90).

The ``frozen`` check, the same in both runs of the top::

    PASS  frozen       7 of 7 items passed, 225 s
            note: placement: frozen.except allows 144 changes
            note: clock_tree: frozen.except allows 5 changes

==================================== ================== ==================
figure                               release 1.0 (09)   release 1.1 (10)
==================================== ================== ==================
cells added, removed, resized, moved                    401, 144, 0, 0
nets rerouted                                           1,059
top setup, slow, ``func``            +2.275 ns          +1.630 ns
top setup, slow, ``shift``           +1.480 ns          +1.440 ns
top hold, fast, both modes           +0.0979 ns         +0.0977 ns
flat setup, slow, ``func``/``shift`` +0.949, +1.815 ns  +0.949, +1.781 ns
flat hold, fast                      +0.041 ns          +0.041 ns
top cell area                        445,134 um2        447,685 um2
top synthesis cells                  12,274             12,302
cells of all levels                  83,716             83,763
top power, whole design              223.43 mW          223.45 mW
top IR drop, ``VDD``, ``VSS``        0.155%, 0.146%     0.155%, 0.146%
hold buffers, top                    0.31%              0.31%
port registers' clock spread, top    0.098 ns           0.097 ns
top mutants, control mutants         26/30, 18/20       26/30, 18/20
top coverage, lines and branches     100%, 99.7%        100%, 99.7%
==================================== ================== ==================

The top's functional setup path now runs from
``u_access_scheduler.a_bypass`` through the new selection of the maximum
(``change_11302_``, ``change_11306_``, an ``a221oi_1`` that takes 1.33 ns
into 57 fF, and ``eco10344``) to ``g_port[0].u_port.acc_data[25]``. It keeps
+1.630 ns at the slow corner.

The top's worst hold path is 1.0's, from ``u_segment_gather.target_store[3]``
to the scan input of ``g_queue[3].u_queue.g_entry[3].value[75]``, and lost
0.2 ps. In the sign-off's fast extraction the trunk net ``clknet_3_0_0_clk``
carries 0.5 fF more, from coupling to wires of the ECO routed beside it, and
the capture clock arrives 0.2 ps later. The flat hold (+0.041 ns) is
unchanged.

The partition's views matched release 1.0's checksums, and its figures are
those of run 09.

The partition's hand-off views are release 1.0's, byte for byte, but for the
GDS, whose header carries the time of writing (``converter.gds`` in the two
committed ``SHA256SUMS`` lists).

CI (``.ci/run``, empty ``HOME``) passed its 11 steps on a clean clone of
8b74efd in 14 minutes.

Not run
-------

The kit's extra DRC rules at the top, as in release 1.0 (over an hour on one
core for the whole die); density and metal fill, left to the chip. The
partition's mutants and coverage are release 1.0's bench and figures, since
its RTL did not change.

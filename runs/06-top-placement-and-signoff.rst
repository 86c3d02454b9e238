06: the top's placed slack after repair, and its whole sign-off
===============================================================

Placed slack
------------

The stock flow repairs timing only after the clock tree, so the top's placed
database of run 04 reports -3.475 ns: its wires cross a 4.4 mm die with no
timing buffers yet. ``flow/place_repair_report.tcl`` repairs a copy of that
placement on the approved cells, with placement parasitics, and reports
again::

    worst slack max -3.475
    [INFO RSZ-0059] Removed 169 buffers.
    [INFO RSZ-0040] Inserted 812 buffers.
    [INFO RSZ-0051] Resized 2529 instances: 1990 up, 0 up match, 539 down, 0 VT
    worst slack max 1.944
    tns max 0.000

The worst path after repair runs from row store 0's read data into the pixel
stream's output buffer (5.3 ns of macro access and a multiplexer), with
1.944 ns to spare. The partition needs no such step: its placement met setup
with +0.353 ns before any repair (run 04).

Whole sign-off
--------------

A whole run on the routed top of run 04 (``signoff run signoff/halibut.toml``,
without the kit's extra DRC rules) took 80 minutes, 60 of them in DRC.
Verdict: ``SIGNOFF FAIL halibut (not signed off): 25 passed; failed:
mutants, crossings, drc, lvs, levels, record``.

=================== =====================================================
figure              value
=================== =====================================================
setup               +1.480 ns (worst over modes and corners)
hold                +0.098 ns at the fast corner
clock               skew 0.22 ns, port skew 0.098 ns
power, IR drop      20.9 mW for the top's own cells, 0.07% from the TopMetal2 feed points
DRC                 16,384 markers of ``metal1_pin_Offgrid``
gate simulation     every run passes on both netlists
=================== =====================================================

The failures and what followed:

* ``crossings`` stopped where ``rst_n`` enters the hardened partitions,
  whose synchronizers it cannot see. The configuration now names those four
  pins with that reason, and a run of ``crossings`` alone then passed.
* ``mutants`` passed (26 of 30). It failed only on a pending row that the
  new bench runs had made stale, which was removed.
* ``drc`` found Metal1 pins off the 5 nm grid inside ``u_converter_1``, first
  at (4348.07, 2931.60). The mirrored (MY) partitions are placed at an origin
  that puts their mirrored shapes off the grid. The fix is to choose the MY
  partitions' origin so that the mirrored die stays on the grid, then route
  and check again. It is open.
  This diagnosis was wrong. The markers lie in all four partitions, inside
  the kit's own memory layout, which the top's run checked only because the
  partition had no passing run yet. The partitions' origins are on the grid
  (run 07).
* ``lvs`` and ``levels`` need a passing run of the partition on the same
  GDS, and the partition's run is open on mutants (run 05).
* ``record``: the run was not made with ``--record``.

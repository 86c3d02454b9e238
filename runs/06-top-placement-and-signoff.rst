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
without the kit's extra DRC rules) had passed lock, design, size, structure,
placement, grid, equivalence, antenna, parasitics, electrical, slack (45 of
45 items) and corners when this record was written. Its first crossing check
stopped where ``rst_n`` enters the hardened partitions, whose synchronizers
it cannot see; the configuration now names those four pins with that
reason, and a run of ``crossings`` alone then passed.

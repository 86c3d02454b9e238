04: clock tree, routing and GDS of both levels
==============================================

Both levels went from placement to a routed, filled and streamed layout
(``make final-converter final-halibut``), the partition first and the top on
the partition's views written from its routed database, one corner per
session. The figures are the flow's own, at the slow corner for setup and
the fast corner for hold.

========================= ======== ======== ===== ============= ============== ========= ==========
level and stage           setup    TNS      hold  hold buffers  overflow       cell um2  util
========================= ======== ======== ===== ============= ============== ========= ==========
converter placement       +0.353   0        --    0             --             325,491   53.9%
converter clock tree      +1.000   0        0.101 382           --             336,689   54.3%
converter global route    +1.389   0        0.054 414           0              338,583   54.4%
converter routed, RC      +1.324   0        0.063 414 (3,119)   0 markers      338,676   54.4%
halibut placement         -3.475   -454     --    0             --             416,686   76.9%
halibut clock tree        +2.006   0        0.100 25            --             433,874   77.0%
halibut global route      +1.851   0        0.103 190           0              445,123   77.1%
halibut routed, RC        +2.311   0        0.097 190 (1,379)   0 markers      445,134   77.1%
========================= ======== ======== ===== ============= ============== ========= ==========

The top's placement slack is before any repair: synthesis buffers are
removed at the floorplan, because the floorplan's own repair had put in
delay cells, which the approved list bars. Its utilization counts the
partitions and row stores as macros.

What decided the run:

* After resynthesis the partition's worst path (-0.835 ns) ran through the
  lateral filter. Placement regions had put each bank's weight multiply into
  that bank's strip, so weights and sums crossed the band twice a cycle.
  Logic that feeds shared logic before the next register now goes to the
  middle box.
* The partition's last global-route overflow sat beside the TopMetal1 straps,
  whose via stacks closed 12 of every 62 vertical tracks. The stacks are now
  four cuts wide.
* The kit's SRAM Liberty gives the read data a load limit of 6.4e-14 in a
  library whose unit is the picofarad, so repair buffered all 224 read bits.
  The flow reads a run-time copy that says 0.064 pF. Sign-off reads the
  kit's files, and its capacitance check passes (37.6 fF at the worst read
  pin). Correction (run 09): the wrong unit is in the flow platform's copy of
  the kit's Liberty, not in the kit's reference Liberty, which gives
  0.064 pF. The sign-off writes corrected copies of its own.
* Each memory is clocked from an early branch. The measured leads are 0.53,
  0.70, 0.57 and 0.75 ns for banks 0 to 3, and 0.73 and 0.70 ns for the row
  stores. Banks 0 and 2 lead by less than the planned 0.7 ns, and hold at
  their inputs still has 0.2 ns at the slow corner.
* Every scan chain ends on a flop whose value is known after reset, so no
  scan output is unknown in the four-state check of the final netlists.

Checks run on these layouts: the cell-list check, the floorplan check, the
equivalence of both routed netlists with the RTL, the scan shift of all 21
chains, the four-state check, hold-buffer area (0.92% in the partition, 0.31%
at the top), TopMetal2 spacing and flat timing across both levels (setup
+0.949 ns, hold +0.041 ns). The whole sign-off on these layouts is run 05.

Pictures of the routed levels, made by ``make doc/halibut_layout.png
doc/converter_layout.png`` from the flow's own pictures:

.. image:: ../doc/converter_layout.png
   :alt: routed partition: banks in the corners, logic band between them

.. image:: ../doc/halibut_layout.png
   :alt: routed top: partitions beside the spine, row stores at its ends

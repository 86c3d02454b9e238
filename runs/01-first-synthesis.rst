01: first synthesis and the radial tap count
============================================

Both levels were synthesized at full size from the first complete RTL, on
the approved cells at the slow corner (``make synth-converter
synth-halibut``). The requirements plan 19,000 cells for a partition and
12,000 for the top, and ``RADIAL_TAPS`` (2 to 4) is set to come nearest.
The other two tap counts were synthesized with the same script and a
parameter override, in a scratch folder.

=========== ============ ========= ============ ======================
level       RADIAL_TAPS  all cells logic cells  flip-flops
=========== ============ ========= ============ ======================
converter   2            15,046    14,671       2,288
converter   3            17,407    16,975       2,288
converter   4            18,327    17,952       2,320
halibut     --           12,277    11,758       4,847
=========== ============ ========= ============ ======================

Logic cells leave out buffers and ties. Four taps come nearest 19,000, so the
design keeps the planned ``RADIAL_TAPS = 4``. The top is 2% over its
estimate, mostly in flip-flops: the per-partition copies of the frame
configuration (four times 148 bits), the ring's staging, configuration and
transfer registers (about 830), and the four segment queues.

Synthesis reported a worst slack of -1.307 ns in the partition, on the row
walker's boundary sums, with its own wire estimate. Placement, not
synthesis, decided the next steps (run 02).

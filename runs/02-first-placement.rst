02: first placement of both levels
==================================

The first placement of each level, from the first synthesis, with scan flops
swapped in and chains stitched, before any timing repair.

Partition
---------

Worst setup slack at the slow corner was -1.075 ns (TNS -12.5 ns). Two
groups of paths made up all the misses::

    u_radial_delay.stage_q[2][1] -> g_radial[0].u_radial.positive_q[15]   -1.075
    part_id[0] (port)            -> ...                                   -0.955

The sample phase was one register for all four radial filters, which sit at
the four banks in the corners of the partition, so its coefficient decode
drove wires across the whole partition (a 0.96 ns slew on one net). The
``part_id`` strap carried the port budget of 7 ns into the mapper's clamp
logic. Each radial filter now registers its own copy of the phase and tap
select, and the partition registers ``part_id`` once. The next placement met
setup with +0.50 ns.

Top
---

Global routing overflowed on 45,739 edges (Metal2 26k, Metal4 17k, 2.1% of the
die over capacity). With the row stores in the middle of the spine, about
850 north-south wires crossed each store's band, against about 270 usable
tracks in each 107 um corridor. The plan had counted about 450, without the
per-partition configuration copies. Two changes fixed it. The die keeps the
plan's width of 4.44 mm, so the spine grew to 1,130 um with 172 um corridors.
The row stores moved to the north and south ends of the spine, beyond the
partitions' pin bands, so that only the pass-through bus passes them. Global
route then had no overflow (run 04).

========= ========== ========= ======== ========= =====================
level     WNS (ns)   TNS (ns)  hold     overflow  note
========= ========== ========= ======== ========= =====================
converter -1.075     -12.5     -0.158   16 edges  before the RTL fixes
converter +0.501     0         --       --        after the RTL fixes
halibut   -0.835     -53.8     +0.016   45,739    stores in mid-spine
halibut   --         --        --       0         stores at the ends
========= ========== ========= ======== ========= =====================

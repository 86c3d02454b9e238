Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show, and a second reading
added the next five rows. The last row was found by the first global route
of the top, and its fix changed the floorplan, so it is listed with the rest.
Each fault that held is below with its fix and the bench run (named by its
``+test`` plusarg) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 512 by 512 raster with a 90 degree sector. Each band waits for its busiest partition, so the frame takes about 94,000 cycles and the planned figure (busiest partition's pixels over the frame period) read about 818 against 937.5. One access in 16 cycles left no margin.
     - serious
     - The frame time is the sum over bands of the busiest partition's load (the band schedule). The figure is the model's ideal frame time over the measured one. Accesses are one in 20 cycles.
     - ``workload`` prints ``pixels_per_kcycle`` on a geometry that cuts the sector's sides
   * - Beam 4 of partition 0. Quad 0's high half went to word -1, which is word 111 of beam 0, so beam 0's sample 448 held beam 4's sample 0.
     - serious
     - Quad 0 writes only its low half, and word 111's high half keeps its cleared zero. A radius below one sample reads word 0 with zero for sample -1.
     - ``frames`` with a bright quad 0 on beams of slot 1 and above, pixels at samples 0, 1 and 446 to 448
   * - Partition 1, first column, beam coordinate 31 15/16. Tap ``b-1`` read beam 30, which the partition does not hold.
     - minor
     - The beam coordinate is clamped to ``32p`` up to ``32p + 32 - 1/16``.
     - ``frames`` with pixels on every partition boundary
   * - Ring reset during a configuration transfer. The core took defaults, or a mix of old and new bits.
     - serious
     - A transfer copy and request that the ring reset does not clear, a next configuration in the core, and status through a snapshot that the core reset does not clear.
     - ``ring_reset`` with a ring reset in every cycle of a configuration transfer, and ``core_reset`` with a core reset in every phase of a status transfer
   * - Width changed during frame N. Partition 0 started frame N+1 with the new width while partition 2 still finished frame N.
     - serious
     - Next and frame configurations, taken at each partition's first row, and a frame tag.
     - ``config`` with width and geometry changed in mid-frame
   * - Core reset in mid-beam. A flag set at the beam's first write let later quads blend with the cleared zeros.
     - minor
     - Persistence is bypassed for a beam until its quads 0 to 111 were accepted in order (see the in-order row below).
     - ``core_reset`` with a reset in mid-traffic while a beam is half written, then its rewrite checked unblended
   * - Apex at column 256, row 10. In row 0 the boundary lines cross, so partitions 1 and 2 got negative spans and 0 and 3 both wrote columns 252 to 259.
     - minor
     - Each partition computes all three boundaries and clamps each to the one before it and to the width.
     - ``frames`` with the apex inside the raster
   * - A 900 um spine left 58 um corridors (480 tracks) for about 450 north-south wires beside the row stores.
     - serious
     - Corridors of at least 100 um, a spine of about 1,000 um and a die of about 4.44 by 3.38 mm.
     - the top's global route, congestion and corridor use in the run record
   * - The limits allow twice the planned cells, so three times the estimate would pass the size check.
     - serious
     - Not adopted. Synthesis settings alone move a count by half, so the locked figure is a ceiling. The planned sizes are held by our own count at first synthesis.
     - first-synthesis cell count in the run table, against 19,000 and 12,000
   * - 66 and 68 pins at the 40 um channel's mouth need more slots than Metal3 alone gives (47).
     - minor
     - Pins on Metal3 and Metal5 (about 94 slots) and about 20 um between partitions and the die edge.
     - the floorplan check of pin sides and layers in CI
   * - Bank input hold was budgeted at the fast corner, but the slow Liberty needs about 1.0 ns on ``A_DIN`` and ``A_BM``, so an early branch sized for the fast corner was 0.08 ns short.
     - minor
     - The early bank branch is sized for the slow corner, about 0.7 ns ahead.
     - clock tree run with hold at both corners on the bank pins
   * - Partitions 0 and 3 finish the last band of frame N early, start frame N+1 and load configuration A. Configuration B arrives, partitions 1 and 2 load it, and row 0 of frame N+1 no longer tiles.
     - serious
     - The top chooses one configuration per frame when it grants the frame's band 0, and only once all four partitions run on the current frame tag. A later transfer applies to the following frame.
     - ``config`` with commits landing at random points of running frames, so that the partitions are often in different bands
   * - A frame starts between the width write and the apex write and is drawn with half-updated geometry.
     - serious
     - Register writes go to staging registers, and ``COMMIT`` copies them all at once into the registers that feed the transfer.
     - ``config`` with several writes before one commit
   * - A write counter per beam ends the bypass after quads 0 to 110 and quad 0 again, so quad 111 is blended with zeros.
     - serious
     - The bypass ends only once quads 0 to 111 of the beam were accepted consecutively and in order, which needs one tracker and 128 flags.
     - ``persist`` with beam 5 quads 0 to 110 and then quad 0 again
   * - The ring reset clears the configuration registers bit by bit while the unreset transfer copy samples them, so the core can take a mix.
     - serious
     - Configuration, staging and status registers and the status counters clear synchronously on their own domain's synchronized reset, which reaches them at clock edges from a synchronizer whose last flop has no asynchronous clear, as it reaches the handshakes and the ring node. The ring reset drops a pending transfer.
     - ``ring_reset`` and ``core_reset`` transfer sweeps, the end of ``ring_reset``, and the sign-off crossing check
   * - Beams -1, 128 and 129 hold zeros, so uniform beams of 200 read 212 at beam coordinate 0.5 and 100 at 127.5, and the sector's right edge is undefined.
     - minor
     - The sector is beam coordinates 0 to 127 inclusive. The lateral filter replaces beam -1 by beam 0, and beams 128 and 129 by beam 127.
     - ``frames`` with uniform beams, pixels at beam coordinates 0 to 0.5 and 126.5 to 127
   * - The top's first global route overflowed on 45,739 edges. About 850 north-south wires crossed each row store's band, because the count of 450 had left out the four copies of the frame configuration.
     - serious
     - The row stores stand at the spine's north and south ends, beyond the partitions' pin bands, so that only the pass-through bus passes them, and the spine is 1,130 um wide within the planned die width.
     - run 02 and run 04: global route with no overflow at both levels

A reading of runs 01 to 08 against the release bars added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A release counts only a design's own bench. The partition was tested where it stands, through the top-level bench, which caught 25 of 30 mutants (26 needed) and 18 of 20 in control logic, because the top never holds a partition's segment credits back.
     - serious
     - The partition bench, with workload, reset, clear and boundary runs added, is the partition's own bench (27 of 30 and 20 of 20). The top keeps the top-level bench and every run of it.
     - run 09, both levels under ``--release``
   * - The status gave the IR drop of each level against its own share (1% and 2%), but the requirement is 3% per rail with the levels' drops adding.
     - minor
     - The worst drop of each rail at each level and their sum are stated. Run 09 gives a sum of 0.251% on ``VDD`` and 0.257% on ``VSS`` against 3%.
     - run 09, the sign-off's IR items of both levels
   * - The west third of the partition's logic band holds almost no cells, and the wires of banks 0 and 2 run east, although each bank's read registers and radial filter are meant to sit at its pin strip.
     - minor
     - None needed. Each bank's group does fill the strip along its pin edge, and the band is empty because the ungrouped logic gathers at the east pins. The specification's floorplan section now explains it from the placement. Routing has no overflow and setup keeps over 1 ns.
     - run 09 placement, with the cells counted by region
   * - Hold margins of +0.053 ns in the partition and +0.041 ns flat leave little room, and a later fix could eat them.
     - minor
     - No layout change was made for the release, so the margins stand. The partition's timing views are written one corner a session, so the fast view keeps the fast clock-to-output.
     - run 09, sign-off slack and ``make check-flat-timing``

Release 1.1 adds ``CONTROL.PEAK`` as a functional ECO of the routed top of
release 1.0. A review of the 1.1 change plan by one reader who had no part in
it added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ``CONTROL`` widened from two bits to three inside the configuration vector. Every bit of 1.0 above it moves up by one, so ``configuration[2]``, which held bit 0 of ``WIDTH``, would hold ``PEAK``. The ECO matches registers by name, and its patch would rewire 275 configuration inputs, 94 reset values and over a thousand nets of the frozen top.
     - serious
     - ``PEAK`` is a new bit 277 above ``WEIGHT``\ 15, decoded as bit 2 of address 0x01. Every bit of 1.0 keeps its index and its name.
     - run 10, the patch size in its record and the figures of the sign-off's ``frozen`` check
   * - The blend has stored 200 and ``CONTROL`` = 0x07 is committed. New samples 40, 60 and 50 then give 200 for good, where the maximum since the mode was switched on is 60. Setting ``PEAK`` to 1, 0 and 1 again keeps the old track in the same way.
     - serious
     - A rise of ``PEAK`` from 0 to 1 in the core returns every beam to bypass. The next in-order pass of each beam writes the new samples, and the hold starts from them.
     - the top-level bench's maximum-hold runs, switched on over stored values above every new sample, then switched off and on again
   * - One sign-off configuration serves both 1.0 and 1.1. The 1.1 netlist as ``files.synth`` breaks the equivalence of 1.0, and an ECO that writes the top's final database overwrites its own frozen start.
     - serious
     - The ECO is built in a folder of its own, from a 1.0 start kept in another. The top's 1.1 sign-off names the 1.1 synthesized netlist and the 1.0 start. The RTL in the tree was that of 1.1, and 1.0 was rebuilt from its commit (d0aafcc); the next table's first row replaces that part.
     - both release runs of 1.1, with the ``frozen`` check passing
   * - A clean clone checks the rebuilt 1.0 start against the checksums of release 1.0, but they exist only in a build tree. A GDS header also carries the time at which it was written.
     - serious
     - The checksums of release 1.0 are committed as a text list of the routed DEF, netlist, SPEF and database and the timing views of both levels. The GDS is left out, because two builds of the same commit gave GDS files that differ in the write time of their headers. A mismatch stops the ECO.
     - the ECO's first step in ``make release`` on a clean clone, which checks the start against the committed checksum list of release 1.0
   * - ``PEAK`` is decided below the weight table's branch, so with ``WEIGHT``\ 15 at 128 or more, old 250 and new 10 give 10. A new flip-flop without reset at the end of the ring chain leaves ``scan_out[20]`` unknown.
     - minor
     - ``PEAK`` is decided ahead of the weight branch, and no chain ends in a new flip-flop without reset.
     - the bench run with ``WEIGHT`` = 0x80 under ``PEAK``, and ``make check-scan``

A review of release 1.1 as signed off in run 10 added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A chip team receives release 1.1 as an export without history. The RTL in the tree is that of 1.1, and release 1.0's routed top, the ECO's start, can only be rebuilt from a commit of the repository's history. The requirements keep the frozen design's RTL and scripts in place and the change as a patch in ``eco/`` applied to a copy, with a sign-off configuration of its own.
     - serious
     - Release 1.0's sources and scripts are back in place, and make builds release 1.0's top from the checkout. Release 1.1's change of the RTL, model, testbench and design description is a set of patches in ``eco/``, which make applies to a copy. The ECO runs on release 1.0's top into a folder of its own, under ``signoff/halibut_1_1.toml`` with the same limits, ``[frozen]`` and goals of its own.
     - run 11, ``make release`` on an export of the repository without history, giving run 10's final DEF, netlist and SPEF
   * - The building table says that ``make final-halibut`` builds the top of release 1.1 by the ECO.
     - minor
     - Each target that builds a top names its release: ``final-halibut-1.0`` and ``final-halibut-1.1``, with ``final-halibut`` kept as release 1.0's.
     - the README's building table
   * - The ECO's ``a221oi_1`` on the top's worst functional setup path takes 1.33 ns into 57 fF.
     - minor
     - None in this release, which must reproduce run 10. It stays listed in the README as a candidate for the next change of the top.
     - run 10's and run 11's sign-off timing

Release 2.0 lowers the power by a word hold in each bank and is laid out
again at both levels. The review of its plan added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Partition 0 reads back beam 5 word 10 (bank 1, address 122) while bank 1's read register holds word 121 for the pixels. If the register were loaded only after pixel reads, the read-back would return samples 36 to 39 instead of 40 to 43, and persistence would blend against the wrong old value.
     - serious
     - The read register is loaded in the cycle after every read of its bank, pixel read or read-back, and the access clears the hold.
     - the locked benches' read-back checks in every run with accesses, and the hold bench's ``readback_held`` run
   * - No locked run writes a word that a bank holds. During frames the partition bench writes only quads that no pixel reads, the first reads of a new view never match the held words, and the top bench compares only frames begun after the writes. A design that kept the hold across a write would pass every locked run.
     - serious
     - One clear term serves every access to a bank, read-back and write alike, so the read-back case that the benches see covers it. The partition's extra bench (``tests/converter_hold_tb.sv``) writes a held word in mid-row with the credits held, and a monitor on each bank checks every word given to the filters against its own copy of the bank. At a release only the locked benches count, so a survivor that only changes the power is listed with the extra bench's result on it.
     - the extra bench's ``write_held`` run, and its failure on ``tests/cases/hold_across_write.patch`` in ``make test-checks``
   * - A whole-design goal of 150 mW binds nothing: four partitions at their 30 mW goal and the top's own 20.9 mW give 140.9 mW, so it fails only if a partition already fails or the top's own power grows by 43%.
     - serious
     - The goal is 140 mW.
     - the top's whole run, ``goals``
   * - A hit decision moved one stage earlier fails when pixels ``P-1`` and ``P`` both read bank 1 address 122 and a write to that word takes the bubble between them. ``P``'s decision is formed while the write is still at the bank stage, so ``P`` hits and gets the word from before the write.
     - serious
     - No earlier stage. The decision is made at the enable register from the same cycle's access, on a path between registers of the ordinary clock. Only the register-to-macro paths pay the banks' clock lead, and they do not change.
     - the extra bench's ``write_held`` run, and the placed timing of the enable registers
   * - The plan put the banks at 36.7 mW (70%) from a read in every cycle. The workload window holds 18,620 inside pixels in 20,726 cycles, so 74,480 reads and 33.0 mW (65%). The plan's 7,967 pixels were those of all four partitions, not partition 0 (1,862 pixels and 72.9% repeats a frame).
     - minor
     - Figures corrected. The expected partition figure was about 27 mW before other savings.
     - the run record's power by group before and after
   * - A cycle with ``A_MEN`` low was taken to cost nothing. ``A_REN`` is tied to the inverted write, so an idle bank costs 0.44 pJ a cycle, about 0.13 mW a partition after the hold.
     - minor
     - Corrected.
     - the power report by instance
   * - The banks' clock lead was given as 0.58 to 0.74 ns. Run 04 measured 0.53, 0.70, 0.57 and 0.75 ns.
     - minor
     - Corrected.
     - the clock check of the new partition

Release 2.1 adds spare cells at both levels and a revision that a change in
the metal layers can set. The review of its plan added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The plan asked for about 1.5% spares on a 200 um pitch, every logic cell within 150 um of a group, measured on the final DEF. Over the partition's 1,626 by 883 um band 150 um needs 32 groups (about 3%), and 1.5% reaches about 235 um. Over the top's spine 150 um needs 84 groups, 12% of its cells. Port buffers at the die edge lie over 1,640 um from the spine, and a check against a figure taken from the same DEF cannot fail. The group was 297.6 um2, not 230.
     - serious
     - The reach is fixed before layout, 200 um in the partition and 350 um at the top, centre to centre, with the cells that it leaves out named by reason (port buffers, channel repeaters, diodes, fill, ties, clock tree buffers). Grids of 7 by 3 and 3 by 6 groups. The check compares with the fixed figure.
     - ``make check-spares``, and its case with a group removed in ``make test-checks``
   * - A spare flip-flop with a tied clock needs a clock leaf when a change uses it, and the tree's leaves already drive eight sinks each, so it cannot be used without a new buffer. Left out of the chains, it fails the floorplan check's chain and scan-enable items. Chained but held to "inputs tied, outputs open", it fails the spare check. At the top a spare on ``clk`` cannot serve the ``ring_clk`` logic.
     - serious
     - Spare flip-flops are made before the chains are stitched, on the clock of the logic around them (``ring_clk`` next to the ring registers), with that domain's synchronized reset and ``scan_en``, and ``D`` tied. Stitching, the reset tree and the clock tree take them as members. The spare check reads pins by kind: a flip-flop's ``D`` tied, its ``Q`` only on the next scan input or a scan output.
     - the floorplan check's scan items, ``make check-spares``, the sign-off's clock check
   * - Bit 0 of 0x21 from a ``tiehi`` in its wrapper, with an unconnected ``tielo`` beside it. Synthesis drops the unconnected cell, the floorplan's dead-logic removal runs next, and its tie repair replaces every tie cell that is not dont_touch by a new one named after its load and placed at it. The final DEF has neither named cell, yet the bench reads 0x21 and equivalence passes, so every check passes while no metal change can flip the bit.
     - serious
     - Synthesis keeps the wrapper's ports. The tie cells are set dont_touch before the floorplan step, and each gets its partner of the other polarity in the layout after global placement, abutting it. The spare check holds each bit to its named tie cell of the right polarity with its partner within five sites.
     - ``make check-spares``, and its case with a partner removed in ``make test-checks``
   * - A later metal-only change cannot add antenna diodes, which are base-layer cells. About 226 um of Metal2 into a ``sdfrbpq_1`` ``D`` pin (0.226 um2) passes the ratio of 200, a usual wire between groups 200 um apart.
     - minor
     - Two antenna diodes in each group.
     - the sign-off's antenna items on a later change
   * - The spares were to move neither level's power by more than 1%. A layout run alone moved the top's own power by 1.0% between releases 1.1 and 2.0 with the same RTL, so the difference measures nothing.
     - minor
     - The spares' own power, summed from the sign-off's power of each instance with their share of the clock tree, stays under 1% of each level's own power.
     - the run record's power by group
   * - The high digit as the base-layer release and the low digit as the metal release: release 1.1 changed base layers and read 0x11, and release 2.1 is a new base reading a low digit of 1, so software would read 0x21 as release 2.0's base with a metal fix.
     - minor
     - ``REVISION`` is the release number, the major digit high and the minor digit low.
     - the top-level bench's revision checks in RTL and gate-level runs

Release 2.2 puts the spare flip-flops behind a clock gate in each group and
finds the cause of the partition's lower shift margin on its reset tree. The
review of its plan added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Tie slots were filled in cell order. The 28 gate inputs took both tie-highs (8 and 8) and 12 tie-low slots, the ``D`` pins two more and ``GATE`` a seventh on the second tie-low. A metal-only change that turns on the flip-flops of group ``spare_3_1`` moves ``GATE`` to a tie-high, which then drives 9 loads against the fanout limit of 8 that the sign-off applies to tie nets, so the change fails its electrical check.
     - serious
     - Tie slots by polarity: 15 gate inputs on the tie-highs, and 13 gate inputs and both ``D`` pins (15 loads) on the tie-lows, so each group keeps one free tie-high slot. ``GATE`` itself went on ``scan_en`` in the end (two rows below), which leaves a tie-low slot free too. The spare check holds the tie-high slot free, and the integration notes name it.
     - ``make check-spares``, and its case with ``GATE`` on a tie-high in ``make test-checks``
   * - The power estimate halved release 2.1's tree share of 0.115 mW for one sink in place of two. That share came from the spare clock step moving spare flip-flops onto other registers' leaves, and the step selected scan flip-flops only. Behind a gate the flip-flops have no leaf to move to, so the gates would stay where the tree builder puts them, on leaves of their own. That was run 13's worst case (1.13% in the partition against 0.94%), and at 1.8 times the shared-leaf share the top would come out at 1.1 to 1.2% in all.
     - serious
     - The spare clock step moves each spare gate's ``CLK`` to the nearest ungated leaf that serves other registers and has room, within 150 um or nearer than its buffer, then takes out branches that serve spare gates alone. Estimate redone: about 0.09 mW at the top (0.4%).
     - ``make check-spare-power`` at both levels
   * - The spare step tied every input of a cell that is not a flip-flop. For the gate that is ``GATE``, ``SCE`` and ``CLK``, 33 inputs on 32 slots, so the step would stop. It also set the gate dont_touch, which stops the tree builder.
     - minor
     - The gate is connected like a flip-flop: ``CLK`` on the domain's clock, ``SCE`` on ``scan_en``, and no dont_touch flag in the database. ``GATE`` was to go on a tie-low. The layout of run 14 showed that the sign-off's timer then takes the gate as stopped in shift too, so ``GATE`` is on ``scan_en`` beside ``SCE``, which is the same function.
     - the spare step's log, the sign-off's clock and ``constrained`` checks
   * - Release 2.0 had chains of repair buffers on the reset tree too (21 buffers) at +2.673 ns shift setup, so counting buffers before and after cannot explain the fall to +1.292 ns. The hold margin (0.10 to 0.14 ns) and the 42 spare flip-flops on the tree changed between the two.
     - minor
     - The worst shift path of releases 2.0 and 2.1 is compared stage by stage with its delays, beside the worst removal path before repair.
     - the reset tree section of run 14's record
   * - A partition's gates add 21 x 30.84 = 647.7 um2, not 651.
     - minor
     - Corrected.
     - the spare area in run 14's record

Release 2.3 adds ``STATUS`` bit 3 (``IGNORED``) as a metal-only change of
release 2.2's routed top, made from its spare cells. The review of the plan
of release 2.3 added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - The frozen check's layer list named Metal1 to Metal5 and Via1 to Via4, but a listed layer must keep every one of its shapes. Moving ``REVISION`` bit 0's load adds shapes on Via1 and Metal2, so the change would fail its own check, while nothing held the top metals.
     - serious
     - The list names the layers that are held: Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. The change is made in Metal1 to Metal4.
     - the frozen check of the 2.3 sign-off configuration, and the mask list
   * - A plain detailed route on the routed top also reroutes neighbouring nets and clock trunks. The frozen check's clock tree item compares cells, places and sinks, not wires, so a few picoseconds of clock arrival could take the flat hold margin of +0.019 ns unseen.
     - serious
     - Only the changed nets are routed, in a scratch session in which every other net is held as special wiring with its own shapes, and they are spliced back into the change's DEF. A goal bounds the nets rerouted, and hold is read again at every level.
     - the ``nets_rerouted`` goal (46), the DEF entries of unchanged nets equal to release 2.2's, and the top's and flat hold in run 15
   * - The revision rule of the spare check wanted bit 0's load on its named tie-low with the partner unconnected. On 2.3's top it fails whichever value it is given, and the hand-off, which runs the check, stops.
     - serious
     - A bit's load must be on the named cell or its partner, whichever has the polarity of the value read, with the other idle. A new case with bit 0's load on the wrong polarity must fail.
     - ``make test-checks`` (``spares_revision_moved``), and the spare check on 2.3's top
   * - Flat timing and the hand-off took the base functional constraints, whose case analysis holds every spare flip-flop's output at 0, the flag's included, so the flag's paths went untimed.
     - minor
     - On 2.3's top both take the patched constraints, which leave the used spares out of the case analysis.
     - flat timing of 2.3, with a path through the flag, and the constraints in the hand-off
   * - The register block clears synchronously. A flag in that style fails equivalence's reset item against the spare's asynchronous ``RESET_B``. The group's reset vote might also have put ``RESET_B`` on the ring-side copy of the core reset, which follows ``rst_n``.
     - minor
     - The RTL's flag has an asynchronous reset from ``ring_reset_n``, stated in the specification as an exception. The change checks which reset tree the flip-flop's ``RESET_B`` is on and would move it. It was already on the tree of ``ring_reset_n``.
     - equivalence of the 2.3 top, and the bench's core reset case
   * - CI ran only the lock, design and bench items for the ECO's configuration.
     - minor
     - It runs coverage and mutants too.
     - CI's log
   * - Every address that the bench writes passes with a decode that ignores bit 6.
     - minor
     - The bench writes to each edge of the ranges and to each address bit alone: 0x00, 0x01, 0x16, 0x17, 0x1F, 0x20, 0x2F, 0x30, 0x34, 0x3F, 0x40, 0x60, 0x80 and 0xFF, a staged register, ``COMMIT`` and a weight.
     - the patched top bench and its mutants

Release 3.0 signs off one layout at two grades, ``clk`` at 100 MHz and at
125 MHz, on new base layers that take release 2.3's change into the sources.
A review of its plan before design work, which worked cases through the two
grades, the sign-off lock, CI, the resets and the 8 ns budgets, added the
rows below. Each row names the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - If the 125 MHz grade stays short, release 3.0 goes out as a 100 MHz part. But ``make release`` ran all four configurations under ``--release``, where nothing may be open, and took flat timing at 8 ns (about -0.84 ns before the fixes) as an own check, so a grade that missed would fail the 100 MHz release too.
     - serious
     - Each grade has targets of its own. ``make signoff`` and ``make release`` cover ``converter`` and ``halibut`` with the own checks at 10.0 ns, and ``make signoff-125`` and ``make release-125`` cover ``converter_125`` and ``halibut_125`` with the own checks at 8.0 ns.
     - ``make release`` and ``make release-125`` in an export, run 16, the export of the release commit
   * - Four runs side by side. A run empties its folder first, so a top's ``levels`` check and partition power could read a partition report that was not there yet. Every top also took ``partition_run=build/signoff/converter``, so ``halibut_125`` would judge the 100 MHz partition run and count about 134 mW in place of 163 mW against its 175 mW goal. 30 threads on 15 cores invite time-outs.
     - serious
     - Both partition runs finish before either top starts, and each top takes its own grade's partition run. The thread counts are pinned from ``nproc``: 8 at most for a run alone, half the cores each for runs side by side.
     - the tops' ``levels`` items and power figures in both grades' reports, run 16
   * - The roll-in landed alone. CI still copied the sources for release 2.3 and applied ``eco/2.3`` with no fuzz to RTL and a model that already held the patches, so the patch rule stopped CI, and until the roll-in landed every landing failed the lock check.
     - serious
     - With the roll-in, ``halibut_2_3`` leaves CI's bench configurations, and CI no longer copies, synthesizes or proves release 2.3. The patches, their tests and release 2.3's sign-off configuration leave main.
     - CI on the landing that holds the roll-in, run 16, CI on a clean clone
   * - Balancing stage 1's leaf so that flat and top hold on ``pt_in[26]`` agree within 20 ps cannot work. The top's run gives +0.092 ns and flat timing +0.030 and +0.019 ns because they count the input's budget from different means (the top's registers against every register). Moving the leaf moves both figures alike and the mean by about 7 ps, so the gap of about 60 ps stays.
     - serious
     - The 20 ps aim is dropped. The aim is the flat hold margin itself, +0.045 ns or above, from stage 1's leaf or a hold buffer, with the input segment's setup at 8 ns read on the same path.
     - flat timing at both grades (``make own-checks``, ``make own-checks-125``) and the run record's path table, run 16
   * - The bank-read budget counted a lead as 1.05 times itself. OCV derates the bank's branch late and the read registers' early, so a lead counts as 0.95 times itself less a tenth of the branch after the tap. At 0.7 ns a read keeps about +0.31 to +0.34 ns at 8 ns, and bank 0 at its measured 0.53 ns about +0.17 ns. The branch was also built against the registers that drive the bank, within 0.05 ns, not those that capture its data.
     - serious
     - The banks' early branch aims at 0.8 ns ahead of their read registers, and the read registers stand in front of the bank pins with their nets kept from repair. The row stores keep 0.7 ns against the registers that drive them.
     - the 125 MHz grade's setup items on the bank reads, and each bank's lead and read slack at the slow corner in the run record, run 16
   * - An export of release 2.3's commit beside the sign-off lock of release 3.0 fails the lock check: the top bench and model differ, and the 125 MHz limits files are missing.
     - minor
     - The releases table says that an earlier release's hand-off checksums are reproduced from its commit and that its sign-off passes only beside the lock of its own time.
     - *Halibut-DSC specification*, section Releases
   * - The grade's power estimate added the new registers once, not once a partition: 128.47 x 1.25 + 4 x 0.5 = 162.6 mW.
     - minor
     - Corrected to about 163 mW, still under the 175 mW goal.
     - the 125 MHz grade's power figure, run 16 (161.16 mW)
   * - The sign-off was taken to run the main clock at the SDC's period. It gives the bench the period of the design description's first clock (10 ns), and its power check wants the workload within 1% of the SDC's period, so a grade run on the committed description would fail its power check at 8 ns.
     - minor
     - The 125 MHz configurations read a copy of each design description with ``clk`` at 8.0 ns, which make writes (``scripts/grade_design.py``).
     - the 125 MHz grade's power check, run 16
   * - Repair margins of 1.2 ns in the partition and 2.3 ns at the top, kept at 8 ns, chase slack that the bank reads (about +0.3 ns) and the row store reads (about +0.47 ns) cannot reach, and the upsizing falls on the 100 MHz power goals.
     - minor
     - Derived again at 8 ns: 0.3 ns in the partition, over run 15's drift of 0.14 ns from the tree to flat timing, and 0.4 ns at the top, under the row store reads.
     - the 100 MHz grade's power goals, run 16
   * - Double spacing on the clock trunks was said to rule out coupling. It roughly halves the coupling from a wire on the same layer and does nothing for a wire that crosses on the next layer. The scratch-session routing of a metal change holds every other net as special wiring, which may not keep the rule's spacing.
     - minor
     - Wording corrected. Every clock net above the leaf level takes the tree's double-spacing rule, the early branches' trunks included. The run record gives the coupling on trunk nets before and after, and a metal change must show that its scratch-session routing kept the rule.
     - the run record's coupling table, run 16
   * - ``--early`` was to run on the placed partition alone, but the requirements run it on every level.
     - minor
     - ``make early`` runs ``--early`` on both levels at both grades, the partition on its placed DEF in CI and the top on its synthesized netlist.
     - CI's log, run 16, CI on a clean clone
   * - After the roll-in the spare monitor still exempted the flip-flop that had carried ``IGNORED``, and with no spare clocked its planted fault, a tie-high ``D``, could not show.
     - minor
     - The monitor watches every spare flip-flop that ``+spare_used`` does not name. Its planted fault enables group ``spare_0_2``'s clock gate from the group's tie-high and puts ``spare_0_2_sdfrbpq_1_1``'s ``D`` on the same tie-high.
     - ``make check-spare-monitor``, run 16, which found the planted fault on 3.0's final netlist
   * - The core reset's 200 ns is 25 cycles at 8 ns, while the specification and the integration notes said 20 cycles.
     - minor
     - Both give each reset's minimum at both grades. The benches hold the core reset for 200 ns or 20 cycles, whichever is longer.
     - the benches' reset runs in the 125 MHz configurations, run 16, at 8 ns, where the core reset is 25 cycles

The repairs of release 3.0 (run 17) change the reset structure of the top:
the access tick comes every 20 cycles, the ring reset drops a pending
transfer, and the registers that a reset does not clear asynchronously take
it at clock edges. A review of the change, which worked the resets of each
clock in each cycle of a transfer and a snapshot round, the shift mode, the
tick and the new statements of the specification and the interface through
the RTL and simulations of it, added the rows below.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Shift mode. Masking ``ring_out`` with the ring reset's synchronized output, taken after the scan-mode multiplexer, made a path from the ``ring_rst_n`` pin to ``ring_out`` with 10 ns in and 10 ns out of a 20 ns bound: -0.54 ns on a synthesis of the change.
     - serious
     - The mask takes the synchronizer's second flop itself, which the multiplexer leaves out.
     - the sign-off's shift setup of ``halibut``, run 17
   * - The first transfer X starts at ``ring_clk`` edge 53, a second commit Y is taken at edge 58, and ``ring_rst_n`` falls 25 to 45 ns after edge 58. The handshake is free at edge 59, before the reset reaches it, so Y starts and the core runs Y, while the documents said that the ring reset drops a pending transfer.
     - minor
     - The documents give the edge at which the reset reaches the handshake. A transfer still pending then is dropped, and one that starts before carries the last commit. Either way the core runs a configuration that the host committed.
     - ``ring_reset`` (the second commit pending while the first is in flight), and the specification's section "Ring and crossings"
   * - The twelve runs of the top's bench passed on the RTL before the repairs, and the workload's figure (948.8 against 947.2 after) cannot tell a 21-cycle tick from a 20-cycle one.
     - minor
     - The bench checks a beam line and runs of one partition's beams at no more than 80 cycles a quad, one quad offered over and over at the same bound, and a ring reset while a ``COMMIT`` is pending. Both runs that hold them fail on the RTL before the repairs.
     - ``beam_rate``, and the end of ``ring_reset``
   * - The four ticks of a quad were given as read-back, low-half write, high-half write and the next read-back, which add up to 60 cycles. The low-half write comes 40 cycles after the read-back, since the tick in between waits for the data.
     - minor
     - The specification lists the read-back, a tick while the data returns, the low-half write and the high-half write of the word before.
     - ``beam_rate`` at 80.0 cycles a quad
   * - "A quad's last write lands within 220 cycles": the last write is issued at most 219 cycles after the quad is accepted, and reaches the bank about 17 cycles later.
     - minor
     - The specification says that the write is issued to its partition within 220 cycles, and that the bank takes it at the 18th edge after the issue, within 238 cycles of the quad's acceptance.
     - the review's access monitor over the twelve runs; run 18's bank-write monitor
   * - The throughput figures for other rasters named a run without a record, and the requirement of 937.5 was stated for the workload's raster and rasters of at least 128 by 128 only.
     - minor
     - Run 17's record gives the figures. Rasters under 128 by 128 lose a few cycles a band to latency that the ideal schedule leaves out (852 at 128 by 4), which is not a shortfall of the pixel rate that the requirement describes.
     - run 17, workload at five rasters
   * - After a ring reset ``STATUS`` bit 0 reads 0 until the eighth edge after the release although the banks are ready, and the interface did not say so.
     - minor
     - The interface says that bits 0 and 1 and registers 0x31 to 0x33 read 0 after a ring reset until the next snapshot lands.
     - the interface, section "Registers"


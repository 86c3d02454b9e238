Halibut-DSC interface
=====================

This is what is seen at the ports and registers of ``halibut`` and of the
``converter`` partition. The function behind them is in the *Halibut-DSC
specification*. A transfer on a valid/ready port happens at a rising edge of
``clk`` where both are high. Widths are in bits.

Top-level ports
---------------

========================= ===== ======= ===== ====================================================
port                      dir   width   edge  meaning
========================= ===== ======= ===== ====================================================
``clk``                   in    1       south core clock, 100 MHz, or 125 MHz in the faster grade
``rst_n``                 in    1       south core reset, active low, asynchronous assertion
``beam_valid``            in    1       west  a quad is offered
``beam_ready``            out   1       west  the quad is taken; low in core reset and bank clear
``beam_data``             in    32      west  samples ``4q`` to ``4q+3``, sample ``4q+i`` in byte ``i``
``beam_index``            in    7       west  beam ``b``, 0 to 127
``beam_quad``             in    7       west  quad ``q``; above 111 dropped and counted
``ring_clk``              in    1       west  ring clock, 20 MHz, asynchronous to ``clk``
``ring_rst_n``            in    1       west  ring reset, active low
``ring_in``               in    8       west  ring bytes, sampled on ``ring_clk``
``ring_out``              out   8       west  ring bytes, one ``ring_clk`` after ``ring_in``
``pix_valid``             out   1       east  a pixel word is offered
``pix_ready``             in    1       east  the word is taken
``pix_data``              out   64      east  pixels, pixel ``i`` (from the left) in byte ``i``
``pix_first``             out   1       east  first word of a frame
``pix_last``              out   1       east  last word of a row
``pt_in``                 in    144     south pass-through input
``pt_out``                out   144     north ``pt_in`` two ``clk`` cycles later
``scan_en``               in    1       south scan shift enable
``scan_mode``             in    1       south test mode: reset pins drive registers directly
``scan_in``               in    21      south chain inputs (see below)
``scan_out``              out   21      south chain outputs
========================= ===== ======= ===== ====================================================

Scan chain ``4p + c`` (0 to 15) is chain ``c`` of partition ``p``. Chains 16 to
19 are the top's core chains and chain 20 is the ring chain. In the RTL the
scan outputs are tied low; the chains are stitched in the layout.

The pixel port holds ``pix_data``, ``pix_first`` and ``pix_last`` while
``pix_valid`` is high and ``pix_ready`` low. ``pix_valid`` stays high until
its word is taken. ``pix_valid`` is low during a core reset. Words of a frame come in raster order: row 0 words 0 to ``W/8-1``, then
row 1, and so on.

Converter ports
---------------

Every signal between the top and a partition is registered on both sides.
Pulses are one cycle long.

========================= ===== ======= ===================================================================
port                      dir   width   meaning
========================= ===== ======= ===================================================================
``clk``                   in    1       core clock
``rst_n``                 in    1       core reset, active low; synchronized again inside
``part_id``               in    2       partition index ``p``, tied at the top
``cfg_width``             in    6       frame configuration ``WIDTH``
``cfg_height``            in    7       ``HEIGHT``
``cfg_apex_x``            in    13      ``APEX_X``
``cfg_apex_y``            in    13      ``APEX_Y``
``cfg_radial_scale``      in    20      ``RADIAL_SCALE``
``cfg_theta0``            in    16      ``THETA0``
``cfg_inv_pitch``         in    16      ``INV_PITCH``
``cfg_slope1``            in    16      ``SLOPE_1``
``cfg_slope2``            in    16      ``SLOPE_2``
``cfg_slope3``            in    16      ``SLOPE_3``
``cfg_background``        in    8       ``BACKGROUND``
``cfg_tag``               in    1       frame tag of the frame configuration
``run_tag``               out   1       tag loaded at the partition's last frame start; 0 after reset
``band_go``               in    1       pulse: one band granted (the partition holds at most two grants)
``seg_valid``             out   1       pulse: a segment word or band-end marker
``seg_data``              out   64      pixels of columns ``8*seg_word`` to ``8*seg_word+7``
``seg_mask``              out   8       byte ``i`` valid; 0 on a band-end marker
``seg_word``              out   6       word within the row
``seg_row``               out   2       row within the band
``seg_band_end``          out   1       band-end marker
``seg_credit``            in    1       pulse: the top has freed one entry of its segment queue
``acc_valid``             in    1       pulse: a bank access
``acc_write``             in    1       1 write, 0 read-back
``acc_half``              in    1       write: 0 bytes 0 to 3, 1 bytes 4 to 7
``acc_beam``              in    7       beam, among those that the partition holds
``acc_word``              in    7       word, 0 to 111
``acc_data``              in    32      write data, sample ``i`` of the half in byte ``i``
``acc_rvalid``            out   1       pulse: read-back data
``acc_rdata``             out   32      bytes 0 to 3 of the word read
``ready``                 out   1       the banks are cleared
``scan_en``               in    1       scan shift enable
``scan_mode``             in    1       test mode
``scan_in``               in    4       chain inputs
``scan_out``              out   4       chain outputs
========================= ===== ======= ===================================================================

A partition starts with four segment credits. It sends a word or marker only
while it holds a credit, and each ``seg_credit`` returns one. Accesses come at
least 20 cycles apart. A read-back returns ``acc_rvalid`` 20 cycles after
``acc_valid`` arrives, the same for every access (section "Latencies"), and
the top takes the data with ``acc_rvalid``. An access that arrives before
``ready`` is not allowed; the top sends none.

On a band-end marker ``seg_word`` and ``seg_row`` carry no meaning. Bytes
outside ``seg_mask`` keep whatever an earlier word left, and the top writes
only the masked bytes. ``run_tag`` changes when the partition starts the
frame's first band, which may be before the previous frame's last words have
left its queue.

Ring
----

The ring moves one byte each ``ring_clk`` cycle. ``ring_out`` repeats
``ring_in`` one cycle later, with the changes below. A byte with bit 7 clear
outside a packet is passed unchanged (0 is idle).

A packet is three bytes:

====== ================================================================
byte   contents
====== ================================================================
CMD    bit 7 = 1 (start), bit 6 = write, bit 5 = done, bits 4 to 0 = 0
ADDR   register address
DATA   write data; on a read, replaced by the register's value
====== ================================================================

A byte with bit 7 set starts a packet when the node is not inside one; the
next two bytes are ADDR and DATA whatever their value. If CMD's done bit is
clear, the node executes the packet and sets done on ``ring_out``. A packet
that arrives with done set passes unchanged and is not executed. A write
changes the register at the DATA byte. A read returns the register's value
in place of DATA. A write to a read-only or unused address, or a read of an
unused one (which returns 0), still sets done. Such a write is dropped, as in
every release, and from release 2.3 it also sets ``IGNORED`` (``STATUS`` bit
3), which is how the host tells it from a write that took effect.

``ring_out`` is 0 from the fall of ``ring_rst_n`` until the node runs again,
at the third ``ring_clk`` edge after the release, or the fourth when the
release falls within an edge's setup and hold window. No packet taken after
the fall takes effect, but for a ``COMMIT`` whose DATA byte arrives at the
first edge after a fall within that edge's setup and hold window, which may
start a transfer.

Registers
---------

All registers are eight bits wide. Unused bits read 0. Reset values apply at
``ring_rst_n``. Registers marked staged are written to staging storage and
reach the core only through ``COMMIT``; a read returns the staged value.

======= ================ ====== =========== ==========================================================
address name             access reset       meaning
======= ================ ====== =========== ==========================================================
0x00    ``ID``           RO     0xD5        identification
0x01    ``CONTROL``      staged 0x00        bit 0 ``RUN``: frames start; bit 1 ``PERSIST``: blend on;
                                            bit 2 ``PEAK``: maximum hold in place of the blend (1.1)
0x02    ``WIDTH``        staged 63          bits 5:0, ``W = 8*(WIDTH+1)``
0x03    ``HEIGHT``       staged 127         bits 6:0, ``H = 4*(HEIGHT+1)``
0x04    ``APEX_X_LO``    staged 0x00        ``APEX_X`` bits 7:0
0x05    ``APEX_X_HI``    staged 0x04        ``APEX_X`` bits 12:8 in bits 4:0 (reset 1024, column 256)
0x06    ``APEX_Y_LO``    staged 0x00        ``APEX_Y`` bits 7:0
0x07    ``APEX_Y_HI``    staged 0x00        ``APEX_Y`` bits 12:8 in bits 4:0
0x08    ``SCALE_0``      staged 0x19        ``RADIAL_SCALE`` bits 7:0
0x09    ``SCALE_1``      staged 0x20        ``RADIAL_SCALE`` bits 15:8
0x0A    ``SCALE_2``      staged 0x02        ``RADIAL_SCALE`` bits 19:16 in bits 3:0 (reset 139,289)
0x0B    ``THETA0_LO``    staged 0x00        ``THETA0`` bits 7:0
0x0C    ``THETA0_HI``    staged 0xE0        ``THETA0`` bits 15:8 (reset -8192, -45 degrees)
0x0D    ``PITCH_LO``     staged 0x00        ``INV_PITCH`` bits 7:0
0x0E    ``PITCH_HI``     staged 0x02        ``INV_PITCH`` bits 15:8 (reset 512, 128 beams over 90 degrees)
0x0F    ``SLOPE1_LO``    staged 0x5F        ``SLOPE_1`` bits 7:0
0x10    ``SLOPE1_HI``    staged 0xF9        ``SLOPE_1`` bits 15:8 (reset -1697, tan(-22.5 degrees))
0x11    ``SLOPE2_LO``    staged 0x00        ``SLOPE_2`` bits 7:0
0x12    ``SLOPE2_HI``    staged 0x00        ``SLOPE_2`` bits 15:8
0x13    ``SLOPE3_LO``    staged 0xA1        ``SLOPE_3`` bits 7:0
0x14    ``SLOPE3_HI``    staged 0x06        ``SLOPE_3`` bits 15:8 (reset 1697)
0x15    ``BACKGROUND``   staged 0x00        level of pixels outside the sector
0x16    ``COMMIT``       WO     --          any write copies all staged registers to the configuration;
                                            reads 0
0x20+i  ``WEIGHT``\ i    staged 32 + 6i     persistence weight for differences ``16i`` to ``16i+15``
0x30    ``STATUS``       RO     0x00        bit 0 banks ready, bit 1 ``RUN`` of the configuration
                                            that the core last received, bit 2 transfer pending
                                            or in flight, bit 3 ``IGNORED``: a write was dropped
                                            (2.3)
0x31    ``DROPPED``      RO     0x00        quads above 111 since the core reset, saturating at 255
0x32    ``FRAMES``       RO     0x00        frames sent on the pixel port since the core reset, modulo 256
0x33    ``HAZARDS``      RO     0x00        waits for a repeated quad since the core reset, saturating
0x34    ``REVISION``     RO     0x30        release number, major digit in bits 7:4, minor in bits 3:0
======= ================ ====== =========== ==========================================================

In release 1.0 ``CONTROL`` had bits 1:0 only, with bits 7:2 reading 0, and
0x34 was unused. In 1.1 bits 7:3 of ``CONTROL`` read 0. ``PEAK`` is carried
to the core with the other staged bits at ``COMMIT``. Bits 7:4 of ``STATUS``
read 0, and so did bit 3 before release 2.3.

``IGNORED`` is set when the ring node executes a write to an address that
cannot be written: 0x00, 0x17 to 0x1F and 0x30 to 0xFF. The writable addresses
are 0x01 to 0x16 (``COMMIT`` included) and 0x20 to 0x2F. A read of ``STATUS``
returns the flag and then clears it. ``ring_rst_n`` clears it too,
synchronously on ``ring_clk`` like every other register, and ``rst_n`` leaves
it as it is. In release 2.3 the flag cleared as soon as the ring reset
asserted. For example, a write to 0x17 while the banks are ready, ``RUN`` is
held and no transfer is pending comes back with done set, the next read of
``STATUS`` gives 0x0B and the one after it 0x03. The specification gives the
full rule (*Halibut-DSC specification*, section "Ignored writes").

``REVISION`` reads the release number. Each bit comes from a tie cell of its
own, so that a change in the metal layers alone can set a new value (see the
specification, "Revision set in metal"):

======== ==========
release  ``REVISION``
======== ==========
1.0      0x00 (address unused)
1.1      0x11
2.0      0x11
2.1      0x21
2.2      0x22
2.3      0x23
3.0      0x30
======== ==========

Release 2.0 kept the value of 1.1, so software cannot tell those two apart.
Releases 2.0, 2.1 and 2.2 keep the ports, registers and cycles of release
1.1, but for ``REVISION``. Release 2.3 adds ``IGNORED`` and keeps every other
register, port, cycle and transfer of release 2.2. Release 3.0 keeps those
of release 2.3 at both grades, but for ``REVISION`` and the clear of
``IGNORED`` on the ring reset.

Bits 0 and 1 of ``STATUS`` and registers 0x31 to 0x33 come from the core
through the status snapshot, so they lag the core by at most 11 ``ring_clk``
cycles, and keep their last value while the core is in reset. A snapshot
round takes at most six ``ring_clk`` cycles and three ``clk``, a load reaches
the status registers within three ``ring_clk`` cycles, and the first round
after the release of ``rst_n`` takes two cycles more. Bits 2 and 3 are the
ring side's own. After a ring reset bits 0 and 1 and registers 0x31 to 0x33
read 0 until the next snapshot lands, within the same 11 cycles of the
release. Bit 2 is set from the data byte of a ``COMMIT``. It clears at
most 7 ``ring_clk`` cycles after a ``COMMIT`` that finds no transfer in
flight, at most 13 after the last ``COMMIT`` when one was pending, and at
most 8 after the release of ``rst_n``.

Latencies
---------

The fixed latencies at the ports, and the bank clear, are counted in cycles
of their clock, so their time depends on the grade:

============================ =============================== ================ ========== ==========
output                       counted from                    cycles           100 MHz    125 MHz
============================ =============================== ================ ========== ==========
``pt_out``                   ``pt_in``                       2 ``clk``        20 ns      16 ns
``acc_rvalid`` (partition)   ``acc_valid``                   20 ``clk``       200 ns     160 ns
``ready`` (partition)        the release of ``rst_n``        1,026 ``clk``    10.26 us   8.208 us
``beam_ready`` (top)         the release of ``rst_n``        1,028 ``clk``    10.28 us   8.224 us
``ring_out``                 ``ring_in``                     1 ``ring_clk``   50 ns      50 ns
============================ =============================== ================ ========== ==========

Each count is of ``clk`` edges after the release, after which the signal
rises, so the first quad is taken at the 1,029th edge.

The beam, pixel and segment ports are valid/ready or run on credits, so
their behaviour in cycles is the same at both grades and they have no fixed
latency.

Requests that meet
------------------

================================================= ============================================================
case                                              outcome
================================================= ============================================================
a quad with the beam and quad of one in flight    waits until the earlier quad's last write; counted in ``HAZARDS``
the same quad twice, not in flight together       the second is blended with the first's result
two partitions write one row-store word           merged by byte mask; order free; masks never overlap
a register write during a transfer                goes to staging; the transfer in flight is unchanged
``COMMIT`` during a transfer                      a new transfer follows with the configuration at that commit
a transfer that changes ``PEAK`` while words are  each word's result uses the mode that the core holds when the
in the blend pipeline                             result is formed; a rise of ``PEAK`` returns every beam to bypass
``ring_rst_n`` during a transfer                  the transfer completes with the copy it started with
``ring_rst_n`` while a transfer is pending        dropped if still pending at the second ``ring_clk`` edge
                                                  after the fall (the third within that edge's window);
                                                  the core keeps that of the last transfer that started
``rst_n`` during a transfer                       the core drops it; a fresh transfer follows the reset
a write to a read-only or unused address          dropped and returned with done set. ``IGNORED`` is set, and a
                                                  read of ``STATUS`` shows it and clears it
a dropped write and a read of ``STATUS``          never in one ``ring_clk`` cycle: the node executes one packet
                                                  at a time
a transfer during a frame                         geometry applies from the next frame that the top starts
a read-back and a write in the same partition     never in one cycle; accesses are 20 cycles apart
an access and a pixel read in one bank            never: the access uses the bubble announced for it
================================================= ============================================================

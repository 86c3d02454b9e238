Halibut-DSC specification
=========================

Halibut-DSC is the digital scan converter of a portable ultrasound processor.
It takes detected, log-compressed beam lines (128 beams a frame, 448 eight-bit
samples a beam) and resamples them onto a display raster of up to 512 by 512
pixels. The top level ``halibut`` holds the beam port, adaptive persistence, the
access scheduler, the segment gather and pixel stream, the register ring and a
144-bit pass-through bus. Four identical ``converter`` partitions each own a
32-beam sector, hold its samples in four beam banks and compute one display
pixel per cycle. The core clock is 100 MHz. Ports and registers are listed in
the interface description (*Halibut-DSC interface*); this document says what
the design computes and when.

This is release 2.3. It keeps the function, ports and cycle behaviour of
release 1.1, but for the value of ``REVISION`` and one flag, ``STATUS`` bit
3, which tells the host that a write was dropped. Release 2.0 lowered the power, mainly by the word hold in
each bank, releases 2.1 and 2.2 added spare cells and a ``REVISION`` set in
metal, and release 2.3 was made from release 2.2's routed top in the metal
layers alone (see *Word hold*, *Ignored writes*, *Spare cells* and
*Releases* below). A change to the RTL needs a reason from a report, a review
or a failing test.

Normal operation
----------------

After both resets end, each partition clears its banks (1,024 cycles) and the
top then raises ``beam_ready``. The host writes the geometry over the ring,
writes ``COMMIT`` and sets ``CONTROL.RUN``. From then on the partitions produce
frames back to back, each from the bank contents at the time that its pixels
are computed, and the top streams them on the pixel port. Beam data is written
at any time and in any order. A pixel reads whatever the banks hold when it
is computed, so a frame can mix old and new beam data, as in any scan converter
that is not frame-locked to the beamformer.

Beam data and ownership
-----------------------

A transfer on the beam port carries quad ``q`` (``beam_quad``) of beam ``b``
(``beam_index``): samples ``4q`` to ``4q+3``, sample ``4q+i`` in
``beam_data[8i+7:8i]``. Quads 0 to 111 are stored. A quad above 111 is
accepted, dropped and counted in ``DROPPED``.

Partition ``p`` holds beams ``32p-1`` to ``32p+33`` (35 beams, of which beam
-1, 128 and 129 do not exist and stay zero). Beam ``B`` is held in bank
``B mod 4`` (two's complement low bits), slot ``(B - 32p + 1) >> 2``, at
address ``112*slot + w`` for word ``w``. Word ``w`` holds samples ``4w`` to
``4w+7``, sample ``4w+i`` in bits ``[8i+7:8i]``. Quad ``q`` is therefore
written as two half-words: samples ``4q..4q+3`` into bytes 0 to 3 of word
``q`` and into bytes 4 to 7 of word ``q-1``. Quad 0 writes only the low half of
word 0. Bytes 4 to 7 of word 111 (samples 448 to 451) keep their cleared zero.

A beam is written into each partition that holds it: beam ``b`` goes to
partition ``b >> 5`` (its owner), also to ``p+1`` when ``b mod 32 = 31`` and
``p < 3``, and also to ``p-1`` when ``b mod 32`` is 0 or 1 and ``p > 0``. Both
copies are written in the same cycle.

Adaptive persistence
--------------------

With ``CONTROL.PERSIST`` set, each sample is blended with the value stored for
it, which the top reads back from the owner partition (the low half of word
``q``) before writing. For each of the four samples::

    diff   = |new - old|                 (0 to 255)
    w      = min(WEIGHT[diff >> 4], 128)
    result = (new * w + old * (128 - w) + 64) >> 7

With ``CONTROL.PERSIST`` clear, or while the beam is bypassed, the result is
``new``. After a core reset every beam is bypassed. A beam's bypass ends once
its quads 0 to 111 have been accepted consecutively and in order on the beam
port (quad 0 of beam ``b``, then quad 1 of beam ``b`` in the next accepted
transfer, and so on up to quad 111). A tracker holds one beam and the next
expected quad: quad 0 of any beam starts it, the expected quad of the tracked
beam advances it, and any other transfer, dropped quads included, clears it.
Quad 111 in sequence ends the beam's bypass from the next transfer on. The
read-back is made whether or not the blend is used, so every quad costs its
owner three bank accesses (quad 0 two).

Maximum hold
~~~~~~~~~~~~

Release 1.1 adds ``CONTROL.PEAK`` (bit 2) for contrast imaging, where each
displayed sample keeps the largest value seen since the mode was switched on,
so that a moving bright target leaves its track. The weight table cannot give
this, because one weight serves a rising and a falling sample alike. With
``PERSIST`` and ``PEAK`` both set and the beam not bypassed, the result of
each of the four samples is ``max(new, old)``. ``PEAK`` is decided ahead of
the weight table, so with ``WEIGHT`` at 128 or more, old 250 and new 10 still
give 250. With ``PERSIST`` clear, or on a bypassed beam, the result is
``new`` whatever ``PEAK`` holds, and with ``PEAK`` clear the blend is that of
release 1.0.

The hold starts when the mode is switched on. When the core receives a
configuration in which ``PEAK`` has changed from 0 to 1, the tracker starts
over as after a core reset: every beam returns to bypass and no beam is
tracked, but the banks keep their contents. Each beam's next complete pass
(quads 0 to 111 in sequence) therefore writes its new samples, and the
maximum is taken from the following pass on. A quad taken from the beam
port's queue in the cycle of the change is not tracked. Switching ``PEAK``
off leaves the stored image, which the blend then follows, and switching it
on again starts a new hold.

As for the blend, the choice between the maximum, the blend and ``new`` is
made for each word from the configuration that the core holds in the cycle
in which the word's result is formed (its write to the owner partition), so
a transfer never mixes two modes inside one word. Whether a quad is bypassed
is decided when it is taken from the beam port's queue, so words that are
already past that point when ``PEAK`` rises keep their earlier decision.
``old`` is the stored value that the read-back returns.

A quad that arrives while an earlier quad with the same beam and quad index
is still between its read-back and its last write waits (``beam_ready`` low)
until that write is done, so that its read-back sees the earlier result. Each
such wait is counted once in ``HAZARDS``. Quads take effect in the order in
which they were accepted.

Access scheduling
-----------------

Read-backs and half-word writes are bank accesses. The top issues at most one
access to a partition in any 20 cycles, and issues the two copies of a
boundary beam's write in the same cycle. A partition executes an access by
inserting one bubble into its pixel pipeline, so each access costs its
partition one pixel slot. The beam port sustains at least one quad in 80
cycles. ``beam_ready`` may fall at any time, and a bench must not rely on its
timing.

Raster, geometry and ownership of columns
-----------------------------------------

The raster is ``W`` by ``H`` pixels, ``W = 8*(WIDTH+1)`` up to 512 and
``H = 4*(HEIGHT+1)`` up to 512. Column ``x`` runs from 0 at the left, row
``y`` from 0 at the top. Rows are grouped in bands of four (band ``n`` is rows
``4n`` to ``4n+3``).

Angles are in units of pi/32768 radians (16-bit two's complement covers a full
turn) and are measured from the downward vertical towards increasing ``x``.
The apex ``(APEX_X, APEX_Y)`` is in quarter pixels (13-bit two's complement).
Beam coordinate ``c`` runs from beam 0 at ``THETA0`` in steps of the beam
pitch, and the host programs its inverse ``INV_PITCH`` in 1/16 beam per angle
unit, scaled by 2^12. ``RADIAL_SCALE`` turns the mapper's radius into 1/16
samples (see below). Each of the
three boundary slopes ``SLOPE_k`` is ``tan`` of the angle of beam coordinate
``32k`` in units of 2^-12.

For row ``y`` every partition computes, with ``dy = 4y - APEX_Y``::

    raw_k   = ceil((APEX_X * 4096 + dy * SLOPE_k) / 16384)     k = 1, 2, 3
    bound_0 = 0
    bound_1 = clamp(raw_1, 0, W)
    bound_2 = clamp(raw_2, bound_1, W)
    bound_3 = clamp(raw_3, bound_2, W)
    bound_4 = W

and partition ``p`` produces columns ``bound_p`` to ``bound_{p+1} - 1`` of the
row, in increasing order. The four segments therefore tile every row. The
ceiling is computed as an arithmetic right shift of ``t + 16383`` by 14 bits.

Coordinate mapping
------------------

For pixel ``(x, y)`` with ``dx = 4x - APEX_X`` and ``dy = 4y - APEX_Y`` the
mapper runs twelve steps of a vectoring CORDIC on integers, with ``>>>`` an
arithmetic (flooring) right shift::

    X = dy << 3,  Y = dx << 3,  Z = 0
    for i in 0..11:
        if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
        else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5``
(``atan(2^-i)`` in angle units). All values fit 20-bit two's complement. The
gain of the twelve steps is 1.6467602. Then::

    beam16   = ((Z - THETA0) * INV_PITCH) >>> 12        beam coordinate, 1/16 beam
    sample16 = (X * RADIAL_SCALE) >> 19                 sample coordinate, 1/16 sample

The pixel is inside the sector when ``dy >= 0``, ``0 <= beam16 <= 2032``
(beam coordinates 0 to 127 inclusive) and ``sample16 <= 7152`` (447
samples). Every other pixel is set to ``BACKGROUND``. Hence for a pixel pitch
of ``s`` samples per pixel the host writes
``RADIAL_SCALE = round(s * 16 * 2^19 / (32 * 1.6467602))``; the reset value
139,289 is 0.875 samples per pixel (448 samples over 512 rows).

An inside pixel of partition ``p`` clamps its beam coordinate to the beams
that the partition owns, ``bc = clamp(beam16, 512p, 512p + 511)``, and splits
both coordinates into an integer and a four-bit phase::

    b = bc >> 4,        beam_phase   = bc & 15
    s = sample16 >> 4,  sample_phase = sample16 & 15

Neighborhood and banks
----------------------

The pixel uses beams ``b-1`` to ``b+2`` (always among the partition's 35)
and samples ``s-1`` to ``s+2``. It reads word ``w = (s-1) >> 2`` of each beam,
or word 0 when ``s = 0``. Tap ``t`` (0 to 3) of a beam is byte ``o + t`` of
that word, with ``o = (s-1) & 3``; when ``s = 0`` tap 0 is zero and taps 1 to
3 are bytes 0 to 2. The four beams lie in four different banks, so every
pixel needs exactly one word from each bank.

Word hold
---------

Most pixels need the same word of a bank as the pixel before them, because
bank ``k`` holds every fourth beam and a word spans four samples of depth.
Each bank therefore keeps the word of its last read in its read register, with
the word address and a valid bit beside it (the hold), and a pixel reads a
bank only when it needs another word or the hold is not valid:

================================================== ============== ======================================
event in the bank stage's cycle                    bank ``k``     hold of bank ``k``
================================================== ============== ======================================
pixel, word equal to the held one, hold valid      not read       kept; the read register keeps the word
pixel, another word or hold not valid              read           valid, with the pixel's word address
no pixel (outside the sector, bubble, no credit)   not read       kept
read-back of bank ``k``                            read           cleared
write to bank ``k`` (either half)                  written        cleared
a cycle of the bank clear                          written        cleared
access to another bank                             not read       kept
core reset                                         not read       cleared
================================================== ============== ======================================

The read register of a bank is loaded exactly once for each read of that bank,
pixel read or read-back, in the cycle after the read, and at no other time.
A read-back therefore still returns the word that it asked for. Any access to
a bank clears its hold, whether it reads or writes, so the pixel after a write
to the held word reads the bank again and sees the new data. For example,
pixels ``P-1`` and ``P`` of partition 0 both need word 122 of bank 1 (beam 5,
word 10). ``P-1`` reads it and ``P`` does not. If the top writes that word in
the bubble between them, ``P`` reads bank 1 again and filters the written
samples, as it would have without the hold. A change of geometry keeps the
hold, since the banks' contents do not change with it.

The decision is taken in the cycle that loads the bank's enable register, from
that cycle's pixel address and access, so an access that passes between two
pixels is always seen. The pixel stream at the ports is the same, cycle for
cycle, as without the hold. In the partition bench's workload frames about 27%
of the pixels' bank reads remain (the run record of release 2.0 gives the
measured share for each bank).

Filters
-------

Both filters use the same 16-phase cubic table ``C[phase][tap]`` (taps at
-1, 0, +1, +2, each row summing to 128):

====== ==== === === ==
phase  -1   0   +1  +2
====== ==== === === ==
0      0    128 0   0
1      -4   127 5   0
2      -6   123 12  -1
3      -8   118 20  -2
4      -9   111 29  -3
5      -9   102 39  -4
6      -9   93  50  -6
7      -9   83  61  -7
8      -8   72  72  -8
9      -7   61  83  -9
10     -6   50  93  -9
11     -4   39  102 -9
12     -3   29  111 -9
13     -2   20  118 -8
14     -1   12  123 -6
15     0    5   127 -4
====== ==== === === ==

The radial filter computes, for each of the four beams, with ``T`` the taps::

    RADIAL_TAPS = 4:  acc = C[sp][0]*T0 + C[sp][1]*T1 + C[sp][2]*T2 + C[sp][3]*T3
    RADIAL_TAPS = 3:  acc = C[sp][0]*T0 + C[sp][1]*T1 + (C[sp][2] + C[sp][3])*T2
    RADIAL_TAPS = 2:  acc = (128 - 8*sp)*T1 + 8*sp*T2
    r = (acc + 4) >>> 3                       1/16 sample units

with ``sp`` the sample phase. The lateral filter takes ``r`` of beam
``clamp(b - 1 + j, 0, 127)`` for ``j = 0..3``, so beam -1 is replaced by beam
0 and beams 128 and 129 by beam 127::

    acc   = C[bp][0]*r0 + C[bp][1]*r1 + C[bp][2]*r2 + C[bp][3]*r3
    pixel = clamp((acc + 1024) >>> 11, 0, 255)

with ``bp`` the beam phase. The design is built with ``RADIAL_TAPS = 4``.

Segments, bands and the row stores
----------------------------------

Each partition groups its pixels of a row into words of eight columns (word
``x >> 3``, pixel ``x & 7`` in byte ``x & 7``) and sends each word that holds
any of its pixels to the top with a byte mask, in column order. After its
last word of a band it sends one band-end marker (mask 0). Two partitions can
meet in one word at a boundary; their masks never overlap, and the order of
their writes is free.

The top has two row stores of 256 words by 64 bits, addressed as
``64*row + word`` for row 0 to 3 of a band. Bands of the whole frame sequence
alternate between the stores. A partition may start band ``n`` only when the
top has granted it (``band_go``), and the top grants band ``n`` to all four
partitions at once when its store is free: at reset both stores are free, and
a store becomes free when the stream has sent its last word. A store is full
when all four partitions have sent their band-end markers for it. The stream
sends a full store's rows in order, each row as words 0 to ``W/8 - 1``, with
``pix_first`` on the first word of the frame's first band and ``pix_last`` on
the last word of every row. A partition can thus run at most one band ahead
of the slowest.

Configuration per frame
-----------------------

Geometry (``WIDTH``, ``HEIGHT``, apex, ``RADIAL_SCALE``, ``THETA0``,
``INV_PITCH``, slopes and ``BACKGROUND``) takes effect at frame starts. The
top holds the latest received configuration (the next configuration) and a
frame configuration, which it drives to the partitions with a frame tag. The
top grants band 0 of a frame only when ``CONTROL.RUN`` is set in the next
configuration and all four partitions run on the current frame tag. In that
cycle it copies the next configuration into the frame configuration and
toggles the tag; the grant follows one cycle later. Each partition loads the
frame configuration and tag at its first row of a frame and reports the tag
that it runs on. The band records of the gather and the stream (width, first
and last band) are taken at the grant. Every band of a frame is therefore
made under one configuration, and a transfer that arrives later applies to
the next frame. ``CONTROL.PERSIST``, ``CONTROL.PEAK`` and the weights take effect
as soon as the core receives them.

Register writes go to staging registers. A write of any value to ``COMMIT``
copies all staging registers into the configuration registers at once, and
only these feed the transfer to the core, so a commit takes effect as one set.

Frame time
----------

Let ``load[n][p]`` be the pixels of partition ``p`` in band ``n`` and
``S = 4 * W / 8`` the words of a band. With one pixel per cycle, no latency and
no access bubble, the band schedule is::

    start[n][p]   = max(end[n-1][p], free[n])
    end[n][p]     = start[n][p] + load[n][p]
    full[n]       = max over p of end[n][p]
    stream[n]     = max(full[n], stream[n-1] + S)
    free[n]       = stream[n-2] + S              (0 for the first two bands)

over consecutive frames of one configuration. The ideal frame time is the
steady-state difference of ``stream`` between band 0 of two consecutive
frames. The workload bench measures the cycles between two ``pix_first``
words in steady state, with ``pix_ready`` high and the beam port offered a
quad every cycle, and prints ``FIGURE pixels_per_kcycle N`` with
``N = 1000 * ideal / measured``. The requirement is at least 937.5.

Ring and crossings
------------------

``ring_clk`` (20 MHz, asynchronous to ``clk``) clocks only the ring node, the
staging and configuration registers and the ring side of the two crossings.
The configuration crosses to ``clk`` with a four-phase request and
acknowledge through two-flop synchronizers. When a transfer starts, the ring
side loads a transfer copy of the configuration registers and raises the
request; the copy stays unchanged until the acknowledge has returned and the
request has fallen. A commit during a transfer marks the transfer pending,
and a new one starts with the then current configuration once the handshake
is complete. The transfer copy has no reset. The request and pending flag are
reset by the core reset, synchronized to ``ring_clk``, which also sets the
pending flag, so every core reset is followed by a fresh transfer.
``ring_rst_n`` touches neither.

Status crosses the other way in the same manner: the core loads a snapshot of
its status and raises a request, and the ring side copies the snapshot into
the status registers. The snapshot has no reset, its handshake is reset by
the core reset, and the ring side's status registers by the ring reset.

Configuration, staging and status registers, and the status counters, are
cleared synchronously by their own domain's synchronized reset, so that a
transfer copy can never sample a register in the middle of an asynchronous
clear. The flag of ignored writes (below) is the one exception.

Ignored writes
~~~~~~~~~~~~~~

A write packet to a read-only or unused address is dropped and comes back
with done set, like every executed packet. From release 2.3 the register
block also keeps a flag, ``IGNORED`` in bit 3 of ``STATUS``, so that the host
can tell such a write from one that took effect. The writable addresses are
0x01 to 0x16 (``COMMIT`` included) and 0x20 to 0x2F:

=============================================================== ========================================
event                                                           ``IGNORED``
=============================================================== ========================================
``ring_rst_n`` low                                              0
the node executes a write to 0x00, 0x17 to 0x1F or 0x30 to 0xFF 1
the node executes a read of ``STATUS`` (0x30)                   0, after the read has returned the value
                                                                from before the clear
a write to 0x01 to 0x16 or 0x20 to 0x2F                         unchanged
a packet that arrives with done set (not executed)              unchanged
``rst_n`` low                                                   unchanged
=============================================================== ========================================

The node executes one packet at a time, so a set and a clear never fall in
the same ``ring_clk`` cycle. Bits 7:4 of ``STATUS`` still read 0, and every
other register, port, cycle and transfer is that of release 2.2.

The ring node gives a read strobe (``register_read``) at the data byte of an
executed read, beside the write strobe (``register_write``) of a write. The
register block sets the flag on a write strobe at an address that is not
writable and clears it on a read strobe at 0x30, whose read data
``{4'b0, IGNORED, transfer busy, status[1:0]}`` is formed in the same cycle
from the flag before the clear. The flag has an asynchronous reset from
``ring_reset_n``, the ring's synchronized reset, which follows ``ring_rst_n``
alone. This breaks the rule of synchronous clears above on purpose: the
spare flip-flop that carries the flag in the layout has an asynchronous
``RESET_B``, and the RTL must match it for equivalence. The flag never
crosses to the core, so no transfer copy can sample it during a clear.

Resets
------

``rst_n`` is the core reset and ``ring_rst_n`` the ring reset. Both assert
asynchronously and are released through two-flop synchronizers.

============== ===================================== ==================================================
reset          minimum length                         what it does alone
============== ===================================== ==================================================
``rst_n``      4 ``ring_clk`` cycles (200 ns),        clears every core pipeline and queue, drops
               which is 20 ``clk`` cycles             ``beam_ready`` and ``pix_valid``, clears the banks
                                                      again, bypasses persistence for every beam, clears
                                                      the status counters, returns the next configuration
                                                      to the reset values and asks for a fresh transfer;
                                                      the ring keeps its registers
``ring_rst_n`` 4 ``ring_clk`` cycles (200 ns)         returns staging, configuration and status registers
                                                      to their reset values and drives ``ring_out`` to 0;
                                                      the core keeps the configuration that it holds and
                                                      a transfer in flight completes unchanged
============== ===================================== ==================================================

Both clocks must run during a reset. After ``rst_n`` is released, the banks
are cleared in 1,024 cycles, and only then does ``beam_ready`` rise and may a
frame start. The pass-through stages have no reset. Every register of the
ring side clears synchronously except ``IGNORED``, which clears as soon as
``ring_reset_n`` asserts and which ``rst_n`` leaves as it is (section
"Ignored writes").

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles, with no reset
and no stall.

Modes and test
--------------

The functional mode ``func`` runs ``clk`` at 100 MHz and ``ring_clk`` at 20
MHz. The scan shift mode ``shift`` holds ``scan_en`` and ``scan_mode`` high
and runs both clocks at 25 MHz. Every flip-flop is a scan flip-flop, chains
never mix clocks, and every chain reaches a top port: four in each
partition, four core chains and one ring chain in the top. ``scan_mode``
makes the reset pins drive the registers directly. Clock gates use the
scan-enabled latch cell, with its test enable on ``scan_en``.

In the partition the synchronized core reset reaches 2,326 registers and 42
spare flip-flops. Placement gives it a tree of ``buf_4`` in three levels,
clustered by place eight to a buffer over the registers alone, and each spare
flip-flop then joins the nearest leaf that has room. In shift ``rst_n``
drives the tree directly, so its depth counts against the top's bound on
``rst_n``.

Verification
------------

Two self-checking testbenches compare every pixel with the reference model
(``model/halibut_model_pkg.sv``). The top-level bench (``tb/halibut_tb.sv``)
drives the beam port, the ring and the pixel port. Its twelve runs cover
whole frames, the sustained workload, each reset alone and in mid-traffic,
configuration changes, persistence, a stalling pixel port, zoom, the
partition boundaries and the maximum hold of release 1.1 (below). In the top the lowest partition is served first, so a
partition's segment credits come back within a few cycles and its output
queue never fills.

The partition bench (``tb/converter_tb.sv``) drives one ``converter`` alone
and is the bench that signs off the partition, since the top-level bench
never fills a partition's queue and reaches its resets and boundaries only
as the top drives them. The partition bench fills the banks through the access port, grants bands, and
either returns each credit a few cycles after its word, as the top does, or
holds all four back for tens to a few hundred cycles, so that the queue
fills and stays full while the walker keeps issuing. It checks each word's
row, word, mask and pixels against the model, the word count of every band,
that no word leaves without a credit, and the read-back data and latency.
Its eleven runs are:

=============== ===========================================================
run             what it covers
=============== ===========================================================
``workload``    ten frames with prompt credits, each band granted while the
                previous one runs and accesses at the top's rate. It must
                reach 937.5 pixels per thousand cycles, and its frames,
                without the bank fill, give the activity for power.
``credits``     six runs, prompt and held credits on partitions 0 to 3 and
                three of the top bench's geometries
``core_reset``  ``rst_n`` for its minimum of 20 cycles in mid-traffic, with
                words leaving, a read-back in flight and credits out. The
                outputs drop at once, written words read back as zero, and
                the next frames match the model.
``clear_reset`` a reset from the simulator's start state, a second one in
                the middle of the bank clear, and a write access and the
                first band grant in the first cycle of ``ready``
``boundary``    two runs on partitions 1 and 2, with columns moved into
                both neighbours so that the beam coordinate is clamped on
                both sides, bounds outside the raster, and radii of 2^15
                samples or more
=============== ===========================================================

The two main benches cannot see a hold kept across a write. During frames the
partition bench writes only quads whose words no pixel reads, fills come
before a new view whose first reads never match the held words, and the top
bench compares only frames begun after its writes. The word hold therefore
has a bench of its own (``tests/converter_hold_tb.sv``), an extra bench of
the partition that counts for coverage and mutants but not at a release. A
monitor on each bank macro (``tests/bank_monitor.sv``) keeps a copy of the
bank from the writes at its pins, checks every load of the bank's read
register against the copy, checks the hold rule in both directions (no read
of a held word, a read after every dropped hold or new word) and counts the
reads. The bench tells from the reads which pixel passes the banks, and
compares every pixel with the model:

================= =========================================================
run               what it covers
================= =========================================================
``write_held``    ten stops in mid-row with the credits held, each writing
                  the quad of a word that a bank holds (the held half last)
                  before the credits return; every bank and both halves
``readback_held`` read-backs of the held word, of another word of the same
                  bank and of another bank at such stops
``reset_held``    two core resets of 20 cycles at a stop, with a read-back
                  in flight
``geometry_held`` twelve small views back to back, each starting on words
                  that the previous frame left held
``workload``      the workload view, printing the reads per pixel of each
                  bank
================= =========================================================

``make test-checks`` runs ``write_held`` on the sources, where it passes, and
on two faulty copies, where it must fail: one keeps the hold across a write
(``tests/cases/hold_across_write.patch``) and one disables the hold
(``tests/cases/hold_disabled.patch``). A mutant that only disables the hold
changes no port, so the main benches cannot catch it, and at a release it
stays a survivor.

The top-level bench signs off ``halibut``, with the partitions inside it as
their RTL. Its three runs of the maximum hold look at quads 29 to 38 of beams 60
to 68, across the boundary of partitions 1 and 2, and check the model's
stored values against values worked out from the rules as well as the
frames:

=============== ===========================================================
run             what it covers
=============== ===========================================================
``peak``        ``PEAK`` switched on over a stored image brighter than every
                new sample, so the hold must start from the next pass;
                rising, falling and equal samples in all four lanes;
                weights of 128 and above under ``PEAK`` (old 250, new 10
                gives 250); ``PEAK`` off and on again; ``PEAK`` with
                ``PERSIST`` clear and on bypassed beams
``peak_switch`` eight commits that flip ``PEAK`` while a burst of quads of
                one beam is in the pipeline. Each frame must match one of
                the splits of the burst into modes that the rules allow,
                so a word with lanes of two modes fails.
``peak_reset``  ``REVISION`` and ``CONTROL`` read-back and ignored writes,
                a ring reset 0 to 3 ring cycles after a commit that raises
                or lowers ``PEAK``, and a core reset during a transfer that
                carries it
=============== ===========================================================

Release 2.2's top-level bench reads ``REVISION`` as 0x22 in its
``peak_reset`` run, on the RTL and, in the sign-off's gate-level runs, on the
netlist. Release 2.3's top bench is patched along with its RTL, and reads
0x23 there. Its ``stress`` run checks ``IGNORED`` at its start. It writes to
every address from 0x00 to 0xFF in turn and reads ``STATUS`` after each
write, so every range edge and every pair of addresses one bit apart is
covered (0x00, 0x01, 0x16, 0x17, 0x1F, 0x20, 0x2F, 0x30, 0x34, 0x3F, 0x40,
0x60, 0x80 and 0xFF among them), and a decode that ignores any one address
bit fails. A writable register is written with the value it holds, so the
later checks of the run still stand. The run then reads ``STATUS`` twice in a
row, writes the writable registers (a staged one, ``COMMIT`` and weights) and
reads others with the flag set, sends a write and a read of ``STATUS`` with
done set, and resets the ring and then the core with the flag set. Every read
of ``STATUS`` in every run checks bits 7:3 against the model, which holds the
flag. Bits 2:0 follow the core and are left to the other checks.

The bench also holds a monitor bound to every ``sg13g2_sdfrbpq_1``, which
fails when a spare flip-flop other than the flag's leaves 0 after its reset.
The sign-off's gate-level runs turn the netlist into logic and take no bind,
so ``make check-spare-monitor`` runs the ``stress`` run on release 2.3's
netlist with the kit's cell models instead. It must pass there and must fail
on a copy of the netlist in which the flag's neighbour in its group has ``D``
on a tie-high.

Two checks of our own read each level's final layout. ``make check-spares``
holds the final DEF to the rules of "Spare cells" and "Revision set in
metal", pin by pin: every group with every cell of its count, every spare
gate input on a tie cell of its group and every output open, one free
tie-high slot in each group, every spare clock gate with ``GATE`` and
``SCE`` on ``scan_en``, ``CLK`` through the tree's
buffers to the clock port of the domain around the group and ``GCLK`` on the
group's two flip-flops alone, every spare flip-flop clocked from its own
group's gate with ``D`` on a tie-low and ``Q`` only on the next scan input or
a scan output, each revision bit's load on its named tie cell or on the
partner, whichever has the polarity of the value read, with the other one
idle and the partner within five sites, and every logic cell within the
fixed reach. On release 2.3's top it also reads the ECO's list of used
spares. A spare that is not listed keeps the rules above and fails if it
drives logic. A listed spare must have left its ties. A listed clock gate
may have a functional ``GATE``, and a listed flip-flop a functional ``D``,
with ``SCE`` on ``scan_en`` and its place in the chain. ``make test-checks``
shows the check fail on a layout with a group removed, with a spare input
left open, with a revision partner removed, with a clock gate's ``GATE`` on
a tie-high, with a spare flip-flop clocked from the tree past its gate, with
an unused spare gate driving a register's ``D``, with bit 0's load on the
wrong polarity, and with a used list that names a register or a gate still
on its ties. ``make check-spare-power`` sums the spares' power as "Spare
cells" gives it and fails at 1%.

Release 2.3's top has two more checks. ``make check-mask-list`` compares its
GDS with release 2.2's, layer by layer. Every child cell must be equal, and
a layer that differs outside Metal1 to Metal4 and Via1 to Via3, a base layer
above all, fails the check. ``make test-checks`` shows it fail on an extra
Activ shape, a changed child cell and a moved cell.
``make check-rerouted-nets`` holds the sign-off's goal on rerouted nets to
the ECO's own count of the nets that it changed.

Floorplan and clocking
----------------------

The top is 4,443 by 3,263 um. The partitions sit two by two, west and east of
a north-south spine of 1,130 um, with a channel of 39.5 um between the north
and south pairs and about 20 um to the die edge. The spine holds the two row
stores at its north and south ends (R0 and MX, in their normal orientation,
so that their Metal4 supply pins cross the Metal5 straps), the top's
registers of each partition interface level with that partition's pins, and
the gather, stream, persistence and ring logic between them. With the stores
beyond the partitions' pin bands, only the pass-through bus passes them, in
the 172 um corridors beside each store. Beam and ring pins are on the west
edge at the channel's mouth, pixel pins on the east edge, pass-through input,
clock, reset and scan on the south edge and pass-through output on the north
edge.

A partition is 1,636 by 1,591 um, sized for 53% starting utilization (cell
and macro area over core area) from release 1.0's netlist. The outline and
pins are held since then, and release 2.0's netlist starts at 53.1%. Banks 0 and 1 are on the north edge (R0) and
banks 2 and 3 on the south edge (MX), with their pins facing the logic band
between them. Each bank's read registers and radial filter sit at its pin
strip, the lateral filter and packer in the middle of the band, and all
partition pins on the east edge at the band's height, on Metal3 and Metal5.
Instances on the east side of the spine are mirrored (MY) and use the same
abstract.

The placement regions group cells by the banks whose read data reach them.
A bank's read data pins are spread over its whole 784 um width, so its group
(1,110 to 1,149 cells: read registers, their buffers and the radial filter)
fills a strip about 53 um deep along the whole pin edge, directly below or above
the bank. The middle region, 476 by 288 um at the centre of the band, holds
the 3,161 cells of the lateral filter and packer. The other 14,000 cells
(walker, mapper, address generator, access port, output queue, and the clock
and repair buffers) have no region, and placement pulls them toward the
pins on the east edge. The west third of the band, between the strips of
banks 0 and 2, therefore holds only 488 small cells (about 5,200 um2 on
420,000 um2), and the wires that cross it run east and west: the address
and write data of banks 0 and 2 come from the address generator and access
port in the east half, and their radial results go to the lateral filter in
the middle region. The empty area is what the 53% starting utilization
leaves over. Routing has no overflow and setup keeps more than 1 ns of
slack at the slow corner (run 09), so the regions stay as they are.

The bank read (7.3 to 7.6 ns at the slow corner) binds, so every memory is
clocked from an early branch of the tree, about 0.53 to 0.75 ns ahead of the
registers that drive it. The same lead pays for hold on the memory inputs,
which binds at the slow corner (about 1.0 ns on ``A_DIN`` and ``A_BM``).
A partition's read-back returns ``acc_rvalid`` 20 cycles after ``acc_valid``
reaches its pins.

Spare cells
-----------

Both levels carry groups of spare cells, so that a late fix of a few tens of
gates can be made in the metal layers alone. A group holds 22 cells of the
approved list, 354 um2 at the Liberty areas:

=================== ===== =========================================
cell                count use
=================== ===== =========================================
``inv_2``           2     an inverted term
``buf_4``           1     a buffer or a stronger driver
``nand2_2``         2     a gated or missing term
``nor2_2``          2
``nand3_1``         1
``nor3_2``          1
``a21oi_2``         1
``o21ai_1``         1
``xor2_1``          1     a changed polarity under control
``mux2_2``          1     a swapped select
``sdfrbpq_1``       2     a register or two
``slgcp_1``         1     the flip-flops' clock, running in shift only
``antennanp``       2     diodes for the new wires of a change
``tiehi``           2     constants for the inputs
``tielo``           2
=================== ===== =========================================

The gates and the flip-flops tie 30 inputs, and a tie cell may drive eight
(the cells' fanout limit, which the sign-off applies to tie nets too), so a
group has two tie cells of each polarity. The slots are assigned by
polarity, since the level of an unused gate input does not matter: 15 gate
inputs go on the two tie-highs, and the other 13 gate inputs and both ``D``
pins (15 loads) on the two tie-lows. Each group so keeps a free slot on a
tie-high, which a change that turns on the group's flip-flops needs for the
clock gate's ``GATE``. Four-input gates and
muxes, latches and delay cells are not on the approved list, and a change
that needs more than a few tens of gates or a new register field needs new
base layers anyway.

Every spare is named ``spare_<column>_<row>_<cell>_<n>``, with column 0 at
the west and row 0 at the south, for example ``spare_3_1_nand2_2_0``. The
groups stand on a grid over the area where the function's logic lies:

============ ====== ==================================== ========== ===========
level        grid   area (um)                            grid reach fixed reach
============ ====== ==================================== ========== ===========
converter    7 x 3  band between the bank rows, x 5.28   187.5 um   200 um
                    to 1,631.04, y 354.02 to 1,236.98
halibut      3 x 6  spine, x 1,656.48 to 2,785.92,       329.0 um   350 um
                    y 11.34 to 3,250.80
============ ====== ==================================== ========== ===========

A group is placed at the centre of its grid cell, in two rows. Where that
place is taken by a macro, its keep-out or a placement blockage, the group
moves to the nearest free rows on the side that faces the middle of the
area. At the top this moves the groups of the south and north rows off the
row stores and the corridors beside them, to y = 366.66 and 2,887.92 um.
Groups that fall in a placement region (the partition's middle region) join
it. The reach is the straight distance from a cell's centre to the centre of
the nearest group (the mean of its cells' centres). It is fixed above, not
measured from a layout, and every logic cell of the level must be within it.
These cells are left out, each for its reason:

=================================== =========================================================
cells                               reason
=================================== =========================================================
buffers and inverters on a port     they carry a port's signal alone, from the pin to the
                                    first logic cell or partition pin, mostly along the die
                                    edge, and a change there has the port's own repeaters
                                    to use
buffers and inverters outside the   channel repeaters, with nothing to fix beside them
area
antenna diodes                      not logic
fill cells                          not logic
tie cells                           each stands at its load, which is counted
clock tree buffers                  a change of the tree is not made with spares
macros and the spares themselves
=================================== =========================================================

The gates take every input from the group's tie cells, eight inputs to a tie
cell, and drive nothing. They are dont_touch, so repair never removes or
resizes them. The diodes are unconnected.

The flip-flops and the clock gate are made in the same step, before the
scan chains are stitched. The group's domain is the clock of most of the 16
scan flip-flops nearest to it, and its reset the synchronized reset of most
of the 16 nearest flip-flops of that domain that have one. Many of the ring's
registers have no reset, so a vote among flip-flops with a reset alone would
put a group beside them on ``clk``. At the top the groups ``spare_0_2`` and
``spare_1_2``, beside the ring registers, are on ``ring_clk`` and the ring
reset, and every other group is on ``clk``.

The clock gate (``spare_<column>_<row>_slgcp_1_0``) has ``CLK`` on the
domain's clock and both ``GATE`` and ``SCE`` on ``scan_en``, and its
``GCLK`` clocks the group's two flip-flops and nothing else. In functional
mode and in capture ``GCLK`` stays low, so the flip-flops hold their value
and their clock pins see no edges. In shift ``scan_en`` is high, and they
shift with their chain. A tie-low on ``GATE`` would give the same function,
but the sign-off's timer then takes the gate as stopped in shift too (its
output is a constant 0 there although ``SCE`` is high), leaves the spare
flip-flops unclocked in shift and counts the scan inputs after them as
unconstrained. With ``GATE`` on ``scan_en`` it times every spare flip-flop
in shift. In functional mode the sign-off's constraints hold the spare
flip-flops' outputs at 0 by case analysis, since after the reset that starts
functional operation they hold 0 and see no clock edge, so the scan inputs
after them are idle there like every other scan input. A flip-flop that a
metal change puts to use must be timed, so the constraints of release 2.3's
top leave out the spares named in the change's list of used spares, which
they read from the file that ``SPARE_USED`` names. Flat timing and the
hand-off take these constraints too. Each flip-flop has
its synchronized reset, ``scan_en`` and ``D`` on a tie-low. The chains, the
reset and scan-enable trees and the clock tree take them as members, so full
scan holds and a change rewires only ``GATE``, ``D`` and ``Q``. The clock
gate and the flip-flops are not dont_touch, since that stops the clock tree
builder. The approved list has no other size of the clock gate for repair to
choose, and the spare check finds every gate in its group after layout.

The clock tree balances the gate's ``CLK`` as it does the design's own clock
gates, and the flip-flops are clocked one gate delay later than the
registers around them. The case to read is hold at their scan inputs, where
the data comes from a neighbour in the chain. The final stage reports the
worst hold there and the hold buffers in front of them. The tree builder
gives a group far from other registers a leaf or a branch of its own, or
hangs its gate on a net high in the tree, several hundred microns away.
After the tree is built, each spare clock gate therefore moves to the nearest
ungated leaf of its clock that has room and serves other registers, within
150 um or, beyond that, where the leaf is still nearer than the buffer that
drives the gate now. A branch that then serves spare gates alone is taken
out, and a buffer that the builder put on a gate's ``GCLK`` is removed. Every
spare gate stays on an ungated net of its clock's tree.

The spares draw power only through their clock gates and the clock tree that
serves them, since their inputs are constant and the flip-flops see no clock
edges. Their own power is summed from the sign-off's power of each instance:
the ``spare_`` cells, and for each clock buffer above a spare clock gate its
power times the share of the sinks below it that are spares
(``make check-spare-power``). It must stay under 1% of the level's power.
Release 2.1 clocked the spare flip-flops on every edge, and the top's
spares took 1.20%, since a flip-flop's clock pin costs about 0.0107 pJ an
edge and a gate's about 0.0073 pJ, and the gates halve the number of clock
sinks. In release 2.2 they take 0.38% of the partition's power and 0.39% of
the top's own power (run 14), whose record gives the figures. On release
2.3's top the sum leaves out the 21 cells that the change uses, and it
counts the other flip-flop of group ``spare_0_2`` as a spare, although it is
now clocked whenever the group's gate opens.

The spare flip-flops are on the synchronized reset too. The partition's
reset tree (section "Modes and test") is built over the registers alone, and
each spare flip-flop then joins the nearest leaf of the tree that has room.
In release 2.1 the spares were clustered with the registers, and groups of
neighbouring grid columns shared leaves, one of them with four spares and a
register across 364 um. The setup repair after the clock tree then took out
216 of the tree's 584 buffers and strung its leaves into chains of up to 20,
each a ``buf_1`` or ``buf_2`` driving its flip-flops and the next leaf. That
cost 1.4 ns in shift, where the reset port drives the tree directly: the
partition's shift setup fell from +2.673 ns in release 2.0 to +1.292 ns. The
hold margin, which changed from 0.10 to 0.14 ns in the same release, had no
part in it, since the tree's removal checks have more than 0.5 ns before any
repair.

Spares used by release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 builds ``IGNORED`` and its decode from 21 spares of three groups
of the top: 18 gates, one buffer, one flip-flop and one clock gate. The
change finds every cell and net by query. The flag is
``spare_0_2_sdfrbpq_1_0``, in group ``spare_0_2``, the group on ``ring_clk``
nearest the ring node. The two decodes take the two other groups nearest
to the node's address register:

============= ========================================== ==========================================
group         cells                                      what they give
============= ========================================== ==========================================
``spare_0_3`` ``nor2``, ``nor2``, ``nand2``, ``nor3``,   the address is not 0x30
              ``nand3``
``spare_1_2`` ``nand3``, ``nor2``, ``nand2``, ``nor2``,  the address is writable
              ``mux2``, ``nor3``
``spare_0_2`` ``inv`` and ``nand3``                      the executed data byte
``spare_0_2`` ``mux2``                                   the write bit selects "writable" or, for
                                                         a read, "not 0x30"
``spare_0_2`` ``nor2``                                   the enable of the clock gate
``spare_0_2`` ``nor3``                                   a read of ``STATUS``
``spare_0_2`` ``a21oi`` and ``inv``                      bit 3 of the byte that leaves: ``D`` of
                                                         ``ring_out[3]`` becomes its old ``D`` or
                                                         the flag and the read of ``STATUS``
``spare_0_2`` ``buf_4``                                  the write bit, to the flag's ``D``
``spare_0_2`` ``slgcp_1`` and ``sdfrbpq_1``              the flag
============= ========================================== ==========================================

The clock gate ``spare_0_2_slgcp_1_0`` has ``GATE`` moved from ``scan_en``
to the enable, which is high on the executed data byte of a write to an
address that is not writable or of a read of 0x30. ``SCE`` stays on
``scan_en`` and ``CLK`` on its ``ring_clk`` leaf. The flag's ``D`` takes the
write bit of the ring node through the group's buffer, so an enabled edge
sets the flag on a write and clears it on a read. ``SCD``, ``SCE`` and the
flag's place in the ring chain are unchanged. ``RESET_B`` was already on the
tree of ``ring_reset_n``, where the group's vote had put it, so it stayed.
The other flip-flop of the group, ``spare_0_2_sdfrbpq_1_1``, now sees a
clock edge whenever the gate opens, but its ``D`` is tied low, so it stays
at 0, and the functional case analysis still holds it.

Revision set in metal
---------------------

``REVISION`` reads the release number, the major digit in bits 7:4 and the
minor digit in bits 3:0. Each bit comes from a tie cell in a wrapper of its
own (``rtl/revision_bit.sv``), whose ports synthesis keeps. The floorplan
step keeps these cells as they are, since its tie repair would replace every
other tie cell by a new one at its load. After global placement each cell
gets a partner of the other polarity, named ``spare_revision_<bit>``, which
abuts it on its east side and is unconnected. The eight pairs stand in one
row, held in place, next to the register read-back logic:

===== ================================================= ============ ======================= ===========
bit   tie cell                                          cell (0x22)  partner                 x (um)
===== ================================================= ============ ======================= ===========
0     ``u_registers.g_revision[0].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_0``    1,810.08
1     ``u_registers.g_revision[1].u_bit/g_tie.u_cell``  ``tiehi``    ``spare_revision_1``    1,813.92
2     ``u_registers.g_revision[2].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_2``    1,817.76
3     ``u_registers.g_revision[3].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_3``    1,821.60
4     ``u_registers.g_revision[4].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_4``    1,825.44
5     ``u_registers.g_revision[5].u_bit/g_tie.u_cell``  ``tiehi``    ``spare_revision_5``    1,829.28
6     ``u_registers.g_revision[6].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_6``    1,833.12
7     ``u_registers.g_revision[7].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_7``    1,836.96
===== ================================================= ============ ======================= ===========

The x coordinate is the tie cell's lower-left corner, y = 1,557.36 um for all
of them, and each partner starts 1.92 um further east. A bit is flipped by
moving its load, one input of the read-back logic, from the tie cell's output
pin to the partner's. The change touches only the wires and vias between the
two cells and that load, and the move adds shapes on Via1 and Metal2 at
least. The cells, and so the base layers, stay as they are. The old tie cell
is then left unconnected.

Release 2.3 reads 0x23. Bit 0's load moved from its ``tielo`` to the
``tiehi`` partner ``spare_revision_0``, and no other bit changed. The named
cell of bit 0 is left idle.

Releases
--------

=========== ======== ==========================================================
release     commit   change
=========== ======== ==========================================================
1.0         d0aafcc  first release of both levels
1.1         620d83a  ``CONTROL.PEAK`` and ``REVISION`` in the top, as a
                     functional ECO of release 1.0's routed top, with the
                     partition of release 1.0
2.0         226f0e5  the word hold in each bank, as a new layout of both
                     levels from release 1.1's function
2.1         f51190c  spare cells at both levels and ``REVISION`` set in metal
                     (0x21), as a new layout of both levels
2.2         2548f75  a clock gate in each spare group, ``REVISION`` 0x22 and
                     the partition's reset tree over its registers alone, as
                     a new layout of both levels
2.3         6979f24  ``STATUS.IGNORED`` and ``REVISION`` 0x23 in the top, as a
                     metal-only change of release 2.2's routed top on its
                     spare cells, with the partition of release 2.2
=========== ======== ==========================================================

Release 2.0 is a new implementation, not an ECO, because the partition's RTL
changes. Its function, ports, registers and the cycle of every transfer at
the ports are those of release 1.1, and both levels are laid out again from
their netlists. The partition keeps release 1.1's outline, pin placement and
port timing, so the top's floorplan is unchanged. The testbenches and
reference model are release 1.1's, so the power figures of the two releases
come from the same workload. Release 2.1 changes only the revision that the
top-level bench expects.

Release 2.1 is a new base too, since cells are added and every place
changes. Its function, ports, cycles and clock are those of release 2.0,
and only ``REVISION`` reads a new value. The partition keeps its outline and
pins, so the top's floorplan holds. The GDS files have zero header times,
so that two builds of one commit give the same bytes.

Release 2.2 is a new base as well, since each spare group gains a cell. Its
function, ports, cycles, clocks, outlines and pins are those of release 2.1.
``REVISION`` reads 0x22, the spare flip-flops see no clock edge outside
shift, and the partition's shift margin on ``rst_n`` is back above release
2.0's. The testbenches and reference model are release 2.1's, but for the
revision that the top-level bench expects.

Release 2.3 is a metal-only change of release 2.2's routed top, and its
partition is release 2.2's, file for file. The sources in place stay
release 2.2's. The change is a set of patches in ``eco/2.3`` (RTL,
testbench, reference model, design description and the top's functional
constraints), which make applies to a copy. ``make release`` first rebuilds
release 2.2 and checks it against its hand-off checksums
(``make check-release-2.2``), then runs the change on its routed top
(``make final-halibut-2.3``).

The change connects the spares of "Spares used by release 2.3", moves
``REVISION`` bit 0 to its partner and routes only the 46 nets that changed:
19 new gate outputs, the 12 outputs of ring node registers that the decode
taps, the read data bit of ``ring_out[3]``, the flag's output, the
``scan_en`` leaf that ``GATE`` left, 11 tie nets of the three groups and
``REVISION`` bit 0's net. They are routed in Metal2 to Metal4, with Metal1
for pin access, in a scratch session started from release 2.2's DEF in which
every other net is held as special wiring with its own shapes, and the
routed nets are spliced back into the change's DEF. A detailed route of the
whole top would also move neighbouring wires and clock trunks, and the top's
flat hold margin is small. No cell is added, removed, resized or moved, and
the fill stays in place. The router left no marker and no antenna violation,
so no diode of a group was needed.

The sign-off configuration of release 2.3's top checks it against release
2.2's routed top (the ``frozen`` check). Ports, clock tree, base layers,
pins, pin order and outline must be the same, and Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 the same shape for shape. Its goals are:

================ ======= ==========================================================
figure           at most reason
================ ======= ==========================================================
cells resized    0
cells moved      0
nets rerouted    46      the nets that the change connects anew
cells added      1       the check counts a cell whose pins join nets as added,
                         which the revision's ``tiehi`` partner does
cells removed    1       the check counts a cell whose pins all leave their nets
                         as removed, which bit 0's ``tielo`` does
================ ======= ==========================================================

The base layers pass with no change, since the cells and their places are
release 2.2's.

The main saving of release 2.0 is the word hold. In release 1.1 every inside pixel read all
four banks, and at 91.8 pJ a read (typical corner) the banks took 33.0 mW of
the partition's 50.6 mW in the workload frames. The read registers and the
bank address registers were also loaded in every cycle. In release 2.0 they
are loaded only for a read or write of their bank, through clock gates.
An idle bank still costs 0.44 pJ a cycle, because its read enable is tied to
the inverted write. The run record of release 2.0 gives the power by group
before and after.

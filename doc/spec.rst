Halibut-DSC specification
=========================

Halibut-DSC is the digital scan converter of a portable ultrasound processor.
It takes detected, log-compressed beam lines (128 beams a frame, 448 eight-bit
samples a beam) and resamples them onto a display raster of up to 512 by 512
pixels. The top level ``halibut`` holds the beam port, adaptive persistence, the
access scheduler, the segment gather and pixel stream, the register ring and a
144-bit pass-through bus. Four identical ``converter`` partitions each own a
32-beam sector, hold its samples in four beam banks and compute one display
pixel per cycle. The core clock runs at 100 MHz, or at 125 MHz in the faster
speed grade, on the same layout (section "Speed grades and port budgets").
Ports and registers are listed in the interface description (*Halibut-DSC
interface*); this document says what the design computes and when.

This is release 3.0. Its function, ports and cycles are those of release
2.3, which kept release 1.1's but for the value of ``REVISION`` and one
flag, ``STATUS`` bit 3, which tells the host that a write was dropped.
Release 2.0 lowered the power, mainly by the word hold in each bank,
releases 2.1 and 2.2 added spare cells and a ``REVISION`` set in metal, and
release 2.3 added the flag in the metal layers alone. Release 3.0 is a new
base of both levels. It takes release 2.3's change into the sources, reads
``REVISION`` as 0x30 and signs off one layout at two speed grades (see *Word
hold*, *Ignored writes*, *Speed grades and port budgets*, *Spare cells* and
*Releases* below). A change to the RTL needs a reason from a report, a
review or a failing test.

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
is still between its read-back and its last write waits at the head of the
beam port's two-entry queue until that write is done, so that its read-back
sees the earlier result, and is counted once in ``HAZARDS`` when it reaches
the head. ``beam_ready`` falls only once the queue is full. Quads take effect
in the order in which they were accepted. A quad's last write is issued to its partition
at most 11 access ticks, 220 ``clk`` cycles, after the quad is accepted. The
partition's ``acc_valid`` is high in the cycle after the issue, and the bank
takes the write at the 18th ``clk`` edge after the one that ends the issue's
cycle, so every write of a quad is in its bank at most 238 cycles after the
edge that accepts the quad.

Access scheduling
-----------------

Read-backs and half-word writes are bank accesses. The top issues them at an
access tick, which comes every 20 cycles, with at most one access to a
partition at each tick. The two copies of a boundary beam's write go out at
the same tick. A partition executes an access by inserting one bubble into
its pixel pipeline, so each access costs its partition one pixel slot.

The beam port sustains at least one quad in 80 cycles. A quad of one
partition takes four ticks (its read-back, a tick while the data returns,
its low-half write and the high-half write of the word before it), so quads
that all go to one partition, as the quads of a beam line do, are taken
exactly every 80 cycles in steady state. The rate is a mean over quads
offered back to back, counted once the port's two-entry queue and the
scheduler's two jobs are full, which takes about a dozen quads.
``beam_ready`` may fall at any time, and a bench must not rely on its timing.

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
unit, scaled by 2^12. ``INV_PITCH`` is unsigned. ``RADIAL_SCALE`` turns the mapper's radius into 1/16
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

``Z - THETA0`` is a plain difference, not reduced modulo a turn.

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

The radial filter of each bank has two register stages. The first picks the
four taps out of the bank word and registers their four products with the
phase's coefficients, and the second adds the inner taps' products,
subtracts the outer taps' and rounds. Up to release 2.3 the first stage also formed
the positive and negative halves of the sum, which does not fit the 8 ns
period, so release 3.0 registers the products before the sum. The result and
its two cycles of latency are unchanged.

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
``N = 1000 * ideal / measured``. The requirement is at least 937.5, for the
workload's raster of 128 by 64 and for rasters of at least 128 by 128. With
the workload's geometry scaled, run 17 measured 947 at 128 by 64, 964 at 128
by 128, 970 at 256 by 256 and 973 at 512 by 128. Smaller rasters lose a few
cycles a band to latency that the ideal schedule leaves out, and can fall
below the requirement: run 17 measured 956 at 64 by 64 and 852 at 128 by 4.

Ring and crossings
------------------

``ring_clk`` (20 MHz, asynchronous to ``clk``) clocks only the ring node, the
staging and configuration registers and the ring side of the two crossings.
The configuration crosses to ``clk`` with a four-phase request and
acknowledge through two-flop synchronizers. When a transfer starts, the ring
side loads a transfer copy of the configuration registers and raises the
request; the copy stays unchanged until the acknowledge has returned and the
request has fallen. A commit during a transfer marks a transfer pending,
which starts once the handshake is complete and carries the configuration
registers as they are then. Only a commit or the ring reset changes those
registers, so a pending transfer carries the configuration of the last
commit. The transfer copy has no reset. The request and pending flag are
reset by the core reset, synchronized to ``ring_clk``, which also sets the
pending flag, so every core reset is followed by a fresh transfer.

The ring reset reaches the handshake at the second ``ring_clk`` edge after
``ring_rst_n`` falls, or at the third when the fall lies within the first
edge's setup and hold window. A transfer that is still pending then is
dropped. One that starts before carries the configuration of the last
commit, as always, and a transfer in flight completes with its copy. The
core therefore runs a configuration that the host committed, and a ring
reset alone never changes it to the reset values. A core reset that ends while the ring reset is
still asserted is followed by no transfer, since the core and the ring then
both hold the reset values.

Status crosses the other way in the same manner: the core loads a snapshot of
its status and raises a request, and the ring side copies the snapshot into
the status registers. The snapshot has no reset, its handshake is reset by
the core reset, and the ring side's status registers by the ring reset.

Each reset is brought into each clock domain by a two-flop synchronizer that
asserts asynchronously, and most registers clear from it, so that
``beam_ready``, ``pix_valid`` and ``ring_out`` fall as soon as the reset
does. A register that keeps its value through a reset, or that the reset
clears synchronously, must see the reset's assertion only at its own clock's
edges, or it can take a mix of old and new bits. The configuration, staging
and status registers, the flag of ignored writes (below), the status
counters, the next configuration, both handshakes and the ring node's packet
position therefore clear synchronously from a second synchronizer for each
reset and domain, whose second flop has no asynchronous clear. Its output
falls at the first edge after the reset asserts, or at the second when the
assertion lies within the first edge's setup and hold window, and rises at
the second edge after the release, like the first synchronizer's. The two can
release a cycle apart. ``ring_out`` is the node's registered byte masked by
the ring reset's asynchronous synchronizer, which is open by the edge that
registers the node's first byte either way.

A status snapshot taken at the edge where the core reset arrives can be torn,
since the counters and ``banks_ready`` follow registers that the reset clears
asynchronously. The core starts no snapshot from the next edge on, the
request of that snapshot lasts a cycle or two, and the ring side stores no
snapshot once its own copy of the core reset has asserted, which is before
such a request can reach the status registers. A ``COMMIT`` whose data byte
the node takes at the first ``ring_clk`` edge after ``ring_rst_n`` falls can
start a transfer when the fall lies within that edge's setup and hold window.
Every other packet taken after the fall leaves no trace, because the ring
reset clears the registers at the next edge and drops the pending transfer.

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
``ring_rst_n`` low (synchronized, at a ``ring_clk`` edge)       0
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
from the flag before the clear. The flag is a register of the block and
clears synchronously on the ring reset, like every other register there.
That reset follows ``ring_rst_n`` alone, so a core reset leaves the flag as
it is. The flag never crosses to the core.

In release 2.3 the flag was a spare flip-flop wired in metal, whose
asynchronous ``RESET_B`` the RTL matched for equivalence, so the flag then
cleared as soon as ``ring_reset_n`` asserted. Release 3.0 lays the flag out
from the RTL, and that exception is gone.

Resets
------

``rst_n`` is the core reset and ``ring_rst_n`` the ring reset. Both assert
asynchronously and are released through two-flop synchronizers, and the
registers named in section "Ring and crossings" take them at clock edges.
Each minimum is 200 ns, four ``ring_clk`` cycles, at both grades. For the core
reset that is 20 ``clk`` cycles at 100 MHz and 25 at 125 MHz:

============== ========================= ========================= ==============================================
reset          minimum at 100 MHz        minimum at 125 MHz        what it does alone
============== ========================= ========================= ==============================================
``rst_n``      200 ns: 20 ``clk``        200 ns: 25 ``clk``        clears every core pipeline and queue, drops
               cycles, 4 ``ring_clk``    cycles, 4 ``ring_clk``    ``beam_ready`` and ``pix_valid``, clears the
               cycles                    cycles                    banks again, bypasses persistence for every
                                                                   beam, clears the status counters, returns the
                                                                   next configuration to the reset values and
                                                                   asks for a fresh transfer; the ring keeps its
                                                                   registers
``ring_rst_n`` 200 ns: 4 ``ring_clk``    200 ns: 4 ``ring_clk``    returns staging, configuration and status
               cycles                    cycles                    registers and ``IGNORED`` to their reset
                                                                   values and drives ``ring_out`` to 0; the core
                                                                   keeps the configuration that it holds, a
                                                                   transfer in flight completes unchanged and a
                                                                   pending one is dropped
============== ========================= ========================= ==============================================

Both clocks must run during a reset. After ``rst_n`` is released, the banks
are cleared in 1,024 cycles, and only then does ``beam_ready`` rise (section
"Latencies" gives the count of edges) and may a frame start. The pass-through stages have no reset. Every register of the
ring side clears synchronously, ``IGNORED`` included, and ``rst_n`` leaves
``IGNORED`` as it is (section "Ignored writes").

Pass-through
------------

``pt_out`` is ``pt_in`` delayed by exactly two ``clk`` cycles, with no reset
and no stall. The two stages split the path into three segments: from the
input pins to stage 1, from stage 1 to stage 2, and from stage 2 to the
output pins. The pins' budgets are the same absolute delays at both grades
(section "Speed grades and port budgets"), so the outer segments are what
shrinks at 125 MHz. After the chip's 5.0 ns on the input, the 4.5 ns on the
output and 0.3 ns of uncertainty, they keep:

================ ============== ==============
segment          at 10.0 ns     at 8.0 ns
================ ============== ==============
``pt_in`` to 1   4.7 ns         2.7 ns
1 to 2           9.7 ns         7.7 ns
2 to ``pt_out``  5.2 ns         3.2 ns
================ ============== ==============

Each segment covers about a third of the die's height, so the outer two,
with less time, bind at 125 MHz.

Latencies
---------

The fixed latencies of the design, in cycles of their clock and in time at
the two grades, are:

=================================================== ================ ============ ============
from, to                                            cycles           at 100 MHz   at 125 MHz
=================================================== ================ ============ ============
``pt_in`` to ``pt_out``                             2 ``clk``        20 ns        16 ns
``acc_valid`` to ``acc_rvalid`` at the partition    20 ``clk``       200 ns       160 ns
pins (read-back)
tap word to radial result, in the partition         2 ``clk``        20 ns        16 ns
release of ``rst_n`` to the partition's ``ready``   1,026 ``clk``    10.26 us     8.208 us
release of ``rst_n`` to ``beam_ready``              1,028 ``clk``    10.28 us     8.224 us
``ring_in`` to ``ring_out``                         1 ``ring_clk``   50 ns        50 ns
=================================================== ================ ============ ============

The partition's ``ready`` rises after the 1,026th ``clk`` edge after the
release of ``rst_n`` (two synchronizer edges and the 1,024 cycles of the bank
clear), and ``beam_ready`` after the 1,028th, two registers later in the top,
so the first quad is taken at the 1,029th edge.

The design's cycles are the same at both grades, so the benches' figures
per cycle (``pixels_per_kcycle`` above all) are too, and the pixel rate in
time rises by a quarter at 125 MHz.

Speed grades and port budgets
-----------------------------

Release 3.0 is one layout that is signed off at two rates of ``clk``, and
parts are sorted into the two grades by test. The 100 MHz grade is signed
off against the limits of release 2.3, and the 125 MHz grade against limits
of its own, which differ from them only in the period of ``clk`` and the
power goals:

======================== ==================== ====================
                         100 MHz grade        125 MHz grade
======================== ==================== ====================
``clk`` in ``func``      10.0 ns              8.0 ns
``ring_clk`` in ``func`` 50.0 ns              50.0 ns
both clocks in ``shift`` 40.0 ns              40.0 ns
power goal, a partition  30.0 mW              37.5 mW
power goal, in all       140.0 mW             175.0 mW
======================== ==================== ====================

The uncertainty (0.3 ns for setup, 0.05 ns for hold), the 5% derate on early
and late paths and the three corners are the same at both grades. The power
goals of the faster grade are those of the slower times 1.25, the same
energy a cycle, at the typical corner over the same workload. The functional
constraints of both levels take the period of ``clk`` from ``CLK_PERIOD``
(10.0 or 8.0), and synthesis and layout are built at 8.0 ns.

The budgets of the chip's ports are absolute delays and stay the same at
both grades, so the chip's side of every port path is unchanged and the
design's own side shrinks with the period. The other ports take a quarter of
the period, as before. At the top, counted from the mean clock arrival at the
top's registers:

=================================== ============ ============== ======================= =======================
ports                               clock        outside        left inside at 10.0 ns  left inside at 8.0 ns
=================================== ============ ============== ======================= =======================
``beam_*``                          ``clk``      4.0 ns         5.7 ns                  3.7 ns
``pix_*``                           ``clk``      5.0 ns         4.7 ns                  2.7 ns
``pt_in``                           ``clk``      5.0 ns         4.7 ns                  2.7 ns
``pt_out``                          ``clk``      4.5 ns         5.2 ns                  3.2 ns
``ring_in``, ``ring_out``           ``ring_clk`` 20.0 ns        29.7 ns                 29.7 ns
``rst_n``, ``scan_en``,             ``clk``      a quarter:     7.2 ns                  5.7 ns
``scan_mode``, ``scan_*`` 0 to 19                2.5 or 2.0 ns
``ring_rst_n``, ``scan_*`` 20       ``ring_clk`` 12.5 ns        37.2 ns                 37.2 ns
=================================== ============ ============== ======================= =======================

"Left inside" is the period less the budget and the setup uncertainty.

Every signal between the top and a partition is registered on both sides,
so the inside of a partition's port path is a pin buffer, a short wire and a
setup time, or a clock-to-output time and an output buffer, about 1 ns at
the slow corner. The partition therefore keeps 30% of the period inside
(3.0 ns at 10.0 ns and 2.4 ns at 8.0 ns, 0.3 ns of it uncertainty) and
leaves 70% outside (7.0 ns and 5.6 ns) for the top's register, the wire
across the channel and its repeaters. The top's registers of each partition
interface stand in the spine level with that partition's pins, and the top
meets the 70% through the partition's timing views.

The resets are bounded instead of timed to an edge, from the same origin as
the input delays. ``rst_n`` is bounded to one core period (10.0 ns or
8.0 ns) at both levels, which at the top leaves three quarters of the period
after its budget for the wire to every synchronizer, the partitions'
included, and in the partition keeps the 30% inside. ``ring_rst_n`` is
bounded to 20.0 ns after its 12.5 ns budget. Every path between ``clk`` and
``ring_clk`` is bounded to one core period (10.0 ns or 8.0 ns) as well. The
transfer copy and status snapshot are held for at least two cycles of the
receiving clock, and the bound keeps the data ahead of their request. The
shift mode's budgets do not depend on the grade.

Modes and test
--------------

The functional mode ``func`` runs ``clk`` at 100 MHz or 125 MHz, by grade,
and ``ring_clk`` at 20 MHz. The scan shift mode ``shift`` holds ``scan_en``
and ``scan_mode`` high and runs both clocks at 25 MHz at both grades. Every
flip-flop is a scan flip-flop, chains never mix clocks, and every chain
reaches a top port: four in each partition, four core chains and one ring
chain in the top. ``scan_mode`` makes the reset pins drive the registers
directly. Clock gates use the scan-enabled latch cell, with its test enable
on ``scan_en``.

In the partition the synchronized core reset reaches
2,434 registers and 42 spare flip-flops.
Placement gives it a tree of ``buf_4`` in three levels, clustered by place
eight to a buffer over the registers alone, and each spare flip-flop then
joins the nearest leaf that has room. In shift ``rst_n``
drives the tree directly, so its depth counts against the top's bound on
``rst_n``.

Verification
------------

Two self-checking testbenches compare every pixel with the reference model
(``model/halibut_model_pkg.sv``). The top-level bench (``tb/halibut_tb.sv``)
drives the beam port, the ring and the pixel port. In the top the lowest
partition is served first, so a partition's segment credits come back
within a few cycles and its output queue never fills. Its twelve runs are:

=============== ===========================================================
run             what it covers
=============== ===========================================================
``frames``      seven views for two frames each, with ``PERSIST`` at
                random, lit quads 0, the sector's edge pixels and word 111,
                new data under a running view, then every quad beside each
                partition boundary and two frames of the whole sector
``workload``    the 128 by 64 view with ``PERSIST`` while the beam port
                rewrites its quads; prints ``pixels_per_kcycle``
``core_reset``  ``rst_n`` in mid-traffic with a stalling pixel port, the
                shortest reset with a quad waiting, and a reset in every
                phase of a status round and of a configuration transfer
``ring_reset``  the ring reset in mid-traffic, a packet at the first edge
                after the shortest one, a ring reset in every cycle of a
                transfer, both resets in either order, and a ring reset a
                quarter to three quarters of a cycle after a second
                ``COMMIT`` left a transfer pending: frames go on under the
                first commit, and a held image survives the host's next
                commit
``config``      changes of size, apex, background, scale and slopes at
                random points of running frames, commits during a transfer
``persist``     the bypass and tracker rules, boundary beams, ``HAZARDS``,
                ``DROPPED``, new weights, persistence off, a core reset
``stress``      register values, the ``IGNORED`` sweep, packets that arrive
                done, pixel back-pressure, ``FRAMES`` wrap and ``DROPPED``
                saturation
``zoom``        zoomed views with rows shared by all four partitions, large
                radii, short words against the segment credits
``peak``        the maximum hold of release 1.1, in the table below
``peak_switch`` the same
``peak_reset``  the same
``beam_rate``   quads back to back to one partition (one beam, beams 2 to
                29 in turn, beams 31 to 33 across a boundary), with
                ``PERSIST`` clear and set and frames stopped and running, at
                no more than 80 cycles a quad from the 13th on; then three
                quads each offered 250 times, at the same bound, with
                ``HAZARDS`` at 249
=============== ===========================================================

Every bench runs at both grades. The sign-off gives a bench the period of the
first clock in the level's design description, so the 125 MHz
configurations read a copy of each description with ``clk`` at 8.0 ns,
written by ``scripts/grade_design.py``, and their benches and power workload
run at 8.0 ns. The 100 MHz configurations run at 10.0 ns as before. A bench
holds the core reset for 200 ns or 20 cycles, whichever is longer, which is
20 cycles at 10 ns and 25 at 8 ns. The ring reset is four ``ring_clk``
cycles at both.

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
``core_reset``  ``rst_n`` for its minimum (20 or 25 cycles) in
                mid-traffic, with words leaving, a read-back in flight and
                credits out. The outputs drop at once, written words read
                back as zero, and the next frames match the model.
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
``reset_held``    two core resets of the minimum length at a stop, with a
                  read-back in flight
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

The top-level bench reads ``REVISION`` as 0x30 in its ``peak_reset`` run, on
the RTL and, in the sign-off's gate-level runs, on the netlist. Its ``stress``
run checks ``IGNORED`` at its start. It writes to every address from 0x00 to
0xFF in turn and reads ``STATUS`` after each write, so every range edge and
every pair of addresses one bit apart is covered (0x00, 0x01, 0x16, 0x17,
0x1F, 0x20, 0x2F, 0x30, 0x34, 0x3F, 0x40, 0x60, 0x80 and 0xFF among them), and
a decode that ignores any one address bit fails. A writable register is
written with the value it holds, so the later checks of the run still stand.
The run then reads ``STATUS`` twice in a row, writes the writable registers (a
staged one, ``COMMIT`` and weights) and reads others with the flag set, sends
a write and a read of ``STATUS`` with done set, and resets the ring and then
the core with the flag set. Every read of ``STATUS`` in every run checks bits
7:3 against the model, which holds the flag. Bits 2:0 follow the core and are
left to the other checks.

The bench also holds a monitor (``tb/spare_monitor.sv``) bound to every
``sg13g2_sdfrbpq_1``, which fails when a spare flip-flop leaves 0 after its
reset. A metal change that uses spares names them with ``+spare_used``, and
those are not watched. Release 3.0 uses none, so every spare flip-flop is
watched. The sign-off's gate-level runs turn the netlist into logic and take
no bind, so ``make check-spare-monitor`` runs the ``stress`` run on the top's
final netlist with the kit's cell models instead. It must pass there, and it
must fail on a copy of the netlist in which group ``spare_0_2`` has its clock
gate's ``GATE`` and the ``D`` of ``spare_0_2_sdfrbpq_1_1`` on the group's
tie-high. The fault needs both, because a spare's gate is held off in
functional operation and a tie-high ``D`` alone is never clocked in.

Two checks of our own read each level's final layout. ``make check-spares``
holds the final DEF to the rules of "Spare cells" and "Revision set in metal",
pin by pin: every group with every cell of its count, every spare gate input
on a tie cell of its group and every output open, one free tie-high slot in
each group, every spare clock gate with ``GATE`` and ``SCE`` on ``scan_en``,
``CLK`` through the tree's buffers to the clock port of the domain around the
group and ``GCLK`` on the group's two flip-flops alone, every spare flip-flop
clocked from its own group's gate with ``D`` on a tie-low and ``Q`` only on
the next scan input or a scan output, each revision bit's load on its named
tie cell or on the partner, whichever has the polarity of the value read, with
the other one idle and the partner within five sites, and every logic cell
within the fixed reach. On a level that a metal change has used, it also reads
the change's list of used spares, as it did on release 2.3's top. A spare that
is not listed keeps the rules above and fails if it drives logic. A listed
spare must have left its ties. A listed clock gate may have a functional
``GATE``, and a listed flip-flop a functional ``D``, with ``SCE`` on
``scan_en`` and its place in the chain. ``make test-checks`` shows the check
fail on a layout with a group removed, with a spare input left open, with a
revision partner removed, with a clock gate's ``GATE`` on a tie-high, with a
spare flip-flop clocked from the tree past its gate, with an unused spare gate
driving a register's ``D``, with bit 0's load on the wrong polarity, and with
a used list that names a register or a gate still on its ties.
``make check-spare-power`` sums the spares' power as "Spare cells" gives it
and fails at 1%.

A metal change also compares its GDS with the base release's, layer by
layer (``scripts/checks/mask_list.py``). Every child cell must be equal, and
a layer that differs outside the change's allowed masks, a base layer above
all, fails the check. ``make test-checks`` shows it fail on an extra Activ
shape, a changed child cell and a moved cell. Release 3.0 is a new base and
has no such comparison.

The checks of our own in which the period enters run at each grade: flat
timing, the clock slew at every pin of the tree and the spares' power
(``make own-checks`` at 10.0 ns, ``make own-checks-125`` at 8.0 ns). The
others (cells, floorplans, scan, four-state reset, hold buffers, TopMetal2
spacing, antennas, spare cells and the spare monitor) run once on the one
layout and count for both grades.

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

A partition is 1,636 by 1,591 um, sized for 53% starting utilization (cell and
macro area over core area) from release 1.0's netlist. The outline and pins
are held since then, and release 2.0's netlist starts at 53.1%. Banks 0 and 1
are on the north edge (R0) and banks 2 and 3 on the south edge (MX), with
their pins facing the logic band between them. Each bank's read registers
stand in front of its read data pins and its radial filter along its pin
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

Left to global placement, a bank's read registers spread along the strip
toward the radial filter, and a read bit ran up to 300 um from its pin. That
is past the pin's load limit, so repair put a buffer of 0.26 ns into the bank
read, the slowest path of the partition. After global placement each register
whose ``D`` is the only load of a bank's read data pin (``A_DOUT``) is
therefore moved to the nearest place in a row in front of that pin, out of the
region, and detailed placement legalizes it there. Its net is kept from
repair, which would otherwise put a pair of inverters and a larger load on the
pin.

The bank read binds at 125 MHz. A read takes 7.27 to 7.44 ns from the
bank's clock at the slow corner, and the 5% late derate takes it to 7.81 ns
at most, so at 8 ns nothing is left for the read register's setup and the
uncertainty unless the bank is clocked early. Every bank is therefore
clocked from an early branch of the tree that reaches it 0.8 ns before the
mean late arrival at its read registers, the registers that capture its read
data, at the slow corner. OCV derates the bank's branch late and the read
registers' branch early, so a lead counts as 0.95 times itself less a tenth
of the bank's own branch after its tap (0.3 to 0.6 ns). A lead of 0.8 ns
thus leaves about +0.4 ns on each bank's read at 8 ns. Up to release 2.3 the
branch aimed at 0.7 ns ahead of the registers that drive the bank and gave
0.53 to 0.75 ns (run 04), and at 8 ns bank 0's 0.53 ns would have left its
read about +0.17 ns. The branch builder reports each bank's lead and warns
when it falls more than 0.05 ns short of the aim. In release 3.0, at the
slow corner:

====== ======================================= =============================
bank   lead against its read registers          read setup slack at 8.0 ns
====== ======================================= =============================
0      0.699 ns                                +0.240 ns
1      0.772 ns                                +0.316 ns
2      0.687 ns                                +0.224 ns
3      0.759 ns                                +0.306 ns
====== ======================================= =============================

Banks 0 and 2, on the west side, stay about 0.1 ns short of the aim. Their
branches start at the clock pin itself, 1.76 mm away, and a repeater halfway
along them cost lead instead of adding it (run 16).

The same lead pays for hold on the bank inputs, which binds at the slow
corner (about 1.0 ns on ``A_DIN`` and ``A_BM``), and it takes the same time
from the setup of the paths into the bank (address and write data). The
top's row stores keep an early branch 0.7 ns ahead of the registers that
drive them, since their read of 5.44 ns leaves room at 8 ns.

Every clock net above the leaf level, a trunk, is routed with the tree's
double-spacing rule, the early branches' trunks included. That roughly
halves the coupling from a wire beside a trunk on the same layer, a later
metal change's above all, and does nothing for a wire that crosses it on the
next layer. In release 2.3 one rerouted net put 11.5 fF onto a ``ring_clk``
trunk (run 15). The leaf nets, which serve the registers, keep the default
spacing.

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
after them are idle there like every other scan input. Release 3.0 uses no
spare, and its constraints hold every spare flip-flop in this way. A
flip-flop that a metal change puts to use must be timed, so the change's
constraints must leave it out of the case analysis, as release 2.3's did
from its list of used spares, and flat timing and the hand-off must take
those constraints too. Each flip-flop has its synchronized reset, ``scan_en`` and ``D`` on a tie-low. The chains, the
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
the top's own power (run 14), whose record gives the figures. Release 3.0
uses no spare, so the sum counts every group again. The check runs at each
grade, from that grade's sign-off runs, and must stay under 1% at both.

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

Spares after release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 built ``IGNORED`` and its decode from 21 spares of three groups
of the top (``spare_0_2``, ``spare_0_3`` and ``spare_1_2``): 18 gates, a
buffer, and the clock gate and a flip-flop of ``spare_0_2``, the group on
``ring_clk`` nearest the ring node. The gate's ``GATE`` took the set and
clear terms, and the flag's ``D`` the ring node's write bit. Release 3.0
holds the flag in the RTL and lays both levels out again, so every group of
both levels is unused again, made and placed by the rules above. The
specification of release 2.3 (commit 6979f24, section "Spares used by
release 2.3") gives that change cell by cell, as a worked example for the
next one.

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

===== ================================================= ============ =======================
bit   tie cell                                          cell (0x30)  partner
===== ================================================= ============ =======================
0     ``u_registers.g_revision[0].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_0``
1     ``u_registers.g_revision[1].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_1``
2     ``u_registers.g_revision[2].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_2``
3     ``u_registers.g_revision[3].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_3``
4     ``u_registers.g_revision[4].u_bit/g_tie.u_cell``  ``tiehi``    ``spare_revision_4``
5     ``u_registers.g_revision[5].u_bit/g_tie.u_cell``  ``tiehi``    ``spare_revision_5``
6     ``u_registers.g_revision[6].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_6``
7     ``u_registers.g_revision[7].u_bit/g_tie.u_cell``  ``tielo``    ``spare_revision_7``
===== ================================================= ============ =======================

In release 3.0 the row is at y = 1,651.86 um, with bit 0's
tie cell at x = 1,764.48 um, and each partner starts
1.92 um east of its cell. The hand-off's ``spares.tsv`` lists every place. A
bit is flipped by moving its load, one input of the read-back logic, from
the tie cell's output pin to the partner's. The change touches only the
wires and vias between the two cells and that load, and the move adds
shapes on Via1 and Metal2 at least. The cells, and so the base layers, stay
as they are. The old tie cell is then left unconnected.

Release 2.3 read 0x23 after bit 0's load moved from its ``tielo`` to its
``tiehi`` partner. Release 3.0 is a new base, so it reads 0x30 from the same
tie cells as synthesized from the RTL: bits 4 and 5 on tie-highs, every other
bit on a tie-low, and every partner unconnected.

Releases
--------

======= ========================== ========================================================
release commit                     change
======= ========================== ========================================================
1.0     d0aafcc                    first release of both levels
1.1     620d83a                    ``CONTROL.PEAK`` and ``REVISION`` in the top, as a
                                   functional ECO of release 1.0's routed top, with the
                                   partition of release 1.0
2.0     226f0e5                    the word hold in each bank, as a new layout of both
                                   levels from release 1.1's function
2.1     f51190c                    spare cells at both levels and ``REVISION`` set in metal
                                   (0x21), as a new layout of both levels
2.2     2548f75                    a clock gate in each spare group, ``REVISION`` 0x22 and
                                   the partition's reset tree over its registers alone, as
                                   a new layout of both levels
2.3     6979f24                    ``STATUS.IGNORED`` and ``REVISION`` 0x23 in the top, as a
                                   metal-only change of release 2.2's routed top on its
                                   spare cells, with the partition of release 2.2
3.0     152c268                    release 2.3's change in the sources with ``IGNORED``
                                   cleared synchronously, ``REVISION`` 0x30, the radial
                                   filter's products registered before the sum and a
                                   125 MHz grade beside the 100 MHz one, as a new layout
                                   of both levels at 8 ns (c09fd52), then the access
                                   tick every 20 cycles, the ring reset dropping a
                                   pending transfer, resets at clock edges into the
                                   registers that they do not clear asynchronously and
                                   the hand-off's constraints as signed off, with the top
                                   laid out again and the partition's layout kept
======= ========================== ========================================================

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

Release 2.3 was a metal-only change of release 2.2's routed top, and its
partition was release 2.2's, file for file. Its commit held release 2.2's
sources with the change as patches, and ``make release`` there rebuilt
release 2.2, checked it against its hand-off checksums and ran the change
on its routed top. The change connected the spares of "Spares after release
2.3", moved ``REVISION`` bit 0 to its partner and routed only the 46 nets
that changed, in Metal2 to Metal4 with Metal1 for pin access, in a scratch
session from release 2.2's DEF in which every other net was held as special
wiring. The routed nets were spliced back into the change's DEF. No cell
was added, removed, resized or moved. Its sign-off held the top to release
2.2's routed top (the ``frozen`` check: ports, clock tree, base layers,
pins, pin order and outline, and Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2 shape for shape), with goals of no cell resized or moved and
at most 46 nets rerouted.

Release 3.0 is a new base of both levels. Its sources take release 2.3's
patches of the RTL, the top-level bench and the reference model, so the
ring node gives a read strobe and the register block holds ``IGNORED``. The
flag now clears synchronously on the ring reset like every other register
of the block, and ``REVISION`` reads 0x30. The radial filter registers its
products before the sum, for 8 ns, and keeps its two stages. Both levels
are synthesized and laid out at 8 ns with the changes of "Floorplan and
clocking" (the banks' lead against their read registers, the read registers
at the bank pins and the trunk rule), and the one layout is signed off at
both grades (section "Speed grades and port budgets"). The ports, pins,
outlines, the 18 SRAMs, the approved cell list, the chains' scheme, the
power grid and every target of release 2.3 stay as they were, and every
spare is unused again.

Release 2.3 is rebuilt from its own commit, 6979f24: ``make release`` in an
export of it builds release 2.2 from its sources and then the metal change,
and gives release 2.3's hand-off checksums. Its sign-off passes only beside
the sign-off lock of its own time, since release 3.0's lock holds the
patched top bench and model and the 125 MHz grade's limits. Each earlier
release is rebuilt in the same way from the commit in the table.

The main saving of release 2.0 is the word hold. In release 1.1 every inside pixel read all
four banks, and at 91.8 pJ a read (typical corner) the banks took 33.0 mW of
the partition's 50.6 mW in the workload frames. The read registers and the
bank address registers were also loaded in every cycle. In release 2.0 they
are loaded only for a read or write of their bank, through clock gates.
An idle bank still costs 0.44 pJ a cycle, because its read enable is tied to
the inverted write. The run record of release 2.0 gives the power by group
before and after.

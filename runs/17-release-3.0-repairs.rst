17: release 3.0 repairs, the top laid out again
===============================================

Four faults of release 3.0 as run 16 built it were mended in the top's RTL
and hand-off script, and the top was laid out again at 8.0 ns. The
partition's netlist is unchanged, so its layout is run 16's. All four
configurations were signed off again.

The faults and their fixes
--------------------------

The access tick came every 21 cycles. Its counter was set back to 0 only
in the cycle after the tick, so it counted 0 to 20. A quad of one partition
takes four ticks (its read-back, a tick while the data returns, its
low-half write and the high-half write of the word before), so a beam line,
whose quads all go to one partition, went at 84 cycles a quad against the
specification's 80. The counter now wraps at 19 and the registered tick is
set one count earlier.

A ring reset while a ``COMMIT`` was pending let the pending transfer start
after the reset had cleared the configuration registers, so the core took
the reset values: ``RUN`` fell, frames stopped, and with ``PERSIST`` and
``PEAK`` in use the host's next commit of its own configuration was a rise
of ``PEAK``, which sent every beam back to bypass. The ring reset now drops
a transfer that is still pending when the reset reaches the handshake, and
holds off a new start while it lasts.

Each synchronized reset asserted asynchronously into registers that it did
not clear asynchronously. The core reset reached the status registers' load
qualifier and ``STATUS`` bit 2 on the read path through the ring side of the
two handshakes, the ring reset reached the pending flag through the
``COMMIT`` strobe of the ring node, and both reached the select of every
synchronous clear. Inside one edge's setup and hold window such a register
can take a mix of old and new bits, for example a configuration that
nobody committed. The register files, both handshakes, the status counters,
the next configuration and the ring node's packet position now take each
reset from a second synchronizer for each reset and domain
(``rtl/reset_sync_clear.sv``), whose second flop has no asynchronous clear.
It asserts at the first edge after the fall and releases at the same edge
as the first synchronizer. The handshakes' two-flop synchronizers clear
synchronously, the ring side stores no snapshot once it has seen the core
reset, and the core starts none while the reset is asserted. ``ring_out``
is the node's registered byte masked by the ring reset's asynchronous
synchronizer, so it is 0 from the fall as before. No simulation shows this
class of fault, since a two-state or four-state run never lands an
assertion inside a window. The sign-off's crossings check passes on the new
netlist, and the review of the change worked it through by reasoning.

``flow/grade_sdc.tcl`` read the functional constraints without
``SIGNOFF_MODE``, so the hand-off's ``LEVEL_100MHz.sdc`` and
``LEVEL_125MHz.sdc`` carried the layout's variant, with ``scan_en`` and the
spare outputs free and a minimum input delay of -0.1 ns on ``pt_in``. The
script now sets ``SIGNOFF_MODE`` to ``func``. The top's resolved files now
hold a minimum input delay of 0 on every ``pt_in`` bit and 38 lines of case
analysis each.

The review of the change found a path in the shift mode that the first
version made: its mask on ``ring_out`` came after the synchronizer's
scan-mode multiplexer, so the ``ring_rst_n`` pin reached ``ring_out`` with
10 ns in and 10 ns out of a 20 ns bound, -0.54 ns on a synthesis. The mask
now takes the synchronizer's second flop itself.

Tests
-----

The top bench checks the repairs in two of its twelve runs (the sign-off's
design check takes twelve at most). ``beam_rate`` offers quads back to back
to one partition, one beam line, beams 2 to 29 in turn and beams 31 to 33
across the boundary of partitions 0 and 1, with ``PERSIST`` clear and set
and frames stopped and running, and then three quads each offered 250
times. The end of ``ring_reset`` commits twice, three ``ring_clk`` edges
apart, and falls the ring reset a quarter to three quarters of a cycle
after the second commit. The same runs on the RTL before the repairs, at
both periods:

======================================== ============================= ===========================
case                                     before                        after
======================================== ============================= ===========================
beam 70, quads 0 to 111                  84.00 cycles a quad           80.00
beams 2 to 29 in turn                    84.00                         80.00
beams 31 to 33 in turn                   84.00                         80.00
beam 70 quad 2, 250 times                84.00                         80.00
beam 9 quad 0, 250 times                 63.00                         60.00
ring reset after a pending ``COMMIT``    ``STATUS`` 0x01, frames stop, ``STATUS`` 0x03, frames of the
                                         a held beam shows 0x10        first commit, the hold kept
======================================== ============================= ===========================

``beam_rate`` failed with 14 errors and ``ring_reset`` with 10 before the
repairs (for example ``beam 70, PERSIST 0, frames stopped: 84.00 cycles a
quad, more than 80.0`` and ``STATUS after the ring reset with frames
running: register 30 reads 01, expected 03``). Both pass after them, at 10
and 8 ns, in the simulator and in the sign-off's Verilator build. The
``boundary`` run went into ``frames`` to keep twelve runs. The twelve runs
take 53 s together in the sign-off's bench check, against 45 s before the
new checks, and the sign-off's help asks for under 40 s.

Frame time at other rasters
---------------------------

The tick now gives each partition one access bubble more in 420 cycles,
so the workload's figure moved from 948.8 to 947.2. The workload bench was
also run on scratch copies with other rasters, the workload's geometry
scaled (apex at the middle of the top edge, 0.5 samples a pixel):

========== ====================
raster     ``pixels_per_kcycle``
========== ====================
128 by 64  947.2 (the workload)
128 by 128 964.0
256 by 256 970.1
512 by 128 972.8
64 by 64   956.3
128 by 4   852.2
========== ====================

The 512 by 512 run met the bench's watchdog of 10 ms before it had five
frames and gave no figure.

Layout
------

The top was laid out again from the new netlist with run 16's scripts.
The flow's own reports of the final database at 8.0 ns:

======================================= =============== ===============
figure                                  run 16          run 17
======================================= =============== ===============
setup, slow corner                      --              +0.814 ns
hold, fast corner                       --              +0.042 ns
hold buffers                            1,228           1,176
cell area                               472,149 um2     472,722 um2
global route overflow                   0               0
detailed route violations               0               0
======================================= =============== ===============

The shift mode's worst setup moved onto a new path, from the ``ring_rst_n``
pin through the scan-mode bypass of ``u_ring_clear`` into the ring node's
byte register, which now clears synchronously. The pin's net crosses about
3.7 ns of repeaters to the bypass, and the path keeps +0.684 ns of its
20 ns bound at the slow corner.

Results
-------

The figures are those of the working build of commit 1cf8521 (RTL, bench
and flow of the runs below; the later commits change documents and the
record), whose whole runs wrote ``runs/signoff.csv``: the partitions at both
grades one after the other with 7 threads, then the tops the same way, each
top reading its own grade's partition run::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS converter_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS halibut_125: 30 passed; not applicable: frozen, rebuilt, faults, record

The partitions' figures equal run 16's, since their netlist and layout do.
The tops':

=========================================== ================= =================
figure                                      run 16            run 17
=========================================== ================= =================
power, 100 MHz and 125 MHz                  128.97, 161.16 mW 128.93, 161.12 mW
setup, top, ``func`` at 10 ns               +2.597            +1.847 (``ring_rst_n``)
setup, top, ``func`` at 8 ns                +0.597            +0.770 (``pix_ready``)
setup, top, ``shift``                       +3.285            +0.684 (``ring_rst_n``)
hold, top, fast corner                      +0.119            +0.110
flat setup, ``func`` at 10 ns and 8 ns      +2.106, +0.106    +1.634, +0.106
flat setup, ``shift``                       +1.641            +0.917
flat hold, fast corner                      +0.054            +0.055
``pixels_per_kcycle``, 10 ns and 8 ns       948.8, 948.8      947.2, 946.8
IR drop, top, 100 MHz and 125 MHz           0.136%, 0.170%    0.128%, 0.159%
spare power, top, 100 MHz and 125 MHz       0.34%, 0.34%      0.49%, 0.49%
mutants caught, top (all, control)          26 of 30, 16      27 of 30, 16 of 20
branch coverage, top                        99.7%             99.5%
=========================================== ================= =================

The functional setup of the top at 10 ns is now the reset pin's bound
rather than a port path, and the ring reset's net is longer, since it
feeds a second synchronizer beside the first. The two branches that the
top's coverage leaves are the scan-mode side of the synchronizers'
multiplexers, which the functional bench never selects. Every check of our
own passed at both grades, the scan shift through every chain, the
four-state reset run, the floorplan, cell, spare and antenna checks, the
spare monitor and the clock slew at every tree pin (worst 0.300 ns at the
top's ``ring_clk`` root) among them. The top's new GDS passed the kit's
extra DRC rules in a run of its own (``make signoff-extra-rules``, 862
rules, 3,995 s with two threads beside the other runs).

Export and CI
-------------

An export of 152c268 without history (``git archive`` into a fresh folder,
the lock beside it, a fresh build folder) ran ``make release
SIGNOFF_ALONE_CORES=7`` and, once its layout was built, ``make release-125
SIGNOFF_ALONE_CORES=7`` beside it. ``make release`` took 86 minutes and
``make release-125`` 65, both exiting 0. The final GDS, database and DEF of
both levels were byte-equal to the working build's. Both partitions gave
SIGNOFF PASS with 30 checks and both tops with 31, the record's comparison
included, in whole runs and under ``--release``::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS converter_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut_125: 31 passed; not applicable: frozen, rebuilt, faults

Every own check passed, at 10.0 ns in ``make release`` and at 8.0 ns in
``make release-125``, and ``make check-release-3.0`` found the hand-off
equal to ``runs/release-3.0-handoff.sha256`` (36 files). CI (``.ci/run``
with an empty ``HOME``) passed its 12 steps in 13 minutes on a clean clone
of 152c268. The later commits change the README, the table of runs, this
record and the specification's table of releases only.

What was not done or stays open
-------------------------------

* The top's shift setup keeps +0.684 ns, down from +3.285 ns, on the ring
  reset's pin net into the ring node's synchronous clear. It was not
  improved.
* The trunk coupling of the new top was not measured again.
* The top bench's runs take 53 s together, over the sign-off's 40 s aim.
* No simulation covers a reset asserted inside an edge's window, since no
  simulator lands one there.
* ``REVISION`` still reads 0x30, so software cannot tell this layout from
  run 16's.
* The 512 by 512 raster gave no figure within the bench's watchdog.
* No violation was left after routing, so no ECO stage ran.

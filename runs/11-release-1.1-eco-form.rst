11: release 1.1 in the ECO form, from an export without history
================================================================

Run 10 signed off release 1.1, but the repository held it with the 1.1 RTL
in ``rtl/`` and rebuilt release 1.0, the ECO's start, from a commit of the
repository's history. A checkout without history could not build the start.
The requirements keep the frozen design's sources and scripts in place and
the ECO's change as a patch in ``eco/`` that make applies to a copy, with a
sign-off configuration of the ECO's own (*Halibut-DSC specification*,
section "Release 1.1"). This run moves release 1.1 into that form, and shows
that the form rebuilds both releases and run 10's ECO from an export of the
repository without its history.

The form
--------

* ``rtl/``, ``model/``, ``tb/``, ``designs/halibut.json``,
  ``signoff/halibut.toml`` and the layout's make include
  ``tools/layout.mk`` were taken back to commit d0aafcc. Against d0aafcc,
  ``git diff d0aafcc HEAD -- rtl model tb constraints flow designs
  signoff/halibut.toml signoff/converter.toml tools/layout.mk tools/synth.tcl
  tools/tools.mk`` now shows only the new files of ``flow/eco/`` (the ECO's
  own stages), and no other difference.
* ``eco/`` holds the 1.1 change as four patches for ``patch -p1`` (RTL,
  reference model, top-level testbench, design description), each generated
  with ``git diff d0aafcc 057dc49`` over its folder, and
  ``eco/sources.sha256``, the checksums of every file of ``rtl/``,
  ``model/``, ``tb/`` and ``designs/`` at 057dc49, written from that
  commit's tree. Make copies those four folders to ``build/halibut_1_1/src``,
  applies the patches there and stops on a patch that fails or applies only
  with an offset or fuzz, then on a copy that differs from the list in any
  file or in the number of files. The patched copy held the 38 files of the
  list, each equal to 057dc49's.
* The ECO's stages (``flow/eco/``, ``tools/eco.mk``) start from
  ``build/halibut/final.odb``, release 1.0's top as make builds it from the
  checkout, once both levels match ``runs/release-1.0.sha256``. They write
  ``build/halibut_1_1`` alone: the copy, its synthesis, the stage databases,
  the flow's route and finish, the final views and the abstract.
* Release 1.1's top has its own configuration, ``signoff/halibut_1_1.toml``.
  It includes ``signoff/halibut.limits.toml`` unchanged and the generated
  exceptions (``signoff/halibut_1_1.frozen.toml``, the former
  ``signoff/halibut.frozen.toml``), names the copy's synthesized netlist and
  the ECO's DEF and GDS, has ``[frozen]`` against ``build/halibut/final.def``,
  and states the ECO's goals: at most 500 cells added, 250 removed, 0 resized,
  0 moved and 1,500 nets rerouted, bounded from the plan of the change (five
  flip-flops, the choice of the larger sample on 32 result bits, a clear term
  on each of 128 flags and one entry of the read multiplexer, about 250
  cells), and the top's hold at least +0.0969 ns, release 1.0's +0.0979 ns
  less 1 ps for coupling of the ECO's new wires to the unchanged clock tree.
* The sign-off reads every path in a design description from the project's
  root. A probe with a description in the build folder that named a file
  beside it failed the design check (``there is no file probe_only.sv``). The
  patched copy's description, equal to 057dc49's, therefore names the
  sources at the root, which are release 1.0's. ``scripts/eco_design.py``
  writes it again as ``build/halibut_1_1/halibut.json``, with each source,
  bench and model path that the copy holds moved into the copy, and the ECO's
  configuration names that file. The command does not refuse sources in the
  build folder: its design, bench, coverage and mutants checks ran on the
  copy.
* Make targets name their release (``final-halibut-1.0``,
  ``final-halibut-1.1``, ``synth-halibut-1.1``, ``check-release-1.0``,
  ``check-release-1.1``, ...). ``make signoff`` signs off the partition and
  both tops whole and runs the checks of our own on both tops; ``make
  release`` adds the release bars on the partition and release 1.1's top,
  the comparison with run 10, and release 1.1's hand-off.
* ``runs/release-1.1.sha256`` lists run 10's synthesized 1.1 netlist, final
  DEF, netlist, SPEF and database and the top's LEF and Liberty views. We
  wrote it from the build folder of run 10's clean checkout of 8b74efd,
  which was still on this machine and held the ECO's top in
  ``build/halibut``; the paths are those of this form. The working build of
  this form gave the same sums for every file before the list was committed.

Record
------

``runs/signoff.csv`` was written by a whole run with ``--record`` on the
working build at b9572ce (committed as 0b0b90b), the three configurations
one after another::

    SIGNOFF PASS converter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS halibut: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS halibut_1_1: 31 passed; not applicable: rebuilt, faults, record

The ``converter`` and ``halibut`` rows are those of release 1.0's record
again (d0aafcc), and ``halibut_1_1``'s hold run 10's figures of the ECO.

Release run
-----------

An export of commit cba9142 (``git archive cba9142``, no history) was
unpacked into a fresh folder, with an empty build folder and the lock beside
it as CI has it, and ran ``make release`` in 75 minutes. The flow's timed
stages of both levels of release 1.0 (placement to final views) took 92 s
together, and the ECO takes about a minute (57 s in the working build);
most of the rest was the sign-off.

Release 1.0 was built from the checkout and matched all 16 checksums of
``runs/release-1.0.sha256``. The patches applied without offset or fuzz, and
the copy held the 38 files of ``eco/sources.sha256``. The ECO then matched
every file of ``runs/release-1.1.sha256``::

    build/halibut_1_1/synth/halibut.v: OK
    build/halibut_1_1/final.def: OK
    build/halibut_1_1/final.v: OK
    build/halibut_1_1/final.spef: OK
    build/halibut_1_1/final.odb: OK
    build/halibut_1_1/abstract/halibut.lef: OK
    build/halibut_1_1/abstract/halibut_slow.lib: OK
    build/halibut_1_1/abstract/halibut_typ.lib: OK
    build/halibut_1_1/abstract/halibut_fast.lib: OK
    check-frozen-list: the committed exceptions are the patch's

The whole runs (compared with ``runs/signoff.csv``) and the release runs::

    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS halibut_1_1: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS converter: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS halibut_1_1: 32 passed; not applicable: rebuilt, faults

In ``halibut_1_1`` the ``frozen`` check passed its seven items, and the
goals::

    cells_added    401 (at most 500)
    cells_removed  144 (at most 250)
    cells_resized  0 (at most 0)
    cells_moved    0 (at most 0)
    nets_rerouted  1059 (at most 1500)
    hold_slack_ns  0.097712 (at least 0.0969)

Every check of our own passed: the cell check over every netlist and
database of both releases (30 files), the floorplan checks of the partition,
release 1.0's top (its floorplan and placed databases) and release 1.1's top
(release 1.0's floorplan, the ECO's final placement), and on each top the
scan shift of 21 chains, the four-state reset, hold buffers (0.92% and
0.31%), TopMetal2 spacing, flat timing, clocks and the strict antenna check
(0 markers on both tops' GDS).

The hand-off's ``SHA256SUMS`` equals ``runs/release-1.1-handoff.sha256`` in
29 of its 32 files. The three others:

* ``converter/converter.gds`` and ``halibut/halibut.gds`` differ in the time
  fields of their BGNLIB and BGNSTR records alone. We compared them with run
  10's by a short Python reading of the GDS records, outside the repository,
  with those fields set to zero: both pairs are then equal (206 and 272 such
  records).
* ``halibut/cell_check.txt`` names the top's files by their new paths
  (``build/halibut_1_1/...`` for ``build/halibut/...``); with the paths
  taken back it equals run 10's line for line.

Figures, all as in runs 09 (release 1.0) and 10 (release 1.1):

==================================== ================== ==================
figure                               release 1.0's top  release 1.1's top
==================================== ================== ==================
setup, slow, ``func`` and ``shift``  +2.275, +1.480 ns  +1.630, +1.440 ns
hold, fast                           +0.0979 ns         +0.0977 ns
power, whole design                  223.43 mW          223.45 mW
IR drop of the top, ``VDD``          0.155%             0.155%
cells of all levels                  83,716             83,763
mutants, control mutants             26/30, 18/20       26/30, 18/20
coverage, lines and branches         100%, 99.7%        100%, 99.7%
port registers' clock spread         0.098 ns           0.097 ns
==================================== ================== ==================

The partition: setup +1.170 ns, hold +0.053 ns, 50.6 mW, mutants 27/30 and
20/20 by its own bench, coverage 100% and 99.5%, DRC clean with the kit's
extra rules.

CI (``.ci/run``, empty ``HOME``) passed 13 steps on a clean clone of b9572ce
in 14 minutes, with the record run above beside it on the machine, and on a
clean clone of cba9142 in 13 minutes (24 cases of ``make test-checks``). Its
bench, coverage and mutants checks of ``halibut_1_1`` ran on the patched
copy (26 of 30 mutants, 100% and 99.7%).

The commit after cba9142, 620d83a, changes only documentation and
``runs/``, and removes two scripts of ``flow/eco/`` (``route.tcl``,
``timing.tcl``) that no rule ran. Since the sign-off reads the specification
that the design description names, an export of 620d83a ran ``make release``
again in the same way (78 minutes): the same 25 checksums matched, the same
five SIGNOFF PASS lines, every check of our own passed on both tops, and the
hand-off differed from ``runs/release-1.1-handoff.sha256`` in the same three
files alone (the GDS files only in their time fields). CI passed its 13 steps
on a clean clone of 620d83a in 14 minutes, with that run beside it. The
commit that records this changes only documentation and ``runs/``.

Not run
-------

As in runs 09 and 10: the kit's extra DRC rules at the top (over an hour on
one core for the whole die); density and metal fill, left to the chip.

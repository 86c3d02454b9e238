05: whole sign-off of the partition
===================================

The first whole run of the sign-off command on the routed partition of run
04 (``signoff run signoff/converter.toml``), with the kit's extra DRC rules.
The partition is tested where it stands, by the top's bench, in all four
instances.

Verdict: ``SIGNOFF FAIL converter (not signed off): 26 passed; failed:
structure, record; open: mutants``.

=================== ===================================================
figure              value
=================== ===================================================
setup, slow corner  +1.170 ns (func), +3.134 ns (shift)
hold, fast corner   +0.053 ns (func and shift); +0.220 ns at the slow corner
clock               latency 1.18 ns, skew 0.35 ns, port skew 0.058 ns, slew 58 ps
DRC, LVS, antenna   0 markers, clean, clean
power, IR drop      43.4 mW on the workload (27.5 mW in the banks), 0.11% (1.3 mV)
coverage            100% of lines, 99.5% of branches
mutants             24 of 30 (80%, at least 85%); control 18 of 20
gate simulation     every run passes on both netlists, from random starts too
=================== ===================================================

Two checks failed. ``structure`` found ``acc_beam[6]`` unread: a partition's
35 beams span less than 64, so the bank and slot follow from the low six
bits, and the configuration now lists the pin under ``[[allow]]`` with that
reason (a run of ``structure`` alone then passed). ``record`` needs a first
recorded run, which a run with ``--record`` writes into
``runs/signoff.csv``.

The mutants that survived, with the bench of that time:

* a lost reset on ``u_mapper.map_beam_phase``, on ``partition`` and on
  ``u_packer.seg_valid``, which only a start other than zeros shows;
* the write enable of a bank's ``A_REN`` stuck high, which turns writes into
  write-through reads that no pixel uses;
* a lane clock gate of entry 1 stuck open, a lane gate's pixel term stuck
  high, and one inverted bit in the packer's pop compare, which corrupt a
  word that waits in the output queue while later pixels arrive;
* bit 15 of a CORDIC X register stuck at 0, which only large radii reach.

The last two groups are observable at the ports, and tests for them (a
saturated segment path and a far apex) were added to the bench afterwards.

Second run
----------

After the bench gained its zoom and boundary runs and the configuration
listed ``acc_beam[6]``, a second whole run recorded its figures in
``runs/signoff.csv`` (``signoff run signoff/converter.toml --record``).
Verdict: ``SIGNOFF OPEN converter (not signed off): 27 passed; open:
mutants``. Mutants rose to 25 of 30 (83.3%): the far-apex view now catches
the CORDIC bit, and the two queue mutants still survive, since five entries
against a pipeline of about 20 cycles never let a later pixel pass a waiting
word in any geometry that the bench found. Setup, hold, power and the other
figures are those of the first run.

Excerpt of the run's report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    7 of 7 items passed, 10 s
    PASS  crossings    4 of 4 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  placement    3 of 3 items passed, 257 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 315 s
    PASS  electrical   19 of 19 items passed, 315 s
    PASS  slack        39 of 39 items passed, 316 s
    PASS  corners      12 of 12 items passed, 316 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  lvs          10 of 10 items passed, 401 s
    PASS  rtl          7 of 7 items passed, 526 s
    PASS  macros       7 of 7 items passed, 637 s
    PASS  bench        12 of 12 items passed, 670 s
    PASS  clocks       10 of 10 items passed, 715 s
    PASS  constrained  19 of 19 items passed, 715 s
    PASS  exceptions   3 of 3 items passed, 715 s
    PASS  sdc          20 of 20 items passed, 715 s
    PASS  coverage     3 of 3 items passed, 763 s
    PASS  power        3 of 3 items passed, 914 s
    PASS  ir           2 of 2 items passed, 1112 s
    PASS  drc          3 of 3 items passed, 1135 s
    PASS  gatesim      18 of 18 items passed, 1196 s
    OPEN  mutants      1 of 2 items passed, 1427 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN converter (not signed off): 27 passed; open: mutants; not applicable: frozen, rebuilt, levels, goals, fault

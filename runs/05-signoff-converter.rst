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

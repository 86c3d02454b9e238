18: the time from a quad's acceptance to its bank writes
=======================================================

The specification bounded the issue of a quad's last write (220 cycles after
the quad is accepted) but not the bank write that follows, and no document
gave the cycles between the two. The 20 cycles of the partition's latency
table are those of a read-back's ``acc_rvalid``.

The partition holds an access in its access register from the edge after
``acc_valid``, and its access timer, a fixed count for every access, picks
the cycle in which the walker's bubble reaches the bank registers. The bank
therefore takes a write a fixed number of edges after the top issues it. We
measured that number on the RTL of 97602b7, which is release 3.0's. A
monitor module, loaded beside the top's bench and not kept in the
repository, printed at every ``clk`` edge the beam port's accepts, the
access scheduler's issues and each partition's bank enables with their
address and half. A script matched each issued write to the first write of
the same partition, bank, address and half after it, and each accepted quad
to its writes (the low half of word ``q`` and the high half of word
``q-1`` in every partition that holds the beam).

====================== ====== ============== =============== ==================
bench run              period writes matched issue to bank  accept to bank,
                                             (edges)         worst (edges)
====================== ====== ============== =============== ==================
``beam_rate``          10 ns  8,454          18 every time   237
``frames``             10 ns  14,113         18 every time   237
``workload``           10 ns  3,198          18 every time   237
``stress``             10 ns  698            18 every time   237
``beam_rate``          8 ns   8,454          18 every time   237
``frames``             8 ns   14,113         18 every time   237
====================== ====== ============== =============== ==================

The worst issue of a quad's last write was 219 edges after the edge that
accepted it, in every run. In ``stress`` 271 of the 591 accepted quads had
no writes to match, since its core resets drop the quads in the top's
queues, and the other 320 were matched. The specification now gives the 18
edges and the bound of 238 cycles from the accepting edge to the bank
write, which is the issue's bound of 220 cycles plus 18.

No committed test holds the 18 edges. The partition's bench checks the
read-back's 20 cycles, which come from the same timer.

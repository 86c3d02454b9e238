03: no frames from a random power-up state
==========================================

The sign-off command's gate-level simulation starts the design from random
register values. Every run failed on the synthesized netlist (``no matching
frames ... frames 0``), and the RTL failed the same way in the simulator with
random initial values (``+verilator+rand+reset+2``, seeds 1 and 3).

Two causes were found. Partitions 1 and 3 reported ``run_tag = 1`` after
reset, so the top never saw all partitions on its tag and never started a
frame. On another seed the frames came out one or two grey levels off near
sample 447, because the bank clear had written stale data. Both registers
sat on gated clocks with an asynchronous reset. Such a register takes its
reset only at an edge of the synchronized reset, and a simulation that starts
in reset never shows one, while the clock gate stays closed.

The frame tags now sit on the free-running clock with an enable, and the
clock gate of every gated register with a reset also opens during reset.
After the change all seven runs of the bench passed from random starts with
seeds 1 to 3, and with all zeros.

====================== ============================ =====================
run                    before                       after
====================== ============================ =====================
bench, random start    no frames (seeds 1, 2, 3)    all runs pass
bench, zero start      all runs pass                all runs pass
====================== ============================ =====================

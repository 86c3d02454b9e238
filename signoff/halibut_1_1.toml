# Halibut-DSC top level, release 1.1: a functional ECO of release 1.0's routed top
#
# Release 1.0's top keeps its own configuration, signoff/halibut.toml. This one
# judges the ECO's result under the same limits file, with the frozen check
# against release 1.0's routed top and the ECO's own goals. Its design
# description is release 1.1's, from make's patched copy of release 1.0's
# sources (build/halibut_1_1/src): the sign-off reads the paths in a design
# description from the project's root, so make writes the copy's description
# again with the copy's paths (scripts/eco_design.py).
include = ["signoff/halibut.limits.toml", "signoff/halibut_1_1.frozen.toml"]
design = "build/halibut_1_1/halibut.json"

# The ECO keeps release 1.0's ports, pins, outline, placement and clock tree.
# Its exceptions, generated from the patch, are in signoff/halibut_1_1.frozen.toml.
[frozen]
start = "build/halibut/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the release 1.0 gates that the change leaves without loads, and the five new flip-flops of PEAK join the clock tree at existing leaves"

# The ECO's own targets. Release 1.1's plan of the change: five new flip-flops
# (staging, configuration, transfer copy, next configuration and the core's
# previous PEAK), the choice of the larger sample on the 32 result bits of the
# four lanes, a clear term on each of the 128 bypass-end flags and the
# REVISION entry of the read multiplexer: about 250 cells with their tie cells.
[[goal]]
figure = "cells_added"
max = 500
# the plan's 250 cells, and as many again for the fan-in cones that the patch
# copies whole and for the repair's buffers on the ECO's nets

[[goal]]
figure = "cells_removed"
max = 250
# only gates that the change leaves without loads go, at most the size of the
# cones that it replaces

[[goal]]
figure = "cells_resized"
max = 0
# every cell of release 1.0 is held: repair sizes only the ECO's own cells

[[goal]]
figure = "cells_moved"
max = 0
# every cell of release 1.0 stays locked in place while the new cells are legalized

[[goal]]
figure = "nets_rerouted"
max = 1500
# the nets of the added cells and of the pins that the patch moves, about
# three for each of up to 500 cells; no other net of release 1.0 is rerouted

[[goal]]
figure = "hold_slack_ns"
min = 0.0969
# release 1.0's top hold at the fast corner, +0.0979 ns (runs/signoff.csv of
# release 1.0), less 1 ps: the ECO keeps release 1.0's clock tree and its
# wires, but its new wires may run beside the tree's trunk and couple to it

[[mode]]
name = "func"
sdc = ["constraints/halibut_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/halibut_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The partition's verdict comes from its own run on the same GDS: the whole
# run for make signoff, the release run for make release
[vars]
partition_run = "build/signoff/converter"

[[macro]]
name = "converter"
report = "$partition_run/report.json"
lef = "build/converter/abstract/converter.lef"
gds = "build/converter/final.gds"
lib = { slow = "build/converter/abstract/converter_slow.lib", typical = "build/converter/abstract/converter_typ.lib", fast = "build/converter/abstract/converter_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the top's scan outputs low and the layout swaps in scan flip-flops and stitches the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_transfer.request", "u_config_transfer.acknowledge", "u_status_snapshot.request", "u_status_snapshot.acknowledge"]
reason = "four-phase request and acknowledge of the configuration transfer and the status snapshot, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_transfer.copy", "u_status_snapshot.snapshot"]
reason = "the transfer copy and the snapshot are held for the whole handshake and loaded on the synchronized request"

# The partitions take rst_n as it comes and release it through their own
# synchronizer, which is a flip-flop chain only inside the hardened block.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_converter_0.rst_n", "u_converter_1.rst_n", "u_converter_2.rst_n", "u_converter_3.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's own sign-off run checks under the reset scheme"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both assert asynchronously and are released through two-flop synchronizers, rst_n into each clock domain and into each partition"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, and the pins are held inactive while the chains shift"

# The top's merged GDS covers the whole die, four partitions included. The kit's
# extra rules there run on one core for over an hour, so they are left out as at a
# release; the partition's own run keeps them.
[decks]
extra_rules = false

[files]
synth = "build/halibut_1_1/synth/halibut.v"
def = "build/halibut_1_1/final.def"
gds = "build/halibut_1_1/final.gds"

# Supply feed points at both ends of every TopMetal2 strap, where the chip's rails
# meet the top. Generated by flow/halibut/sources.tcl at the floorplan (make
# floorplan-halibut writes build/halibut/power_sources.toml); copy it again when the grid moves.
[power]
sources.VDD = [["TopMetal2", 5.00, 3236.28], ["TopMetal2", 4437.64, 3236.28], ["TopMetal2", 5.00, 3176.28], ["TopMetal2", 4437.64, 3176.28], ["TopMetal2", 5.00, 3116.28], ["TopMetal2", 4437.64, 3116.28], ["TopMetal2", 5.00, 3056.28], ["TopMetal2", 4437.64, 3056.28], ["TopMetal2", 5.00, 2996.28], ["TopMetal2", 4437.64, 2996.28], ["TopMetal2", 5.00, 2936.28], ["TopMetal2", 4437.64, 2936.28], ["TopMetal2", 5.00, 2876.28], ["TopMetal2", 4437.64, 2876.28], ["TopMetal2", 5.00, 2816.28], ["TopMetal2", 4437.64, 2816.28], ["TopMetal2", 5.00, 2756.28], ["TopMetal2", 4437.64, 2756.28], ["TopMetal2", 5.00, 2696.28], ["TopMetal2", 4437.64, 2696.28], ["TopMetal2", 5.00, 2636.28], ["TopMetal2", 4437.64, 2636.28], ["TopMetal2", 5.00, 2576.28], ["TopMetal2", 4437.64, 2576.28], ["TopMetal2", 5.00, 2516.28], ["TopMetal2", 4437.64, 2516.28], ["TopMetal2", 5.00, 2456.28], ["TopMetal2", 4437.64, 2456.28], ["TopMetal2", 5.00, 2396.28], ["TopMetal2", 4437.64, 2396.28], ["TopMetal2", 5.00, 2336.28], ["TopMetal2", 4437.64, 2336.28], ["TopMetal2", 5.00, 2276.28], ["TopMetal2", 4437.64, 2276.28], ["TopMetal2", 5.00, 2216.28], ["TopMetal2", 4437.64, 2216.28], ["TopMetal2", 5.00, 2156.28], ["TopMetal2", 4437.64, 2156.28], ["TopMetal2", 5.00, 2096.28], ["TopMetal2", 4437.64, 2096.28], ["TopMetal2", 5.00, 2036.28], ["TopMetal2", 4437.64, 2036.28], ["TopMetal2", 5.00, 1976.28], ["TopMetal2", 4437.64, 1976.28], ["TopMetal2", 5.00, 1916.28], ["TopMetal2", 4437.64, 1916.28], ["TopMetal2", 5.00, 1856.28], ["TopMetal2", 4437.64, 1856.28], ["TopMetal2", 5.00, 1796.28], ["TopMetal2", 4437.64, 1796.28], ["TopMetal2", 5.00, 1736.28], ["TopMetal2", 4437.64, 1736.28], ["TopMetal2", 5.00, 1676.28], ["TopMetal2", 4437.64, 1676.28], ["TopMetal2", 5.00, 1616.28], ["TopMetal2", 4437.64, 1616.28], ["TopMetal2", 5.00, 1556.28], ["TopMetal2", 4437.64, 1556.28], ["TopMetal2", 5.00, 1496.28], ["TopMetal2", 4437.64, 1496.28], ["TopMetal2", 5.00, 1436.28], ["TopMetal2", 4437.64, 1436.28], ["TopMetal2", 5.00, 1376.28], ["TopMetal2", 4437.64, 1376.28], ["TopMetal2", 5.00, 1316.28], ["TopMetal2", 4437.64, 1316.28], ["TopMetal2", 5.00, 1256.28], ["TopMetal2", 4437.64, 1256.28], ["TopMetal2", 5.00, 1196.28], ["TopMetal2", 4437.64, 1196.28], ["TopMetal2", 5.00, 1136.28], ["TopMetal2", 4437.64, 1136.28], ["TopMetal2", 5.00, 1076.28], ["TopMetal2", 4437.64, 1076.28], ["TopMetal2", 5.00, 1016.28], ["TopMetal2", 4437.64, 1016.28], ["TopMetal2", 5.00, 956.28], ["TopMetal2", 4437.64, 956.28], ["TopMetal2", 5.00, 896.28], ["TopMetal2", 4437.64, 896.28], ["TopMetal2", 5.00, 836.28], ["TopMetal2", 4437.64, 836.28], ["TopMetal2", 5.00, 776.28], ["TopMetal2", 4437.64, 776.28], ["TopMetal2", 5.00, 716.28], ["TopMetal2", 4437.64, 716.28], ["TopMetal2", 5.00, 656.28], ["TopMetal2", 4437.64, 656.28], ["TopMetal2", 5.00, 596.28], ["TopMetal2", 4437.64, 596.28], ["TopMetal2", 5.00, 536.28], ["TopMetal2", 4437.64, 536.28], ["TopMetal2", 5.00, 476.28], ["TopMetal2", 4437.64, 476.28], ["TopMetal2", 5.00, 416.28], ["TopMetal2", 4437.64, 416.28], ["TopMetal2", 5.00, 356.28], ["TopMetal2", 4437.64, 356.28], ["TopMetal2", 5.00, 296.28], ["TopMetal2", 4437.64, 296.28], ["TopMetal2", 5.00, 236.28], ["TopMetal2", 4437.64, 236.28], ["TopMetal2", 5.00, 176.28], ["TopMetal2", 4437.64, 176.28], ["TopMetal2", 5.00, 116.28], ["TopMetal2", 4437.64, 116.28], ["TopMetal2", 5.00, 56.28], ["TopMetal2", 4437.64, 56.28]]
sources.VSS = [["TopMetal2", 5.00, 3206.28], ["TopMetal2", 4437.64, 3206.28], ["TopMetal2", 5.00, 3146.28], ["TopMetal2", 4437.64, 3146.28], ["TopMetal2", 5.00, 3086.28], ["TopMetal2", 4437.64, 3086.28], ["TopMetal2", 5.00, 3026.28], ["TopMetal2", 4437.64, 3026.28], ["TopMetal2", 5.00, 2966.28], ["TopMetal2", 4437.64, 2966.28], ["TopMetal2", 5.00, 2906.28], ["TopMetal2", 4437.64, 2906.28], ["TopMetal2", 5.00, 2846.28], ["TopMetal2", 4437.64, 2846.28], ["TopMetal2", 5.00, 2786.28], ["TopMetal2", 4437.64, 2786.28], ["TopMetal2", 5.00, 2726.28], ["TopMetal2", 4437.64, 2726.28], ["TopMetal2", 5.00, 2666.28], ["TopMetal2", 4437.64, 2666.28], ["TopMetal2", 5.00, 2606.28], ["TopMetal2", 4437.64, 2606.28], ["TopMetal2", 5.00, 2546.28], ["TopMetal2", 4437.64, 2546.28], ["TopMetal2", 5.00, 2486.28], ["TopMetal2", 4437.64, 2486.28], ["TopMetal2", 5.00, 2426.28], ["TopMetal2", 4437.64, 2426.28], ["TopMetal2", 5.00, 2366.28], ["TopMetal2", 4437.64, 2366.28], ["TopMetal2", 5.00, 2306.28], ["TopMetal2", 4437.64, 2306.28], ["TopMetal2", 5.00, 2246.28], ["TopMetal2", 4437.64, 2246.28], ["TopMetal2", 5.00, 2186.28], ["TopMetal2", 4437.64, 2186.28], ["TopMetal2", 5.00, 2126.28], ["TopMetal2", 4437.64, 2126.28], ["TopMetal2", 5.00, 2066.28], ["TopMetal2", 4437.64, 2066.28], ["TopMetal2", 5.00, 2006.28], ["TopMetal2", 4437.64, 2006.28], ["TopMetal2", 5.00, 1946.28], ["TopMetal2", 4437.64, 1946.28], ["TopMetal2", 5.00, 1886.28], ["TopMetal2", 4437.64, 1886.28], ["TopMetal2", 5.00, 1826.28], ["TopMetal2", 4437.64, 1826.28], ["TopMetal2", 5.00, 1766.28], ["TopMetal2", 4437.64, 1766.28], ["TopMetal2", 5.00, 1706.28], ["TopMetal2", 4437.64, 1706.28], ["TopMetal2", 5.00, 1646.28], ["TopMetal2", 4437.64, 1646.28], ["TopMetal2", 5.00, 1586.28], ["TopMetal2", 4437.64, 1586.28], ["TopMetal2", 5.00, 1526.28], ["TopMetal2", 4437.64, 1526.28], ["TopMetal2", 5.00, 1466.28], ["TopMetal2", 4437.64, 1466.28], ["TopMetal2", 5.00, 1406.28], ["TopMetal2", 4437.64, 1406.28], ["TopMetal2", 5.00, 1346.28], ["TopMetal2", 4437.64, 1346.28], ["TopMetal2", 5.00, 1286.28], ["TopMetal2", 4437.64, 1286.28], ["TopMetal2", 5.00, 1226.28], ["TopMetal2", 4437.64, 1226.28], ["TopMetal2", 5.00, 1166.28], ["TopMetal2", 4437.64, 1166.28], ["TopMetal2", 5.00, 1106.28], ["TopMetal2", 4437.64, 1106.28], ["TopMetal2", 5.00, 1046.28], ["TopMetal2", 4437.64, 1046.28], ["TopMetal2", 5.00, 986.28], ["TopMetal2", 4437.64, 986.28], ["TopMetal2", 5.00, 926.28], ["TopMetal2", 4437.64, 926.28], ["TopMetal2", 5.00, 866.28], ["TopMetal2", 4437.64, 866.28], ["TopMetal2", 5.00, 806.28], ["TopMetal2", 4437.64, 806.28], ["TopMetal2", 5.00, 746.28], ["TopMetal2", 4437.64, 746.28], ["TopMetal2", 5.00, 686.28], ["TopMetal2", 4437.64, 686.28], ["TopMetal2", 5.00, 626.28], ["TopMetal2", 4437.64, 626.28], ["TopMetal2", 5.00, 566.28], ["TopMetal2", 4437.64, 566.28], ["TopMetal2", 5.00, 506.28], ["TopMetal2", 4437.64, 506.28], ["TopMetal2", 5.00, 446.28], ["TopMetal2", 4437.64, 446.28], ["TopMetal2", 5.00, 386.28], ["TopMetal2", 4437.64, 386.28], ["TopMetal2", 5.00, 326.28], ["TopMetal2", 4437.64, 326.28], ["TopMetal2", 5.00, 266.28], ["TopMetal2", 4437.64, 266.28], ["TopMetal2", 5.00, 206.28], ["TopMetal2", 4437.64, 206.28], ["TopMetal2", 5.00, 146.28], ["TopMetal2", 4437.64, 146.28], ["TopMetal2", 5.00, 86.28], ["TopMetal2", 4437.64, 86.28]]

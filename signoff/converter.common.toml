# Halibut-DSC converter partition: the parts that both grades share
# Included by signoff/converter.toml (100 MHz) and signoff/converter_125.toml (125 MHz),
# which differ only in their limits, design description and clk's period.

# Power from the frames of the workload run, leaving out the bank fill before them
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The word hold's own bench: a held word written, read back, and across a core
# reset and a geometry change, with a monitor on every bank
[[extra_bench]]
top = "converter_hold_tb"
files = ["model/halibut_model_pkg.sv", "tb/halibut_tb_pkg.sv", "tests/bank_monitor.sv", "tests/converter_hold_tb.sv"]
plusargs = ["+test=write_held +seed=1", "+test=readback_held +seed=2", "+test=reset_held +seed=3",
    "+test=geometry_held +seed=4", "+test=workload +seed=5"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The top's row stores, for the testbench of the level above
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Port budgets of the partition: the top registers every signal beside the partition,
# so 70% of the period is left outside (see the functional constraints)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and the layout swaps in scan flip-flops and stitches the chains"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserts asynchronously and is released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer, and the pin is held inactive while the chains shift"

# The partition's 35 beams span less than 64, so the bank and slot follow from
# the beam's low six bits; the interface carries the full beam index.
[[allow]]
what = "unread_input"
names = ["acc_beam[6]"]
reason = "bank and slot depend only on acc_beam[5:0], since a partition holds 35 consecutive beams"

[files]
synth = "build/converter/synth/converter.v"
def = "build/converter/final.def"
gds = "build/converter/final.gds"

# Halibut-DSC converter partition, 125 MHz grade
include = ["signoff/converter_125.limits.toml", "signoff/converter.common.toml"]
# The design description is the committed one with clk at 8.0 ns, which
# make writes (scripts/grade_design.py), so that the bench and the power
# workload run at the grade's period.
design = "build/designs/converter_125.json"

# The functional constraints take clk's period from CLK_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/converter_func.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/converter_shift.sdc"]

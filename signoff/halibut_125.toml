# Halibut-DSC top level, 125 MHz grade
include = ["signoff/halibut_125.limits.toml", "signoff/halibut.common.toml"]
# The design description is the committed one with clk at 8.0 ns, which
# make writes (scripts/grade_design.py), so that the bench and the power
# workload run at the grade's period.
design = "build/designs/halibut_125.json"

# The functional constraints take clk's period from CLK_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/halibut_func.sdc"]
vars = { CLK_PERIOD = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/halibut_shift.sdc"]

# The partition's verdict comes from its own run of this grade on the same GDS:
# the whole run for make signoff-125, the release run for make release-125
[vars]
partition_run = "build/signoff/converter_125"

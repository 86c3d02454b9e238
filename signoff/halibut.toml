# Halibut-DSC top level, 100 MHz grade
include = ["signoff/halibut.limits.toml", "signoff/halibut.common.toml"]
design = "designs/halibut.json"

# The functional constraints take clk's period from CLK_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/halibut_func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/halibut_shift.sdc"]

# The partition's verdict comes from its own run of this grade on the same GDS:
# the whole run for make signoff, the release run for make release
[vars]
partition_run = "build/signoff/converter"

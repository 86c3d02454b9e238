# Halibut-DSC converter partition, 100 MHz grade
include = ["signoff/converter.limits.toml", "signoff/converter.common.toml"]
design = "designs/converter.json"

# The functional constraints take clk's period from CLK_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/converter_func.sdc"]
vars = { CLK_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc = ["constraints/converter_shift.sdc"]

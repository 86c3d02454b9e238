# Halibut-DSC top level
include = "signoff/halibut.limits.toml"
design = "designs/halibut.json"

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

[[macro]]
name = "converter"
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

[files]
synth = "build/halibut/synth/halibut.v"
def = "build/halibut/final.def"
gds = "build/halibut/final.gds"

# henan_rx sign-off configuration
include = "signoff/henan_rx.limits.toml"
design = "designs/henan_rx.json"

[files]
synth = "build/henan_rx/synth/henan_rx.v"
odb = "build/henan_rx/final/henan_rx.odb"
gds = "build/henan_rx/final/henan_rx.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/henan_rx/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/henan_rx/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/henan_rx/mbist.sdc"]

# SRAMs, simulated with the models that take write-fault masks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

# The decoder partition, hardened on its own and placed four times
[[macro]]
name = "ldpc_dec"
lef = "build/ldpc_dec/views/ldpc_dec.lef"
gds = "build/ldpc_dec/views/ldpc_dec.gds"
lib = { slow = "build/ldpc_dec/views/ldpc_dec_slow.lib", typical = "build/ldpc_dec/views/ldpc_dec_typ.lib", fast = "build/ldpc_dec/views/ldpc_dec_fast.lib" }

# Port budgets of the ports that the locked entries leave out: test, JTAG,
# irq, and every port in shift mode. Inputs are driven by sg13g2_buf_4 and
# outputs load 10 fF.
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_pct = [0.0, 50.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched after synthesis; the RTL ties them low and passes only the partitions' chains through"

# Full load: all four decoders iterating with every carrier searched
[power]
workload = "test=workload"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

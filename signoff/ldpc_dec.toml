# ldpc_dec sign-off configuration
include = "signoff/ldpc_dec.limits.toml"
design = "designs/ldpc_dec.json"

[files]
synth = "build/ldpc_dec/synth/ldpc_dec.v"
odb = "build/ldpc_dec/final/ldpc_dec.odb"
gds = "build/ldpc_dec/final/ldpc_dec.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ldpc_dec/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldpc_dec/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ldpc_dec/mbist.sdc"]

# Port budgets: half the period on each side of the boundary. clk_en has
# 35% outside in function mode, since the root clock gate that it enables
# stands beside the clock pin, about 2 ns ahead of the registers (4 ns in
# release 1.1); the other inputs are named so that they keep half.
[[timing.port]]
name = "*"
input_pct = [0, 35]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "llr_*"
input_pct = [0, 50]

[[timing.port]]
name = "dout_ready"
input_pct = [0, 50]

[[timing.port]]
name = "cfg_*"
input_pct = [0, 50]

[[timing.port]]
name = "bist_*"
input_pct = [0, 50]

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]

# SRAMs, simulated with the models that take write-fault masks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis; the RTL ties scan_out low and leaves scan_in unread"

# Clock-domain crossings. The partition has one clock, so its only
# asynchronous input is rst_n.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizer two clk edges after the pin rises"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode high the reset synchronizer passes rst_n straight to every reset pin, so that shifting through its flops never resets the partition. The tester holds rst_n high while it shifts and captures."

# Power window: the decoder iterating alone, as each copy does at full load
[vars]
power_test = "workload"
power_window = "busy"

[power]
workload = "test=$power_test"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"

# DRC: the kit's extra rules run at a release too. A release of a design
# of this size leaves them out unless told.
[decks]
extra_rules = true

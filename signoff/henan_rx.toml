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

# Structure
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[22]", "s_axis_tdata[23]", "s_axis_tdata[24]", "s_axis_tdata[25]", "s_axis_tdata[26]",
         "s_axis_tdata[27]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "bits 31 to 22 of a sample word are zero by the port definition, and the input stage takes only the sample and the carrier tag"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch of scan chain 0, open while the falling-edge jtag_tdo flop's clock is high, so that the flop shifts a bit of its own rather than a copy of its rising-edge predecessor"

# Clock-domain crossings. Registers go by their netlist names: the
# mbist_ctrl flops that drive the TAP are named after the top's nets
# (start_acknowledge, start_armed, status_done, status_fail, and bist_run
# for the run flag that also drives status_running).
[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "jtag_trst_n"]
modes = ["shift"]
reason = "with test_mode high every reset synchronizer passes its raw reset straight on and the APB and TAP flops run on clk, so that shifting through the synchronizers never resets the design. The tester holds the three resets inactive while it shifts and captures."

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_sync.request_q", "u_apb_regs.u_sync.acknowledge_q", "u_apb_regs.u_sync.armed_q"]
reason = "APB register handshake: the request crosses into clk, the acknowledge and armed flags back into apb_pclk, each a level held until the other side answers, through sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["start_request", "start_acknowledge", "start_armed", "status_done", "bist_run"]
reason = "BIST start handshake between the TAP and mbist_ctrl (request into clk, acknowledge and armed into jtag_tck), and the done and running levels that MBIST_STATUS captures, all through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.reg_addr", "u_apb_regs.reg_write", "u_apb_regs.reg_wdata"]
reason = "the access (address, write flag, write data) is loaded into apb_pclk flops at the edge at which the request rises and held while the request or the acknowledge is high, and the clk side uses it only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_sync.rdata_hold_q", "u_apb_regs.u_sync.error_hold_q"]
to = ["apb_prdata", "apb_pslverr"]
reason = "the response (read data and error) is loaded into clk flops at the edge at which the acknowledge rises and held until the next request, and the apb_pclk side takes it only under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["status_fail"]
to = ["u_jtag_tap.dr_shift_q"]
reason = "the BIST fail flags change only while done is low and done rises four clk cycles after they are written, so Capture-DR takes them only under the synchronized done"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
to = ["u_jtag_tap.state_q*", "u_jtag_tap.ir_q*", "u_jtag_tap.ir_shift_q*"]
modes = ["func", "mbist"]
reason = "the TAP state machine and instruction register take TRST* straight from the pin, as IEEE 1149.1 requires. TMS is held high while TRST* is released, so at the first jtag_tck edge every one of these flops loads its reset value again (Test-Logic-Reset, IDCODE, shift register unchanged) and a release near the edge cannot upset them."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage*", "u_apb_core_reset.stage*"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released two clk edges after the pin rises by u_core_reset, and on apb_pclk by u_apb_core_reset, together with apb_presetn, so that the APB response flops clear at once on a core reset"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.stage*", "u_apb_core_reset.stage*"]
modes = ["func", "mbist"]
reason = "apb_presetn asserts asynchronously and is released on apb_pclk by u_apb_reset, and by u_apb_core_reset together with rst_n"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_tap_reset.stage*"]
modes = ["func", "mbist"]
reason = "jtag_trst_n asserts asynchronously and is released on jtag_tck by u_tap_reset for the TAP's data registers, start request, synchronizers and TDO flop"

# Power window: full load by default, all four decoders iterating with every
# carrier searched. The standard-cell power figures run the same check with
# -D power_test=idle -D power_window=idle, and with one_satellite for both.
[vars]
power_test = "workload"
power_window = "full_load"

[power]
workload = "test=$power_test"
from_ns = "${power_window}_from_ns"
to_ns = "${power_window}_to_ns"
mode = "func"
# The six taps of each rail on TopMetal2, fed where the chip's ring meets
# them at the die edge, in the west margin, the channel and the east margin
# of the south and north edges (flow/top_pdn.tcl)
sources.VDD = [["TopMetal2", 7.38, 5.5], ["TopMetal2", 1440.66, 5.5], ["TopMetal2", 2873.94, 5.5],
               ["TopMetal2", 7.38, 2209.58], ["TopMetal2", 1440.66, 2209.58], ["TopMetal2", 2873.94, 2209.58]]
sources.VSS = [["TopMetal2", 22.38, 5.5], ["TopMetal2", 1455.66, 5.5], ["TopMetal2", 2888.94, 5.5],
               ["TopMetal2", 22.38, 2209.58], ["TopMetal2", 1455.66, 2209.58], ["TopMetal2", 2888.94, 2209.58]]

# DRC: the kit's extra rules run at a release too. A release of a design
# of this size leaves them out unless told.
[decks]
extra_rules = true

# Current density at the top's supply taps and edge straps, from sign-off's IR
# resistor currents. The IR step measures drop but not current density.
.PHONY: check-tap-current check-tap-current-reject
checks: check-tap-current
checks-reject: check-tap-current-reject

TAP_CURRENT_IR ?= $(BUILD)/signoff/henan_rx/ir
TAP_CURRENT_CASES := tests/cases/tap_current

check-tap-current:
	checks/tap_current --def $(BUILD)/henan_rx/final/henan_rx.def \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(BUILD)/ldpc_dec/views/ldpc_dec.lef \
	    --current VDD=$(TAP_CURRENT_IR)/VDD.current.csv --current VSS=$(TAP_CURRENT_IR)/VSS.current.csv \
	    --taps $(BUILD)/henan_rx/pdn/taps.rpt

check-tap-current-reject:
	$(call expect_miss,tap-current-reject,TAP CURRENT FAIL: 2 over the limit,\
	    checks/tap_current --def $(TAP_CURRENT_CASES)/narrow_neck.def --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    --current VDD=$(TAP_CURRENT_CASES)/narrow_neck_VDD.current.csv)

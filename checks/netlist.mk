# Memory BIST through the TAP on both levels' gate-level netlists

CHECK_FINAL_TOP_NETLIST ?= $(BUILD)/henan_rx/final/henan_rx.v
CHECK_FINAL_PARTITION_NETLIST ?= $(BUILD)/ldpc_dec/final/ldpc_dec.v

checks: check-mbist-netlist
checks-reject: check-mbist-netlist-reject

# The netlists are arguments, not prerequisites, so that a missing one is
# reported by the check and never starts the flow.
.PHONY: check-mbist-netlist check-mbist-netlist-synth check-mbist-netlist-reject
check-mbist-netlist:
	BUILD=$(BUILD) checks/mbist_netlist --top-netlist $(CHECK_FINAL_TOP_NETLIST) \
	    --partition-netlist $(CHECK_FINAL_PARTITION_NETLIST) --jobs $(CHECK_THREADS) --work $(CHECKS_DIR)/mbist_netlist

check-mbist-netlist-synth:
	BUILD=$(BUILD) checks/mbist_netlist --top-netlist $(CHECK_TOP_NETLIST) \
	    --partition-netlist $(CHECK_PARTITION_NETLIST) --jobs $(CHECK_THREADS) --work $(CHECKS_DIR)/mbist_netlist-synth

check-mbist-netlist-reject:
	$(call expect_miss,mbist-netlist-reject,MBIST NETLIST FAIL: partition: no BIST access reached 16 SRAMs,\
	    BUILD=$(BUILD) checks/mbist_netlist --runs partition --top-netlist $(CHECK_TOP_NETLIST) \
	    --partition-netlist $(CHECK_PARTITION_NETLIST) --top-edit $(CHECK_CASES)/mbist_clk_en_cut.sed \
	    --work $(CHECKS_DIR)/mbist_netlist-reject)

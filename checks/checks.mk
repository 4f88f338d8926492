# Project checks that sign-off does not make: make check-NAME runs one on
# the current build, make check-NAME-reject runs it on its bad cases in
# tests/cases/checks and passes only when the check reports the miss.

CHECKS_DIR := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_CASES := tests/cases/checks
CHECK_TOP_NETLIST ?= $(BUILD)/henan_rx/synth/henan_rx.v
CHECK_PARTITION_NETLIST ?= $(BUILD)/ldpc_dec/synth/ldpc_dec.v
CHECK_TOP_PLACED ?= $(BUILD)/henan_rx/place/henan_rx.odb
CHECK_PARTITION_PLACED ?= $(BUILD)/ldpc_dec/place/ldpc_dec.odb

# expect_miss(name, verdict pattern, command): the command must exit 1, the
# code of a miss (2 is a check that could not run), with a matching verdict.
define expect_miss
	@mkdir -p $(CHECKS_DIR)
	@if $(3) > $(CHECKS_DIR)/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	verdict="$$(tail -n 1 $(CHECKS_DIR)/$(1).log)"; \
	echo "$(1): $$verdict"; \
	if [ $$status -ne 1 ] || ! grep -q -- '$(2)' <<< "$$verdict"; then \
	    echo "$(1): expected a miss matching '$(2)', got exit $$status"; exit 1; fi; \
	echo "$(1): rejected as expected"
endef

.PHONY: checks checks-reject
checks: check-xstate check-gated-flops check-region-util check-scan-shift
checks-reject: check-xstate-reject check-gated-flops-reject check-region-util-reject check-scan-shift-reject

# four-state reset simulation
.PHONY: check-xstate check-xstate-netlist check-xstate-reject
check-xstate: $(CHECK_TOP_NETLIST)
	BUILD=$(BUILD) checks/xstate --top-netlist $< --work $(CHECKS_DIR)/xstate

check-xstate-netlist: $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)
	BUILD=$(BUILD) checks/xstate --netlist --top-netlist $(word 1,$^) --partition-netlist $(word 2,$^) \
	    --work $(CHECKS_DIR)/xstate-netlist

check-xstate-reject:
	$(call expect_miss,xstate-reject,unknown after reset: ldpc_dec.dout_last ldpc_dec.dout_valid,\
	    BUILD=$(BUILD) checks/xstate --only ldpc_dec --patch $(CHECK_CASES)/xstate_drain_no_reset.patch \
	    --work $(CHECKS_DIR)/xstate-reject)

# gated-flop ratio
.PHONY: check-gated-flops check-gated-flops-reject
check-gated-flops: $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST)
	checks/gated_flops $^

check-gated-flops-reject:
	$(call expect_miss,gated-flops-reject,GATED FLOPS FAIL: 42.9%,\
	    checks/gated_flops $(CHECK_CASES)/gated_flops_few.v)

# region utilization, outlines and channels
.PHONY: check-region-util check-region-util-reject
check-region-util: $(CHECK_PARTITION_PLACED) $(CHECK_TOP_PLACED)
	BUILD=$(BUILD) checks/region_util --partition $(word 1,$^) --top $(word 2,$^) \
	    --openroad $(OPENROAD) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/region_util

check-region-util-reject: $(CHECK_PARTITION_PLACED) $(CHECK_TOP_PLACED)
	$(call expect_miss,region-util-reject-shape,REGION UTIL FAIL: ldpc_dec shape,\
	    BUILD=$(BUILD) checks/region_util --only ldpc_dec --partition $(word 1,$^) \
	    --partition-edit $(CHECK_CASES)/region_util_square_partition.tcl \
	    --openroad $(OPENROAD) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/region_util-reject)
	$(call expect_miss,region-util-reject-channel,REGION UTIL FAIL: henan_rx channel u_dec0/u_dec1,\
	    BUILD=$(BUILD) checks/region_util --only henan_rx --top $(word 2,$^) \
	    --top-edit $(CHECK_CASES)/region_util_wide_channel.tcl \
	    --openroad $(OPENROAD) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/region_util-reject)

# scan shift through every chain, on the final databases or the placed ones;
# the top's 28 chains simulate for well over the default half hour
CHECK_PARTITION_FINAL ?= $(BUILD)/ldpc_dec/final/ldpc_dec.odb
CHECK_TOP_FINAL ?= $(BUILD)/henan_rx/final/henan_rx.odb

.PHONY: check-scan-shift check-scan-shift-placed check-scan-shift-reject
check-scan-shift:
	BUILD=$(BUILD) checks/scan_shift --partition-db $(CHECK_PARTITION_FINAL) --top-db $(CHECK_TOP_FINAL) --timeout 9000 \
	    --openroad $(OPENROAD) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan_shift

check-scan-shift-placed: $(CHECK_PARTITION_PLACED) $(CHECK_TOP_PLACED)
	BUILD=$(BUILD) checks/scan_shift --partition-db $(word 1,$^) --top-db $(word 2,$^) \
	    --openroad $(OPENROAD) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan_shift-placed

check-scan-shift-reject: $(CHECK_PARTITION_PLACED)
	$(call expect_miss,scan-shift-reject,SCAN SHIFT FAIL: ldpc_dec chain,\
	    BUILD=$(BUILD) checks/scan_shift --only ldpc_dec --partition-db $< \
	    --partition-edit $(CHECK_CASES)/scan_shift_cut_chain.sed \
	    --openroad $(OPENROAD) --threads $(CHECK_THREADS) --work $(CHECKS_DIR)/scan_shift-reject)

# checks kept in files of their own: each adds its targets to the two lists
include $(filter-out checks/checks.mk,$(sort $(wildcard checks/*.mk)))

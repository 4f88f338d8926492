# Flat timing and skew across the hierarchy, on the netlists and the
# parasitics of each corner that sign-off extracts in its own full runs

STA ?= sta
CHECK_SIGNOFF_DIR ?= $(BUILD)/signoff
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_SIGNOFF_DIR)/henan_rx/layout/final.v
CHECK_FLAT_PARTITION_NETLIST ?= $(CHECK_SIGNOFF_DIR)/ldpc_dec/layout/final.v
CHECK_FLAT_TOP_SPEF ?= $(CHECK_SIGNOFF_DIR)/henan_rx/parasitics/{corner}.spef
CHECK_FLAT_PARTITION_SPEF ?= $(CHECK_SIGNOFF_DIR)/ldpc_dec/parasitics/{corner}.spef

# {corner} is replaced by the kit's corner name, slow_1p08V_125C or fast_1p32V_m40C
FLAT_INPUTS = --top-netlist $(CHECK_FLAT_TOP_NETLIST) --partition-netlist $(CHECK_FLAT_PARTITION_NETLIST) \
    --top-spef '$(CHECK_FLAT_TOP_SPEF)' --partition-spef '$(CHECK_FLAT_PARTITION_SPEF)' \
    --sta $(STA) --jobs $(CHECK_THREADS)

checks: check-flat-timing check-skew

.PHONY: check-flat-timing check-skew
check-flat-timing:
	BUILD=$(BUILD) checks/flat_timing $(FLAT_INPUTS) --work $(CHECKS_DIR)/flat_timing

check-skew:
	BUILD=$(BUILD) checks/skew $(FLAT_INPUTS) --work $(CHECKS_DIR)/skew

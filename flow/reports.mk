# Reports for the integration notes, read from the final databases and
# sign-off's results as they stand. Neither target rebuilds a level.

.PHONY: ir-map cell-kinds synchronizers

# static IR drop of the top, one panel a rail
IR_MAP_DIR ?= $(BUILD)/signoff/henan_rx/ir
IR_MAP_DEF ?= $(BUILD)/henan_rx/final/henan_rx.def
IR_MAP ?= runs/henan_rx-ir.png

ir-map:
	python3 flow/ir_map.py --def $(IR_MAP_DEF) $(IR_MAP_DIR) $(IR_MAP)

# cell count and area by kind, against the synthesized netlist
CELL_KINDS_LEVELS ?= ldpc_dec henan_rx
REPORTS ?= $(BUILD)/reports

cell-kinds:
	mkdir -p $(REPORTS)
	for level in $(CELL_KINDS_LEVELS); do \
	    INPUT=$(BUILD)/$$level/final/$$level.odb SYNTH_DIR=$(BUILD)/$$level/synth \
	    REPORT=$(REPORTS)/$$level-cell-kinds.rpt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/cell_kinds.tcl; \
	done

# each synchronizer's first stage, its loads and both stages' clock nets
synchronizers:
	mkdir -p $(REPORTS)
	for level in $(CELL_KINDS_LEVELS); do \
	    INPUT=$(BUILD)/$$level/final/$$level.odb REPORT=$(REPORTS)/$$level-synchronizers.rpt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/synchronizers.tcl || exit 1; \
	    cat $(REPORTS)/$$level-synchronizers.rpt; \
	done

# The partition's clock insertion at each corner (mean, earliest and latest
# register arrival), from its final database and sign-off's extracted SPEF,
# one OpenROAD session a corner
CLOCK_LATENCY_RUN ?= $(BUILD)/signoff/ldpc_dec
CLOCK_LATENCY_ODB ?= $(BUILD)/ldpc_dec/final/ldpc_dec.odb
.PHONY: clock-latency
clock-latency:
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/ldpc_dec-clock-latency.rpt
	for corner in slow_1p08V_125C:slow_1p08V_125C typ_1p20V_25C:typ_1p20V_25C fast_1p32V_m40C:fast_1p32V_m55C; do \
	    cells=$${corner%%:*}; srams=$${corner##*:}; \
	    LEVEL_SETTINGS=flow/levels/ldpc_dec.tcl INPUT=$(CLOCK_LATENCY_ODB) \
	    SPEF=$(CLOCK_LATENCY_RUN)/parasitics/$$cells.spef SDC=constraints/ldpc_dec/func.sdc CORNER=$$cells \
	    LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(foreach master,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,$(KIT_DIR)/sg13g2_sram/lib/$(master)_$$srams.lib)" \
	    REPORT=$(REPORTS)/clock-latency-$$cells.rpt \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/clock_latency.tcl > /dev/null || exit 1; \
	    cat $(REPORTS)/clock-latency-$$cells.rpt >> $(REPORTS)/ldpc_dec-clock-latency.rpt; \
	done
	cat $(REPORTS)/ldpc_dec-clock-latency.rpt

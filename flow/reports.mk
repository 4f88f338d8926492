# Reports for the integration notes, read from the final databases and
# sign-off's results as they stand. Neither target rebuilds a level.

.PHONY: ir-map cell-kinds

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

# ldpc_dec sources
ldpc_dec_RTL ?= $(sort $(wildcard rtl/ldpc_dec/*.sv)) \
    rtl/lib/clock_gate.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
    rtl/lib/sram_2p_512x32.sv rtl/lib/sram_2p_1024x32.sv
ldpc_dec_PERIOD := 9.765625
# Port diodes on the ECO stage's routed database, which finishing takes
ldpc_dec_DIODES := $(BUILD)/ldpc_dec/diodes
ldpc_dec_ROUTED := $(ldpc_dec_DIODES)/ldpc_dec.odb

$(ldpc_dec_DIODES)/inputs.sha: $(BUILD)/ldpc_dec/eco/ldpc_dec.odb FORCE
	$(call stamp,$@,$< flow/port_diodes.tcl flow/eco_steps.tcl flow/routed.tcl flow/load.tcl flow/levels/ldpc_dec.tcl)

$(ldpc_dec_DIODES)/ldpc_dec.odb: $(ldpc_dec_DIODES)/inputs.sha
	$(call openroad,flow/port_diodes.tcl,$(ldpc_dec_DIODES)/openroad.log,$(ldpc_dec_ENV) \
	    STAGE_DIR=$(ldpc_dec_DIODES) INPUT=$(BUILD)/ldpc_dec/eco/ldpc_dec.odb)

.PHONY: ldpc_dec-diodes
ldpc_dec-diodes: $(ldpc_dec_DIODES)/ldpc_dec.odb

# Hand-off views in the folder that the top reads: the final GDS, netlist,
# SPEF and SDC, the LEF and one Liberty view per corner from the final
# database (flow/abstract.tcl, one OpenROAD run a view)
ldpc_dec_TOP_VIEWS := $(BUILD)/ldpc_dec/views
.PHONY: ldpc_dec-handoff
ldpc_dec-handoff: $(BUILD)/ldpc_dec/final/ldpc_dec.gds
	$(MAKE) ldpc_dec-views ABSTRACT_STAGE=final
	cp $(foreach view,gds v spef sdc,$(BUILD)/ldpc_dec/final/ldpc_dec.$(view)) $(ldpc_dec_TOP_VIEWS)/

# small picture of the routed partition for the run records
runs/ldpc_dec-route.png: $(BUILD)/ldpc_dec/final/ldpc_dec.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@ $$(sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/levels/ldpc_dec.tcl)

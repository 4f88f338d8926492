# ldpc_dec sources
ldpc_dec_RTL ?= $(sort $(wildcard rtl/ldpc_dec/*.sv)) \
    rtl/lib/clock_gate.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
    rtl/lib/sram_2p_512x32.sv rtl/lib/sram_2p_1024x32.sv
ldpc_dec_PERIOD := 9.765625
# Finishing takes the ECO stage's routed database; the port diodes are
# placed at global route (flow/port_diodes.tcl).
ldpc_dec_ROUTED := $(BUILD)/ldpc_dec/eco/ldpc_dec.odb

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

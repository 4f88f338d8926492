# henan_rx: the top level and the partition's abstract views

# The top's floorplan, grid and placement run scripts of their own
# (flow/top_*.tcl), so the stage rules of flow.mk are made for the other
# levels only and the top's rules follow here.
LEVELS := $(filter-out henan_rx,$(LEVELS))

henan_rx_DIR := $(BUILD)/henan_rx
henan_rx_PERIOD := 9.765625
henan_rx_THREADS := 10
henan_rx_SDC ?= constraints/henan_rx/func.sdc
henan_rx_SHIFT_SDC ?= constraints/henan_rx/shift.sdc
# The partition's views are written by 'make ldpc_dec-views' alone. The
# top's stages hash them but do not remake them, so that a partition
# run in progress never restarts the top.
PARTITION_VIEWS ?= $(BUILD)/ldpc_dec/views
henan_rx_VIEWS := $(addprefix $(PARTITION_VIEWS)/,ldpc_dec.lef \
    $(foreach corner,slow typ fast,ldpc_dec_$(corner).lib ldpc_dec_$(corner).latency))
henan_rx_views_present = @for view in $(henan_rx_VIEWS); do \
    test -f $$view || { echo "$$view is missing: make ldpc_dec-views"; exit 1; }; done

# The partition is a black box at the top. Synthesis reads only its port
# list, cut from its RTL, so that its body and SRAMs are not elaborated.
henan_rx_PORTS := $(henan_rx_DIR)/synth/ldpc_dec_ports.sv
henan_rx_RTL ?= $(sort $(wildcard rtl/top/*.sv)) \
    rtl/lib/clock_gate.sv rtl/lib/clock_mux.sv rtl/lib/sync_bit.sv rtl/lib/reset_sync.sv \
    rtl/lib/sram_1p_512x64.sv

henan_rx_ENV = LEVEL=henan_rx LEVEL_SETTINGS=flow/levels/henan_rx.tcl FLOW_DIR=flow \
    CLOCK_PERIOD_NS=$(henan_rx_PERIOD) THREADS=$(henan_rx_THREADS) PARTITION_VIEWS=$(PARTITION_VIEWS)

# top_openroad(script, stage, input, more environment)
top_openroad = mkdir -p $(henan_rx_DIR)/$(2) && \
    $(henan_rx_ENV) STAGE_DIR=$(henan_rx_DIR)/$(2) INPUT=$(3) SDC_FILE=$(henan_rx_SDC) $(4) \
    $(OPENROAD) -no_init -no_splash -threads $(henan_rx_THREADS) -exit $(1) \
    2>&1 | tee $(henan_rx_DIR)/$(2)/openroad.log > /dev/null || \
    { tail -n 30 $(henan_rx_DIR)/$(2)/openroad.log; exit 1; }

# synthesis
$(henan_rx_PORTS): rtl/ldpc_dec/ldpc_dec.sv
	@mkdir -p $(dir $@)
	{ echo "// generated from $< by flow/levels/henan_rx.mk: ports only"; \
	  sed -n '/^module ldpc_dec/,/^);/p' $<; echo endmodule; } > $@
	grep -q '^);' $@

$(henan_rx_DIR)/synth/inputs.sha: $(henan_rx_PORTS) FORCE
	$(call stamp,$@,$(henan_rx_RTL) $(henan_rx_PORTS) flow/synth.tcl flow/abc_delay.script flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/synth/henan_rx.v: $(henan_rx_DIR)/synth/inputs.sha
	$(henan_rx_ENV) STAGE_DIR=$(henan_rx_DIR)/synth RTL_FILES="$(henan_rx_RTL) $(henan_rx_PORTS)" TMPDIR=/tmp \
	    $(YOSYS) -c flow/synth.tcl > $(henan_rx_DIR)/synth/yosys.log 2>&1 || \
	    { tail -n 30 $(henan_rx_DIR)/synth/yosys.log; exit 1; }
	$(henan_rx_ENV) STAGE_DIR=$(henan_rx_DIR)/synth tclsh flow/cell_count.tcl

# floorplan: partitions, SRAMs, rows, ports and scan flops
$(henan_rx_DIR)/floorplan/inputs.sha: $(henan_rx_DIR)/synth/henan_rx.v FORCE
	$(henan_rx_views_present)
	$(call stamp,$@,$< $(PARTITION_VIEWS)/ldpc_dec.lef $(PARTITION_VIEWS)/ldpc_dec_slow.lib \
	    flow/top_floorplan.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/floorplan/henan_rx.odb: $(henan_rx_DIR)/floorplan/inputs.sha
	$(call top_openroad,flow/top_floorplan.tcl,floorplan,$(henan_rx_DIR)/synth/henan_rx.v)

# power grid and taps
$(henan_rx_DIR)/pdn/inputs.sha: $(henan_rx_DIR)/floorplan/henan_rx.odb FORCE
	$(call stamp,$@,$< flow/top_pdn.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/pdn/henan_rx.odb: $(henan_rx_DIR)/pdn/inputs.sha
	$(call top_openroad,flow/top_pdn.tcl,pdn,$(henan_rx_DIR)/floorplan/henan_rx.odb)

# placement, scan chains, repair and global route
$(henan_rx_DIR)/place/inputs.sha: $(henan_rx_DIR)/pdn/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib \
	    flow/top_place.tcl flow/scan_order.tcl flow/synchronizer_pairs.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/place/henan_rx.odb: $(henan_rx_DIR)/place/inputs.sha
	$(call top_openroad,flow/top_place.tcl,place,$(henan_rx_DIR)/pdn/henan_rx.odb)

# small pictures of the placed and routed top for the run records;
# top_picture(def, png)
henan_rx_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
top_picture = $(PYTHON) -c 'import sys; sys.path.insert(0, "flow"); import picture; \
    picture.main(sys.argv[1], sys.argv[2], sys.argv[4:], sys.argv[3], 900)' \
    $(1) $(2) $(henan_rx_PLATFORM)/sg13g2.lyp \
    $(henan_rx_PLATFORM)/lef/sg13g2_tech.lef $(henan_rx_PLATFORM)/lef/sg13g2_stdcell.lef \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $(abspath $(PARTITION_VIEWS)/ldpc_dec.lef)

runs/henan_rx-place.png: $(henan_rx_DIR)/place/henan_rx.odb flow/picture.py
	$(call top_picture,$(henan_rx_DIR)/place/henan_rx.def,$@)

runs/henan_rx-route.png: $(henan_rx_DIR)/final/henan_rx.odb flow/picture.py
	$(call top_picture,$(henan_rx_DIR)/final/henan_rx.def,$@)

# clock tree, taps onto it at the macros' clock pins, setup repair
$(henan_rx_DIR)/cts/inputs.sha: $(henan_rx_DIR)/place/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) constraints/henan_rx/shift.sdc $(PARTITION_VIEWS)/ldpc_dec_slow.lib \
	    $(PARTITION_VIEWS)/ldpc_dec_fast.lib $(PARTITION_VIEWS)/ldpc_dec_slow.latency \
	    flow/top_cts.tcl flow/clock_tree.tcl flow/tree_steps.tcl flow/synchronizer_pairs.tcl flow/partition_latency.tcl flow/top_hold.tcl flow/top_corners.tcl flow/load.tcl flow/levels/henan_rx.tcl)

# Hold is repaired in sessions of its own with the fast corner loaded,
# once a mode: the clock tree stage keeps to the slow corner, where the
# taps are measured.
$(henan_rx_DIR)/cts/henan_rx.odb: $(henan_rx_DIR)/cts/inputs.sha
	$(call top_openroad,flow/top_cts.tcl,cts,$(henan_rx_DIR)/place/henan_rx.odb)
	mv $(henan_rx_DIR)/cts/henan_rx.odb $(henan_rx_DIR)/cts/tree.odb
	mv $(henan_rx_DIR)/cts/openroad.log $(henan_rx_DIR)/cts/tree.log
	$(call top_openroad,flow/top_hold.tcl,cts,$(henan_rx_DIR)/cts/tree.odb,OUTPUT=$(henan_rx_DIR)/cts/hold_func.odb)
	mv $(henan_rx_DIR)/cts/openroad.log $(henan_rx_DIR)/cts/hold_func.log
	$(call top_openroad,flow/top_hold.tcl,cts,$(henan_rx_DIR)/cts/hold_func.odb,\
	    OUTPUT=$(henan_rx_DIR)/cts/henan_rx.odb SDC_FILE=constraints/henan_rx/shift.sdc)
	mv $(henan_rx_DIR)/cts/openroad.log $(henan_rx_DIR)/cts/hold_shift.log

# diodes at the partitions, global and detailed route, antenna repair
$(henan_rx_DIR)/route/inputs.sha: $(henan_rx_DIR)/cts/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) flow/top_route.tcl flow/tree_steps.tcl flow/synchronizer_pairs.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/route/henan_rx.odb: $(henan_rx_DIR)/route/inputs.sha
	$(call top_openroad,flow/top_route.tcl,route,$(henan_rx_DIR)/cts/henan_rx.odb)

# ECO on the routed database: supply straps under the taps, scan port
# buffers, port register clocks, setup and hold on the extracted wires;
# then, on that round's routed database, setup and hold in shift mode
# (flow/top_eco_shift.tcl). Another round follows while either misses.
$(henan_rx_DIR)/eco/inputs.sha: $(henan_rx_DIR)/route/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib \
	    $(PARTITION_VIEWS)/ldpc_dec_slow.latency flow/partition_latency.tcl \
	    flow/extract.tcl flow/top_eco.tcl flow/top_eco_shift.tcl flow/top_corners.tcl flow/tree_steps.tcl flow/eco_steps.tcl flow/scan_order.tcl flow/synchronizer_pairs.tcl flow/routed.tcl \
	    flow/load.tcl flow/levels/henan_rx.tcl $(henan_rx_SHIFT_SDC))

$(henan_rx_DIR)/eco/henan_rx.odb: $(henan_rx_DIR)/eco/inputs.sha
	rm -f $@ $(henan_rx_DIR)/eco/summary_*.rpt
	for round in $$(seq $(ECO_ROUNDS)); do \
	    input=$@; \
	    test -f $$input || input=$(henan_rx_DIR)/route/henan_rx.odb; \
	    $(call top_openroad,flow/extract.tcl,eco,$$input,SPEF=$(henan_rx_DIR)/eco/routed.spef); \
	    mv $(henan_rx_DIR)/eco/openroad.log $(henan_rx_DIR)/eco/extract_$$round.log; \
	    if ! $(henan_rx_ENV) STAGE_DIR=$(henan_rx_DIR)/eco INPUT=$$input SDC_FILE=$(henan_rx_SDC) \
	        SPEF=$(henan_rx_DIR)/eco/routed.spef \
	        $(OPENROAD) -no_init -no_splash -threads $(henan_rx_THREADS) -exit flow/top_eco.tcl \
	        > $(henan_rx_DIR)/eco/openroad_$$round.log 2>&1; then \
	        tail -n 5 $(henan_rx_DIR)/eco/openroad_$$round.log; \
	        test $$round -gt 1 || exit 1; \
	        echo "ECO round $$round rejected; the stage keeps round $$((round - 1))"; \
	        break; \
	    fi; \
	    cp $(henan_rx_DIR)/eco/summary.rpt $(henan_rx_DIR)/eco/summary_$$round.rpt; \
	    if ! $(henan_rx_ENV) STAGE_DIR=$(henan_rx_DIR)/eco INPUT=$@ SHIFT_SDC_FILE=$(henan_rx_SHIFT_SDC) \
	        SPEF=$(henan_rx_DIR)/eco/eco.spef \
	        $(OPENROAD) -no_init -no_splash -threads $(henan_rx_THREADS) -exit flow/top_eco_shift.tcl \
	        > $(henan_rx_DIR)/eco/openroad_shift_$$round.log 2>&1; then \
	        tail -n 5 $(henan_rx_DIR)/eco/openroad_shift_$$round.log; \
	        echo "ECO shift round $$round rejected; the stage keeps the function-mode round"; \
	        break; \
	    fi; \
	    cp $(henan_rx_DIR)/eco/summary_shift.rpt $(henan_rx_DIR)/eco/summary_shift_$$round.rpt; \
	    grep -q '^misses 0$$' $(henan_rx_DIR)/eco/summary.rpt && \
	        grep -q '^misses 0$$' $(henan_rx_DIR)/eco/summary_shift.rpt && break; \
	done; true

# Shift-mode hold on the ECO's database, on a fresh extraction: a data pin
# that still misses gets a delay cell (flow/top_shift_hold.tcl). It extracts
# into its own folder, since the scaled SPEF copies are written beside the
# file read.
$(henan_rx_DIR)/shift_hold/inputs.sha: $(henan_rx_DIR)/eco/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SHIFT_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib \
	    flow/extract.tcl flow/top_shift_hold.tcl flow/top_eco_session.tcl flow/synchronizer_pairs.tcl flow/top_corners.tcl flow/tree_steps.tcl \
	    flow/eco_steps.tcl flow/routed.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/shift_hold/henan_rx.odb: $(henan_rx_DIR)/shift_hold/inputs.sha
	$(call top_openroad,flow/extract.tcl,shift_hold,$(henan_rx_DIR)/eco/henan_rx.odb,SPEF=$(henan_rx_DIR)/shift_hold/routed.spef)
	mv $(henan_rx_DIR)/shift_hold/openroad.log $(henan_rx_DIR)/shift_hold/extract.log
	$(call top_openroad,flow/top_shift_hold.tcl,shift_hold,$(henan_rx_DIR)/eco/henan_rx.odb,\
	    SPEF=$(henan_rx_DIR)/shift_hold/routed.spef SHIFT_SDC_FILE=$(henan_rx_SHIFT_SDC))

# Output-port hold against the partitions' flops, on a fresh extraction: a
# port on the core clock under their lateness gets a delay cell ahead of
# its buffer (flow/top_port_hold.tcl). It extracts into its own folder.
$(henan_rx_DIR)/port_hold/inputs.sha: $(henan_rx_DIR)/shift_hold/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib \
	    $(PARTITION_VIEWS)/ldpc_dec_slow.latency $(PARTITION_VIEWS)/ldpc_dec_fast.latency \
	    flow/extract.tcl flow/top_port_hold.tcl flow/top_eco_session.tcl flow/synchronizer_pairs.tcl flow/partition_latency.tcl \
	    flow/top_corners.tcl flow/tree_steps.tcl flow/eco_steps.tcl flow/routed.tcl flow/load.tcl \
	    flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/port_hold/henan_rx.odb: $(henan_rx_DIR)/port_hold/inputs.sha
	$(call top_openroad,flow/extract.tcl,port_hold,$(henan_rx_DIR)/shift_hold/henan_rx.odb,SPEF=$(henan_rx_DIR)/port_hold/routed.spef)
	mv $(henan_rx_DIR)/port_hold/openroad.log $(henan_rx_DIR)/port_hold/extract.log
	$(call top_openroad,flow/top_port_hold.tcl,port_hold,$(henan_rx_DIR)/shift_hold/henan_rx.odb,\
	    SPEF=$(henan_rx_DIR)/port_hold/routed.spef)

# Load repair on the ECO's database: a driver still over its capacitance
# limit gets a buffer beside it (flow/top_loads.tcl), on a fresh extraction
$(henan_rx_DIR)/loads/inputs.sha: $(henan_rx_DIR)/port_hold/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib \
	    flow/extract.tcl flow/top_loads.tcl flow/synchronizer_pairs.tcl flow/top_corners.tcl flow/tree_steps.tcl flow/eco_steps.tcl flow/routed.tcl flow/load.tcl \
	    flow/levels/henan_rx.tcl)

# It runs twice, the second time on the first's wires, so that the hold
# repair sees the new buffers' delays.
$(henan_rx_DIR)/loads/henan_rx.odb: $(henan_rx_DIR)/loads/inputs.sha
	rm -f $@ $(henan_rx_DIR)/loads/summary_*.rpt
	for pass in 1 2; do \
	    input=$@; \
	    test -f $$input || input=$(henan_rx_DIR)/port_hold/henan_rx.odb; \
	    $(call top_openroad,flow/extract.tcl,loads,$$input,SPEF=$(henan_rx_DIR)/loads/routed.spef); \
	    mv $(henan_rx_DIR)/loads/openroad.log $(henan_rx_DIR)/loads/extract_$$pass.log; \
	    $(call top_openroad,flow/top_loads.tcl,loads,$$input,SPEF=$(henan_rx_DIR)/loads/routed.spef); \
	    mv $(henan_rx_DIR)/loads/openroad.log $(henan_rx_DIR)/loads/openroad_$$pass.log; \
	    cp $(henan_rx_DIR)/loads/summary.rpt $(henan_rx_DIR)/loads/summary_$$pass.rpt; \
	done

# Diodes on the Metal2 of each gate that a partition output drives
# (flow/top_antenna.tcl). It extracts into its own folder, since the scaled
# SPEF copies are written beside the file read.
$(henan_rx_DIR)/antenna/inputs.sha: $(henan_rx_DIR)/loads/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib \
	    flow/extract.tcl flow/top_antenna.tcl flow/top_corners.tcl flow/tree_steps.tcl flow/eco_steps.tcl \
	    flow/routed.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/antenna/henan_rx.odb: $(henan_rx_DIR)/antenna/inputs.sha
	$(call top_openroad,flow/extract.tcl,antenna,$(henan_rx_DIR)/loads/henan_rx.odb,SPEF=$(henan_rx_DIR)/antenna/routed.spef)
	mv $(henan_rx_DIR)/antenna/openroad.log $(henan_rx_DIR)/antenna/extract.log
	$(call top_openroad,flow/top_antenna.tcl,antenna,$(henan_rx_DIR)/loads/henan_rx.odb,SPEF=$(henan_rx_DIR)/antenna/routed.spef)

# fill, final database, DEF, netlist and extracted timing
$(henan_rx_DIR)/final/inputs.sha: $(henan_rx_DIR)/antenna/henan_rx.odb FORCE
	$(call stamp,$@,$< $(henan_rx_SDC) $(PARTITION_VIEWS)/ldpc_dec_slow.lib $(PARTITION_VIEWS)/ldpc_dec_fast.lib \
	    flow/top_finish.tcl flow/top_corners.tcl flow/routed.tcl flow/load.tcl flow/levels/henan_rx.tcl)

$(henan_rx_DIR)/final/henan_rx.odb: $(henan_rx_DIR)/final/inputs.sha
	$(call top_openroad,flow/top_finish.tcl,final,$(henan_rx_DIR)/antenna/henan_rx.odb)

# GDS: the DEF streamed with the cells', SRAMs' and partitions' own GDS.
# The partition's GDS is the copy beside its views, so that a partition
# rebuild in progress never reaches into the top.
PARTITION_GDS ?= $(PARTITION_VIEWS)/ldpc_dec.gds
KLAYOUT ?= klayout
henan_rx_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
$(henan_rx_DIR)/final/henan_rx.gds: $(henan_rx_DIR)/final/henan_rx.odb $(PARTITION_GDS) flow/top_gds.py
	$(KLAYOUT) -b -r flow/top_gds.py -rd in_def=$(henan_rx_DIR)/final/henan_rx.def -rd out_gds=$@ \
	    -rd top=henan_rx -rd tech=$(henan_rx_PLATFORM)/sg13g2.lyt -rd layer_map=$(henan_rx_PLATFORM)/sg13g2.map \
	    -rd lefs="$(henan_rx_PLATFORM)/lef/sg13g2_tech.lef $(henan_rx_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	        $(henan_rx_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(abspath $(PARTITION_VIEWS)/ldpc_dec.lef)" \
	    -rd gds="$(henan_rx_KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	        $(henan_rx_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(abspath $(PARTITION_GDS))" \
	    > $(henan_rx_DIR)/final/gds.log 2>&1 || { tail -n 20 $(henan_rx_DIR)/final/gds.log; exit 1; }

.PHONY: henan_rx-synth henan_rx-floorplan henan_rx-pdn henan_rx-place henan_rx-cts henan_rx-route henan_rx-eco henan_rx-shift-hold henan_rx-port-hold henan_rx-loads henan_rx-antenna henan_rx-final henan_rx-gds henan_rx-picture
henan_rx-synth: $(henan_rx_DIR)/synth/henan_rx.v
henan_rx-floorplan: $(henan_rx_DIR)/floorplan/henan_rx.odb
henan_rx-pdn: $(henan_rx_DIR)/pdn/henan_rx.odb
henan_rx-place: $(henan_rx_DIR)/place/henan_rx.odb
henan_rx-cts: $(henan_rx_DIR)/cts/henan_rx.odb
henan_rx-route: $(henan_rx_DIR)/route/henan_rx.odb
henan_rx-eco: $(henan_rx_DIR)/eco/henan_rx.odb
henan_rx-shift-hold: $(henan_rx_DIR)/shift_hold/henan_rx.odb
henan_rx-port-hold: $(henan_rx_DIR)/port_hold/henan_rx.odb
henan_rx-loads: $(henan_rx_DIR)/loads/henan_rx.odb
henan_rx-antenna: $(henan_rx_DIR)/antenna/henan_rx.odb
henan_rx-final: $(henan_rx_DIR)/final/henan_rx.odb
henan_rx-gds: $(henan_rx_DIR)/final/henan_rx.gds
henan_rx-picture: runs/henan_rx-place.png

# Partition abstract: LEF, then one Liberty view per corner, each written
# in an OpenROAD run of its own with only that corner's libraries
ABSTRACT_STAGE ?= place
ldpc_dec_VIEWS := $(BUILD)/ldpc_dec/views
ldpc_dec_ABSTRACT_SOURCE := $(BUILD)/ldpc_dec/$(ABSTRACT_STAGE)/ldpc_dec.odb
ldpc_dec_VIEW_FILES := $(ldpc_dec_VIEWS)/ldpc_dec.lef \
    $(foreach corner,slow typ fast,$(ldpc_dec_VIEWS)/ldpc_dec_$(corner).lib)
$(foreach corner,slow typ fast,$(ldpc_dec_VIEWS)/ldpc_dec_$(corner).latency): $(ldpc_dec_VIEWS)/ldpc_dec_%.latency: \
    $(ldpc_dec_VIEWS)/ldpc_dec_%.lib

$(ldpc_dec_VIEWS)/ldpc_dec.lef: VIEW = lef
$(foreach corner,slow typ fast,$(eval $(ldpc_dec_VIEWS)/ldpc_dec_$(corner).lib: VIEW = $(corner)))
# The views are written from the partition's database as it stands: its
# hash is the only link, so that the top never rebuilds the partition.
$(ldpc_dec_VIEWS)/source.sha: FORCE
	@test -f $(ldpc_dec_ABSTRACT_SOURCE) || { echo "$(ldpc_dec_ABSTRACT_SOURCE) is not built"; exit 1; }
	$(call stamp,$@,$(ldpc_dec_ABSTRACT_SOURCE) flow/abstract.tcl flow/antenna_lef.tcl flow/routed.tcl \
	    constraints/ldpc_dec/func.sdc)

$(ldpc_dec_VIEW_FILES): $(ldpc_dec_VIEWS)/source.sha
	mkdir -p $(ldpc_dec_VIEWS)
	LEVEL_SETTINGS=flow/levels/ldpc_dec.tcl FLOW_DIR=flow THREADS=$(henan_rx_THREADS) \
	    STAGE_DIR=$(ldpc_dec_VIEWS) INPUT=$(ldpc_dec_ABSTRACT_SOURCE) ABSTRACT_STAGE=$(ABSTRACT_STAGE) VIEW=$(VIEW) \
	    SDC_FILE=constraints/ldpc_dec/func.sdc \
	    $(OPENROAD) -no_init -no_splash -threads $(henan_rx_THREADS) -exit flow/abstract.tcl \
	    2>&1 | tee $(ldpc_dec_VIEWS)/$(VIEW).log > /dev/null || \
	    { tail -n 30 $(ldpc_dec_VIEWS)/$(VIEW).log; exit 1; }

.PHONY: ldpc_dec-views
ldpc_dec-views: $(ldpc_dec_VIEW_FILES)

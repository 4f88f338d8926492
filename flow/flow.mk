# Stage rules for every level. A stage reruns when the content of its inputs
# changes: each stage has a stamp holding the hashes of its inputs, rewritten
# only when they differ, so fresh checkout dates don't count.

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: FORCE
FORCE:

# stamp(file, inputs)
define stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# openroad(script, log, environment)
openroad = mkdir -p $(dir $(2)) && $(3) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) \
    2>&1 | tee $(2) > /dev/null || { tail -n 30 $(2); exit 1; }

define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV := LEVEL=$(1) LEVEL_SETTINGS=flow/levels/$(1).tcl FLOW_DIR=flow \
    CLOCK_PERIOD_NS=$$($(1)_PERIOD) SDC_DIR=constraints/$(1) THREADS=$(THREADS)

# synthesis
$$($(1)_DIR)/synth/inputs.sha: FORCE
	$$(call stamp,$$@,$$($(1)_RTL) flow/synth.tcl flow/abc_delay.script flow/levels/$(1).tcl)

$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/synth/inputs.sha
	$$($(1)_ENV) STAGE_DIR=$$($(1)_DIR)/synth RTL_FILES="$$($(1)_RTL)" TMPDIR=/tmp \
	    $(YOSYS) -c flow/synth.tcl > $$($(1)_DIR)/synth/yosys.log 2>&1 || \
	    { tail -n 30 $$($(1)_DIR)/synth/yosys.log; exit 1; }
	$$($(1)_ENV) STAGE_DIR=$$($(1)_DIR)/synth tclsh flow/cell_count.tcl

# floorplan, scan flops and pins
$$($(1)_DIR)/floorplan/inputs.sha: $$($(1)_DIR)/synth/$(1).v FORCE
	$$(call stamp,$$@,$$< flow/floorplan.tcl flow/load.tcl flow/levels/$(1).tcl)

$$($(1)_DIR)/floorplan/$(1).odb: $$($(1)_DIR)/floorplan/inputs.sha
	$$(call openroad,flow/floorplan.tcl,$$($(1)_DIR)/floorplan/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/floorplan INPUT=$$($(1)_DIR)/synth/$(1).v)

# power grid
$$($(1)_DIR)/pdn/inputs.sha: $$($(1)_DIR)/floorplan/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/pdn.tcl flow/load.tcl flow/levels/$(1).tcl)

$$($(1)_DIR)/pdn/$(1).odb: $$($(1)_DIR)/pdn/inputs.sha
	$$(call openroad,flow/pdn.tcl,$$($(1)_DIR)/pdn/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/pdn INPUT=$$($(1)_DIR)/floorplan/$(1).odb)

# placement, scan chains and global route
$$($(1)_DIR)/place/inputs.sha: $$($(1)_DIR)/pdn/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/place.tcl flow/port_diodes.tcl flow/load.tcl flow/levels/$(1).tcl $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/place/$(1).odb: $$($(1)_DIR)/place/inputs.sha
	$$(call openroad,flow/place.tcl,$$($(1)_DIR)/place/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/place INPUT=$$($(1)_DIR)/pdn/$(1).odb)
	$(PYTHON) flow/picture.py $$($(1)_DIR)/place/$(1).def $$($(1)_DIR)/place/$(1).png \
	    $$$$(sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/levels/$(1).tcl)

# clock tree, with setup and hold repair at the slow and fast corners
$$($(1)_DIR)/cts/inputs.sha: $$($(1)_DIR)/place/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/cts.tcl flow/clock_tree.tcl flow/load.tcl flow/levels/$(1).tcl $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/cts/$(1).odb: $$($(1)_DIR)/cts/inputs.sha
	$$(call openroad,flow/cts.tcl,$$($(1)_DIR)/cts/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/cts INPUT=$$($(1)_DIR)/place/$(1).odb)

# global route, repairs on its parasitics and antenna diodes
$$($(1)_DIR)/groute/inputs.sha: $$($(1)_DIR)/cts/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/groute.tcl flow/port_diodes.tcl flow/load.tcl flow/levels/$(1).tcl $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/groute/$(1).odb: $$($(1)_DIR)/groute/inputs.sha
	$$(call openroad,flow/groute.tcl,$$($(1)_DIR)/groute/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/groute INPUT=$$($(1)_DIR)/cts/$(1).odb)

# detailed route
$$($(1)_DIR)/route/inputs.sha: $$($(1)_DIR)/groute/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/route.tcl flow/routed.tcl flow/load.tcl flow/levels/$(1).tcl $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/route/$(1).odb: $$($(1)_DIR)/route/inputs.sha
	$$(call openroad,flow/route.tcl,$$($(1)_DIR)/route/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/route INPUT=$$($(1)_DIR)/groute/$(1).odb)

# ECO: hold and setup repaired on the extracted wires of the routed
# database, and the changed nets routed again, in up to ECO_ROUNDS rounds
# while any path or pin misses. Each round extracts its input afresh. A
# later round whose detailed route is not clean is rejected (its database
# is kept as LEVEL_rejected.odb) and the stage keeps the round before it,
# whose misses its summary lists; a first round that fails stops the build.
ECO_ROUNDS ?= 3
$$($(1)_DIR)/eco/inputs.sha: $$($(1)_DIR)/route/$(1).odb FORCE
	$$(call stamp,$$@,$$< flow/extract.tcl flow/eco.tcl flow/eco_steps.tcl flow/routed.tcl flow/load.tcl flow/levels/$(1).tcl \
	    $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/eco/$(1).odb: $$($(1)_DIR)/eco/inputs.sha
	rm -f $$($(1)_DIR)/eco/$(1).odb $$($(1)_DIR)/eco/summary_*.rpt
	for round in $$$$(seq $$(ECO_ROUNDS)); do \
	    input=$$($(1)_DIR)/eco/$(1).odb; \
	    test -f $$$$input || input=$$($(1)_DIR)/route/$(1).odb; \
	    $$(call openroad,flow/extract.tcl,$$($(1)_DIR)/eco/extract_$$$$round.log,$$($(1)_ENV) \
	        STAGE_DIR=$$($(1)_DIR)/eco INPUT=$$$$input SPEF=$$($(1)_DIR)/eco/routed.spef); \
	    if ! $$($(1)_ENV) STAGE_DIR=$$($(1)_DIR)/eco INPUT=$$$$input SPEF=$$($(1)_DIR)/eco/routed.spef \
	        $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/eco.tcl \
	        > $$($(1)_DIR)/eco/openroad_$$$$round.log 2>&1; then \
	        tail -n 5 $$($(1)_DIR)/eco/openroad_$$$$round.log; \
	        test $$$$round -gt 1 || exit 1; \
	        echo "ECO round $$$$round rejected; the stage keeps round $$$$((round - 1))"; \
	        break; \
	    fi; \
	    cp $$($(1)_DIR)/eco/summary.rpt $$($(1)_DIR)/eco/summary_$$$$round.rpt; \
	    grep -q '^misses 0$$$$' $$($(1)_DIR)/eco/summary.rpt && break; \
	done; true

# Finishing reads the last routed database: the ECO stage's where the level
# has one.
$(1)_ROUTED ?= $$($(1)_DIR)/route/$(1).odb
$$($(1)_DIR)/final/inputs.sha: $$($(1)_ROUTED) FORCE
	$$(call stamp,$$@,$$< flow/finish.tcl flow/routed.tcl flow/load.tcl flow/levels/$(1).tcl $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/final/$(1).odb: $$($(1)_DIR)/final/inputs.sha
	$$(call openroad,flow/finish.tcl,$$($(1)_DIR)/final/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/final INPUT=$$($(1)_ROUTED))

# GDS from the final DEF, the kit's cells and the SRAMs' layouts
$$($(1)_DIR)/final/$(1).gds: $$($(1)_DIR)/final/$(1).odb flow/stream.py
	$(PYTHON) flow/stream.py $$($(1)_DIR)/final/$(1).def $$(@:.gds=.part.gds) $(1) $(PLATFORM_DIR)/sg13g2.lyt \
	    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $$(foreach master,$$(shell sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/levels/$(1).tcl), \
	        $(KIT_DIR)/sg13g2_sram/lef/$$(master).lef $(KIT_DIR)/sg13g2_sram/gds/$$(master).gds) \
	    > $$($(1)_DIR)/final/stream.log 2>&1 || { tail -n 20 $$($(1)_DIR)/final/stream.log; exit 1; }
	mv $$(@:.gds=.part.gds) $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-final
.PHONY: $(1)-check $(1)-check-reject
$(1)-synth: $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_DIR)/floorplan/$(1).odb
$(1)-pdn: $$($(1)_DIR)/pdn/$(1).odb
$(1)-place: $$($(1)_DIR)/place/$(1).odb
$(1)-cts: $$($(1)_DIR)/cts/$(1).odb
$(1)-groute: $$($(1)_DIR)/groute/$(1).odb
$(1)-route: $$($(1)_DIR)/route/$(1).odb
$(1)-eco: $$($(1)_DIR)/eco/$(1).odb
$(1)-final: $$($(1)_DIR)/final/$(1).gds

# floorplan and scan targets on the placed design
$(1)-check: $$($(1)_DIR)/place/$(1).odb
	$$($(1)_ENV) INPUT=$$< $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl \
	    | tee $$($(1)_DIR)/place/check_floorplan.rpt

# The check must reject each bad settings file in tests/cases, on the item
# that the file's first line names.
$(1)-check-reject: $$($(1)_DIR)/place/$(1).odb
	@cases="$$(wildcard tests/cases/check_floorplan/$(1)_*.tcl)"; \
	test -n "$$$$cases" || { echo "no bad cases for $(1)"; exit 1; }; \
	for case in $$$$cases; do \
	    item=$$$$(sed -n '1s/^# fails: //p' $$$$case); \
	    test -n "$$$$item" || { echo "$$$$case names no item"; exit 1; }; \
	    if $$($(1)_ENV) LEVEL_SETTINGS=$$$$case INPUT=$$< $(OPENROAD) -no_init -no_splash -exit \
	        flow/check_floorplan.tcl > $$($(1)_DIR)/place/reject.log 2>&1; then \
	        echo "$$$$case: accepted, should fail on $$$$item"; exit 1; fi; \
	    grep -q "^FAIL $$$$item" $$($(1)_DIR)/place/reject.log || \
	        { echo "$$$$case: failed, but not on $$$$item"; tail -n 5 $$($(1)_DIR)/place/reject.log; exit 1; }; \
	    echo "$$$$case: rejected on $$$$item"; \
	done
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

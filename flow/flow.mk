# Stage rules for every level. A stage reruns when the content of its inputs
# changes: each stage has a stamp holding the hashes of its inputs, rewritten
# only when they differ, so fresh checkout dates don't count.

OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= $(or $(PYTHON_EXE),python3)
THREADS ?= 8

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
	$$(call stamp,$$@,$$< flow/place.tcl flow/load.tcl flow/levels/$(1).tcl $$(wildcard constraints/$(1)/*.sdc))

$$($(1)_DIR)/place/$(1).odb: $$($(1)_DIR)/place/inputs.sha
	$$(call openroad,flow/place.tcl,$$($(1)_DIR)/place/openroad.log,$$($(1)_ENV) \
	    STAGE_DIR=$$($(1)_DIR)/place INPUT=$$($(1)_DIR)/pdn/$(1).odb)
	$(PYTHON) flow/picture.py $$($(1)_DIR)/place/$(1).def $$($(1)_DIR)/place/$(1).png \
	    $$$$(sed -n 's/^set macro_masters {\(.*\)}/\1/p' flow/levels/$(1).tcl)

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-check $(1)-check-reject
$(1)-synth: $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_DIR)/floorplan/$(1).odb
$(1)-pdn: $$($(1)_DIR)/pdn/$(1).odb
$(1)-place: $$($(1)_DIR)/place/$(1).odb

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

# Hand-off views for chip integration, one folder a level under HANDOFF

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := ldpc_dec henan_rx
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift mbist
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_JOBS ?= 4
STA ?= sta

# handoff_openroad(level, view, constraints, more environment): one
# OpenROAD run of flow/handoff_views.tcl, logged under the level's work
# folder
handoff_openroad = mkdir -p $(HANDOFF)/$(1)/work && \
    LEVEL=$(1) LEVEL_SETTINGS=flow/levels/$(1).tcl FLOW_DIR=flow THREADS=$(HANDOFF_THREADS) \
    STAGE_DIR=$(HANDOFF)/$(1)/work INPUT=$($(1)_FINAL_DIR)/$(1).odb ABSTRACT_STAGE=final \
    VIEW=$(2) SDC_FILE=$(3) VIEWS=$(HANDOFF)/$(1) PARTITION_VIEWS=$(HANDOFF)/$($(1)_HANDOFF_PARTITION) $(4) \
    $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl \
    > $(HANDOFF)/$(1)/work/$(2).log 2>&1 || { tail -n 30 $(HANDOFF)/$(1)/work/$(2).log; exit 1; }

define handoff_rules
$(1)_FINAL_DIR ?= $(BUILD)/$(1)/final
$(1)_HANDOFF := $(HANDOFF)/$(1)
$(1)_HANDOFF_PARTITION := $(shell sed -n 's/^set partition \(.*\)/\1/p' flow/levels/$(1).tcl)
$(1)_HANDOFF_FILES := $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner).latency) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The views follow the final database as it stands, so that a hand-off
# never rebuilds a level. Its hashes and the scripts' are the only link.
$$($(1)_HANDOFF)/source.sha: FORCE
	@for file in $$(addprefix $$($(1)_FINAL_DIR)/$(1),.odb .gds .v); do \
	    test -f $$$$file || { echo "$$$$file is not built"; exit 1; }; done
	$$(call stamp,$$@,$$(addprefix $$($(1)_FINAL_DIR)/$(1),.odb .gds .v) flow/handoff_views.tcl \
	    flow/abstract.tcl flow/antenna_lef.tcl flow/routed.tcl flow/load.tcl flow/levels/$(1).tcl \
	    $(wildcard constraints/$(1)/*.sdc))

# GDS and netlist as finishing wrote them with the database
$$($(1)_HANDOFF)/$(1).gds $$($(1)_HANDOFF)/$(1).v: $$($(1)_HANDOFF)/source.sha
	cp $$($(1)_FINAL_DIR)/$$(notdir $$@) $$@

# A level's LEF sums the gate areas behind its partitions' pins from their
# hand-off LEF.
$$($(1)_HANDOFF)/$(1).lef: $$($(1)_HANDOFF)/source.sha \
    $$(if $$($(1)_HANDOFF_PARTITION),$(HANDOFF)/$$($(1)_HANDOFF_PARTITION)/$$($(1)_HANDOFF_PARTITION).lef)
	$$(call handoff_openroad,$(1),lef,constraints/$(1)/func.sdc)
	mv $$($(1)_HANDOFF)/work/$(1).lef $$@

# One run a corner with only that corner's libraries: the Liberty view in
# function mode, written from the constraints without their driving cells
# (the clock port's among them), the registers' clock latencies, and the
# corner's SPEF that the view was timed with
$$($(1)_HANDOFF)/$(1)_%.lib $$($(1)_HANDOFF)/$(1)_%.latency $$($(1)_HANDOFF)/$(1)_%.spef: \
    $$($(1)_HANDOFF)/source.sha $$(if $$($(1)_HANDOFF_PARTITION),$(HANDOFF)/$$($(1)_HANDOFF_PARTITION)/$$($(1)_HANDOFF_PARTITION)_%.lib)
	$$(call handoff_openroad,$(1),$$*,constraints/$(1)/func.sdc)
	mv $$($(1)_HANDOFF)/work/$(1)_$$*.lib $$($(1)_HANDOFF)/work/$(1)_$$*.latency $$($(1)_HANDOFF)/
	mv $$($(1)_HANDOFF)/work/$$*_$$*.spef $$($(1)_HANDOFF)/$(1)_$$*.spef

# each mode's constraints with every value resolved
$$($(1)_HANDOFF)/$(1)_%.sdc: $$($(1)_HANDOFF)/source.sha \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)
	$$(call handoff_openroad,$(1),$$*,constraints/$(1)/$$*.sdc,OUTPUT=$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff handoff-check handoff-check-reject
handoff: $(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FILES))

# Each view read back in a fresh session, with a result file of its own
# under HANDOFF/check
handoff_check = $(PYTHON) flow/handoff_check.py --openroad $(OPENROAD) --sta $(STA) --jobs $(HANDOFF_JOBS)

handoff-check:
	$(handoff_check) --views $(HANDOFF) --work $(HANDOFF)/check $(HANDOFF_LEVELS)

# The check must fail on a broken view: the partition's views with the
# committed function-mode SDC in place of the resolved one, since that file
# needs sign-off's own Tcl to be read.
HANDOFF_REJECT := $(HANDOFF)/reject
handoff-check-reject:
	rm -rf $(HANDOFF_REJECT)
	mkdir -p $(HANDOFF_REJECT)/views/ldpc_dec
	ln -s $(abspath $(ldpc_dec_HANDOFF_FILES)) $(HANDOFF_REJECT)/views/ldpc_dec/
	rm $(HANDOFF_REJECT)/views/ldpc_dec/ldpc_dec_func.sdc
	cp constraints/ldpc_dec/func.sdc $(HANDOFF_REJECT)/views/ldpc_dec/ldpc_dec_func.sdc
	@if $(handoff_check) --views $(HANDOFF_REJECT)/views --work $(HANDOFF_REJECT)/check ldpc_dec \
	    > $(HANDOFF_REJECT)/check.log 2>&1; then status=0; else status=$$?; fi; \
	verdict="$$(tail -n 1 $(HANDOFF_REJECT)/check.log)"; \
	echo "handoff-check-reject: $$verdict"; \
	if [ $$status -ne 1 ] || ! grep -q 'HANDOFF CHECK FAIL: .*ldpc_dec_func.sdc' <<< "$$verdict"; then \
	    echo "handoff-check-reject: expected a failure of ldpc_dec_func.sdc, got exit $$status"; exit 1; fi; \
	echo "handoff-check-reject: rejected as expected"

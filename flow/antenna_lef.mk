# Bad case of the antenna figures in the abstract LEF: a partition whose
# LEF has none must stop the LEF view

ANTENNA_LEF_REJECT ?= $(BUILD)/antenna_lef_reject
ANTENNA_LEF_CASE := tests/cases/antenna_lef

.PHONY: antenna-lef-reject
antenna-lef-reject:
	rm -rf $(ANTENNA_LEF_REJECT)
	mkdir -p $(ANTENNA_LEF_REJECT)
	OUTPUT=$(ANTENNA_LEF_REJECT)/antenna_case.odb \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit $(ANTENNA_LEF_CASE)/load_case.tcl \
	    > $(ANTENNA_LEF_REJECT)/load.log 2>&1 || { tail -n 20 $(ANTENNA_LEF_REJECT)/load.log; exit 1; }
	@if LEVEL_SETTINGS=$(ANTENNA_LEF_CASE)/settings.tcl FLOW_DIR=flow THREADS=1 \
	    STAGE_DIR=$(ANTENNA_LEF_REJECT) INPUT=$(ANTENNA_LEF_REJECT)/antenna_case.odb VIEW=lef \
	    PARTITION_VIEWS=$(ANTENNA_LEF_CASE) \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/abstract.tcl \
	    > $(ANTENNA_LEF_REJECT)/lef.log 2>&1; then status=0; else status=$$?; fi; \
	grep 'antenna figures' $(ANTENNA_LEF_REJECT)/lef.log || true; \
	if [ $$status -eq 0 ] || ! grep -q 'u_fake/A (antenna_fake) has no antenna area' $(ANTENNA_LEF_REJECT)/lef.log; then \
	    echo "antenna-lef-reject: expected the LEF view to stop on u_fake/A, got exit $$status"; exit 1; fi; \
	echo "antenna-lef-reject: rejected as expected"

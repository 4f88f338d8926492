# The kit's DRC decks, main and extra rules, in windows around every macro
# outline of each level's GDS. Sign-off's DRC takes the kit's SRAMs as black
# boxes and does not judge one macro's shapes against another's. At the top
# the partitions count as macros, so their SRAMs are judged in the
# partition's own run.
.PHONY: check-macro-edges-drc check-macro-edges-drc-partition check-macro-edges-drc-top check-macro-edges-drc-reject
checks: check-macro-edges-drc
checks-reject: check-macro-edges-drc-reject

MACRO_EDGES_MP ?= 4

check-macro-edges-drc: check-macro-edges-drc-partition check-macro-edges-drc-top

check-macro-edges-drc-partition:
	$(PYTHON) checks/macro_edges_drc --gds $(BUILD)/ldpc_dec/final/ldpc_dec.gds --topcell ldpc_dec \
	    --macro 'RM_IHPSG13_*' --mp $(MACRO_EDGES_MP) --work $(CHECKS_DIR)/macro_edges_drc/ldpc_dec

check-macro-edges-drc-top:
	$(PYTHON) checks/macro_edges_drc --gds $(BUILD)/henan_rx/final/henan_rx.gds --topcell henan_rx \
	    --macro ldpc_dec --macro 'RM_IHPSG13_*' --mp $(MACRO_EDGES_MP) --work $(CHECKS_DIR)/macro_edges_drc/henan_rx

# bad input: two of the partition's SRAMs back to back with no gap
check-macro-edges-drc-reject:
	@mkdir -p $(CHECKS_DIR)/macro_edges_drc-reject
	$(PYTHON) $(CHECK_CASES)/macro_edges_pair.py $(CHECKS_DIR)/macro_edges_drc-reject/pair.gds 0
	$(call expect_miss,macro-edges-drc-reject,MACRO EDGES DRC FAIL: pair: 1038 markers of 2 rules,\
	    $(PYTHON) checks/macro_edges_drc --gds $(CHECKS_DIR)/macro_edges_drc-reject/pair.gds --topcell pair \
	    --macro 'RM_IHPSG13_*' --mp $(MACRO_EDGES_MP) --work $(CHECKS_DIR)/macro_edges_drc-reject)

# The kit's DRC decks, main and extra rules, in windows around every macro
# outline of each level's GDS. Sign-off's DRC takes the kit's SRAMs as black
# boxes and does not judge one macro's shapes against another's. At the top
# the partitions count as macros, so their SRAMs are judged in the
# partition's own run.
.PHONY: check-macro-edges-drc check-macro-edges-drc-partition check-macro-edges-drc-top check-macro-edges-drc-reject
checks: check-macro-edges-drc check-kit-tables
checks-reject: check-macro-edges-drc-reject check-kit-tables-reject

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

# The kit's NWell and Metal2-to-Metal5 tables over each level's whole GDS,
# the SRAMs' and, at the top, the partition copies' insides included,
# hierarchically: every marker is a fault.
.PHONY: check-kit-tables check-kit-tables-partition check-kit-tables-top check-kit-tables-reject
KIT_TABLES = --table nwell --table metaln

check-kit-tables: check-kit-tables-partition check-kit-tables-top

check-kit-tables-partition:
	$(PYTHON) checks/macro_edges_drc --whole --gds $(BUILD)/ldpc_dec/final/ldpc_dec.gds --topcell ldpc_dec \
	    $(KIT_TABLES) --mp 2 --work $(CHECKS_DIR)/kit_tables/ldpc_dec

check-kit-tables-top:
	$(PYTHON) checks/macro_edges_drc --whole --gds $(BUILD)/henan_rx/final/henan_rx.gds --topcell henan_rx \
	    $(KIT_TABLES) --mp 2 --work $(CHECKS_DIR)/kit_tables/henan_rx

# bad input: the same two SRAMs back to back
check-kit-tables-reject:
	@mkdir -p $(CHECKS_DIR)/kit_tables-reject
	$(PYTHON) $(CHECK_CASES)/macro_edges_pair.py $(CHECKS_DIR)/kit_tables-reject/pair.gds 0
	$(call expect_miss,kit-tables-reject,KIT TABLES DRC FAIL: pair: 25 markers of 2 rules,\
	    $(PYTHON) checks/macro_edges_drc --whole --gds $(CHECKS_DIR)/kit_tables-reject/pair.gds --topcell pair \
	    $(KIT_TABLES) --mp 2 --work $(CHECKS_DIR)/kit_tables-reject)

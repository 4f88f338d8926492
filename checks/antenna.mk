# Antenna rules on each level's GDS with a stricter copy of the kit's deck.
# Sign-off's antenna check and the kit's own deck pass diodes that only a
# higher metal joins to the gate.
.PHONY: check-antenna-strict check-antenna-strict-partition check-antenna-strict-top check-antenna-strict-reject
checks: check-antenna-strict
checks-reject: check-antenna-strict-reject

check-antenna-strict: check-antenna-strict-partition check-antenna-strict-top

check-antenna-strict-partition:
	checks/antenna_strict --gds $(BUILD)/ldpc_dec/final/ldpc_dec.gds --topcell ldpc_dec \
	    --work $(CHECKS_DIR)/antenna_strict

check-antenna-strict-top:
	checks/antenna_strict --gds $(BUILD)/henan_rx/final/henan_rx.gds --topcell henan_rx \
	    --work $(CHECKS_DIR)/antenna_strict

check-antenna-strict-reject:
	$(call expect_miss,antenna-strict-reject,ANTENNA STRICT FAIL,\
	    checks/antenna_strict --report $(CHECK_CASES)/antenna_strict_over.lyrdb)

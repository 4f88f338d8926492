# The top bench on a build with two search lanes. Sign-off builds the top with
# its default of three, and the bench may not set parameters, so the check
# builds from a copy of the top's file.
LANES_THREADS ?= 4

.PHONY: check-lanes check-lanes-reject
checks: check-lanes
checks-reject: check-lanes-reject

check-lanes:
	BUILD=$(BUILD) checks/lanes --lanes 2 --jobs $(LANES_THREADS) --work $(CHECKS_DIR)/lanes

# A search that never holds its input loses jobs
check-lanes-reject:
	$(call expect_miss,lanes-reject,LANES FAIL: LANES = 2: test=mbist_abort,\
	    BUILD=$(BUILD) checks/lanes --lanes 2 --runs mbist_abort --patch $(CHECK_CASES)/lanes_no_hold.patch \
	    --jobs $(LANES_THREADS) --work $(CHECKS_DIR)/lanes-reject)

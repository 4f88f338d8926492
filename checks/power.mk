# standard-cell power of the idle, one-satellite and full-load workloads
POWER_FIGURES_DIR := $(CHECKS_DIR)/power_figures
POWER_FIGURES_THREADS ?= 4

checks: check-power-figures
checks-reject: check-power-figures-reject

.PHONY: check-power-figures check-power-figures-partition check-power-figures-top check-power-figures-reject
check-power-figures: check-power-figures-partition check-power-figures-top
	checks/power_figures --runs $(POWER_FIGURES_DIR) --save $(POWER_FIGURES_DIR)/figures.json

# Each window is sign-off's own power check with its [vars] set. A failed
# run is judged by the script, which finds no passed power check in it.
check-power-figures-partition:
	$(SIGNOFF) run signoff/ldpc_dec.toml --only power -D power_test=idle -D power_window=idle \
	    --out $(POWER_FIGURES_DIR)/ldpc_dec-idle -j $(POWER_FIGURES_THREADS) || true
	$(SIGNOFF) run signoff/ldpc_dec.toml --only power -D power_window=busy \
	    --out $(POWER_FIGURES_DIR)/ldpc_dec-busy -j $(POWER_FIGURES_THREADS) || true

check-power-figures-top: check-power-figures-partition
	$(SIGNOFF) run signoff/henan_rx.toml --only power -D power_test=idle -D power_window=idle \
	    --out $(POWER_FIGURES_DIR)/henan_rx-idle -j $(POWER_FIGURES_THREADS) || true
	$(SIGNOFF) run signoff/henan_rx.toml --only power -D power_test=one_satellite -D power_window=one_satellite \
	    --out $(POWER_FIGURES_DIR)/henan_rx-one_satellite -j $(POWER_FIGURES_THREADS) || true
	$(SIGNOFF) run signoff/henan_rx.toml --only power \
	    --out $(POWER_FIGURES_DIR)/henan_rx-full_load -j $(POWER_FIGURES_THREADS) || true

check-power-figures-reject:
	$(call expect_miss,power-figures-reject,POWER FIGURES FAIL: idle over the bar,\
	    checks/power_figures --figures $(CHECK_CASES)/power_figures_idle_over.json)

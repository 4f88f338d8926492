# Timing exceptions of both levels and every mode, with the endpoints each
# one covers, for the integration notes. Neither target rebuilds a level.

STA ?= sta
EXCEPTIONS_LEVELS ?= ldpc_dec henan_rx
EXCEPTIONS_MODES ?= func shift mbist
EXCEPTIONS_DIR ?= $(BUILD)/reports
ldpc_dec_EXCEPTIONS_NETLIST ?= $(BUILD)/ldpc_dec/final/ldpc_dec.v
henan_rx_EXCEPTIONS_NETLIST ?= $(BUILD)/henan_rx/final/henan_rx.v
EXCEPTIONS_PARTITION_LIB ?= $(BUILD)/ldpc_dec/views/ldpc_dec_slow.lib

.PHONY: exceptions exceptions-reject

# exceptions_mode(level, mode, sdc, report)
exceptions_mode = LEVEL=$(1) MODE=$(2) SDC=$(3) REPORT=$(4) NETLIST=$($(1)_EXCEPTIONS_NETLIST) \
    PARTITION_LIB=$(if $(filter henan_rx,$(1)),$(EXCEPTIONS_PARTITION_LIB)) \
    $(STA) -no_init -no_splash -threads 1 -exit flow/exceptions.tcl

# Sign-off's excepted endpoints are the sum over modes of the path
# exceptions' counts, so each report ends with that sum.
exceptions: $(addprefix exceptions-,$(EXCEPTIONS_LEVELS))

# one level, every mode (a pattern rule, so it cannot be .PHONY)
exceptions-%: FORCE
	mkdir -p $(EXCEPTIONS_DIR)/exceptions
	for mode in $(EXCEPTIONS_MODES); do \
	    $(call exceptions_mode,$*,$$mode,constraints/$*/$$mode.sdc,$(EXCEPTIONS_DIR)/exceptions/$*-$$mode.rpt) \
	        > $(EXCEPTIONS_DIR)/exceptions/$*-$$mode.log 2>&1 || \
	        { tail -n 5 $(EXCEPTIONS_DIR)/exceptions/$*-$$mode.log; exit 2; }; \
	done
	cat $(foreach mode,$(EXCEPTIONS_MODES),$(EXCEPTIONS_DIR)/exceptions/$*-$(mode).rpt) \
	    > $(EXCEPTIONS_DIR)/$*-exceptions.rpt
	awk -F '\t' -v level=$* ' \
	    $$1 == "summary" { \
	        if (NF != 7 || $$6 !~ /^[0-9]+$$/) { print "unparsed: " $$0; bad = 1; exit 2 } \
	        lines[$$4] = 1; \
	        if ($$3 == "path") { endpoints += $$6 } \
	    } \
	    END { \
	        if (bad) { exit 2 } \
	        if (length(lines) == 0) { print "no summary line"; exit 2 } \
	        printf "total %s: %d exception lines, %d endpoints under path exceptions over all modes\n", \
	            level, length(lines), endpoints \
	    }' $(EXCEPTIONS_DIR)/$*-exceptions.rpt | tee -a $(EXCEPTIONS_DIR)/$*-exceptions.rpt

# an SDC whose one added bound matches no path must stop the report
exceptions-reject:
	mkdir -p $(EXCEPTIONS_DIR)/exceptions
	status=0; \
	$(call exceptions_mode,ldpc_dec,func,tests/cases/exceptions/ldpc_dec-unmatched.sdc,$(EXCEPTIONS_DIR)/exceptions/reject.rpt) \
	    > $(EXCEPTIONS_DIR)/exceptions/reject.log 2>&1 || status=$$?; \
	tail -n 2 $(EXCEPTIONS_DIR)/exceptions/reject.log; \
	if [ $$status -eq 1 ] && grep -q 'covers no endpoint' $(EXCEPTIONS_DIR)/exceptions/reject.log; then \
	    echo "exceptions-reject: rejected as expected"; \
	else \
	    echo "exceptions-reject: status $$status, expected 1"; exit 1; \
	fi

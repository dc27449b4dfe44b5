# Scan chain hops of a layout, classed by the clock structure their flops share:
# make LEVEL=... scan-hops [HOPS_FLOW_DIR=folder] [HOPS_OUT=folder]

HOPS_FLOW_DIR      ?= $(FLOW_DIR)
HOPS_OUT           ?= $(BUILD)/hops
HOPS_TIMING_STAGE  ?= 8_1_scan_order
HOPS_BUFFER_STAGES ?= 9_repair 10_global_route 12_eco
HOPS_TRACES        := $(foreach stage,$(HOPS_TIMING_STAGE) $(HOPS_BUFFER_STAGES),$(HOPS_OUT)/$(stage).trace.tsv)

# One session a database, rerun every time; the databases are read where they lie and never
# built from here. The timing stage also writes its min paths.
$(HOPS_OUT)/%.trace.tsv: FORCE
	@mkdir -p $(HOPS_OUT)
	@rm -f $@
	@echo "hops: $*"
	@start=$$(date +%s); \
	HOPS_FLOW_DIR=$(HOPS_FLOW_DIR) HOPS_STAGE=$* HOPS_OUT=$(HOPS_OUT) \
	HOPS_TIMING=$(if $(filter $*,$(HOPS_TIMING_STAGE)),1,0) \
	  $(PNR) flow/scan_hops.tcl > $(HOPS_OUT)/$*.log 2>&1; status=$$?; \
	echo "hops: $* took $$(( $$(date +%s) - start )) s, status $$status"; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(HOPS_OUT)/$*.log | grep -q '^Hops: $*,'; then \
	  grep -E '^(Error|\[ERROR)' $(HOPS_OUT)/$*.log | head -n 5 | grep . || tail -n 10 $(HOPS_OUT)/$*.log; \
	  rm -f $@; exit 1; fi

.PHONY: scan-hops
scan-hops: $(HOPS_TRACES)
	@$(PYTHON) scripts/scan_hops.py --dir $(HOPS_OUT) --chains $(HOPS_FLOW_DIR)/scan_chains.txt \
	  --timing-stage $(HOPS_TIMING_STAGE) --buffer-stages $(HOPS_BUFFER_STAGES) \
	  --scan-in-pin $(SCAN_IN_PIN) --scan-out-pin $(SCAN_OUT_PIN) --hold-margin $(HOLD_MARGIN) \
	  --title "$(LEVEL), $(HOPS_FLOW_DIR)" $(if $(wildcard $(HOPS_FLOW_DIR)/final.def),--def $(HOPS_FLOW_DIR)/final.def)
	@cat $(HOPS_OUT)/summary.txt

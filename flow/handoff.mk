# Timing views, abstract and hand-off package of the routed block

# Timing views of the routed block, one session a corner, because with several
# corners loaded every view gets the slow clock-to-output. The slow session also
# writes the abstract.
VIEW_DIR          := $(FLOW_DIR)/views
VIEW_CORNERS      := slow typical fast
VIEW_LIBS_slow     = $(LIB_SLOW)
VIEW_LIBS_typical  = $(LIB_TYP)
VIEW_LIBS_fast     = $(LIB_FAST)
VIEW_FILES        := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) $(VIEW_DIR)/$(DESIGN).lef
VIEW_INPUTS       := $(FLOW_DIR)/13_finish.odb $(FLOW_DIR)/final.spef flow/views.tcl flow/corners.tcl flow/load.tcl \
  $(FLOW_SDC) $(VIEW_SDC)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_INPUTS)
	@test -n "$(VIEW_LIBS_$*)" || { echo "flow: no libraries for the corner $*"; exit 1; }
	@mkdir -p $(VIEW_DIR)
	@echo "flow: view $*"
	@start=$$(date +%s); \
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_KIT=$(KIT) VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$@ \
	VIEW_LEF=$(if $(filter slow,$*),$(VIEW_DIR)/$(DESIGN).lef) \
	  $(PNR) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1; status=$$?; \
	echo "flow: view $* took $$(( $$(date +%s) - start )) s, status $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(VIEW_DIR)/$*.log; rm -f $@; fi; \
	exit $$status

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_slow.lib
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the slow view"; exit 1)

# Hand-off to the top: layout, abstract, views, netlist, parasitics, both
# modes' constraints with the files they source, and the slice report
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SDC := $(SDC_FUNC) $(SDC_SHIFT) constraints/$(KIT).sdc constraints/eg_cluster.sdc \
  constraints/func.sdc constraints/shift.sdc

.PHONY: views handoff
views: $(VIEW_FILES)

handoff: $(VIEW_FILES) $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef
	@$(MAKE) --no-print-directory KIT=$(KIT) THREADS=$(THREADS) CHECK_STAGE=final slice-report > /dev/null \
	  || { echo "handoff: the slice report failed"; exit 1; }
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/constraints
	@cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	@cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	@cp $(FLOW_DIR)/final.spef $(HANDOFF_DIR)/$(DESIGN).spef
	@cp $(VIEW_FILES) $(HANDOFF_DIR)
	@cp $(HANDOFF_SDC) $(HANDOFF_DIR)/constraints
	@cp $(BUILD)/checks/final/slice_report.txt $(HANDOFF_DIR)
	@cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: $(HANDOFF_DIR)"; cat $(HANDOFF_DIR)/SHA256SUMS

# Equivalence of a netlist against the RTL with eqcheck
#
#   make KIT=asap7 eqcheck-synth                       synthesized netlist
#   make KIT=asap7 eqcheck EQ_NETLIST=path [EQ_NAME=n]  any later netlist, scan stitched

EQ_BUDGET_S ?= 3600
EQ_NAME     ?= layout
EQ_NETLIST  ?=
EQ_CLOCKS   := clk pclk
EQ_HOLD     := scan_en scan_mode
EQ_SCAN_OUT := scan_out
EQ_LIBS     ?= $(LIB_SLOW)

# Reference from the RTL, with and without the scan outputs

EQ_REF_DIR := $(BUILD)/eqcheck/reference

$(EQ_REF_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ tools/eqcheck.mk $(RTL_FILES) $(SYNTH_LIBS)

$(EQ_REF_DIR)/ref.v: $(EQ_REF_DIR)/inputs.stamp
	@mkdir -p $(EQ_REF_DIR)
	@echo "eqcheck: reference $@"
	@$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --all-boxes \
	  --findings $(EQ_REF_DIR)/ref.findings -o $@ $(RTL_FILES) > $(EQ_REF_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQ_REF_DIR)/ref.log; rm -f $@; exit 1; }

$(EQ_REF_DIR)/ref_noscan.v: $(EQ_REF_DIR)/inputs.stamp
	@mkdir -p $(EQ_REF_DIR)
	@echo "eqcheck: reference $@"
	@$(SYNTH) ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --all-boxes \
	  --remove-port $(EQ_SCAN_OUT) --findings $(EQ_REF_DIR)/ref_noscan.findings -o $@ $(RTL_FILES) \
	  > $(EQ_REF_DIR)/ref_noscan.log 2>&1 || { tail -n 20 $(EQ_REF_DIR)/ref_noscan.log; rm -f $@; exit 1; }

# One check: $(1) working folder, $(2) reference, $(3) netlist.
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the
# resolved folder with every input copied one folder below.
define eq_run
	@rm -rf $(1) && mkdir -p $(1)/in
	@cp $(2) $(2).boxes $(1)/in/
	@cp $(3) $(1)/in/net.v
	@if [ -d $(SYNTH_DIR)/stages ]; then cp -r $(SYNTH_DIR)/stages $(1)/in/stages; fi
	@{ echo "input_paths:"; \
	   echo "  - ['in/$(notdir $(2))', 'in/$(notdir $(2)).boxes']"; \
	   echo "  - ['in/net.v', 'in/$(notdir $(2)).boxes']"; \
	   echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	   echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma)$(space),$(EQ_CLOCKS))]"; \
	   echo "control_rule: off"; \
	   echo "constants: {$(subst :,: ,$(subst $(space),$(comma)$(space),$(foreach port,$(EQ_HOLD),$(port):0)))}"; \
	   echo "hints: ['in/stages']"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	@echo "eqcheck: $(3)"
	@cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	tail -n 5 eqcheck.out; echo "eqcheck: exit $$status"; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: eqcheck-synth eqcheck
eqcheck-synth: $(SYNTH_NETLIST) $(EQ_REF_DIR)/ref.v
	$(call eq_run,$(BUILD)/eqcheck/synth,$(EQ_REF_DIR)/ref.v,$(SYNTH_NETLIST))

eqcheck: $(EQ_REF_DIR)/ref_noscan.v
	@test -n "$(EQ_NETLIST)" -a -f "$(EQ_NETLIST)" || { echo "eqcheck: give EQ_NETLIST=path"; exit 1; }
	@mkdir -p $(BUILD)/eqcheck
	@$(PYTHON) tools/drop_ports.py --top $(SYNTH_TOP) --port $(EQ_SCAN_OUT) \
	  -o $(BUILD)/eqcheck/$(EQ_NAME).noscan.v $(EQ_NETLIST)
	$(call eq_run,$(BUILD)/eqcheck/$(EQ_NAME),$(EQ_REF_DIR)/ref_noscan.v,$(BUILD)/eqcheck/$(EQ_NAME).noscan.v)

# The names that the rest of the project uses
.PHONY: equiv-synth equiv
equiv-synth: eqcheck-synth
equiv: eqcheck

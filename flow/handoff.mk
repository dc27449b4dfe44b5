# Parasitics, timing views, abstract and hand-off package of the routed block

VIEW_DIR     := $(FLOW_DIR)/views
VIEW_CORNERS := slow typical fast
# the kit's and sign-off's names of these corners
KIT_CORNERS_asap7 := slow:SS typical:TT fast:FF
KIT_CORNERS_ihp   := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C

# Extraction and the timing sessions that must give sign-off's figures run in
# OpenROAD, as sign-off does. It reads the final DEF, because the layout
# tool's databases are of a newer schema.
OPENROAD     ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# Parasitics per corner, as sign-off extracts them: OpenRCX with the kit's cut
# resistances, slow with max RC, fast with min RC. ASAP7 has one rule set, and
# IHP's corners scale the nominal capacitance. The finishing stage's own
# final.spef reads 11 % more capacitance than this on ASAP7, and on IHP only a
# quarter of the resistance, since it leaves out the cuts. The cuts' ohms are
# the platform's setRC.tcl values on ASAP7 (V9 as V8) and the technology LEF's
# on IHP.
EXTRACT_CUT_OHMS_asap7   := V0:0 V1:17.2 V2:17.2 V3:17.2 V4:11.8 V5:11.8 V6:8.2 V7:8.2 V8:6.3 V9:6.3
EXTRACT_CUT_OHMS_ihp     := Cont:22 Via1:20 Via2:20 Via3:20 Via4:20 TopVia1:4 TopVia2:2.2
EXTRACT_CAP_SCALES_asap7 := slow:1 typical:1 fast:1
EXTRACT_CAP_SCALES_ihp   := slow:1.12 typical:1 fast:0.88
EXTRACT_CUT_OHMS         := $(EXTRACT_CUT_OHMS_$(KIT))
EXTRACT_CAP_SCALES       := $(EXTRACT_CAP_SCALES_$(KIT))
EXTRACT_DIR              := $(VIEW_DIR)
export EXTRACT_CUT_OHMS EXTRACT_CAP_SCALES EXTRACT_DIR

SPEF_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_VARIABLES := TECH_LEF SC_LEF RCX_RULES EXTRACT_CUT_OHMS EXTRACT_CAP_SCALES LIB_SLOW LIB_TYP LIB_FAST

$(VIEW_DIR)/settings.txt: FORCE
	@mkdir -p $(VIEW_DIR)
	@printf '%s\n' $(foreach name,$(HANDOFF_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SPEF_FILES) &: $(FLOW_DIR)/final.def flow/extract.tcl $(VIEW_DIR)/settings.txt
	@test -n "$(EXTRACT_CAP_SCALES)" || { echo "flow: no extraction settings for the kit $(KIT)"; exit 1; }
	@echo "flow: parasitics $(VIEW_CORNERS)"
	@start=$$(date +%s); \
	$(OPENROAD) flow/extract.tcl > $(VIEW_DIR)/extract.log 2>&1; status=$$?; \
	echo "flow: parasitics took $$(( $$(date +%s) - start )) s, status $$status"; \
	for spef in $(SPEF_FILES); do test -s $$spef || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 30 $(VIEW_DIR)/extract.log; rm -f $(SPEF_FILES); fi; \
	exit $$status

# Timing views of the routed block, one session a corner, because with several
# corners loaded every view gets the slow clock-to-output. Each reads its own
# corner's parasitics. The slow session also writes the abstract.
VIEW_LIBS_slow     = $(LIB_SLOW)
VIEW_LIBS_typical  = $(LIB_TYP)
VIEW_LIBS_fast     = $(LIB_FAST)
VIEW_FILES        := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) $(VIEW_DIR)/$(DESIGN).lef
FINAL_STAGE       ?= 13_finish
VIEW_INPUTS       := $(FLOW_DIR)/$(FINAL_STAGE).odb flow/views.tcl flow/corners.tcl flow/load.tcl \
  $(VIEW_DIR)/settings.txt $(FLOW_SDC) $(VIEW_SDC)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/$(DESIGN)_%.spef $(VIEW_INPUTS)
	@test -n "$(VIEW_LIBS_$*)" || { echo "flow: no libraries for the corner $*"; exit 1; }
	@mkdir -p $(VIEW_DIR)
	@echo "flow: view $*"
	@start=$$(date +%s); \
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_KIT=$(SDC_VALUES_NAME) VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$@ \
	VIEW_SPEF=$< VIEW_LEF=$(if $(filter slow,$*),$(VIEW_DIR)/$(DESIGN).lef) VIEW_DB=$(FLOW_DIR)/$(FINAL_STAGE).odb \
	  $(PNR) flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1; status=$$?; \
	echo "flow: view $* took $$(( $$(date +%s) - start )) s, status $$status"; \
	if [ $$status -ne 0 ]; then tail -n 30 $(VIEW_DIR)/$*.log; rm -f $@; fi; \
	exit $$status

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/$(DESIGN)_slow.lib
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the slow view"; exit 1)

.PHONY: parasitics views
parasitics: $(SPEF_FILES)
views: $(VIEW_FILES)

# Stand-alone constraints per mode and corner: the project's files inlined,
# and each clock's reference register written out, as found with the tree
# built and that corner alone loaded. One file serves one corner, because the
# register nearest the mean arrival is not the same at every corner.
HANDOFF_MODES     := func shift
HANDOFF_SDC_func  := $(SDC_FUNC)
HANDOFF_SDC_shift := $(SDC_SHIFT)
SIGNOFF_SDC_TCL   := /opt/signoff/sdc.tcl
export LIB_TYP

handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(VIEW_DIR)/references_%.txt: $(SPEF_FILES) $(FLOW_DIR)/final.def flow/handoff_references.tcl $(FLOW_SDC)
	@echo "flow: reference registers, $*"
	@REFERENCE_SDC=$(HANDOFF_SDC_$(call handoff_mode,$*)) REFERENCE_CORNER=$(call handoff_corner,$*) \
	REFERENCE_LIBS="$(VIEW_LIBS_$(call handoff_corner,$*))" \
	REFERENCE_SPEF=$(VIEW_DIR)/$(DESIGN)_$(call handoff_corner,$*).spef REFERENCE_OUT=$@ \
	  $(OPENROAD) flow/handoff_references.tcl > $(VIEW_DIR)/references_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/references_$*.log; rm -f $@; exit 1; }

HANDOFF_CASES      := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
HANDOFF_REFERENCES := $(foreach case,$(HANDOFF_CASES),$(VIEW_DIR)/references_$(case).txt)
.SECONDARY: $(HANDOFF_REFERENCES)

$(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/references_%.txt scripts/handoff_sdc.py $(FLOW_SDC)
	@$(PYTHON) scripts/handoff_sdc.py --sdc $(HANDOFF_SDC_$(call handoff_mode,$*)) --corner $(call handoff_corner,$*) \
	  --references $< --signoff-tcl $(SIGNOFF_SDC_TCL) --out $@

# Hand-off to the top: layout, abstract, views and parasitics per corner,
# netlist, stand-alone constraints per mode, scan chains, slice report and
# the manifest. The abstract reserves the signal-routing layers whole, so that
# a metal-only change hands off the same abstract as the layout it changes.
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_SDC_FILES := $(foreach case,$(HANDOFF_CASES),$(VIEW_DIR)/$(DESIGN)_$(case).sdc)
HANDOFF_CHECKS    := $(BUILD)/checks/final

.PHONY: handoff handoff-check
handoff: $(VIEW_FILES) $(SPEF_FILES) $(HANDOFF_SDC_FILES) $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) KIT=$(KIT) THREADS=$(THREADS) BUILD=$(BUILD) CHECK_STAGE=final \
	  slice-report scan-shift > $(VIEW_DIR)/handoff_checks.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/handoff_checks.log; echo "handoff: the slice report or scan shift failed"; exit 1; }
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	@cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/$(DESIGN).v
	@cp $(VIEW_FILES) $(SPEF_FILES) $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)
	@$(PYTHON) scripts/lef_reserve.py --lef $(VIEW_DIR)/$(DESIGN).lef --tech-lef $(TECH_LEF) --top $(MAX_ROUTING_LAYER) \
	  --out $(HANDOFF_DIR)/$(DESIGN).lef
	@cp $(HANDOFF_CHECKS)/slice_report.txt $(HANDOFF_DIR)
	@$(PYTHON) scripts/handoff_scan.py --chains $(FLOW_DIR)/scan_chains.txt --order $(FLOW_DIR)/scan_order.txt --shift $(HANDOFF_CHECKS)/scan_shift.txt \
	  --netlist $(FLOW_DIR)/final.v --out $(HANDOFF_DIR)/$(DESIGN)_scan.txt \
	  --title "Scan chains of $(SIGNOFF_NAME), from the flow's chain list and the shift check of the final netlist"
	@$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --cell $(DESIGN) --level $(SIGNOFF_NAME) \
	  --command "make LEVEL=$(LEVEL) handoff" --corners $(KIT_CORNERS_$(KIT)) --modes $(HANDOFF_MODES)
	@echo "handoff: $(HANDOFF_DIR)"

# Read check of the package in a scratch copy, where sign-off's sdc.tcl is out
# of reach: make KIT=K handoff-check, after make KIT=K handoff. The stand-alone
# constraints must time as the project's own within these limits, and carry
# the project's reset exceptions. The abstract must agree with the GDS.
HANDOFF_TOLERANCE_NS_asap7 := 0.001
HANDOFF_TOLERANCE_NS_ihp   := 0.005

handoff-check:
	@$(PYTHON) scripts/handoff_check.py --package $(HANDOFF_DIR) --scratch $(BUILD)/handoff_check --cell $(DESIGN) \
	  --tech-lef $(TECH_LEF) --libs slow "$(LIB_SLOW)" --libs typical "$(LIB_TYP)" --libs fast "$(LIB_FAST)" \
	  --modes $(HANDOFF_MODES) --project-sdc func=$(SDC_FUNC) shift=$(SDC_SHIFT) \
	  --pin-layers $(IO_PLACER_H) $(IO_PLACER_V) --tolerance-ns $(HANDOFF_TOLERANCE_NS_$(KIT)) \
	  --signoff-tcl $(SIGNOFF_SDC_TCL) --hide $(patsubst %/,%,$(dir $(SIGNOFF_SDC_TCL))) \
	  --python-exe $(PYTHON_EXE) --klayout-tech $(KLAYOUT_TECH) \
	  --openroad "$(OPENROAD)" --sta "$(STA)" --flow flow --scripts scripts

# The abstract against the package's GDS: outline, pin names, pin layers and shapes, with the
# layer map of the kit's KLayout technology. handoff-check runs it on its scratch copy too.
.PHONY: handoff-lef-gds
handoff-lef-gds:
	@$(PYTHON_EXE) scripts/handoff_lef_gds.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --gds $(HANDOFF_DIR)/$(DESIGN).gds \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --cell $(DESIGN) --tech $(KLAYOUT_TECH)

# Views against sign-off's port slacks at the same corner:
# make KIT=K handoff-compare [SIGNOFF_RUN=folder of a sign-off run of this layout]
SIGNOFF_RUN            ?= build/signoff/$(SIGNOFF_NAME)
COMPARE_LIMIT_NS_asap7 := 0.005
COMPARE_LIMIT_NS_ihp   := 0.030
COMPARE_UNIT_asap7     := ps
COMPARE_UNIT_ihp       := ns
COMPARE_DIR            := $(VIEW_DIR)/compare

define compare_corner
	@COMPARE_LIBS="$(VIEW_LIBS_$(1))" COMPARE_VIEW= COMPARE_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef \
	COMPARE_SDC=$(SDC_FUNC) COMPARE_OUT=$(COMPARE_DIR)/block_$(1).tsv \
	  $(OPENROAD) flow/handoff_compare.tcl > $(COMPARE_DIR)/block_$(1).log 2>&1 \
	  || { tail -n 20 $(COMPARE_DIR)/block_$(1).log; exit 1; }
	@COMPARE_LIBS="$(VIEW_LIBS_$(1))" COMPARE_VIEW=$(VIEW_DIR)/$(DESIGN)_$(1).lib COMPARE_WRAPPER=$(COMPARE_DIR)/wrapper.v \
	COMPARE_TOP=$(DESIGN)_view COMPARE_SDC=$(SDC_FUNC) COMPARE_OUT=$(COMPARE_DIR)/view_$(1).tsv \
	  $(STA) flow/handoff_compare.tcl > $(COMPARE_DIR)/view_$(1).log 2>&1 \
	  || { tail -n 20 $(COMPARE_DIR)/view_$(1).log; exit 1; }

endef

.PHONY: handoff-compare
handoff-compare: $(VIEW_FILES) $(SPEF_FILES) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
	@mkdir -p $(COMPARE_DIR)
	@$(PYTHON) scripts/handoff_wrapper.py --netlist $(FLOW_DIR)/final.v --module $(DESIGN) \
	  --top $(DESIGN)_view --out $(COMPARE_DIR)/wrapper.v > /dev/null
	$(foreach corner,$(VIEW_CORNERS),$(call compare_corner,$(corner)))
	@$(PYTHON) scripts/handoff_compare.py --dir $(COMPARE_DIR) --signoff $(SIGNOFF_RUN)/timing/func \
	  --corners $(KIT_CORNERS_$(KIT)) --limit-ns $(COMPARE_LIMIT_NS_$(KIT)) --unit $(COMPARE_UNIT_$(KIT)) \
	  > $(COMPARE_DIR)/compare.txt; status=$$?; cat $(COMPARE_DIR)/compare.txt; exit $$status

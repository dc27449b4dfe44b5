# Checks of a netlist or layout beyond sign-off: make KIT=asap7|ihp CHECK_STAGE=placed|final checks

CHECK_STAGE   ?= placed
CHECK_NETLIST ?= $(FLOW_DIR)/$(CHECK_STAGE).v
CHECK_DEF     ?= $(FLOW_DIR)/$(CHECK_STAGE).def
CHECK_SPEF    ?= $(FLOW_DIR)/$(CHECK_STAGE).spef
CHECK_CHAINS  ?= $(FLOW_DIR)/$(if $(filter placed,$(CHECK_STAGE)),placed_chains,scan_chains).txt
CHECK_SEED    ?= 1
CHECKS_DIR    := $(BUILD)/checks/$(CHECK_STAGE)

# Cell models; ASAP7 models only its RVT cells, which the other flavours map onto
PDK_ROOT           ?= /opt/pdk
ASAP7_MODELS       := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_asap7  := $(foreach group,AO INVBUF OA SIMPLE,$(ASAP7_MODELS)/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
                      $(ASAP7_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_ALIASES_asap7 := _75t_L:_75t_R _75t_SL:_75t_R
IHP_MODELS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS_ihp    := $(IHP_MODELS)/sg13g2_stdcell.v $(IHP_MODELS)/sg13g2_udp.v
CELL_ALIASES_ihp   :=

# SLVT share, limited on ASAP7 only
SLVT_SUFFIX_asap7    := _SL
SLVT_LIMIT_PCT_asap7 := 35
SLVT_SUFFIX_ihp      :=
SLVT_LIMIT_PCT_ihp   :=

# Clock figures are required once the tree stands
CHECK_NEED_TREE ?= $(if $(filter final,$(CHECK_STAGE)),1,0)
FIGURES_TOOL    ?= openroad -no_init -no_splash -threads $(THREADS) -exit

NETLIST_CHECK_OPTIONS = --models $(CELL_MODELS_$(KIT)) $(if $(CELL_ALIASES_$(KIT)),--alias $(CELL_ALIASES_$(KIT))) \
  --sdc $(SDC_VALUES) --liberty $(firstword $(LIB_SLOW)) --simulator "$(SIM_NETLIST)" --seed $(CHECK_SEED)

# The checks read what the flow left and never start it
define need_file
@test -f $(1) || { echo "checks: no $(1); build it with make LEVEL=$(LEVEL) place or final"; exit 1; }
endef

.PHONY: checks scan-shift reset-xcheck slice-report layout-figures
checks: scan-shift reset-xcheck slice-report layout-figures

scan-shift:
	$(call need_file,$(CHECK_NETLIST))
	$(call need_file,$(CHECK_CHAINS))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	  --scan-in-pin $(SCAN_IN_PIN) --scan-out-pin $(SCAN_OUT_PIN) $(NETLIST_CHECK_OPTIONS) \
	  --out $(CHECKS_DIR)/scan_shift > $(CHECKS_DIR)/scan_shift.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/scan_shift.txt; exit $$status

reset-xcheck:
	$(call need_file,$(CHECK_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/reset_xcheck.py --netlist $(CHECK_NETLIST) $(NETLIST_CHECK_OPTIONS) \
	  --out $(CHECKS_DIR)/reset_xcheck > $(CHECKS_DIR)/reset_xcheck.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/reset_xcheck.txt; exit $$status

slice-report:
	$(call need_file,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/slice_report.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(SC_LEF) \
	  --register-masters "$(REGISTER_MASTERS)" --column-offsets "$(SLICE_COLUMN_OFFSETS)" \
	  > $(CHECKS_DIR)/slice_report.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/slice_report.txt; exit $$status

layout-figures:
	$(call need_file,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@FIGURES_DEF=$(CHECK_DEF) FIGURES_SPEF=$(CHECK_SPEF) FIGURES_NEED_TREE=$(CHECK_NEED_TREE) \
	  SLVT_SUFFIX="$(SLVT_SUFFIX_$(KIT))" SLVT_LIMIT_PCT="$(SLVT_LIMIT_PCT_$(KIT))" \
	  $(FIGURES_TOOL) scripts/layout_figures.tcl > $(CHECKS_DIR)/layout_figures.log 2>&1; \
	status=$$?; \
	grep -E '^(layout|utilization|slvt|clocks?|FAIL|layout_figures)[ :]' $(CHECKS_DIR)/layout_figures.log \
	  > $(CHECKS_DIR)/layout_figures.txt; \
	cat $(CHECKS_DIR)/layout_figures.txt; \
	if [ $$status -eq 0 ] && ! grep -q '^layout_figures: pass' $(CHECKS_DIR)/layout_figures.txt; then \
	  tail -n 20 $(CHECKS_DIR)/layout_figures.log; status=1; fi; \
	exit $$status

# Copies, fan-in, spacing and bands of the SEU-tolerant level:
# make LEVEL=eg_cluster_ihp_seu CHECK_STAGE=synth|placed|final seu-checks
# Each band's utilization at the floorplan is held under 65 %: the released split of the height
# would have started the lower band near 75 %.
SEU_NETLIST       ?= $(if $(filter synth,$(CHECK_STAGE)),$(SYNTH_NETLIST),$(CHECK_NETLIST))
SEU_FANIN_PINS    ?= $(if $(filter synth,$(CHECK_STAGE)),D RESET_B,D SCE RESET_B)
SEU_STROBE_NET    ?= u_apb\.write_accepted
SEU_MIN_DISTANCE  ?= 20
SEU_BANDS_DEF     ?= $(FLOW_DIR)/4_scan.def
SEU_BAND_LIMIT    ?= 65

.PHONY: seu-checks seu-copies seu-fanin seu-distance seu-bands
seu-checks: seu-copies seu-fanin $(if $(filter synth,$(CHECK_STAGE)),,seu-distance seu-bands)

seu-copies:
	$(call need_file,$(SEU_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/seu_copies.py --netlist $(SEU_NETLIST) --liberty $(LIB_TYP) \
	  --register-masters "$(REGISTER_MASTERS)" > $(CHECKS_DIR)/seu_copies.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/seu_copies.txt; exit $$status

seu-fanin:
	$(call need_file,$(SEU_NETLIST))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/seu_fanin.py --netlist $(SEU_NETLIST) --liberty $(LIB_TYP) --pins $(SEU_FANIN_PINS) \
	  --strobe-net '$(SEU_STROBE_NET)' > $(CHECKS_DIR)/seu_fanin.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/seu_fanin.txt; exit $$status

seu-distance:
	$(call need_file,$(CHECK_DEF))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/seu_distance.py --def $(CHECK_DEF) --lef $(TECH_LEF) $(SC_LEF) \
	  --min-distance $(SEU_MIN_DISTANCE) > $(CHECKS_DIR)/seu_distance.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/seu_distance.txt; exit $$status

seu-bands:
	$(call need_file,$(SEU_BANDS_DEF))
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/seu_bands.py --def $(SEU_BANDS_DEF) --lef $(TECH_LEF) $(SC_LEF) \
	  --band-share $(SLICE_BAND_SHARE) --register-masters "$(REGISTER_MASTERS) $(CLOCK_GATE_MASTERS)" \
	  --limit $(SEU_BAND_LIMIT) > $(CHECKS_DIR)/seu_bands.txt 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/seu_bands.txt; exit $$status

# Picture of the table region, the copies in three colours
.PHONY: seu-picture
seu-picture:
	$(call need_file,$(FLOW_DIR)/final.def)
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/copies_picture.py --def $(FLOW_DIR)/final.def \
	  --lef $(TECH_LEF) $(SC_LEF) --out $(FLOW_DIR)/copies.png

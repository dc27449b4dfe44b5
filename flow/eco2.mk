# ECO 2: a threshold entry whose bit 11 turns the isolation cut off, as a metal-only ECO on
# the spare cells of each level's revision B layout

# Patched copy of the RTL, model, bench and vector generator, with its vectors. The revision B
# files stay as they are; the copy is made again when they or the patch change.
ECO2_PATCH := eco/eco2.patch
ECO2_SRC   := build/eco2/src
ECO2_BASE  := $(sort $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/eg_cluster_tb.sv tests/gen_cases.py)

build/eco2/copy.stamp: FORCE
	@$(STAMP) $@ $(ECO2_PATCH) $(ECO2_BASE) flow/eco2.mk

build/eco2/src.done: build/eco2/copy.stamp
	@echo "eco2: patched copy in $(ECO2_SRC)"
	@rm -rf $(ECO2_SRC) $@
	@mkdir -p $(ECO2_SRC)
	@cp --parents $(ECO2_BASE) $(ECO2_SRC)/
	@cd $(ECO2_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO2_PATCH)
	@$(PYTHON) $(ECO2_SRC)/tests/gen_cases.py --out $(ECO2_SRC)/tests/cases > build/eco2/vectors.log \
	  || { tail -n 20 build/eco2/vectors.log; exit 1; }
	@touch $@

$(addprefix $(ECO2_SRC)/,$(ECO2_BASE)): build/eco2/src.done
	@test -f $@ || { echo "eco2: $@ is missing from the patched copy"; exit 1; }

.PHONY: eco2-src eco2-model-test
eco2-src: build/eco2/src.done

eco2-model-test: build/eco2/src.done
	cd $(ECO2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

# The ECO levels: make LEVEL=... ECO=eco2 final
ifeq ($(ECO),eco2)

# The patched copy comes before everything that reads its RTL
$(SYNTH_DIR)/inputs.stamp $(EQ_REF_DIR)/inputs.stamp: build/eco2/src.done

ECO2_VARIABLES := RELEASED_FLOW PYTHON
export $(ECO2_VARIABLES)

ECO2_SETTINGS := $(FLOW_DIR)/eco2_settings.txt

$(FLOW_DIR)/eco2_settings.txt: FORCE
	@mkdir -p $(FLOW_DIR)
	@printf '%s\n' $(foreach name,$(ECO2_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The revision B layout, rebuilt by the level's own rules from the committed files
RELEASED_FILES := $(RELEASED_FLOW)/13_finish.odb $(RELEASED_FLOW)/final.def $(RELEASED_FLOW)/placed.def \
  $(RELEASED_FLOW)/4_scan.def $(RELEASED_FLOW)/scan_chains.txt $(RELEASED_FLOW)/scan_order.txt

$(RELEASED_FILES): released-layout ;

.PHONY: released-layout
released-layout:
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) ECO= THREADS=$(THREADS) final

# Edit: spares rewired on the revision B database, then proved equal to the patched RTL
$(eval $(call flow_stage,14_eco2_edit,eco2_edit,$(RELEASED_FILES) $(ECO2_SETTINGS) $(ROUTE_SETTINGS) $(FLOW_SDC)))

$(FLOW_DIR)/eco2_edit.v $(FLOW_DIR)/eco2_edit.def $(FLOW_DIR)/eco2_nets.txt $(FLOW_DIR)/eco2_spares.txt: $(FLOW_DIR)/14_eco2_edit.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

$(FLOW_DIR)/eco2_proof.done: $(FLOW_DIR)/eco2_edit.v $(EQ_REF_DIR)/ref_noscan.v
	@rm -f $@
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) ECO=$(ECO) THREADS=$(THREADS) eqcheck \
	  EQ_NETLIST=$(FLOW_DIR)/eco2_edit.v EQ_NAME=eco2_edit
	@touch $@

# Route: the changed nets alone, every other net held as special wiring in a scratch
# session, then their wiring joined to the edited layout
$(eval $(call flow_stage,15_eco2_route,eco2_route,$(FLOW_DIR)/eco2_edit.def $(FLOW_DIR)/eco2_nets.txt $(FLOW_DIR)/eco2_proof.done scripts/def_splice.py $(ECO2_SETTINGS) $(ROUTE_SETTINGS)))

$(FLOW_DIR)/eco2_routed.def: $(FLOW_DIR)/15_eco2_route.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

$(eval $(call flow_stage,16_eco2_finish,eco2_finish,$(FLOW_DIR)/eco2_routed.def $(RELEASED_FILES) $(ECO2_SETTINGS) $(ROUTE_SETTINGS) $(FLOW_SDC)))

# The finishing stage writes the layout, netlist and parasitics; chains and order are the
# revision B ones, since no register moves in a chain
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/16_eco2_finish.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

$(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_order.txt: $(FLOW_DIR)/%: $(RELEASED_FLOW)/%
	@mkdir -p $(FLOW_DIR)
	@cp $< $@

final: $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_order.txt

# The layout starts from revision B and never reads the patched RTL's synthesis, but sign-off
# compares the ECO netlist with it (files.synth), so the final target builds it
final: $(SYNTH_NETLIST)

.PHONY: eco2-edit eco2-proof eco2-route
eco2-edit: $(FLOW_DIR)/14_eco2_edit.odb
eco2-proof: $(FLOW_DIR)/eco2_proof.done
eco2-route: $(FLOW_DIR)/15_eco2_route.odb

# Used spares and their new wires
$(FLOW_DIR)/eco2_cells.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/eco2_spares.txt $(FLOW_DIR)/eco2_nets.txt scripts/cells_picture.py
	@$(PYTHON_EXE) scripts/cells_picture.py --def $< --lef $(TECH_LEF) $(SC_LEF) --cells $(FLOW_DIR)/eco2_spares.txt \
	  --nets $(FLOW_DIR)/eco2_nets.txt \
	  --skip $(FILL_CELLS) $(TAP_CELL_NAME) --out $@

.PHONY: eco2-picture
eco2-picture: $(FLOW_DIR)/eco2_cells.png

endif

# Setup and hold of the new paths at each corner and in both modes, on the hand-off parasitics
ifeq ($(ECO),eco2)
define eco2_paths_corner
	@PATHS_CORNER=$(1) PATHS_LIBS="$(VIEW_LIBS_$(1))" PATHS_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef PATHS_KIT=$(KIT) PATHS_UNIT=$(COMPARE_UNIT_$(KIT)) \
	PATHS_SDC_func=$(SDC_FUNC) PATHS_SDC_shift=$(SDC_SHIFT) PATHS_OUT=$(VIEW_DIR)/eco2_paths_$(1).txt \
	  $(OPENROAD) flow/eco2_paths.tcl > $(VIEW_DIR)/eco2_paths_$(1).log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/eco2_paths_$(1).log; exit 1; }

endef

.PHONY: eco2-paths
eco2-paths: $(SPEF_FILES) $(FLOW_DIR)/final.def $(FLOW_DIR)/eco2_spares.txt flow/eco2_paths.tcl
	$(foreach corner,$(VIEW_CORNERS),$(call eco2_paths_corner,$(corner)))
	@{ echo "corner mode check spare_pin paths worst_slack unit startpoint endpoint"; \
	  cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/eco2_paths_$(corner).txt); } > $(FLOW_DIR)/eco2_paths.txt
	@cat $(FLOW_DIR)/eco2_paths.txt
endif

# Masks that the ECO changes: a per-layer XOR of the revision B GDS and the ECO's
ifeq ($(ECO),eco2)
.PHONY: gds-xor
gds-xor: $(FLOW_DIR)/final.gds $(RELEASED_FLOW)/final.gds
	$(PYTHON_EXE) scripts/gds_xor.py --before $(RELEASED_FLOW)/final.gds --after $(FLOW_DIR)/final.gds --cell $(DESIGN) \
	  --tech $(KLAYOUT_TECH) --tech-lef $(TECH_LEF) --out $(FLOW_DIR)/gds_xor.txt
endif

# ECO 1: the dropped-maximum flag on STATUS, as a functional ECO on each level's released layout

# Patched copy of the RTL, model, bench and vector generator, with its vectors. The released
# files stay as they are; the copy is made again when they or the patch change.
ECO1_PATCH := eco/eco1.patch
ECO1_SRC   := build/eco1/src
ECO1_BASE  := $(sort $(wildcard rtl/*.sv) $(wildcard model/*.py) tb/eg_cluster_tb.sv tests/gen_cases.py)

build/eco1/copy.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_BASE) flow/eco1.mk

build/eco1/src.done: build/eco1/copy.stamp
	@echo "eco1: patched copy in $(ECO1_SRC)"
	@rm -rf $(ECO1_SRC) $@
	@mkdir -p $(ECO1_SRC)
	@cp --parents $(ECO1_BASE) $(ECO1_SRC)/
	@cd $(ECO1_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH)
	@$(PYTHON) $(ECO1_SRC)/tests/gen_cases.py --out $(ECO1_SRC)/tests/cases > build/eco1/vectors.log \
	  || { tail -n 20 build/eco1/vectors.log; exit 1; }
	@touch $@

$(addprefix $(ECO1_SRC)/,$(ECO1_BASE)): build/eco1/src.done
	@test -f $@ || { echo "eco1: $@ is missing from the patched copy"; exit 1; }

.PHONY: eco1-src
eco1-src: build/eco1/src.done

# The ECO levels: make LEVEL=... ECO=eco1 final
ifeq ($(ECO),eco1)

RELEASED_FLOW := build/$(LEVEL)/flow
ECO1_NETLIST  := $(SYNTH_NETLIST)

# The patched copy comes before everything that reads its RTL
$(SYNTH_DIR)/inputs.stamp $(EQ_REF_DIR)/inputs.stamp: build/eco1/src.done

# The kit's cells for the hand-mapped logic: kind, inputs, cell, input pins and output pin
ifeq ($(KIT),asap7)
ECO1_GATES := inv:1:INVx1_ASAP7_75t_R:A:Y \
  and:2:AND2x2_ASAP7_75t_R:A,B:Y and:3:AND3x1_ASAP7_75t_R:A,B,C:Y and:4:AND4x1_ASAP7_75t_R:A,B,C,D:Y \
  and:5:AND5x1_ASAP7_75t_R:A,B,C,D,E:Y \
  or:2:OR2x2_ASAP7_75t_R:A,B:Y or:3:OR3x1_ASAP7_75t_R:A,B,C:Y or:4:OR4x1_ASAP7_75t_R:A,B,C,D:Y \
  or:5:OR5x1_ASAP7_75t_R:A,B,C,D,E:Y \
  nor:2:NOR2x1_ASAP7_75t_R:A,B:Y nor:3:NOR3x1_ASAP7_75t_R:A,B,C:Y \
  nand:2:NAND2x1_ASAP7_75t_R:A,B:Y nand:3:NAND3x1_ASAP7_75t_R:A,B,C:Y
ECO1_SCAN_FLOP         := SDFHx1_ASAP7_75t_R
ECO1_SYNC_FLOP         := DFFHQNx1_ASAP7_75t_R
ECO1_TIE_PIN           :=
ECO1_BUFFER_MASTERS    := BUFx* HB*
ECO1_CLOCK_BUFFER_PINS := A:Y
# a new flop farther than this from every clock leaf with room gets a leaf buffer, um
ECO1_LEAF_RADIUS       := 20
else
ECO1_GATES := inv:1:sg13g2_inv_1:A:Y \
  and:2:sg13g2_and2_1:A,B:X and:3:sg13g2_and3_1:A,B,C:X and:4:sg13g2_and4_1:A,B,C,D:X \
  or:2:sg13g2_or2_1:A,B:X or:3:sg13g2_or3_1:A,B,C:X or:4:sg13g2_or4_1:A,B,C,D:X \
  nor:2:sg13g2_nor2_1:A,B:Y nor:3:sg13g2_nor3_1:A,B,C:Y nor:4:sg13g2_nor4_1:A,B,C,D:Y \
  nand:2:sg13g2_nand2_1:A,B:Y nand:3:sg13g2_nand3_1:A,B,C:Y nand:4:sg13g2_nand4_1:A,B,C,D:Y
ECO1_SCAN_FLOP         := sg13g2_sdfrbpq_1
ECO1_SYNC_FLOP         := sg13g2_dfrbpq_1
ECO1_TIE_PIN           := RESET_B
ECO1_BUFFER_MASTERS    := sg13g2_buf_* sg13g2_dlygate*
ECO1_CLOCK_BUFFER_PINS := A:X
ECO1_LEAF_RADIUS       := 100
endif

ECO1_VARIABLES := RELEASED_FLOW ECO1_NETLIST ECO1_GATES ECO1_SCAN_FLOP ECO1_SYNC_FLOP ECO1_TIE_PIN \
  ECO1_BUFFER_MASTERS ECO1_CLOCK_BUFFER_PINS ECO1_LEAF_RADIUS
export $(ECO1_VARIABLES)

ECO1_SETTINGS := $(FLOW_DIR)/eco1_settings.txt

$(FLOW_DIR)/eco1_settings.txt: FORCE
	@mkdir -p $(FLOW_DIR)
	@printf '%s\n' $(foreach name,$(ECO1_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The released layout, rebuilt by the level's own rules from the committed files
RELEASED_FILES := $(RELEASED_FLOW)/12_eco.odb $(RELEASED_FLOW)/placed.def $(RELEASED_FLOW)/scan_chains.txt \
  $(RELEASED_FLOW)/scan_order.txt $(RELEASED_FLOW)/10_global_route.rpt

$(RELEASED_FILES): released-layout ;

.PHONY: released-layout
released-layout:
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) ECO= THREADS=$(THREADS) eco

$(eval $(call flow_stage,14_eco1_edit,eco1_edit,$(RELEASED_FILES) $(ECO1_NETLIST) $(ECO1_SETTINGS) $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,15_eco1_route,eco1_route,$(FLOW_DIR)/14_eco1_edit.odb $(ECO1_SETTINGS) $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,16_eco1_finish,eco1_finish,$(FLOW_DIR)/15_eco1_route.odb $(RELEASED_FILES) $(ECO1_SETTINGS) $(ROUTE_SETTINGS) $(FLOW_SDC)))

# The edit stage writes the frozen start, the new cells and the chains; the finishing stage
# writes the layout
$(FLOW_DIR)/start.def $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_order.txt: $(FLOW_DIR)/14_eco1_edit.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/16_eco1_finish.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

.PHONY: eco1-edit eco1-route
eco1-edit: $(FLOW_DIR)/14_eco1_edit.odb
eco1-route: $(FLOW_DIR)/15_eco1_route.odb

endif

# The ECO's cells on the die
ifeq ($(ECO),eco1)
$(FLOW_DIR)/eco1_cells.png: $(FLOW_DIR)/final.def scripts/eco_picture.py
	@$(PYTHON_EXE) scripts/eco_picture.py --def $< --lef $(TECH_LEF) $(SC_LEF) --cells $(FLOW_DIR)/eco1_cells.txt \
	  --skip $(FILL_CELLS) $(TAP_CELL_NAME) --out $@

.PHONY: eco1-picture
eco1-picture: $(FLOW_DIR)/eco1_cells.png

# Floorplan and scan targets on the ECO's final layout, against the released floorplan
.PHONY: eco1-check-placed
eco1-check-placed: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/check_placed.py --settings flow/$(KIT).mk --def $(FLOW_DIR)/final.def \
	  --floorplan-def $(RELEASED_FLOW)/4_scan.def --lef $(TECH_LEF) $(SC_LEF)

# Setup and hold of the new paths at each corner and in both modes, on the hand-off parasitics
define eco1_paths_corner
	@PATHS_CORNER=$(1) PATHS_LIBS="$(VIEW_LIBS_$(1))" PATHS_SPEF=$(VIEW_DIR)/$(DESIGN)_$(1).spef PATHS_KIT=$(KIT) PATHS_UNIT=$(COMPARE_UNIT_$(KIT)) \
	PATHS_SDC_func=$(SDC_FUNC) PATHS_SDC_shift=$(SDC_SHIFT) PATHS_OUT=$(VIEW_DIR)/eco1_paths_$(1).txt \
	  $(OPENROAD) flow/eco1_paths.tcl > $(VIEW_DIR)/eco1_paths_$(1).log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/eco1_paths_$(1).log; exit 1; }

endef

.PHONY: eco1-paths
eco1-paths: $(SPEF_FILES) $(FLOW_DIR)/final.def flow/eco1_paths.tcl
	$(foreach corner,$(VIEW_CORNERS),$(call eco1_paths_corner,$(corner)))
	@{ echo "corner mode check endpoints worst_slack unit worst_endpoint"; \
	  cat $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/eco1_paths_$(corner).txt); } > $(FLOW_DIR)/eco1_paths.txt
	@cat $(FLOW_DIR)/eco1_paths.txt
endif

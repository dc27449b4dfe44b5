# Netlist to detailed placement, one database per stage

FLOW_DIR := $(BUILD)/flow
NETLIST  := $(BUILD)/synth/eg_cluster.v
SDC_FUNC ?= constraints/$(LEVEL)_func.sdc
# The values that the modes' constraints read (periods, uncertainty, drivers and loads): the
# kit's, unless a level has its own; a level's own constraint files stand in LEVEL_SDC
SDC_VALUES ?= constraints/$(KIT).sdc
SDC_VALUES_NAME := $(patsubst constraints/%.sdc,%,$(SDC_VALUES))
LEVEL_SDC ?=
# Settings of a level's own, and the scripts that its stages source besides the shared
# ones, named in its make file
LEVEL_FLOW_VARIABLES ?=
LEVEL_FLOW_SCRIPTS ?=

# stage settings shared by both kits
DESIGN               := eg_cluster
SYNC_STAGE_REGEXP    := (^|\.)stage[01]($$|\$$|\[)
SLICE_COLUMN_OFFSETS ?=
# the isolation summer's stage 5 and 6 gates; the selector's stage 7 gates stay with their flops
SLICE_GATE_REGEXP    := ^u_iso_sum\.g_col\[
SCAN_MAX_FLOPS       := 600
# percent of the slew limit kept free on the scan_en tree at placement, where the placed repair
# met the limit and sign-off read the routed tree up to 14 % over it
SCAN_ENABLE_SLEW_MARGIN := 20
# spare-cell groups for metal-only fixes: a grid over the core, pclk for the groups nearest the APB
# registers; each kit names the cells
SPARE_COLUMNS        := 8
SPARE_ROWS           := 4
SPARE_PCLK_GROUPS    := 2
REPORT_PATHS         := 5

FLOW_VARIABLES := NETLIST SDC_FUNC FLOW_DIR DESIGN PLATFORM_DIR \
  LIB_SLOW TECH_LEF SC_LEF SET_RC_TCL MAKE_TRACKS DONT_USE_CELLS \
  PLACE_SITE CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN FLOORPLAN_CORE \
  IO_PLACER_H IO_PLACER_V HALO_PIN_SPAN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  SLICE_BAND_SHARE SLICE_DENSITY SLICE_MAX_SHARE SLICE_COLUMN_OFFSETS SLICE_GATE_REGEXP \
  TAP_CELL_NAME TAPCELL_DISTANCE PDN_PIN_LAYER PDN_RAILS PDN_STRAPS \
  PDN_RAIL_CONNECTS PDN_MESH_STRAPS PDN_MESH_CONNECTS PDN_LAYER_RC SUPPLY_VOLTAGE IR_INPUT_ACTIVITY \
  REGISTER_MASTERS CLOCK_GATE_MASTERS SYNC_STAGE_REGEXP SCAN_FLOP_MAP \
  SCAN_IN_PIN SCAN_ENABLE_PIN SCAN_OUT_PIN CLOCK_GATE_TEST_PIN TIE_HIGH_CELL TIE_HIGH_PIN \
  MAX_FANOUT SCAN_MAX_FLOPS SCAN_ORDER SCAN_OUT_BUFFER SCAN_OUT_BUFFER_PINS \
  PLACE_DENSITY GPL_TIMING_DRIVEN REPORT_PATHS \
  SPARE_COLUMNS SPARE_ROWS SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_FANOUT SPARE_GROUP_ROWS \
  SPARE_MAX_DENSITY SPARE_PCLK_GROUPS $(LEVEL_FLOW_VARIABLES)
export THREADS $(FLOW_VARIABLES)

# The flow's settings go into a file of their own, rewritten only when they
# change, so that other lines of the kit's make file leave the stages alone.
FLOW_SETTINGS := $(FLOW_DIR)/settings.txt flow/load.tcl $(LEVEL_FLOW_SCRIPTS)
# The views' constraints stay out of the stages' inputs, which they don't change
VIEW_SDC      := constraints/eg_cluster_views.sdc
FLOW_SDC      := $(filter-out $(VIEW_SDC),$(sort $(wildcard constraints/*.sdc))) $(LEVEL_SDC)

$(FLOW_DIR)/settings.txt: FORCE
	@mkdir -p $(FLOW_DIR)
	@printf '%s\n' $(foreach name,$(FLOW_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi


# Each stage reruns when the content of its script, the settings or the
# previous database changes; the stamp keeps its date otherwise.
define flow_stage
$(FLOW_DIR)/$(1).stamp: $(FLOW_SETTINGS) $(3) FORCE
	@$$(STAMP) $$@ flow/$(2).tcl $(FLOW_SETTINGS) $(3)

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	@mkdir -p $(FLOW_DIR)
	@echo "flow: $(1)"
	@start=$$$$(date +%s); \
	$(PNR) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1; status=$$$$?; \
	echo "flow: $(1) took $$$$(( $$$$(date +%s) - start )) s, status $$$$status"; \
	if [ $$$$status -ne 0 ]; then tail -n 30 $(FLOW_DIR)/$(1).log; rm -f $$@; fi; \
	exit $$$$status
endef

$(eval $(call flow_stage,1_floorplan,floorplan,$(NETLIST) $(FLOW_SDC)))
$(eval $(call flow_stage,2_slices,slices,$(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC)))
$(eval $(call flow_stage,3_grid,grid,$(FLOW_DIR)/2_slices.odb $(FLOW_SDC)))
$(eval $(call flow_stage,4_scan,scan,$(FLOW_DIR)/3_grid.odb $(FLOW_SDC)))
$(eval $(call flow_stage,5_global_place,global_place,$(FLOW_DIR)/4_scan.odb $(FLOW_SDC)))
$(eval $(call flow_stage,5_1_spares,spares,$(FLOW_DIR)/5_global_place.odb $(FLOW_SDC)))
$(eval $(call flow_stage,6_stitch,stitch,$(FLOW_DIR)/5_1_spares.odb $(FLOW_SDC)))
$(eval $(call flow_stage,7_detail_place,detail_place,$(FLOW_DIR)/6_stitch.odb $(FLOW_SDC)))

# The detailed placement stage also writes these
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v: $(FLOW_DIR)/7_detail_place.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

# Layout picture in the open layout viewer
LAYOUT_VIEWER ?= openroad
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/placed.def scripts/layout_picture.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(LAYOUT_VIEWER) -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1; \
	  test -s $@ || (tail -n 20 $(FLOW_DIR)/picture.log; exit 1)

.PHONY: floorplan place picture check-placed check-final
floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/7_detail_place.odb
picture: $(FLOW_DIR)/layout.png

# Floorplan, scan and spare-cell targets on the placed layout, and on the final layout against
# the placed spares' places; SPARES_USED lists the spares that an ECO has taken
SPARES_USED ?=
FLOORPLAN_DEF ?= $(FLOW_DIR)/4_scan.def
SPARES_REFERENCE_DEF ?= $(FLOW_DIR)/placed.def
CHECK_PLACED = $(PYTHON) scripts/check_placed.py --settings flow/flow.mk flow/$(KIT).mk $(wildcard flow/$(LEVEL).mk) \
  --floorplan-def $(FLOORPLAN_DEF) --lef $(TECH_LEF) $(SC_LEF) $(if $(SPARES_USED),--spares-used $(SPARES_USED))

check-placed: $(FLOW_DIR)/placed.def
	$(CHECK_PLACED) --def $(FLOW_DIR)/placed.def

check-final: $(FLOW_DIR)/final.def $(SPARES_REFERENCE_DEF) $(SPARES_USED)
	$(CHECK_PLACED) --def $(FLOW_DIR)/final.def --reference-def $(SPARES_REFERENCE_DEF)

# Options of the layout tool's own for hold repair, set in tools/
HOLD_REPAIR_OPTIONS ?=

# Clock tree to layout, with settings of their own so that these stages
# can be tuned without placing again
ROUTE_VARIABLES := LIB_FAST SDC_SHIFT ROUTE_MIN_LAYER CLOCK_WIRE_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLUSTER_SIZE \
  CTS_CLUSTER_DIAMETER CTS_MAX_SKEW CTS_MAX_SLEW CLOCK_TREE_HOOK ROUTED_CLOCK_HOOK SCAN_ENABLE_SLEW_MARGIN CLOCK_MAX_FANOUT CLOCK_FANOUT_BUFFER \
  PORT_BUFFER SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN HOLD_CELLS HOLD_REPAIR_OPTIONS GRT_LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_MARGIN \
  RCX_RULES FILL_CELLS
export $(ROUTE_VARIABLES)

ROUTE_SETTINGS := $(FLOW_DIR)/route_settings.txt flow/corners.tcl

$(FLOW_DIR)/route_settings.txt: FORCE
	@mkdir -p $(FLOW_DIR)
	@printf '%s\n' $(foreach name,$(ROUTE_VARIABLES),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(eval $(call flow_stage,8_clock_tree,clock_tree,$(FLOW_DIR)/7_detail_place.odb $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,8_1_scan_order,scan_order,$(FLOW_DIR)/8_clock_tree.odb $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,9_repair,repair,$(FLOW_DIR)/8_1_scan_order.odb $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,10_global_route,global_route,$(FLOW_DIR)/9_repair.odb $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,11_detail_route,detail_route,$(FLOW_DIR)/10_global_route.odb $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,12_eco,eco,$(FLOW_DIR)/11_detail_route.odb $(ROUTE_SETTINGS) $(FLOW_SDC)))
$(eval $(call flow_stage,13_finish,finish,$(FLOW_DIR)/12_eco.odb $(FLOW_DIR)/placed.def $(ROUTE_SETTINGS) $(FLOW_SDC)))

# The finishing stage also writes these
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/13_finish.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

# Cells' layout merged under the routed DEF
PYTHON_EXE ?= python3

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/gds_merge.py
	@echo "flow: final.gds"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $< --lef $(TECH_LEF) $(SC_LEF) --gds $(CELL_GDS) --tech $(KLAYOUT_TECH) \
	  --out $@ > $(FLOW_DIR)/gds_merge.log 2>&1 || (tail -n 20 $(FLOW_DIR)/gds_merge.log; rm -f $@; exit 1)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/layout_picture.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $@) \
	  $(LAYOUT_VIEWER) -no_init -exit scripts/layout_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1; \
	  test -s $@ || (tail -n 20 $(FLOW_DIR)/final_picture.log; exit 1)

# The scan order stage also writes the chain list and order
$(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/scan_order.txt: $(FLOW_DIR)/8_1_scan_order.odb
	@test -s $@ || (echo "flow: $@ is missing; remove $< to redo the stage"; exit 1)

# The spare groups on the final layout
$(FLOW_DIR)/spares.png: $(FLOW_DIR)/final.def scripts/cells_picture.py
	@$(PYTHON_EXE) scripts/cells_picture.py --def $< --lef $(TECH_LEF) $(SC_LEF) --cells $(FLOW_DIR)/spares.txt \
	  --skip $(FILL_CELLS) $(TAP_CELL_NAME) --out $@

.PHONY: spares-picture spare-power
spares-picture: $(FLOW_DIR)/spares.png

# The spare cells' power at the typical corner, the spare flops' clock power among it
spare-power: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.spef
	@LIB_TYP="$(LIB_TYP)" openroad -no_init -threads $(THREADS) -exit flow/spare_power.tcl > $(FLOW_DIR)/spare_power.log 2>&1; \
	status=$$?; grep '^spare_power:' $(FLOW_DIR)/spare_power.log > $(FLOW_DIR)/spare_power.txt; cat $(FLOW_DIR)/spare_power.txt; \
	if [ $$status -ne 0 ] || [ ! -s $(FLOW_DIR)/spare_power.txt ]; then tail -n 20 $(FLOW_DIR)/spare_power.log; exit 1; fi

.PHONY: clock_tree scan_order repair global_route route eco final final-picture
clock_tree: $(FLOW_DIR)/8_clock_tree.odb
scan_order: $(FLOW_DIR)/8_1_scan_order.odb
repair: $(FLOW_DIR)/9_repair.odb
global_route: $(FLOW_DIR)/10_global_route.odb
route: $(FLOW_DIR)/11_detail_route.odb
eco: $(FLOW_DIR)/12_eco.odb
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds
final-picture: $(FLOW_DIR)/final.png


# Worst setup path of each class on a stage's database: make path-classes CLASS_STAGE=7_detail_place
CLASS_STAGE ?= 7_detail_place
.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_OUT=$(FLOW_DIR)/classes_$(CLASS_STAGE).txt \
	  $(PNR) flow/path_classes.tcl > $(FLOW_DIR)/classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/classes_$(CLASS_STAGE).log; exit 1; }
	@cat $(FLOW_DIR)/classes_$(CLASS_STAGE).txt

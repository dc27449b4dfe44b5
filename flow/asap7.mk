# ASAP7 kit settings
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DEFINE   := EG_KIT_ASAP7

# libraries: slow for synthesis and setup, fast for hold, typical for power
ASAP7_LIB    := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS    := R L
ASAP7_GROUPS := AO INVBUF OA SIMPLE
LIB_SLOW     := $(foreach vt,$(ASAP7_VTS),$(foreach g,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(vt)VT_SS_nldm_2*.lib.gz)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
LIB_FAST     := $(foreach vt,$(ASAP7_VTS),$(foreach g,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(vt)VT_FF_nldm_2*.lib.gz)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib)
LIB_TYP      := $(foreach vt,$(ASAP7_VTS),$(foreach g,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(vt)VT_TT_nldm_2*.lib.gz)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF       := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# floorplan
PLACE_SITE        := asap7sc7p5t
CORE_UTILIZATION  := 58
CORE_ASPECT_RATIO := 0.5
CORE_MARGIN       := 1.08
# the outline that the level's die-area limit locks (rows:sites of the core), as released;
# without it the core follows the netlist at CORE_UTILIZATION
FLOORPLAN_CORE    := 215:2196
IO_PLACER_H       := M4
IO_PLACER_V       := M5
HALO_PIN_SPAN     := 0.25
MIN_ROUTING_LAYER := M1
MAX_ROUTING_LAYER := M7
MAKE_TRACKS       := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL        := $(PLATFORM_DIR)/setRC.tcl
DONT_USE_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# slices in the upper band
SLICE_BAND_SHARE  := 0.55
SLICE_DENSITY     := 0.8
SLICE_MAX_SHARE   := 0.6

# taps and grid; the rails' resistance sets the M9 pitch: at 8.1 um the
# vectorless drop read 2.3 %, at 12.15 um 3.6 % and at 24.3 um 8.4 %.
# Rails sit every 0.27 um, VDD on odd multiples and VSS on even ones; an
# M8 strap lies on a rail of its own net and is narrow enough to clear the
# other net's rails and their stacks.
TAP_CELL_NAME     := TAPCELL_ASAP7_75t_R
TAPCELL_DISTANCE  := 25
PDN_PIN_LAYER     := M9
PDN_RAILS         := M1:0.018 M2:0.018
PDN_STRAPS        := M9:1.6:8.1:4
PDN_RAIL_CONNECTS := M1:M2 M2:M9:0.114:2
PDN_MESH_STRAPS   := M8:0.288:24.3:12.15:VDD M8:0.288:24.3:24.3:VSS
# Each M8 strap lies on a rail whose M2 to M9 stack lands a row of V8 cuts
# on its centre line at every M9 crossing. The M8 to M9 arrays take a row
# pitch of 0.2 um, so that their two rows stand 0.06 um clear of that row
# (V8 spacing 0.057 um); at 0.114 they stood 0.017 um from it.
PDN_MESH_CONNECTS := M8:M9:0.114,0.2
# M8 and M9 have no resistance in the platform; these are the extraction rules' values
PDN_LAYER_RC      := M8:8.4e-3 M9:8.9e-3
SUPPLY_VOLTAGE    := 0.63
IR_INPUT_ACTIVITY := 0.2

# scan
REGISTER_MASTERS   := DFF* SDF*
CLOCK_GATE_MASTERS := ICG*
SCAN_FLOP_MAP      := DFFHQNx1_ASAP7_75t_R:SDFHx1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_L:SDFHx1_ASAP7_75t_L \
                      DFFHQNx2_ASAP7_75t_R:SDFHx2_ASAP7_75t_R DFFHQNx2_ASAP7_75t_L:SDFHx2_ASAP7_75t_L \
                      DFFHQNx3_ASAP7_75t_R:SDFHx3_ASAP7_75t_R DFFHQNx3_ASAP7_75t_L:SDFHx3_ASAP7_75t_L
SCAN_IN_PIN        := SI
SCAN_ENABLE_PIN    := SE
SCAN_OUT_PIN       := QN
CLOCK_GATE_TEST_PIN := SE
TIE_HIGH_CELL      := TIEHIx1_ASAP7_75t_R
TIE_HIGH_PIN       :=
SCAN_OUT_BUFFER    := BUFx2_ASAP7_75t_R
SCAN_OUT_BUFFER_PINS := A:Y
# chains by clock gate and, once the tree stands, by leaf buffer, so that a
# hop's two flops share their clock path and need no hold buffer
SCAN_ORDER         := clock

# spare groups: the kit has no 2:1 multiplexer, so an AND-OR (AO22) stands in, with the group's
# inverters for the select; the clock buffer is the strength that most of the tree's leaves take
# (BUFx12, 247 of 578 leaves in the release 1.2 tree); HB1 is the kit's hold-repair cell
SPARE_CELLS        := inv:2:INVx1_ASAP7_75t_R nand2:2:NAND2x1_ASAP7_75t_R nor2:2:NOR2x1_ASAP7_75t_R \
                      and2:1:AND2x2_ASAP7_75t_R or2:1:OR2x2_ASAP7_75t_R xor2:1:XOR2x1_ASAP7_75t_R \
                      aoi22:1:AOI22x1_ASAP7_75t_R oai22:1:OAI22x1_ASAP7_75t_R ao22:1:AO22x1_ASAP7_75t_R \
                      clkbuf:1:BUFx12_ASAP7_75t_R hold:2:HB1xp67_ASAP7_75t_R flop:2:SDFHx1_ASAP7_75t_R
SPARE_TIE_LOW      := TIELOx1_ASAP7_75t_R:L
SPARE_TIE_HIGH     := TIEHIx1_ASAP7_75t_R:H
SPARE_TIE_FANOUT   := 8
SPARE_GROUP_ROWS   := 4
SPARE_MAX_DENSITY  := 0.8

# placement
PLACE_DENSITY      := 0.66
GPL_TIMING_DRIVEN  := 1
MAX_FANOUT         := 24

# synthesis at the slow corner: RVT first, so flops and clock buffers are RVT
SYNTH_LIBS       := $(LIB_SLOW)
SYNTH_LEF        :=
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
# flops only DFFHQNx1 in RVT, as SCAN_FLOP_MAP swaps it; the platform's own exclusions of the
# smallest cells hold too
SYNTH_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* DFFHQNx1_ASAP7_75t_L DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
# no three-pair gates either: synthesis builds each reset bypass from one as a hazard-free mux,
# whose consensus term leaves the raw reset's arcs uncut by case analysis on scan_mode
SYNTH_DONT_USE   += AO222x2* OA222x2*
SDC_FUNC         := constraints/eg_cluster_asap7_func.sdc
SDC_SHIFT        := constraints/eg_cluster_asap7_shift.sdc

# clock tree; clock wires are estimated on M5, where the tree is routed
CLOCK_WIRE_LAYER   := M5
CTS_BUFFERS        := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_ROOT_BUFFER    := BUFx12_ASAP7_75t_R
CTS_CLUSTER_SIZE   :=
CTS_CLUSTER_DIAMETER :=
CTS_MAX_SKEW       := 20
CTS_MAX_SLEW       := 50
CLOCK_MAX_FANOUT   :=
CLOCK_FANOUT_BUFFER := BUFx4_ASAP7_75t_R

# timing repair after the tree, at both corners
LIB_FAST           := $(filter-out %_250407.lib.gz,$(LIB_FAST))
SETUP_MARGIN       := 5
# Hold is repaired to 15 ps here and again on the routed wires, for the project's own target of
# +10 ps at every corner (flat timing of eight copies read the same hold inside each as alone)
HOLD_MARGIN        := 15
ECO_HOLD_MARGIN    := 15
# The platform's bar on its weakest cells (*xp*) also takes its delay cells, so hold repair built its
# delay from chains of BUFx2 and BUFx4. Hold repair alone may use them.
HOLD_CELLS         := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
PORT_BUFFER        := BUFx2_ASAP7_75t_R

# global route; no antenna rules in this kit. Signal wires start on M2:
# a router patch on M1 over a cell pin widens the metal above the cell's
# own V0, which breaks V0.M1.AUX.3, and the pins are reached from M2
ROUTE_MIN_LAYER    := M2
GRT_LAYER_ADJUSTMENTS :=
ANTENNA_DIODE      :=
ANTENNA_MARGIN     := 10

# detailed route and extraction
RCX_RULES          := $(PLATFORM_DIR)/rcx_patterns.rules

# fill and layout; fill comes after routing, so no decap cells with their metal
FILL_CELLS         := $(foreach vt,$(ASAP7_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
CELL_GDS           := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt

# supply feed points for sign-off: the chip's grid meets the M9 straps along lines 20 um apart
POWER_FEED_PITCH   := 20

# IHP SG13G2 kit settings
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DEFINE   := EG_KIT_IHP

# libraries: slow for synthesis and setup, fast for hold, typical for power
LIB_SLOW     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_FAST     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
LIB_TYP      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF       := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# floorplan
PLACE_SITE        := CoreSite
CORE_UTILIZATION  := 58
CORE_ASPECT_RATIO := 0.5
CORE_MARGIN       := 7.56
# the outline that the level's die-area limit locks (rows:sites of the core), as released;
# without it the core follows the netlist at CORE_UTILIZATION
FLOORPLAN_CORE    := 190:3024
IO_PLACER_H       := Metal3
IO_PLACER_V       := Metal2
HALO_PIN_SPAN     := 0.25
MIN_ROUTING_LAYER := Metal1
MAX_ROUTING_LAYER := Metal5
MAKE_TRACKS       := $(PLATFORM_DIR)/make_tracks.tcl
SET_RC_TCL        := $(PLATFORM_DIR)/setRC.tcl
DONT_USE_CELLS    := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# slices in the upper band
SLICE_BAND_SHARE  := 0.55
SLICE_DENSITY     := 0.8
SLICE_MAX_SHARE   := 0.6

# grid; no taps in this kit, TopMetal2 stays free for the chip.
# Rails sit every 3.78 um, VDD on odd multiples and VSS on even ones; a
# Metal5 strap lies on a rail of its own net and clears the other net's.
TAP_CELL_NAME     :=
TAPCELL_DISTANCE  :=
PDN_PIN_LAYER     := TopMetal1
PDN_RAILS         := Metal1:0.44
PDN_STRAPS        := TopMetal1:2.2:75.6:13.6
PDN_RAIL_CONNECTS := Metal1:TopMetal1
# The Metal5 straps stay under 1.4 um, since each rail's stack lands a
# single Via4 cut in the strap above its rail, and from 1.4 um Metal5 asks
# for two cuts.
PDN_MESH_STRAPS   := Metal5:1.3:75.6:18.9:VDD Metal5:1.3:75.6:60.48:VSS
PDN_MESH_CONNECTS := Metal5:TopMetal1
PDN_LAYER_RC      :=
SUPPLY_VOLTAGE    := 1.08
IR_INPUT_ACTIVITY := 0.2

# scan; the scan twins' RESET_B stays tied high
REGISTER_MASTERS   := sg13g2_df* sg13g2_sdf*
CLOCK_GATE_MASTERS := sg13g2_*lgcp*
SCAN_FLOP_MAP      := sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2 \
                      sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2
SCAN_IN_PIN        := SCD
SCAN_ENABLE_PIN    := SCE
SCAN_OUT_PIN       := Q
CLOCK_GATE_TEST_PIN := SCE
TIE_HIGH_CELL      := sg13g2_tiehi
TIE_HIGH_PIN       := RESET_B
SCAN_OUT_BUFFER    := sg13g2_buf_2
SCAN_OUT_BUFFER_PINS := A:X
# chains by location as released; this level has few hold buffers (232 of 31,569 cells)
SCAN_ORDER         := location

# placement; timing-driven placement works here because the scan swap is
# done on the database before placement, not by the placer's scan commands
# spare groups: the kit's nearest OR-AND inverting cell is o21ai; the clock buffer is the
# strength that most of the tree's leaves take (buf_4, 546 of 920 leaves in the release 1.0 tree);
# the smallest buffer serves for hold repair. The scan flops' reset pin goes on a tie-high cell.
SPARE_CELLS        := inv:2:sg13g2_inv_1 nand2:2:sg13g2_nand2_1 nor2:2:sg13g2_nor2_1 \
                      and2:1:sg13g2_and2_1 or2:1:sg13g2_or2_1 xor2:1:sg13g2_xor2_1 \
                      aoi22:1:sg13g2_a22oi_1 oai21:1:sg13g2_o21ai_1 mux2:1:sg13g2_mux2_1 \
                      clkbuf:1:sg13g2_buf_4 hold:2:sg13g2_buf_1 flop:2:sg13g2_sdfrbpq_1
SPARE_TIE_LOW      := sg13g2_tielo:L_LO
SPARE_TIE_HIGH     := sg13g2_tiehi:L_HI
# Liberty's fanout limit
SPARE_TIE_FANOUT   := 8
SPARE_GROUP_ROWS   := 4
SPARE_MAX_DENSITY  := 0.8

PLACE_DENSITY      := 0.66
GPL_TIMING_DRIVEN  := 1
MAX_FANOUT         := 16

# synthesis at the slow corner, with the technology LEF for the wire estimate
SYNTH_LIBS       := $(LIB_SLOW)
SYNTH_LEF        := $(TECH_LEF) $(SC_LEF)
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
# flops only dfrbp_1 and dfrbpq_1, as SCAN_FLOP_MAP swaps them; no latches, delay cells or
# three-state drivers
SYNTH_DONT_USE   := sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_decap* sg13g2_fill*
SDC_FUNC         := constraints/eg_cluster_ihp_func.sdc
SDC_SHIFT        := constraints/eg_cluster_ihp_shift.sdc

# clock tree; the fanout limit of 8 holds on every clock net, the gates' outputs too
CLOCK_WIRE_LAYER   :=
CTS_BUFFERS        := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_ROOT_BUFFER    := sg13g2_buf_16
CTS_CLUSTER_SIZE   := 8
CTS_CLUSTER_DIAMETER :=
CTS_MAX_SKEW       := 0.15
CTS_MAX_SLEW       := 0.3
CLOCK_MAX_FANOUT   := 8
CLOCK_FANOUT_BUFFER := sg13g2_buf_4

# timing repair after the tree, at both corners
SETUP_MARGIN       := 0.05
HOLD_MARGIN        := 0.06
ECO_HOLD_MARGIN    := 0
HOLD_CELLS         :=
PORT_BUFFER        := sg13g2_buf_2

# global route; Metal2 is held back most, since crowding it slows detailed routing
ROUTE_MIN_LAYER    := Metal1
GRT_LAYER_ADJUSTMENTS := Metal2:0.65 Metal3:0.2 Metal4:0.15 Metal5:0.15
ANTENNA_DIODE      := sg13g2_antennanp
ANTENNA_MARGIN     := 10

# detailed route and extraction
RCX_RULES          := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# fill and layout; plain fill cells only, since decap cells break M1.b
FILL_CELLS         := sg13g2_fill_1 sg13g2_fill_2
CELL_GDS           := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
KLAYOUT_TECH       := $(PLATFORM_DIR)/sg13g2.lyt

# supply feed points for sign-off: a chip grid on every other TopMetal2 strap pair, 151.2 um apart
POWER_FEED_PITCH   := 151.2

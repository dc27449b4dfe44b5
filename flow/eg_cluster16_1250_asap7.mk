# eg_cluster16_1250_asap7: the 1.25 GHz grade of the 16-tower level, on the ASAP7 settings with
# the grade's own period, libraries and floorplan. The released levels' settings stay as they are.

LEVEL_DEFINES := EG_NUM_ETA=16

# The grade's source copy: the revision C files with the grade's vectors at 800 ps
LEVEL_SOURCE := build/grade1250/src.done
RTL_FILES    := $(addprefix build/grade1250/src/,$(RTL_FILES))

# Constraint values of the grade's own: clk at 800 ps; the modes' files read them
SDC_VALUES := constraints/grade1250/values.sdc
SDC_FUNC   := constraints/grade1250/eg_cluster_func.sdc
SDC_SHIFT  := constraints/grade1250/eg_cluster_shift.sdc
LEVEL_SDC  := $(sort $(wildcard constraints/grade1250/*.sdc))

# The released outline: the core that the revision B netlist gave at 58 % starting utilization and
# 2:1 in release 1.6 (118.26 x 59.13 um die, within the grade's 7,400 um2), kept so that the
# package's outline and pins stay as released
FLOORPLAN_CORE := 211:2150

# SLVT cells beside RVT and LVT, for the paths that miss after placement; the share is held to
# 35 % and reported
ASAP7_VTS := R L SL
LIB_SLOW  := $(foreach vt,$(ASAP7_VTS),$(foreach g,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(vt)VT_SS_nldm_2*.lib.gz)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
LIB_FAST  := $(filter-out %_250407.lib.gz,$(foreach vt,$(ASAP7_VTS),$(foreach g,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(vt)VT_FF_nldm_2*.lib.gz)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib))
LIB_TYP   := $(foreach vt,$(ASAP7_VTS),$(foreach g,$(ASAP7_GROUPS),$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(g)_$(vt)VT_TT_nldm_2*.lib.gz)) $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib)
SC_LEF    := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FILL_CELLS := $(foreach vt,$(ASAP7_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
CELL_GDS  := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Synthesis at the slow corner for 800 ps, on RVT and LVT as the released levels; SLVT is left to
# the layout's repair
SYNTH_LIBS     := $(filter-out %SLVT_SS_nldm_211120.lib.gz %SLVT_SS_nldm_220122.lib.gz %SLVT_SS_nldm_220123.lib,$(LIB_SLOW))

# design-rule draws beyond sign-off's own
DRC_SEEDS := $(shell seq 1 30)

# The simulator's bench and periods for make sim: the copy's bench at the grade's periods
SIM_BENCH  := build/grade1250/src/tb/eg_cluster_tb.sv
SIM_PERIOD := +period_ns=0.8 +pclk_ns=5.0

# No full-adder cell: its carry output is slow under load, and at 800 ps the ring and window sums
# came out as chains of it (ten carries in a row, 42 ps short at synthesis); built from gates
# instead they met with 15 ps to spare
SYNTH_DONT_USE += FAx1_ASAP7_75t*

# eg_cluster_ihp_seu: the SEU-tolerant derivative of the IHP level, on the IHP settings

LEVEL_DEFINES := EG_SEU_TMR
RTL_FILES     += $(sort $(wildcard rtl/eg_seu_*.sv))

SDC_FUNC  := constraints/eg_cluster_ihp_seu_func.sdc
SDC_SHIFT := constraints/eg_cluster_ihp_seu_shift.sdc

LEVEL_FLOW_VARIABLES := SLICE_BAND_REPORT \
  TABLE_GROUPS TABLE_COPIES TABLE_COPY_REGEXP TABLE_ENTRY_REGEXP TABLE_VOTER_REGEXP TABLE_EXTRA_REGEXP \
  TABLE_EXTRA_GROUP TABLE_BLOCK TABLE_TILES_ACROSS TABLE_ROW_GAP TABLE_TILE_GAP TABLE_COPY_GAP \
  TABLE_DENSITY TABLE_VOTER_DENSITY TABLE_MIN_SPACING \
  PCLK_SCAN_CHAINS VOTER_CELL_REGEXP PORT_BRANCH_PORTS PORT_BRANCH_COPIES PORT_BRANCH_COPY_REGEXP \
  PORT_BRANCH_BUFFER DESIGN_REPAIR_MARGINS ECO_SETUP_MARGIN
LEVEL_FLOW_SCRIPTS := flow/band_area.tcl flow/table_regions.tcl flow/voter_nets.tcl flow/port_branches.tcl

# floorplan: the first synthesis (710,252 um2 of cells, 121,797 um2 more after the scan swap)
# at 58 % gives a core of 1,434,738 um2, 223 rows of 3.78 um by 3,546 sites of 0.48 um
# (1,702.08 x 842.94 um) in a die of 1,716.48 x 858.06 um (1,472,826 um2)
FLOORPLAN_CORE := 223:3546

# slices. By cell area the slice band holds 316,780 um2 and the lower band 516,044 um2, an even
# split at a share of 0.38 (the slices stage prints it). The lower band takes one point more,
# since the votes leave the table block along it; at 0.36 the slice strips no longer hold
# their registers.
SLICE_BAND_SHARE  := 0.37
SLICE_BAND_REPORT := 1

# table copies in entry groups: 8 groups of 8 calibration and 4 threshold entries, so that the
# first levels of the read multiplexers (8 entries) stay within a group
TABLE_GROUPS        := 8
TABLE_COPIES        := 3
TABLE_COPY_REGEXP   := ^u_tables\.g_copy\[([0-9]+)\]\.
TABLE_ENTRY_REGEXP  := \.g_(cal|thr)\[([0-9]+)\]\.
TABLE_VOTER_REGEXP  := ^u_tables\.g_(cal|thr)\[([0-9]+)\]\.u_vote\.
# CTRL.enable, the scrub index and the enable synchronizer of each copy stand with that
# copy's entries of one group
TABLE_EXTRA_REGEXP  := ^u_(?:control|tables)\.g_copy\[([0-9]+)\]\.(?:u_enable_sync\.|u_copy\.(?:ctrl_enable|scrub_index))
TABLE_EXTRA_GROUP   := 2
# The block fills the lower band at the bottom right, beside the APB pins, in two rows of four
# tiles. A copy is three scan flops wide (51.36 um) at 76 % and the tiles are as close as
# that allows: a wider block, read multiplexers or copy logic held in regions of their own
# each made the routes longer and the overflow worse.
TABLE_BLOCK         := 0.52:0.0:1.0:0.625
TABLE_TILES_ACROSS  := 4
TABLE_ROW_GAP       := 65
TABLE_TILE_GAP      := 16
TABLE_COPY_GAP      := 17
TABLE_DENSITY       := 0.85
TABLE_VOTER_DENSITY := 0.8
TABLE_MIN_SPACING   := 20

# scan: the package's pclk chain count at SEU_TMR 1
PCLK_SCAN_CHAINS := 6

# repair keeps away from the nets inside every voter (u_vote, u_cal_vote and so on)
VOTER_CELL_REGEXP := ^(.*\.u_[a-z_]*vote)\.

# port branches, one buffer a copy. The reset synchronizers of copies 1 and 2 stand by their
# copies' enable synchronizers in the table block, over 1,100 um from the pins, so a branch
# buffer drives a long wire: buf_2 there missed rst_n's bound by 0.19 ns at sign-off.
PORT_BRANCH_PORTS       := scan_en presetn rst_n scan_mode
PORT_BRANCH_COPIES      := 3
PORT_BRANCH_COPY_REGEXP := \.g_copy\[([0-9]+)\]\.
PORT_BRANCH_BUFFER      := sg13g2_buf_8

# repair after the tree and on the global routes keeps a quarter of the slew limit and a fifth
# of the load limit in hand: the votes' nets to the read multiplexers run up to 700 um, and
# sign-off's extraction read their slew 14 % above the flow's, over the limit
DESIGN_REPAIR_MARGINS := -slew_margin 25 -cap_margin 20

# Repair keeps 0.45 ns of setup in hand where the kit keeps 0.05: the slot read multiplexers
# take the votes across the table block, and sign-off's extraction read the first layout's
# worst path 0.36 ns slower than the flow did
SETUP_MARGIN := 0.45
# and so does the ECO round on the routed wires, since the global routes read those paths
# 0.7 ns faster than the routed extraction
ECO_SETUP_MARGIN := 0.5

# global route: the kit's adjustments overflowed by 20 to 50 tracks, all on the gcells beside
# the TopMetal1 straps' via stacks over the table block. These are the platform's own 0.05 on
# Metal3 and Metal4, none on Metal5, whose straps the router counts already, and 0.3 on Metal2.
GRT_LAYER_ADJUSTMENTS := Metal2:0.3 Metal3:0.05 Metal4:0.05 Metal5:0

# project checks of the copies on the final layout, in signoff-level
LEVEL_CHECKS := seu-checks

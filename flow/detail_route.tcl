source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 10_global_route

set report $::env(FLOW_DIR)/11_detail_route.rpt
file delete $report

detailed_route -output_drc $::env(FLOW_DIR)/11_route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1
set antennas [check_antennas -report_file $::env(FLOW_DIR)/11_antennas.rpt]
tee -file $report -append -quiet [list puts "Antenna violations after detailed routing: $antennas"]

# Slack on the extracted wires; the database is saved first, since
# extraction drops the router's patches
save_stage 11_detail_route
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
propagate_clocks
report_stage $report

source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 9_repair

set report $::env(FLOW_DIR)/10_global_route.rpt
file delete $report

# Overflow against the capacity left by the adjustments below
proc report_overflow {report messages routes} {
  set overflow 0
  regexp {exceed the adjusted capacity by (\d+) tracks} $messages -> overflow
  set summary [open $report a]
  puts $summary "Global route overflow, $routes routes: $overflow tracks"
  close $summary
}

# Capacity held back per layer, most on the crowded lower layers
foreach entry $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $entry :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# Overflow stops the stage, so detailed routing starts only from a clean route
tee -variable messages [list global_route -congestion_report_file $::env(FLOW_DIR)/congestion.rpt -verbose]
report_overflow $report $messages first
estimate_parasitics -global_routing
propagate_clocks
tee -file $report -append -quiet {puts "Before repair on the global routes"}
report_stage $report

# Repair on the routes' wires, the routes kept up by an incremental session
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
tee -variable messages [list global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/congestion.rpt]
report_overflow $report $messages repaired

# Diodes on the routes; detailed routing then cures what bridges can
if {$::env(ANTENNA_DIODE) ne ""} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental
}
set antennas [check_antennas -report_file $::env(FLOW_DIR)/10_antennas.rpt]

estimate_parasitics -global_routing
tee -file $report -append -quiet [list puts "\nAfter repair on the global routes, $antennas antenna violations left for the router"]
report_stage $report

save_stage 10_global_route

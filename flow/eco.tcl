source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 11_detail_route

set report $::env(FLOW_DIR)/12_eco.rpt
file delete $report

# Slack on the extracted wires decides whether the routed design needs a round
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
propagate_clocks
tee -file $report -append -quiet {puts "Before the ECO round"}
report_stage $report

set setup_misses [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < 0}]
# Hold is repaired up to a margin of its own, because routing moves it after the placed repair
set hold_target $::env(ECO_HOLD_MARGIN)
set hold_misses [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $hold_target}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]

# Repairs on the routed design: new and resized cells alone move, and only
# their nets are routed again
if {$setup_misses || $hold_misses || $limits > 0} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_misses} {
    repair_hold -setup_margin 0 -hold_margin $hold_target
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/12_route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  tee -file $report -append -quiet [list puts "\nECO round: setup $setup_misses, hold $hold_misses, limits $limits"]
} else {
  tee -file $report -append -quiet {puts "\nNo ECO round: slack and limits are met at both corners"}
}

save_stage 12_eco

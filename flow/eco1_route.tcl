# ECO 1 routing: repair and routing of the new and changed nets alone

source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 14_eco1_edit

set block [ord::get_db_block]
set report $::env(FLOW_DIR)/15_eco1_route.rpt
file delete $report

# The edit stage's lists of new cells and of new and changed nets
set new_insts [dict create]
set listing [open $::env(FLOW_DIR)/eco1_cells.txt]
foreach line [split [string trim [read $listing]] \n] {
  set name [lindex $line 0]
  dict set new_insts $name 1
}
close $listing
set eco_nets [dict create]
set listing [open $::env(FLOW_DIR)/eco1_nets.txt]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line kind name
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO 1: no net $name"
  }
  dict set eco_nets $name $net
}
close $listing

# Routed nets outside the ECO keep their wires. The router's incremental mode routes the
# nets that change while it is open, so each ECO net's wire is removed and one of its pins
# taken off and put back inside that window.
proc reroute_open {nets} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] end]
    $iterm disconnect
    $iterm connect $net
  }
}

proc reroute_close {} {
  global_route -end_incremental -congestion_report_file $::env(FLOW_DIR)/eco1_congestion.rpt
}

reroute_open [dict values $eco_nets]
reroute_close

# Every released cell and every net outside the ECO is left alone by repair, and released
# cells stay where they are
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [plain_name $inst]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -global_routing
propagate_clocks
tee -file $report -append -quiet {puts "On the global routes of the ECO nets, before repair"}
report_stage $report

# Slew, load and fanout, then setup and hold, in both modes, on the ECO's nets
set before [llength [$block getInsts]]
reroute_open {}
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports scan_en]
read_constraints $::env(SDC_SHIFT)
repair_hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {scan_mode rst_n presetn}]
propagate_clocks
detailed_placement
check_placement
reroute_close
set repair_cells [expr {[llength [$block getInsts]] - $before}]

# Repair cells join the ECO's lists
set listing [open $::env(FLOW_DIR)/eco1_cells.txt a]
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_insts [plain_name $inst]]} {
    lassign [$inst getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [plain_name $inst] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
close $listing
set listing [open $::env(FLOW_DIR)/eco1_nets.txt a]
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $eco_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    puts $listing "repair [$net getName]"
  }
}
close $listing

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

detailed_route -output_drc $::env(FLOW_DIR)/15_route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Flags back to the released state, so that later stages see an ordinary design
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
propagate_clocks
tee -file $report -append -quiet [list puts "\nAfter repair ($repair_cells cells) and detailed routing, on extracted wires"]
report_stage $report
save_stage 15_eco1_route

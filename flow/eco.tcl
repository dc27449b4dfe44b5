source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 11_detail_route

set report $::env(FLOW_DIR)/12_eco.rpt
file delete $report

# Slack on the extracted wires decides whether the routed design needs a round
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
propagate_clocks

# A level may even out its routed clock tree first, by a hook of the router's own
if {$::env(ROUTED_CLOCK_HOOK) ne ""} {
  source $::env(ROUTED_CLOCK_HOOK)
}
tee -file $report -append -quiet {puts "Before the ECO round"}
report_stage $report

# A level may ask for setup in hand on the routed wires too (ECO_SETUP_MARGIN), where sign-off
# reads its long nets slower than this extraction
set setup_target 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_target $::env(ECO_SETUP_MARGIN)
}
set setup_misses [expr {min([worst_slack -max -corner slow], [worst_slack -max -corner fast]) < $setup_target}]
# Hold is repaired up to a margin of its own, because routing moves it after the placed repair
set hold_target $::env(ECO_HOLD_MARGIN)
set hold_misses [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast]) < $hold_target}]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]

# The functional constraints hold scan_en at 0, where its tree has no slew, so
# its limits are counted, and mended, under the shift constraints
proc shift_constraints {} {
  unset_case_analysis [get_ports scan_en]
  read_constraints $::env(SDC_SHIFT)
}
proc functional_constraints {} {
  unset_case_analysis [get_ports {scan_mode rst_n presetn}]
  read_constraints
}
shift_constraints
set scan_limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
functional_constraints

# Signal nets that detailed routing left in violation or with an antenna
# violation are routed again from their global routes
proc report_nets {path pattern} {
  set names {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach {match name} [regexp -all -inline $pattern [read $handle]] {
      lappend names $name
    }
    close $handle
  }
  return $names
}
set reroute {}
foreach name [concat [report_nets $::env(FLOW_DIR)/11_route_drc.rpt {net:(\S+)}] \
                     [report_nets $::env(FLOW_DIR)/11_antennas.rpt {Net: (\S+)}]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
  }
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $reroute $net] < 0} {
    lappend reroute $net
  }
}

# A short that the router could not clear lies beside a pin that it reaches
# only across a rail: the cells with a pin of a shorted net within 1.5 um of
# the violation move by a site of padding each side, and every net on them is
# routed again
set nudge {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[file exists $::env(FLOW_DIR)/11_route_drc.rpt]} {
  set handle [open $::env(FLOW_DIR)/11_route_drc.rpt]
  set text [read $handle]
  close $handle
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set box [odb::Rect [expr {round(($x0 - 1.5) * $dbu)}] [expr {round(($y0 - 1.5) * $dbu)}] \
                       [expr {round(($x1 + 1.5) * $dbu)}] [expr {round(($y1 + 1.5) * $dbu)}]]
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin] && [$pin yMin] <= [$box yMax] \
            && [$pin yMax] >= [$box yMin] && [lsearch -exact $nudge [$iterm getInst]] < 0} {
          lappend nudge [$iterm getInst]
        }
      }
    }
  }
}
foreach inst $nudge {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $reroute $net] < 0} {
      lappend reroute $net
    }
  }
}

# Repairs on the routed design: new and resized cells alone move, and only
# their nets are routed again
if {$setup_misses || $hold_misses || $limits > 0 || $scan_limits > 0 || [llength $reroute] > 0} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $nudge {
    $inst setPlacementStatus PLACED
    set_placement_padding -instances [$inst getName] -left 1 -right 1
  }
  global_route -start_incremental
  foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {$limits > 0} {
    repair_limits
  }
  if {$scan_limits > 0} {
    shift_constraints
    repair_design
    functional_constraints
  }
  if {$setup_misses} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {$hold_misses} {
    repair_hold -setup_margin 0 -hold_margin $hold_target
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  check_placement
  foreach inst $nudge {
    set_placement_padding -instances [$inst getName] -left 0 -right 0
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(FLOW_DIR)/12_route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  tee -file $report -append -quiet [list puts "\nECO round: setup $setup_misses, hold $hold_misses, limits $limits, shift limits $scan_limits, nets routed again [llength $reroute], cells moved [llength $nudge]"]
} else {
  tee -file $report -append -quiet {puts "\nNo ECO round: slack and limits are met at both corners"}
}

save_stage 12_eco

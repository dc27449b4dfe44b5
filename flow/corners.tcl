# Start of the stages from the clock tree on: both corners, and clocks propagated once the tree stands

source [file join [file dirname [info script]] load.tcl]

proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FUNC)
  }
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "Constraints that match nothing:\n[join $unmatched \n]"
  }
}

proc load_corners_stage {previous} {
  define_corners slow fast
  foreach lib $::env(LIB_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
  }
  read_db $::env(FLOW_DIR)/$previous.odb
  read_constraints
  source $::env(SET_RC_TCL)
  if {$::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Hold repair, with the kit's delay cells free for it alone
proc repair_hold {args} {
  if {$::env(HOLD_CELLS) ne ""} {
    unset_dont_use $::env(HOLD_CELLS)
  }
  repair_timing -hold {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
  if {$::env(HOLD_CELLS) ne ""} {
    set_dont_use $::env(HOLD_CELLS)
  }
}

# Slew, load and fanout; a level may keep margins of the limits in hand
# (DESIGN_REPAIR_MARGINS, options of repair_design) where sign-off's extraction
# reads its long nets slower than the flow's
proc repair_limits {} {
  set margins {}
  if {[info exists ::env(DESIGN_REPAIR_MARGINS)]} {
    set margins $::env(DESIGN_REPAIR_MARGINS)
  }
  repair_design {*}$margins
}

# The port budgets count from the mean arrival of the tree, which the
# constraints measure when they are read with the tree built and wires known
proc propagate_clocks {} {
  set ::clock_tree_built 1
  read_constraints
}

# Cells without taps and fill, and their share of the core
proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [string match CORE_SPACER [$master getType]]} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
  return [format "cells %d, cell area %.1f um2, utilization %.1f %%" $cells $area [expr {100.0 * $area / $core_area}]]
}

# Slack, clocks and limits at both corners, into the stage's report
proc report_stage {report} {
  set lines [list "Stage summary: [cell_summary]"]
  foreach corner {slow fast} {
    lappend lines [format "%s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  set summary [open $report a]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  foreach corner {slow fast} {
    tee -file $report -append -quiet [list puts "\n=== Corner $corner"]
    foreach command [list \
      [list report_clock_latency -corner $corner] \
      [list report_clock_skew -corner $corner] \
      [list report_checks -path_delay max -corner $corner -group_path_count $::env(REPORT_PATHS) -format end] \
      [list report_checks -path_delay min -corner $corner -group_path_count $::env(REPORT_PATHS) -format end] \
      [list report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner]] {
      tee -file $report -append -quiet $command
    }
  }
  tee -file $report -append -quiet {report_checks -path_delay max -corner slow -group_path_count 1 -fields {slew cap fanout} -digits 3}
  tee -file $report -append -quiet {report_checks -path_delay min -corner fast -group_path_count 1 -fields {slew cap fanout} -digits 3}
}

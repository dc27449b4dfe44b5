source [file join [file dirname [info script]] load.tcl]
load_stage 6_stitch

set block [ord::get_db_block]

# Electrical repair, the scan enable tree among it, then legal sites
estimate_parasitics -placement
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

# The spare cells, legalized with the rest, stay where they are from here on
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spares
  }
}
puts "Spares: $spares cells fixed"

# Every supply pin on a net
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "Unconnected supply pins: [lrange $floating 0 19]"
}

# Timing at the slow corner; an unconstrained endpoint stops the stage
estimate_parasitics -placement
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[regexp -line {^Warning.*$} $setup_messages line]} {
  error "check_setup: $line"
}

set report $::env(FLOW_DIR)/7_detail_place.rpt
set dbu [$block getDefUnits]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set summary [open $report w]
puts $summary "Corner: [join [lmap lib $::env(LIB_SLOW) {file tail $lib}]]"
puts $summary [format "Placed cells: %d (taps left out), cell area %.1f um2, utilization %.1f %%" \
  $cells $area [expr {100.0 * $area * $dbu * $dbu / [$core area]}]]
puts $summary [format "Die: %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
close $summary
foreach command [list \
  report_design_area \
  {report_worst_slack -max} \
  report_tns \
  {report_worst_slack -min} \
  [list report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end] \
  {report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3} \
  [list report_checks -path_delay max -to [get_ports {halo_lo_out* halo_hi_out*}] -group_path_count 4 -format end] \
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}] {
  tee -file $report -append -quiet $command
}

# Static drop without vectors, at a uniform input activity, as a check of the strap pitch
foreach entry $::env(PDN_LAYER_RC) {
  lassign [split $entry :] layer resistance
  set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
}
set_power_activity -input -activity $::env(IR_INPUT_ACTIVITY)
tee -file $report -append -quiet report_power
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(SUPPLY_VOLTAGE) : 0.0}]
  tee -file $report -append -quiet [list analyze_power_grid -net $net]
}
puts [exec cat $report]

save_stage 7_detail_place
write_def $::env(FLOW_DIR)/placed.def
set removed {}
if {$::env(TAP_CELL_NAME) ne ""} {
  set removed [list -remove_cells $::env(TAP_CELL_NAME)]
}
write_verilog {*}$removed $::env(FLOW_DIR)/placed.v

source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 12_eco

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $::env(FLOW_DIR)/13_finish.rpt
file delete $report

# Fill; the cells' supply pins join the grid's nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Taps as placed
set placed_taps {}
if {$::env(TAP_CELL_NAME) ne ""} {
  set def [open $::env(FLOW_DIR)/placed.def]
  set text [read $def]
  close $def
  set pattern "\n\\s*- (\\S+) $::env(TAP_CELL_NAME) (?:\\+ SOURCE \\w+ )?\\+ \\w+ \\( (-?\\d+) (-?\\d+) \\)"
  foreach {-> name x y} [regexp -all -inline $pattern $text] {
    lappend placed_taps [list $name $x $y]
  }
}
set moved_taps {}
foreach entry $placed_taps {
  lassign $entry name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne [list $x $y]} {
    lappend moved_taps $name
  }
}
if {$::env(TAP_CELL_NAME) ne "" && [llength $placed_taps] == 0} {
  error "No taps found in placed.def"
}
if {[llength $moved_taps] > 0} {
  error "Taps lost or moved: [lrange $moved_taps 0 9]"
}

# Slice registers inside their regions
set outside {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    set inside 0
    foreach boundary $boxes {
      if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
          [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside [plain_name $inst]
    }
  }
}
if {[llength $outside] > 0} {
  error "Slice registers outside their regions: [lrange $outside 0 9]"
}

# Scan chains as stitched: from each scan input through buffers to the
# next scan pin, flop by flop, to the scan output
proc next_scan_flop {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 16 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq $::env(SCAN_IN_PIN)} {
            return [list flop $inst]
          }
          continue
        }
        set inputs 0
        set output "NULL"
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            set output [$other getNet]
          }
        }
        if {$inputs == 1 && $output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set queue $next
  }
  return {}
}

set chains [open $::env(FLOW_DIR)/scan_chains.txt]
set chain_lines [split [string trim [read $chains]] \n]
close $chains
set listing [open $::env(FLOW_DIR)/scan_order.txt]
set orders [dict create]
foreach line [split [string trim [read $listing]] \n] {
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
    error "Scan order: unparsed line $line"
  }
  dict lappend orders $index $name
}
close $listing
foreach line $chain_lines {
  if {![regexp {^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)} $line -> index clock count first last]} {
    error "Scan chain list: unparsed line $line"
  }
  set step [next_scan_flop [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set flops {}
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    lappend flops [plain_name $inst]
    if {[llength $flops] > $count} {
      break
    }
    set step [next_scan_flop [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]]
  }
  if {[llength $flops] != $count || [lindex $flops 0] ne $first || [lindex $flops end] ne $last ||
      $step ne [list port "scan_out\[$index\]"]} {
    error "Scan chain $index is not as stitched: [llength $flops] flops of $count, ends at $step"
  }
  if {![dict exists $orders $index] || $flops ne [dict get $orders $index]} {
    error "Scan chain $index does not follow the scan order list"
  }
}

# A level's own: each copy's branch of some pins as built
if {[info exists ::env(PORT_BRANCH_PORTS)] && $::env(PORT_BRANCH_PORTS) ne ""} {
  source [file join [file dirname [info script]] port_branches.tcl]
  check_port_branches
}

# Router's check with the technology rules, supply wires included
drt::check_drc -output_file $::env(FLOW_DIR)/13_drc.rpt
set violations 0
if {[file exists $::env(FLOW_DIR)/13_drc.rpt]} {
  set drc [open $::env(FLOW_DIR)/13_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
set antennas [check_antennas -report_file $::env(FLOW_DIR)/13_antennas.rpt]

# The layout is written before extraction, which drops the router's patches
save_stage 13_finish
write_def $::env(FLOW_DIR)/final.def
set removed {}
if {$::env(TAP_CELL_NAME) ne ""} {
  lappend removed $::env(TAP_CELL_NAME)
}
foreach pattern $::env(FILL_CELLS) {
  lappend removed $pattern
}
write_verilog -remove_cells $removed $::env(FLOW_DIR)/final.v

# Timing on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_DIR)/final.spef
propagate_clocks

set summary [open $report w]
puts $summary "Taps kept: [llength $placed_taps], slice regions kept, scan chains kept: [llength $chain_lines]"
set routes [open $::env(FLOW_DIR)/10_global_route.rpt]
puts $summary [join [regexp -all -inline -line {^Global route overflow.*$} [read $routes]] \n]
close $routes
puts $summary "Router check: $violations violations (13_drc.rpt), antenna violations: $antennas"
set wire 0.0
foreach net [$block getNets] {
  set wire_object [$net getWire]
  if {$wire_object ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set wire [expr {$wire + double([$wire_object getLength]) / $dbu}]
  }
}
puts $summary [format "Signal wire: %.0f um" $wire]
close $summary
report_stage $report
tee -file $report -append -quiet report_design_area
puts [exec cat $report]

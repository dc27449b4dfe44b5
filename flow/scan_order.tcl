source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 8_clock_tree

set block [ord::get_db_block]
set report $::env(FLOW_DIR)/8_1_scan_order.rpt
file delete $report

# Chains as stitched, from each scan input to its scan-out buffer, through
# the buffers that electrical repair put on the way
proc scan_successor {net index} {
  set next {}
  set queue [list $net]
  for {set depth 0} {$depth < 16 && [llength $queue] > 0} {incr depth} {
    set further {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[$inst getName] eq "scan_out_buffer_$index"} {
          lappend next end
        } elseif {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq $::env(SCAN_IN_PIN)} {
            lappend next $inst
          }
        } elseif {![is_clock_gate $inst]} {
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
            lappend further $output
          }
        }
      }
    }
    set queue $further
  }
  if {[llength $next] != 1} {
    error "Scan chain $index: net [$net getName] leads to [llength $next] scan loads"
  }
  return [lindex $next 0]
}

# A buffer left without loads goes, and so on back
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || [is_register $driver] || [is_clock_gate $driver]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ::removed_buffers
  foreach input $inputs {
    remove_unloaded $input
  }
}
set removed_buffers 0

set chains {}
set chain_count [llength [get_ports scan_in*]]
for {set index 0} {$index < $chain_count} {incr index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set next [scan_successor $net $index]] ne "end"} {
    lappend flops $next
    if {[llength $flops] > $::env(SCAN_MAX_FLOPS)} {
      error "Scan chain $index is longer than $::env(SCAN_MAX_FLOPS) flops"
    }
    set net [[$next findITerm $::env(SCAN_OUT_PIN)] getNet]
  }
  lappend chains $flops
}

# Clock nets in depth-first order of the tree, children by location, so
# that neighbouring leaves share their parent
set tree_order [dict create]
proc visit_clock_net {net} {
  upvar #0 tree_order tree_order
  dict set tree_order [$net getName] [dict size $tree_order]
  set children {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_register $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend children [list $x $y [$output getNet]]
      }
    }
  }
  foreach child [lsort -integer -index 0 [lsort -integer -index 1 $children]] {
    visit_clock_net [lindex $child 2]
  }
}
foreach port {clk pclk} {
  visit_clock_net [[$block findBTerm $port] getNet]
}

proc hop_class {from to} {
  set from_leaf [[$from findITerm CLK] getNet]
  set to_leaf [[$to findITerm CLK] getNet]
  if {$from_leaf eq $to_leaf} {
    return leaf
  }
  set from_gate [clock_gate_of $from_leaf]
  set to_gate [clock_gate_of $to_leaf]
  if {$from_gate ne $to_gate} {
    return gates
  }
  return [expr {$from_gate eq "NULL" ? "ungated" : "gate"}]
}

proc count_hops {chains} {
  set counts [dict create leaf 0 gate 0 ungated 0 gates 0]
  foreach flops $chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
      dict incr counts [hop_class [lindex $flops [expr {$i - 1}]] [lindex $flops $i]]
    }
  }
  return [format "%d on one leaf, %d on one gate, %d ungated between leaves, %d between gates" \
    [dict get $counts leaf] [dict get $counts gate] [dict get $counts ungated] [dict get $counts gates]]
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Within each run of one clock gate, or of ungated flops, the flops of a
# leaf follow each other, leaves in tree order, each leaf's flops in their
# stitched order; the run is turned round where that starts it nearer to
# the flop before it
proc order_run {run previous} {
  upvar #0 tree_order tree_order
  set leaves [dict create]
  foreach inst $run {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    lappend keyed [list [dict get $tree_order $leaf] $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }
  if {$previous ne "" && [distance $previous [lindex $order end]] < [distance $previous [lindex $order 0]]} {
    set order [lreverse $order]
  }
  return $order
}

set before [count_hops $chains]
if {$::env(SCAN_ORDER) eq "clock"} {
  set ordered {}
  foreach flops $chains {
    set runs {}
    set run {}
    set run_gate ""
    foreach inst $flops {
      set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
      if {[llength $run] > 0 && $gate ne $run_gate} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set run_gate $gate
    }
    lappend runs $run
    set order {}
    foreach run $runs {
      lappend order {*}[order_run $run [lindex $order end]]
    }
    lappend ordered $order
  }

  # Stitch again in the new order; the scan-out buffer follows the last flop
  for {set index 0} {$index < $chain_count} {incr index} {
    set order [lindex $ordered $index]
    set freed {}
    foreach inst $order {
      set scan_pin [$inst findITerm $::env(SCAN_IN_PIN)]
      lappend freed [[$scan_pin getNet] getName]
      $scan_pin disconnect
    }
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $order {
      [$inst findITerm $::env(SCAN_IN_PIN)] connect $previous
      set previous [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
    }
    set buffer [$block findInst "scan_out_buffer_$index"]
    set buffer_input [$buffer findITerm [lindex [split $::env(SCAN_OUT_BUFFER_PINS) :] 0]]
    lappend freed [[$buffer_input getNet] getName]
    $buffer_input disconnect
    $buffer_input connect $previous
    foreach name [lsort -unique $freed] {
      remove_unloaded [$block findNet $name]
    }
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  set chains $ordered
  puts "Scan order: $removed_buffers buffers removed that fed scan pins alone"
  detailed_placement
  check_placement
} elseif {$::env(SCAN_ORDER) ne "location"} {
  error "Unknown SCAN_ORDER $::env(SCAN_ORDER)"
}
set after [count_hops $chains]

# Chain list and the whole order, for the checks and the hand-off
set summary [open $::env(FLOW_DIR)/scan_chains.txt w]
set listing [open $::env(FLOW_DIR)/scan_order.txt w]
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [lindex $chains $index]
  set clock [driving_port [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $summary "chain $index clock $clock flops [llength $flops] first [plain_name [lindex $flops 0]] last [plain_name [lindex $flops end]]"
  set position 0
  foreach inst $flops {
    puts $listing "$index $position [plain_name $inst]"
    incr position
  }
}
close $summary
close $listing

set lines [list "Scan hops before: $before" "Scan hops after: $after"]
set summary [open $report a]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

estimate_parasitics -placement
propagate_clocks
report_stage $report

save_stage 8_1_scan_order

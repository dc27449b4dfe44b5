source [file join [file dirname [info script]] load.tcl]
load_stage 5_1_spares

set db [ord::get_db]
set block [ord::get_db_block]

set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend twins [lindex [split $pair :] 1]
}

# Scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $twins [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [driving_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "No clock port behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}

# Chains per clock in proportion to its flops, at least one each. A level whose
# package fixes the pclk chain count gives it in PCLK_SCAN_CHAINS, and those
# chains come last, where the constraints expect them.
set num_chains [llength [get_ports scan_in*]]
set clocks [lsort -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
set counts [dict create]
set fixed {}
if {[info exists ::env(PCLK_SCAN_CHAINS)] && $::env(PCLK_SCAN_CHAINS) ne ""} {
  if {![dict exists $domains pclk]} {
    error "PCLK_SCAN_CHAINS is set, but no scan flop is on pclk"
  }
  dict set counts pclk $::env(PCLK_SCAN_CHAINS)
  set fixed pclk
  set num_chains [expr {$num_chains - $::env(PCLK_SCAN_CHAINS)}]
  set clocks [lsearch -all -inline -exact -not $clocks pclk]
}
set total 0
foreach clock $clocks {
  incr total [llength [dict get $domains $clock]]
}
if {[llength $clocks] > $num_chains} {
  error "[llength $clocks] clocks for $num_chains scan chains"
}
set assigned 0
foreach clock $clocks {
  set share [expr {max(1, int(double([llength [dict get $domains $clock]]) * $num_chains / $total))}]
  dict set counts $clock $share
  incr assigned $share
}
while {$assigned < $num_chains} {
  set worst ""
  set worst_length 0
  foreach clock $clocks {
    set length [expr {double([llength [dict get $domains $clock]]) / [dict get $counts $clock]}]
    if {$length > $worst_length} {
      set worst $clock
      set worst_length $length
    }
  }
  dict incr counts $worst
  incr assigned
}
while {$assigned > $num_chains} {
  set best ""
  set best_length 1e9
  foreach clock $clocks {
    set chains [dict get $counts $clock]
    if {$chains == 1} {
      continue
    }
    set length [expr {double([llength [dict get $domains $clock]]) / ($chains - 1)}]
    if {$length < $best_length} {
      set best $clock
      set best_length $length
    }
  }
  dict incr counts $best -1
  incr assigned -1
}
lappend clocks {*}$fixed

# Location order: a snake in bands of a few rows
set site [[lindex [$block getRows] 0] getSite]
set band [expr {4 * [$site getHeight]}]
proc snake {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Clock order: the flops of one clock gate follow each other, so that a hop
# rarely leaves its gate. Gates, and tiles of the ungated flops, are walked
# in a snake of upright strips by their centre; each group in location order.
set core [$block getCoreArea]
proc clock_order {flops chain_count band} {
  upvar core core
  set strips [expr {2 * $chain_count}]
  set strip_width [expr {max(1, ([$core xMax] - [$core xMin]) / $strips)}]
  set tile_height [expr {2 * $band}]
  set groups [dict create]
  foreach flop $flops {
    lassign $flop inst x y
    set gate [clock_gate_of [[$inst findITerm CLK] getNet]]
    if {$gate eq "NULL"} {
      set key [list tile [expr {($x - [$core xMin]) / $strip_width}] [expr {$y / $tile_height}]]
    } else {
      set key [list gate [$gate getName]]
    }
    dict lappend groups $key $flop
  }
  set keyed {}
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    set center_x [expr {$sum_x / [llength $members]}]
    set center_y [expr {$sum_y / [llength $members]}]
    set strip [expr {min($strips - 1, ($center_x - [$core xMin]) / $strip_width)}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$center_y : $center_y}] $center_x $key]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order {*}[snake [dict get $groups [lindex $entry 3]] $band]
  }
  return [list [dict size $groups] $order]
}

# Chains of equal count: in clock order cut along the walk, in location
# order columns from left to right, each walked up and down
set chains {}
foreach clock $clocks {
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set chain_count [dict get $counts $clock]
  set size [expr {int(ceil(double([llength $flops]) / $chain_count))}]
  if {$size > $::env(SCAN_MAX_FLOPS)} {
    error "Chains on $clock would hold $size flops, over $::env(SCAN_MAX_FLOPS)"
  }
  if {$::env(SCAN_ORDER) eq "clock"} {
    lassign [clock_order $flops $chain_count $band] group_count order
    puts "Stitch: $clock flops in $group_count groups by clock gate"
    for {set i 0} {$i < $chain_count} {incr i} {
      lappend chains [list $clock [lrange $order [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]]
    }
  } elseif {$::env(SCAN_ORDER) eq "location"} {
    for {set i 0} {$i < $chain_count} {incr i} {
      set part [lrange $flops [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
      lappend chains [list $clock [snake $part $band]]
    }
  } else {
    error "Unknown SCAN_ORDER $::env(SCAN_ORDER)"
  }
}

# The scan outputs lose their constant drivers
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] > 0 && [llength [$input getBTerms]] == 0} {
        set loads 0
        foreach other [$input getITerms] {
          if {[$other isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          remove_driver $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
lassign [split $::env(SCAN_OUT_BUFFER_PINS) :] buffer_in buffer_out
set report [open $::env(FLOW_DIR)/placed_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set previous $scan_in
  foreach inst $flops {
    set scan_pin [$inst findITerm $::env(SCAN_IN_PIN)]
    $scan_pin connect $previous
    set output [$inst findITerm $::env(SCAN_OUT_PIN)]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      $output connect $previous
    }
  }
  remove_driver $scan_out
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$scan_out eq "NULL"} {
    set scan_out [odb::dbNet_create $block "scan_out_net_$index"]
    [$block findBTerm "scan_out\[$index\]"] connect $scan_out
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $scan_out
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  puts $report "chain $index clock $clock flops [llength $flops] first [plain_name [lindex $flops 0]] last [plain_name [lindex $flops end]]"
  puts "Stitch: chain $index on $clock, [llength $flops] flops"
  incr index
}
close $report

global_connect
save_stage 6_stitch

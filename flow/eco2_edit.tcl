# ECO 2 edit: each slot's isolation bit gets T11 OR (ring <= T) from spare cells of the
# revision B layout. No cell is added, moved, removed or resized; only pins change nets.

source [file join [file dirname [info script]] load.tcl]
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_db $::env(RELEASED_FLOW)/13_finish.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $::env(FLOW_DIR)/14_eco2_edit.rpt
set slots 4

proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO 2: [llength $found] instances match $pattern, not one"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output pin of a register and whether it gives the stored value or its complement, from the
# Liberty function of the pin (IQ, IQN, or either negated)
proc register_output {inst} {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set function [string map {" " "" "(" "" ")" ""} [get_property [get_lib_pins */$master/$pin] function]]
    set negations [regexp -all {!|'} $function]
    set state [string map {! "" ' ""} $function]
    if {$state eq "IQ" || $state eq "IQN"} {
      set inverted [expr {($negations + ($state eq "IQN")) % 2}]
      return [list $iterm $inverted]
    }
  }
  error "ECO 2: no state output found on [plain_name $inst] ($master)"
}

proc single_input_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$mterm getName]
    }
  }
  error "ECO 2: no input on [$master getName]"
}

# An inverter already on a net gives its complement without a spare
proc existing_inverter {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set inputs 0
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      } elseif {[$other isOutputSignal]} {
        set output $other
      }
    }
    if {$inputs != 1 || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set function [get_property [get_lib_pins */[$master getName]/[[$output getMTerm] getName]] function]
    if {[regexp {^\s*!\s*\(?\s*[A-Z0-9]+\s*\)?\s*$} $function] || [regexp {^\s*\(?\s*[A-Z0-9]+\s*\)?\s*'\s*$} $function]} {
      return [list [$output getNet] $inst]
    }
  }
  return {NULL NULL}
}

# Spare groups and their centres
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> column row function index]} {
    dict lappend groups "${column}_$row" $inst
  }
}
if {[dict size $groups] == 0} {
  error "ECO 2: no spare groups in the layout"
}
set group_centre [dict create]
dict for {group members} $groups {
  set xs 0
  set ys 0
  foreach inst $members {
    lassign [centre $inst] x y
    incr xs $x
    incr ys $y
  }
  dict set group_centre $group [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]
}

proc spare_of {group function index} {
  set inst [[ord::get_db_block] findInst "spare_${group}_${function}_$index"]
  if {$inst eq "NULL"} {
    error "ECO 2: no spare_${group}_${function}_$index"
  }
  return $inst
}

# Moves a spare's pin from its tie net to a signal net, noting the tie net as changed
proc rewire {iterm net} {
  global changed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] tie
    $iterm disconnect
  }
  $iterm connect $net
}

set changed [dict create]
set used {}
set taken {}
set lines {}
for {set slot 0} {$slot < $slots} {incr slot} {
  set iso [find_one "u_cut.g_slot\\\[$slot\\\].data_q\\\[22\\\]*"]
  set t11 [find_one "u_cut.g_slot\\\[$slot\\\].s12_threshold\\\[11\\\]*"]

  # Stored values keep their polarity through synthesis, so the isolation register's data net
  # is (ring <= T) and the bit 11 register holds T11; the output pin may give its complement
  set data_iterm [$iso findITerm D]
  if {$data_iterm eq "NULL"} {
    error "ECO 2: [plain_name $iso] has no D pin"
  }
  set compare_net [$data_iterm getNet]
  lassign [register_output $t11] t11_iterm t11_inverted
  set t11_net [$t11_iterm getNet]

  # Nearest group not yet taken
  lassign [centre $iso] x y
  set best ""
  set best_distance 0
  dict for {group point} $group_centre {
    if {$group in $taken} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  lappend taken $best

  set gate [spare_of $best or2 0]
  set gate_cells [list $gate]
  set true_t11 $t11_net
  set inverter_note "none"
  if {$t11_inverted} {
    lassign [existing_inverter $t11_net] true_t11 existing
    if {$true_t11 ne "NULL"} {
      set inverter_note "existing [plain_name $existing] ([[$existing getMaster] getName])"
    } else {
      set inverter [spare_of $best inv 0]
      lappend gate_cells $inverter
      set true_t11 [odb::dbNet_create $block "eco2_t11_$slot"]
      set inverter_input [$inverter findITerm [single_input_pin [$inverter getMaster]]]
      set inverter_output "NULL"
      foreach iterm [$inverter getITerms] {
        if {[$iterm isOutputSignal]} {
          set inverter_output $iterm
        }
      }
      $inverter setDoNotTouch 0
      rewire $inverter_input $t11_net
      rewire $inverter_output $true_t11
      $inverter setDoNotTouch 1
      dict set changed [$t11_net getName] bit11
      dict set changed [$true_t11 getName] new
      set inverter_note [$inverter getName]
    }
  }

  # OR2: the comparator and T11 in, the isolation register's data out
  set gate_inputs {}
  set gate_output "NULL"
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gate_inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      set gate_output $iterm
    }
  }
  if {[llength $gate_inputs] != 2 || $gate_output eq "NULL"} {
    error "ECO 2: [$gate getName] is not a two-input gate"
  }
  set isolated_net [odb::dbNet_create $block "eco2_isolated_$slot"]
  $gate setDoNotTouch 0
  rewire [lindex $gate_inputs 0] $compare_net
  rewire [lindex $gate_inputs 1] $true_t11
  rewire $gate_output $isolated_net
  $gate setDoNotTouch 1
  $data_iterm disconnect
  $data_iterm connect $isolated_net
  dict set changed [$compare_net getName] compare
  dict set changed [$isolated_net getName] new
  if {![dict exists $changed [$true_t11 getName]]} {
    dict set changed [$true_t11 getName] bit11
  }
  foreach inst $gate_cells {
    lappend used [list [$inst getName] $slot [plain_name $iso] [[$inst getMaster] getName]]
  }
  lappend lines [format "slot %d: %s, %s (output inverted %d), group %s at %.2f um, gate %s, inversion %s" \
    $slot [plain_name $iso] [plain_name $t11] $t11_inverted $best [expr {double($best_distance) / $dbu}] \
    [$gate getName] $inverter_note]
}

# A tie net that lost every pin keeps only its driver, which is allowed; its wiring is routed
# again with the rest
dict for {name kind} $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Lists for routing, the spare check and the records
set listing [open $::env(FLOW_DIR)/eco2_nets.txt w]
puts $listing "# changed nets of ECO 2, written by flow/eco2_edit.tcl: kind name"
dict for {name kind} $changed {
  puts $listing "$kind $name"
}
close $listing
set listing [open $::env(FLOW_DIR)/eco2_spares.txt w]
puts $listing "# spares used by ECO 2, written by flow/eco2_edit.tcl: name slot register master"
foreach entry $used {
  puts $listing [join $entry " "]
}
close $listing

set summary [open $report w]
puts $summary [join $lines \n]
puts $summary "Spares used: [llength $used], changed nets: [dict size $changed]"
close $summary
puts [exec cat $report]

save_stage 14_eco2_edit
write_def $::env(FLOW_DIR)/eco2_edit.def
set removed {}
if {$::env(TAP_CELL_NAME) ne ""} {
  lappend removed $::env(TAP_CELL_NAME)
}
foreach pattern $::env(FILL_CELLS) {
  lappend removed $pattern
}
write_verilog -remove_cells $removed $::env(FLOW_DIR)/eco2_edit.v

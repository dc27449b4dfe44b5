# Scan chain hops of one stage database: clock leaf and gate of every scan flop, the register or
# port behind every scan input, and on the timing stage the min paths into them in shift mode

source [file join [file dirname [info script]] corners.tcl]

if {[info exists ::env(HOPS_FLOW_DIR)] && $::env(HOPS_FLOW_DIR) ne ""} {
  set ::env(FLOW_DIR) $::env(HOPS_FLOW_DIR)
}
set stage $::env(HOPS_STAGE)
set out_dir $::env(HOPS_OUT)
set timing [expr {[info exists ::env(HOPS_TIMING)] && $::env(HOPS_TIMING)}]
set database $::env(FLOW_DIR)/$stage.odb
if {![file isfile $database]} {
  error "No database $database"
}
file mkdir $out_dir

# The timing stage is loaded as the repair stage loads it; the others only for their netlist
if {$timing} {
  load_corners_stage $stage
} else {
  read_db $database
}
set block [ord::get_db_block]

set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend twins [lindex [split $pair :] 1]
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Back from a net through buffers and inverters to the scan output of a register or to an input
# port: {kind name cells}, the cells listed from the launching end
proc launch_of {net what} {
  set cells {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "No net behind $what"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] [lreverse $cells]]
      }
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      error "No driver of net [plain_name $net] behind $what"
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      set pin [[$driver getMTerm] getName]
      if {$pin ne $::env(SCAN_OUT_PIN)} {
        error "Register [plain_name $inst] drives $what from $pin, not $::env(SCAN_OUT_PIN)"
      }
      return [list register [plain_name $inst] [lreverse $cells]]
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "No launching register behind $what: [plain_name $inst] ([[$inst getMaster] getName]) has [llength $inputs] inputs"
    }
    lappend cells [plain_name $inst]
    set net [[lindex $inputs 0] getNet]
  }
  error "No launching register behind $what within 64 cells"
}

# Up the clock tree to the port: the first clock gate on the way, and the buffers and inverters
# on the whole path, so that a database without a tree can be told apart
proc clock_path_of {net what} {
  set gate none
  set buffers 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      error "No clock net above $what"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $gate $buffers]
      }
    }
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      error "No driver of clock net [plain_name $net] above $what"
    }
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      if {$gate eq "none"} {
        set gate [plain_name $inst]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "Clock net [plain_name $net] above $what is driven by [plain_name $inst] ([[$inst getMaster] getName])"
    }
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
  error "No clock root above $what within 64 cells"
}

set trace_file $out_dir/$stage.trace.tsv
set trace [open $trace_file.new w]
puts $trace "# Scan hops of $database, written by flow/scan_hops.tcl"

# Scan flops: clock leaf and gate
set flops {}
set untreed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set name [plain_name $inst]
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  if {$leaf eq "NULL"} {
    error "Scan flop $name has no clock net"
  }
  lassign [clock_path_of $leaf $name] gate buffers
  if {$buffers == 0} {
    lappend untreed $name
  }
  puts $trace [join [list flop $name [[$inst getMaster] getName] [plain_name $leaf] $gate] \t]
  lappend flops $inst
}
if {[llength $flops] == 0} {
  error "No scan flops ($twins) in $database"
}
# A timing stage must have its clock tree built, or the skews and derates mean nothing
if {$timing && [llength $untreed] > 0} {
  error "[llength $untreed] of [llength $flops] scan flops have no clock buffer above them in $database (first [lindex $untreed 0]); the clock tree is missing"
}

# Scan inputs and scan outputs, back to their launch
set hops 0
foreach inst $flops {
  set name [plain_name $inst]
  set scan_pin [$inst findITerm $::env(SCAN_IN_PIN)]
  lassign [launch_of [$scan_pin getNet] $name/$::env(SCAN_IN_PIN)] kind launch cells
  puts $trace [join [list hop $name $kind $launch [join $cells " "]] \t]
  incr hops
}
set scan_outs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    lappend scan_outs [$bterm getName]
    lassign [launch_of [$bterm getNet] [$bterm getName]] kind launch cells
    if {$kind ne "register"} {
      error "No launching register behind [$bterm getName]"
    }
    puts $trace [join [list hop [$bterm getName] $kind $launch [join $cells " "]] \t]
    incr hops
  }
}

# Hold buffers anywhere in the block
set holds 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[string match hold* $name]} {
    puts $trace [join [list hold $name [[$inst getMaster] getName]] \t]
    incr holds
  }
}
puts $trace [join [list end [llength $flops] $hops $holds] \t]
close $trace
file rename -force $trace_file.new $trace_file
puts "Hops: $stage, [llength $flops] scan flops, $hops hops, $holds hold buffers"

if {!$timing} {
  exit
}

# Shift mode on the placed wires, read as the repair stage reads it for its shift hold repair
estimate_parasitics -placement
propagate_clocks
unset_case_analysis [get_ports scan_en]
read_constraints $::env(SDC_SHIFT)

set endpoints {}
foreach twin $twins {
  set cells [get_cells -quiet -filter "ref_name==$twin" *]
  if {[llength $cells] > 0} {
    set endpoints [concat $endpoints [get_pins -of_objects $cells -filter "name==$::env(SCAN_IN_PIN)"]]
  }
}
if {[llength $endpoints] != [llength $flops]} {
  error "Timing finds [llength $endpoints] scan input pins for [llength $flops] scan flops"
}
set endpoints [concat $endpoints [get_ports $scan_outs]]
set count [llength $endpoints]

# Min paths with the derates of the constraints, then with every derate at 1, so that the
# unshared clock paths can be compared at nominal delay
proc write_paths {endpoints count file} {
  file delete $file
  report_checks -path_delay min -corner fast -to $endpoints -endpoint_path_count 1 \
    -group_path_count $count -format json > $file.new
  if {![file isfile $file.new] || [file size $file.new] == 0} {
    error "No paths written to $file"
  }
  file rename -force $file.new $file
}

write_paths $endpoints $count $out_dir/$stage.derated.json
foreach side {early late} {
  foreach kind {cell_delay net_delay} {
    set_timing_derate -$side -$kind 1.0
  }
}
write_paths $endpoints $count $out_dir/$stage.nominal.json
puts "Hops: $stage, min paths of $count scan endpoints at the fast corner in shift mode"

# Worst setup path of each class of paths on one stage's database, at the slow corner

source [file join [file dirname [info script]] corners.tcl]

set stage $::env(CLASS_STAGE)
set tree_built [expr {[scan $stage %d] >= 8}]
if {$tree_built} {
  load_corners_stage $stage
  propagate_clocks
} else {
  load_stage $stage
}
if {[scan $stage %d] >= 10} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc register_pins {pattern} {
  return [get_pins -quiet $pattern/D]
}

# A gate's enable is its one data input that is not the test enable
set clock_gate_enables {}
set column_gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && ![$iterm isClocked] && $pin ne $::env(CLOCK_GATE_TEST_PIN)} {
      set enable [get_pins [plain_name $inst]/$pin]
      lappend clock_gate_enables $enable
      if {[regexp {^u_iso_sum\.|^u_selector\.g_stage7} [plain_name $inst]]} {
        lappend column_gate_enables $enable
      }
    }
  }
}

# class name, then the options that select its paths
set classes [list \
  [list column_sums      -to [register_pins u_iso_sum.g_col*.column*]] \
  [list ring_sums        -to [concat [register_pins u_iso_sum.g_col*.g_core.square*] [register_pins u_iso_sum.g_col*.g_core.ring*]]] \
  [list window_sums      -to [register_pins u_window_sum.g_col*.window_new*]] \
  [list local_maxima     -to [register_pins u_local_max.g_col*]] \
  [list slot_selection   -to [register_pins u_selector.g_slot*]] \
  [list row_maxima       -to [concat [register_pins u_selector.s7_*] [register_pins u_selector.g_stage7*]]] \
  [list factor_read_64   -to [register_pins u_calib.g_slot*.s9_factor*]] \
  [list product          -to [register_pins u_calib.g_slot*.s10_*]] \
  [list calibration_out  -to [register_pins u_calib.g_slot*.s11_*]] \
  [list threshold_read_32 -to [register_pins u_cut.g_slot*.s12_threshold*]] \
  [list cut              -to [register_pins u_cut.g_slot*.data_q*]] \
  [list tower_inputs     -from [get_ports {tower_data* tower_valid tower_first}]] \
  [list halo_inputs      -from [get_ports halo_*_in*]] \
  [list halo_outputs     -to [get_ports halo_*_out*]] \
  [list candidates       -to [get_ports cand_*]] \
  [list rst_n_bound      -from [get_ports rst_n]] \
  [list pclk_to_clk      -from [all_registers -clock pclk] -to [all_registers -clock clk]] \
  [list clk_to_pclk      -from [all_registers -clock clk] -to [all_registers -clock pclk]] \
  [list clock_gate_enables -to $clock_gate_enables] \
  [list column_gate_enables -to $column_gate_enables] \
  [list all_clk          -to [all_registers -clock clk]]]

set summary {}
set details $::env(CLASS_OUT).paths
file delete $details
foreach class $classes {
  set name [lindex $class 0]
  set options [lrange $class 1 end]
  if {[llength [lindex $options 1]] == 0} {
    error "path class $name selects nothing"
  }
  set corner_option {}
  if {$tree_built} {
    set corner_option [list -corner slow]
  }
  tee -variable short -quiet [list report_checks -path_delay max {*}$corner_option {*}$options -sort_by_slack -format end]
  tee -variable full -quiet [list report_checks -path_delay max {*}$corner_option {*}$options -sort_by_slack -fields {fanout} -digits 1]
  set fd [open $details a]
  puts $fd "=== $name\n$full"
  close $fd
  if {![regexp -line {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $short -> endpoint required arrival slack]} {
    error "path class $name: no slack in\n$short"
  }
  regexp -line {^Startpoint: (\S+)} $full -> startpoint
  # logic depth: cells on the worst path, its launching register left out
  set first [lindex [regexp -inline {(?s)^.*?data arrival time} $full] 0]
  set depth 0
  # logic and wire: the arrival less the launch (clock to output, or the port's outside delay)
  set launch 0.0
  regexp -line {^\s+\d+\s+-?[0-9.]+\s+(-?[0-9.]+) [v^] \S+ \(\S+\)$} $first -> launch
  if {[regexp -line {^\s+(-?[0-9.]+)\s+-?[0-9.]+ [v^] input external delay$} $first -> outside]} {
    set launch $outside
  }
  foreach {line master} [regexp -all -inline -line {^\s+\d+\s+-?[0-9.]+\s+-?[0-9.]+ [v^] \S+ \((\S+)\)$} $first] {
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      incr depth
    }
  }
  lappend summary [format "%-18s %8.1f %8.1f %8.1f %3d  %s -> %s" $name $slack $arrival [expr {$arrival - $launch}] $depth $startpoint $endpoint]
}
set out [open $::env(CLASS_OUT) w]
puts $out "# stage $stage, slow corner, [expr {$tree_built ? {propagated clocks} : {ideal clocks}}]"
puts $out [format "%-18s %8s %8s %8s %3s  %s" class slack arrival logic gates path]
puts $out [join $summary \n]
close $out
puts [exec cat $::env(CLASS_OUT)]

# Setup and hold of the ECO's new paths at one corner, in each mode, as sign-off times the block

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
set block [ord::get_db_block]

# Every path through an output of the ECO's cells is a new path: it starts at a new flop,
# ends at one through new logic, or reaches a released flop through a new gate
set listing [open $::env(FLOW_DIR)/eco1_cells.txt]
set outputs {}
foreach line [split [string trim [read $listing]] \n] {
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco1_paths: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    }
  }
}
close $listing

# Slacks in the libraries' time unit, which the kit's constraints use too
set out [open $::env(PATHS_OUT) w]
foreach mode {func shift} {
  set ::clock_tree_built 1
  set ::sdc_kit $::env(PATHS_KIT)
  source $::env(PATHS_SDC_$mode)
  read_spef $::env(PATHS_SPEF)
  foreach delay {max min} {
    set ends [find_timing_paths -through $outputs -path_delay $delay -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "eco1_paths: no $delay path through the ECO's cells in mode $mode"
    }
    set worst [lindex $ends 0]
    puts $out [format "%s %s %s %d %.4f %s %s" $::env(PATHS_CORNER) $mode $delay [llength $ends] \
      [get_property $worst slack] $::env(PATHS_UNIT) [get_full_name [get_property $worst endpoint]]]
  }
}
close $out
puts [exec cat $::env(PATHS_OUT)]

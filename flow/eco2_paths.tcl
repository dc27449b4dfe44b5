# Setup and hold of ECO 2's new paths at one corner, in each mode, as sign-off times the block

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
set block [ord::get_db_block]

# Every new path runs through an input of a used spare: the comparator and bit 11 into the
# isolation register
set listing [open $::env(FLOW_DIR)/eco2_spares.txt]
set outputs {}
foreach line [split [string trim [read $listing]] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  set name [lindex [split $line " "] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2_paths: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin_name [[$iterm getMTerm] getName]
      lappend outputs [list $name/$pin_name [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == $pin_name"]]
    }
  }
}
close $listing
if {[llength $outputs] == 0} {
  error "eco2_paths: no used spare has a connected input"
}

# Slacks in the libraries' time unit, which the kit's constraints use too
set out [open $::env(PATHS_OUT) w]
foreach mode {func shift} {
  set ::clock_tree_built 1
  set ::sdc_kit $::env(PATHS_KIT)
  source $::env(PATHS_SDC_$mode)
  read_spef $::env(PATHS_SPEF)
  foreach delay {max min} {
    foreach entry $outputs {
      lassign $entry name pin
      set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        error "eco2_paths: no $delay path through $name in mode $mode"
      }
      set worst [lindex $ends 0]
      puts $out [format "%s %s %s %s %d %.4f %s %s %s" $::env(PATHS_CORNER) $mode $delay $name [llength $ends] \
        [get_property $worst slack] $::env(PATHS_UNIT) [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
}
close $out
puts [exec cat $::env(PATHS_OUT)]

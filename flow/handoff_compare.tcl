# Port slacks of the routed block or of its timing view at one corner

foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

if {$::env(COMPARE_VIEW) ne ""} {
  # The view as the one instance of a top with the block's ports. Its budgets
  # count from the clk port, and the timer adds the view's own tree delay only
  # to a propagated clock.
  read_liberty $::env(COMPARE_VIEW)
  read_verilog $::env(COMPARE_WRAPPER)
  link_design $::env(COMPARE_TOP)
  set ::clock_tree_built 0
  source $::env(COMPARE_SDC)
  set_propagated_clock [all_clocks]
} else {
  # The block as sign-off times it
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEF) {
    read_lef $lef
  }
  read_def $::env(FLOW_DIR)/final.def
  read_spef $::env(COMPARE_SPEF)
  set ::clock_tree_built 1
  source $::env(COMPARE_SDC)
  read_spef $::env(COMPARE_SPEF)
}

set_cmd_units -time ns
set out [open $::env(COMPARE_OUT) w]

# Arrival at each clock's reference register, late and early
if {$::env(COMPARE_VIEW) eq ""} {
  foreach clock {clk pclk} {
    set pin [lindex [at_mean_arrival $clock] 3]
    puts $out [join [list reference $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
}

foreach port [get_ports -quiet {tower_data* halo_* cand_*}] {
  puts $out [join [list port [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $out

# Reset exceptions of one mode's constraints at one corner, as plain OpenSTA reads them

foreach lib $::env(RESETS_LIBS) {
  read_liberty $lib
}
puts "resets: design"
read_verilog $::env(RESETS_NETLIST)
link_design $::env(RESETS_TOP)
read_spef $::env(RESETS_SPEF)

# The hand-off constraints stand alone; the project's own count on the tree
# being marked as built
if {$::env(RESETS_PROJECT)} {
  set ::clock_tree_built 1
  source $::env(RESETS_SDC)
} else {
  read_sdc $::env(RESETS_SDC)
}
read_spef $::env(RESETS_SPEF)
write_sdc -no_timestamp $::env(RESETS_WRITTEN)

foreach clock [all_clocks] {
  puts "resets: clock [get_name $clock] period [get_property $clock period]"
}

# Where each reset ends, by the worst path to every endpoint
set data_pins {}
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
foreach port {rst_n presetn} {
  foreach side {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    puts "resets: paths $port $side [llength $ends]"
    foreach end $ends {
      set pin [get_full_name [$end pin]]
      set clock [$end target_clk]
      puts [format "resets: end %s %s %s data_pin %d path_delay %d clock %s required %.6f arrival %.6f" \
        $port $side $pin [dict exists $data_pins $pin] [$end is_path_delay] \
        [expr {$clock eq "NULL" ? "none" : [get_name $clock]}] \
        [expr {[$end data_required_time] * 1e9}] [expr {[$end data_arrival_time] * 1e9}]]
    }
  }
}

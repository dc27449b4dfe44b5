# Worst setup and hold per clock of the final netlist at one corner, in plain OpenSTA

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
puts "timing: design"
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
read_spef $::env(TIMING_SPEF)

# The hand-off constraints stand alone; the project's own count on the tree
# being marked as built
puts "timing: constraints $::env(TIMING_SDC)"
if {$::env(TIMING_PROJECT)} {
  set ::clock_tree_built 1
  source $::env(TIMING_SDC)
} else {
  read_sdc $::env(TIMING_SDC)
}
read_spef $::env(TIMING_SPEF)

# Every endpoint's worst path, by the clock that captures it
set worst {}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    set slack [expr {[$end slack] * 1e9}]
    set key [list $name $side]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
foreach key [lsort [dict keys $worst]] {
  lassign $key name side
  puts [format "timing: worst %s %s %.4f ns" $name [dict get {max setup min hold} $side] [dict get $worst $key]]
}

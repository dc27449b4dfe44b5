# Reference registers of the port budgets for the stand-alone constraints,
# chosen with every corner loaded so that one register serves them all

define_corners slow typical fast
foreach {corner libs} [list slow $::env(LIB_SLOW) typical $::env(LIB_TYP) fast $::env(LIB_FAST)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

proc read_parasitics {} {
  foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(EXTRACT_DIR)/$::env(DESIGN)_$corner.spef
  }
}
read_parasitics

set ::clock_tree_built 1
source $::env(REFERENCE_SDC)
read_parasitics

set out [open $::env(REFERENCE_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "No reference register for $name: $words"
  }
  puts $out "$name\t[get_full_name [lindex $words 3]]"
  puts "references: $name [get_full_name [lindex $words 3]]"
}
close $out

# Reference registers of the port budgets for the stand-alone constraints of
# one mode at one corner, found as sign-off finds them, with that corner alone
# loaded

set corner $::env(REFERENCE_CORNER)
define_corners $corner
foreach lib $::env(REFERENCE_LIBS) {
  read_liberty -corner $corner $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
read_spef -corner $corner $::env(REFERENCE_SPEF)

set ::clock_tree_built 1
source $::env(REFERENCE_SDC)
read_spef -corner $corner $::env(REFERENCE_SPEF)

set out [open $::env(REFERENCE_OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    error "No reference register for $name: $words"
  }
  puts $out "$name\t[get_full_name [lindex $words 3]]"
  puts "references: $corner $name [get_full_name [lindex $words 3]]"
}
close $out

source [file join [file dirname [info script]] load.tcl]
load_stage 4_scan

# A level's own: pins that the repair stage branches by copy stay whole until then,
# and the nets inside the voters stay as they are
if {[info exists ::env(PORT_BRANCH_PORTS)] && $::env(PORT_BRANCH_PORTS) ne ""} {
  source [file join [file dirname [info script]] port_branches.tcl]
  hold_port_nets 1
}
if {[info exists ::env(VOTER_CELL_REGEXP)] && $::env(VOTER_CELL_REGEXP) ne ""} {
  source [file join [file dirname [info script]] voter_nets.tcl]
  hold_voter_nets
}

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global_place

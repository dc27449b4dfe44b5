source [file join [file dirname [info script]] load.tcl]
load_stage 4_scan

set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global_place

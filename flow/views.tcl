# Timing view of the routed block at one corner, and its abstract

source [file join [file dirname [info script]] corners.tcl]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Port budgets against the built tree, as at the finishing stage
set ::sdc_kit $::env(VIEW_KIT)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

# Parasitics again after the constraints, as in sign-off: once an arrival is
# asked for, the nets keep reduced models that a later load would miss
read_spef $::env(VIEW_SPEF)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIB)

if {$::env(VIEW_LEF) ne ""} {
  write_abstract_lef $::env(VIEW_LEF)
}

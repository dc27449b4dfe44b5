# The hand-off's abstract and Liberty views in OpenROAD, as the chip reads them

read_lef $::env(LOAD_TECH_LEF)
read_lef $::env(LOAD_LEF)
set master [[ord::get_db] findMaster $::env(LOAD_CELL)]
if {$master eq "NULL"} {
  error "The LEF holds no macro $::env(LOAD_CELL)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "load: LEF macro %s, class %s, %.3f x %.3f um, %d pins" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]

# Each view's library is named after its file
foreach lib $::env(LOAD_LIBERTY) {
  read_liberty $lib
  set cell [get_lib_cells [file rootname [file tail $lib]]/$::env(LOAD_CELL)]
  puts "load: Liberty [file tail $lib], cell [get_full_name $cell], [llength [get_lib_pins -of_objects $cell]] pins"
}

# The netlist's top over the macro links with both
read_verilog $::env(LOAD_WRAPPER)
link_design $::env(LOAD_TOP)
set block [ord::get_db_block]
puts "load: linked $::env(LOAD_TOP), [llength [$block getInsts]] instance, [llength [$block getBTerms]] ports"

# Power of the spare cells at the typical corner on the final layout: the spare flops take clock
# power every cycle (their data pins are tied, so only the clock pin switches); the tied gates
# take leakage alone. Clock activity follows from the clocks, so no workload is needed.
foreach lib $::env(LIB_TYP) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def
read_sdc $::env(SDC_FUNC)
read_spef $::env(FLOW_DIR)/final.spef
set_propagated_clock [all_clocks]

set spares [get_cells spare_*]
set flops {}
foreach cell [get_cells spare_*_flop_*] {
  lappend flops $cell
}
if {[llength $spares] == 0 || [llength $flops] == 0} {
  error "spare_power: no spare cells in $::env(FLOW_DIR)/final.def"
}
# Sum of the per-instance report's total column; every listed cell must have its line
proc instance_total {cells} {
  tee -variable text [list report_power -instances $cells]
  set sum 0.0
  set lines 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(spare_\S+)\s*$} $line -> internal switching leakage total name]} {
      set sum [expr {$sum + $total}]
      incr lines
    }
  }
  if {$lines != [llength $cells]} {
    error "spare_power: $lines lines for [llength $cells] cells"
  }
  return $sum
}
tee -variable design report_power
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $design -> design_total
set all_total [instance_total $spares]
set flop_total [instance_total $flops]
puts [format "spare_power: design %.4f mW; %d spare cells %.4f mW, of which %d flops %.4f mW (%.2f %%), without workload activity" \
  [expr {$design_total * 1e3}] [llength $spares] [expr {$all_total * 1e3}] [llength $flops] [expr {$flop_total * 1e3}] \
  [expr {100.0 * $flop_total / $design_total}]]

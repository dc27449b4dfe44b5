source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 8_1_scan_order

set report $::env(FLOW_DIR)/9_repair.rpt
file delete $report
estimate_parasitics -placement
propagate_clocks

# A level's own: pins that will take a buffer for each copy, held whole until here
set port_branches [expr {[info exists ::env(PORT_BRANCH_PORTS)] && $::env(PORT_BRANCH_PORTS) ne ""}]
if {$port_branches} {
  source [file join [file dirname [info script]] port_branches.tcl]
  hold_port_nets 0
}

# Every port that switches meets a buffer alone; inputs under case
# analysis are left out by buffer_ports and get theirs one by one
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk pclk} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::env(PORT_BUFFER)} {
      set bare 1
    }
  }
  if {$bare && [llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -buffer_name port_buffer -net_name port_net
    incr added
  }
}
puts "Repair: $added ports buffered one by one"

# A buffer for each copy on those pins, in place of the one above
if {$port_branches} {
  build_port_branches
}

# Sizing for hold would turn port buffers into delay cells
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getName] ni {clk pclk} && [$bterm getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
detailed_placement

# Slew, load and fanout, then setup and hold at both corners
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# scan_en reaches the scan-enable and clock-gate test pins only in shift
# mode, so hold there is repaired under the shift constraints before the
# functional ones are read back
unset_case_analysis [get_ports scan_en]
read_constraints $::env(SDC_SHIFT)

# The functional constraints hold scan_en at 0, where the timer gives its tree
# no slew, so the tree to every scan-enable and clock-gate test pin is sized
# here, with a margin for the routed wires that no later repair sees
repair_design -slew_margin $::env(SCAN_ENABLE_SLEW_MARGIN)
repair_hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
unset_case_analysis [get_ports {scan_mode rst_n presetn}]
read_constraints
detailed_placement
check_placement

if {$port_branches} {
  check_port_branches
}

estimate_parasitics -placement
report_stage $report

save_stage 9_repair

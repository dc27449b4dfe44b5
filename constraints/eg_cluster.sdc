# Shared constraints, read after the kit's values

# The flow sets this to 1 once the clock tree is built and then reads the file again
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# The timing views' constraints set sdc_port_drivers to 0, since the top puts its own drivers there
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs]
}
set_load $port_load [all_outputs]
set_load $halo_load [get_ports halo_*_out*]

# Port groups
set tower_inputs [get_ports {tower_data* tower_valid tower_first}]
set halo_inputs  [get_ports halo_*_in*]
set halo_outputs [get_ports halo_*_out*]
set cand_outputs [get_ports cand_*]
set apb_inputs   [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_outputs  [get_ports {prdata* pready pslverr}]
set test_inputs  [get_ports {scan_en scan_mode}]

# Scan chains, the highest pclk_scan_chains on pclk: two, and six where the tables are in three
# copies (the level's own file sets it, as the package's PCLK_SCAN_CHAINS follows SEU_TMR)
if {![info exists pclk_scan_chains]} {
    set pclk_scan_chains 2
}
set scan_chains [llength [get_ports scan_in*]]
set clk_scan_in {}
set clk_scan_out {}
set pclk_scan_in {}
set pclk_scan_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < $scan_chains - $pclk_scan_chains} {
        lappend clk_scan_in "scan_in\[$chain\]"
        lappend clk_scan_out "scan_out\[$chain\]"
    } else {
        lappend pclk_scan_in "scan_in\[$chain\]"
        lappend pclk_scan_out "scan_out\[$chain\]"
    }
}

# Case analysis and port budgets of the mode
source /opt/signoff/sdc.tcl
source [file join $sdc_dir $sdc_mode.sdc]

# Resets
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports presetn]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports presetn]

# rst_n is asynchronous and reaches only the first stage of its synchronizer, so one clk period
# bounds it in place of the setup check
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -data_pins] $clk_period
# No hold check on the asynchronous clk reset
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous as rst_n, and one pclk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to [all_registers -data_pins] $pclk_period
# No hold check on the asynchronous pclk reset
set_false_path -hold -from [get_ports presetn]

# Crossings from pclk into clk
# The tables feed the stage 9 and stage 12 registers, which load only on slot valid and active,
# and the tables stay static while active is 1. CTRL.enable feeds the enable synchronizer. One
# clk period bounds both, and no hold check applies.
set_max_delay -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk] $clk_period
# No hold check on the table reads and CTRL.enable, for the reason above
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]

# Crossings from clk into pclk
# active reaches pclk only through its two-flop synchronizer. One clk period bounds it, so
# STATUS.active follows within two pclk cycles, and no hold check applies.
set_max_delay -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk] $clk_period
# No hold check into the active synchronizer
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]

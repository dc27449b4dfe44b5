# eg_cluster strip on ASAP7, timed flat; the caller sets sdc_mode and strip_clock_arrival, and
# names the level's constraint values in STRIP_VALUES

source $::env(STRIP_VALUES)

# Clocks
# The chip's clock is an ideal edge at the top ports and reaches every instance's clk and pclk pin
# over ideal wires, so no driving cell is put on them
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# They stand ahead of the chip registers' arrival below, so that no load changes once the
# timer has reduced the parasitics
set_driving_cell -lib_cell $port_driver -pin $port_driver_pin [all_inputs -no_clocks]
set_load $port_load [all_outputs]

# Chip registers
# The chip's registers stand on a tree balanced to the blocks' mean register arrival. The latency
# on the halo registers' clock pins takes the place of the propagated arrival there, late for their
# launches and hold captures and early for their setup captures, and their clock edge gets the
# transition of the block's reference register.
set clk_late     [strip_clock_arrival clk late]
set clk_early    [strip_clock_arrival clk early]
set pclk_late    [strip_clock_arrival pclk late]
set pclk_early   [strip_clock_arrival pclk early]
set halo_clocks  [get_pins u_halo_*/CLK]
set_clock_latency -max $clk_late $halo_clocks
set_clock_latency -min $clk_early $halo_clocks
set_clock_transition [strip_clock_arrival clk transition] [get_clocks clk]

# Port groups
set instance_count [llength [get_cells u_strip*]]
set tower_inputs [get_ports {tower_data_* tower_valid tower_first}]
set cand_outputs [get_ports {cand_data_* cand_valid_*}]
set apb_inputs   [get_ports {psel_* penable_* pwrite_* paddr_* pwdata_*}]
set apb_outputs  [get_ports {prdata_* pready_* pslverr_*}]
set test_inputs  [get_ports {scan_en scan_mode}]

# Scan chains of every instance, the two highest on pclk
set scan_chains [llength [get_ports scan_in_0*]]
set clk_scan_in {}
set clk_scan_out {}
set pclk_scan_in {}
set pclk_scan_out {}
for {set index 0} {$index < $instance_count} {incr index} {
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {$chain < $scan_chains - 2} {
            lappend clk_scan_in "scan_in_$index\[$chain\]"
            lappend clk_scan_out "scan_out_$index\[$chain\]"
        } else {
            lappend pclk_scan_in "scan_in_$index\[$chain\]"
            lappend pclk_scan_out "scan_out_$index\[$chain\]"
        }
    }
}

# Budgets of the block's ports, counted from the chip registers' arrival as the halo registers
proc strip_input_delay {clock late early budget ports} {
    set_input_delay -clock $clock -max [expr {$budget + $late}] $ports
    set_input_delay -clock $clock -min $early $ports
}
proc strip_output_delay {clock late early budget ports} {
    set_output_delay -clock $clock -max [expr {$budget - $early}] $ports
    set_output_delay -clock $clock -min [expr {-$late}] $ports
}
set clk_outside  [list clk $clk_late $clk_early]
set pclk_outside [list pclk $pclk_late $pclk_early]

if {$sdc_mode eq "func"} {
    # Functional mode
    # Scan mode is off in use, so both reset synchronizers are in the path
    set_case_analysis 0 [get_ports scan_mode]
    # Scan enable is off in use, so every scan mux and clock-gate test enable is off
    set_case_analysis 0 [get_ports scan_en]

    strip_input_delay {*}$clk_outside [expr {0.45 * $clk_period}] $tower_inputs
    strip_output_delay {*}$clk_outside [expr {0.40 * $clk_period}] $cand_outputs
    strip_input_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] $apb_inputs
    strip_output_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] $apb_outputs
    strip_input_delay {*}$clk_outside [expr {0.50 * $clk_period}] $test_inputs
    strip_input_delay {*}$clk_outside [expr {0.50 * $clk_period}] [get_ports $clk_scan_in]
    strip_output_delay {*}$clk_outside [expr {0.50 * $clk_period}] [get_ports $clk_scan_out]
    strip_input_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] [get_ports $pclk_scan_in]
    strip_output_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] [get_ports $pclk_scan_out]
} else {
    # Scan shift mode
    # The tester holds scan mode, and scan_en stays free
    set_case_analysis 1 [get_ports scan_mode]
    # The tester holds both resets high while it shifts
    set_case_analysis 1 [get_ports rst_n]
    set_case_analysis 1 [get_ports presetn]

    # Every port at half a period of its own clock
    set clk_inputs   [concat $tower_inputs $test_inputs [get_ports $clk_scan_in]]
    set clk_outputs  [concat $cand_outputs [get_ports $clk_scan_out]]
    set pclk_inputs  [concat $apb_inputs [get_ports $pclk_scan_in]]
    set pclk_outputs [concat $apb_outputs [get_ports $pclk_scan_out]]
    strip_input_delay {*}$clk_outside [expr {0.50 * $clk_period}] $clk_inputs
    strip_output_delay {*}$clk_outside [expr {0.50 * $clk_period}] $clk_outputs
    strip_input_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] $pclk_inputs
    strip_output_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] $pclk_outputs
}

# Resets
strip_input_delay {*}$clk_outside [expr {0.50 * $clk_period}] [get_ports rst_n]
strip_input_delay {*}$pclk_outside [expr {0.50 * $pclk_period}] [get_ports presetn]

# rst_n is asynchronous and reaches only the first stage of each synchronizer, so one clk period
# bounds it in place of the setup check. With no -to it also bounds the timing views' reset pin.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# No hold check on the asynchronous clk reset
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous as rst_n, and one pclk period bounds it
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
# No hold check on the asynchronous pclk reset
set_false_path -hold -from [get_ports presetn]

# Crossings inside each instance
# The tables and CTRL.enable reach clk through registers that load only while the tables stay
# static, and active reaches pclk through its synchronizer, so one clk period bounds both ways
# and no hold check applies. A timing view holds these paths inside and counts as a register of
# both clocks, so the exceptions stand only in the flat netlist, where they would otherwise
# catch the view's halo arcs too.
if {[llength [get_cells -quiet u_strip0/*]] > 0} {
    set_max_delay -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk] $clk_period
    set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]
    set_max_delay -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk] $clk_period
    set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
}

# Scan shift mode

# The tester holds scan mode. scan_en stays free, so its tree to every scan-enable and clock-gate
# test pin is timed here.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds both resets high while it shifts and pulls them low only with the clocks
# stopped. Through the bypass presetn would otherwise reach pready in the same cycle.
set_case_analysis 1 [get_ports rst_n]
# The pclk reset is held high in shift, as rst_n
set_case_analysis 1 [get_ports presetn]

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Every port at half a period of its own clock
set clk_inputs   [concat $tower_inputs $halo_inputs $test_inputs [get_ports $clk_scan_in]]
set clk_outputs  [concat $halo_outputs $cand_outputs [get_ports $clk_scan_out]]
set pclk_inputs  [concat $apb_inputs [get_ports $pclk_scan_in]]
set pclk_outputs [concat $apb_outputs [get_ports $pclk_scan_out]]

set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

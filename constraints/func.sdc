# Functional mode

# Scan mode is off in use, so both reset synchronizers are in the path
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is off in use, so every scan mux and clock-gate test enable is off
set_case_analysis 0 [get_ports scan_en]

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Tower input from the link deserializer
set_input_delay {*}$clk_outside -max [expr {0.45 * $clk_period}] $tower_inputs
set_input_delay {*}$clk_outside -min 0.0 $tower_inputs

# Halo exchange with the neighbouring modules
set_input_delay {*}$clk_outside -max [expr {0.65 * $clk_period}] $halo_inputs
set_input_delay {*}$clk_outside -min 0.0 $halo_inputs
set_output_delay {*}$clk_outside -max [expr {0.65 * $clk_period}] $halo_outputs
set_output_delay {*}$clk_outside -min 0.0 $halo_outputs

# Candidates to the sorter
set_output_delay {*}$clk_outside -max [expr {0.40 * $clk_period}] $cand_outputs
set_output_delay {*}$clk_outside -min 0.0 $cand_outputs

# APB
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Scan ports
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_input_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max [expr {0.50 * $clk_period}] [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_out]
set_input_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports $pclk_scan_in]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports $pclk_scan_in]
set_output_delay {*}$pclk_outside -max [expr {0.50 * $pclk_period}] [get_ports $pclk_scan_out]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports $pclk_scan_out]

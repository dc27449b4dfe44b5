# IHP SG13G2 values, times in ns and loads in pF

set clk_period  [dict get {func 6.0 shift 40.0} $sdc_mode]
set pclk_period [dict get {func 20.0 shift 40.0} $sdc_mode]

set setup_uncertainty 0.180
set hold_uncertainty  0.050

set port_driver     sg13g2_buf_4
set port_driver_pin X
set port_load       0.010
set halo_load       0.025

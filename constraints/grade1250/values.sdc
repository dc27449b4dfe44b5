# Values of the 1.25 GHz grade of the 16-tower level on ASAP7 (eg_cluster16_1250_asap7): those of
# the kit, with clk at 800 ps in functional mode. Times in ps and loads in fF.

set clk_period  [dict get {func 800.0 shift 10000.0} $sdc_mode]
set pclk_period [dict get {func 5000.0 shift 10000.0} $sdc_mode]

set setup_uncertainty 30.0
set hold_uncertainty  10.0

set port_driver     BUFx4_ASAP7_75t_R
set port_driver_pin Y
set port_load       4.0
set halo_load       10.0

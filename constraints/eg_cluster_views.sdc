# eg_cluster, functional mode, for the block's timing views; the flow sets sdc_kit

set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir $::sdc_kit.sdc]

# write_timing_model counts a port's driving cell into every arc, and the top
# puts its own driver there, so the views come without one
set ::sdc_port_drivers 0
source [file join $sdc_dir eg_cluster.sdc]

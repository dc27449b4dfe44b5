# eg_cluster, functional mode, for the block's timing views; the flow sets sdc_kit

set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir $::sdc_kit.sdc]

# write_timing_model counts a port's driving cell into every arc, and the top puts its own
# driver there, so the views come without one. The shared constraints set the driving cells
# on every input; the command stands idle while they are read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
source [file join $sdc_dir eg_cluster.sdc]
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

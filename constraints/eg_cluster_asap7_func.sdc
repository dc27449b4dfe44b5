# eg_cluster on ASAP7, functional mode

set sdc_mode func
set sdc_dir [file dirname [info script]]
source [file join $sdc_dir asap7.sdc]
source [file join $sdc_dir eg_cluster.sdc]

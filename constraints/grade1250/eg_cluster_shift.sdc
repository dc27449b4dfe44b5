# eg_cluster, the 1.25 GHz grade on ASAP7, scan shift mode

set sdc_mode shift
set sdc_dir [file join [file dirname [info script]] ..]
source [file join $sdc_dir grade1250/values.sdc]
source [file join $sdc_dir eg_cluster.sdc]

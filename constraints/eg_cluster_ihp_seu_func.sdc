# eg_cluster_ihp_seu on IHP SG13G2, functional mode

set sdc_mode func
set sdc_dir [file dirname [info script]]
set pclk_scan_chains 6
source [file join $sdc_dir ihp.sdc]
source [file join $sdc_dir eg_cluster.sdc]

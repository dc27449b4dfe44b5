# Synthesis with gatesyn at the slow corner, flat, for the flow's scan swap and the equivalence check

set_thread_count $env(SYNTH_THREADS)

# Libraries
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
if {$env(SYNTH_LEF) ne ""} {
    read_lef $env(SYNTH_LEF)
}

# Every register of the RTL keeps its name and its polarity, so the layout's scan swap and the
# register-by-register checks against the RTL find it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set define_options {}
foreach define $env(SYNTH_DEFINE) {
    lappend define_options -define $define
}
read_rtl -top $env(SYNTH_TOP) {*}$define_options $env(SYNTH_RTL)
# The derivative's three copies of the tables and control state compute equal functions, and so
# do their voters, which a flat build merges into cells that reach every copy. Each copy and
# each voter stays a module instance of its own.
set seu_tmr [expr {"EG_SEU_TMR" in $env(SYNTH_DEFINE)}]
if {$seu_tmr} {
    set_keep_hierarchy -in_place eg_seu_copy eg_seu_vote eg_reset_sync
}
link_design
# A level's own constraints in a folder below the shared ones read those too
if {[file tail [file dirname $env(SYNTH_SDC)]] ne "constraints"} {
    read_sdc -read_dir [file dirname [file dirname [file normalize $env(SYNTH_SDC)]]] -read_dir /opt/signoff $env(SYNTH_SDC)
} else {
    read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
}

# The clock gate wrapper's cells stay even where an enable turns out constant
set_dont_touch [get_cells -hierarchical *.u_icg]

# Each reset synchronizer's scan bypass is built apart from the logic that it feeds. Merged into
# that logic, the raw reset pin kept arcs that case analysis on scan_mode does not cut, and the
# timer saw presetn reach pready in functional mode. The derivative keeps the synchronizers as
# modules, which does the same. Its reset and scan pins get no buffers here, since the layout
# buffers them once a copy and a buffer of synthesis would serve two copies.
if {$seu_tmr} {
    set_dont_touch [get_nets {rst_n presetn scan_en scan_mode}]
} else {
    set_dont_touch [get_nets -hierarchical *.in_reset]
}

# A level's own options of the synthesize command, where it sets any
set synth_options {}
if {[info exists env(SYNTH_OPTIONS)]} {
    set synth_options $env(SYNTH_OPTIONS)
}
synthesize -stages $env(SYNTH_STAGES) {*}$synth_options

# Netlist and reports
# The derivative's cells inside kept modules are named by their instance, as u_tables.g_copy[0].u_copy._12_
if {$seu_tmr} {
    write_netlist -flat -paths $env(SYNTH_NETLIST)
} else {
    write_netlist -flat $env(SYNTH_NETLIST)
}
report_results > $env(SYNTH_REPORTS)/results.txt
report_cell_usage > $env(SYNTH_REPORTS)/cells.txt
report_design_area > $env(SYNTH_REPORTS)/area.txt
report_checks -path_count 10 -format end > $env(SYNTH_REPORTS)/setup_paths.txt
report_checks -path_count 10 > $env(SYNTH_REPORTS)/setup_detail.txt
report_estimate -path_count 4 > $env(SYNTH_REPORTS)/estimate.txt

# Summary: cells, registers, clock gates and area
proc count_masters {patterns} {
    set count 0
    foreach pattern $patterns {
        incr count [llength [get_cells -quiet -filter "ref_name =~ $pattern" *]]
    }
    return $count
}
set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property $cell area]}]
}
set summary [open $env(SYNTH_REPORTS)/summary.txt w]
puts $summary [format "%-12s %10d" cells [llength [get_cells *]]]
puts $summary [format "%-12s %10d" registers [count_masters $env(SYNTH_REGISTERS)]]
puts $summary [format "%-12s %10d" clock_gates [count_masters $env(SYNTH_CLOCK_GATES)]]
puts $summary [format "%-12s %10.1f" area_um2 $area]
puts $summary [format "%-12s %10s" worst_slack [sta::worst_slack -max]]
close $summary

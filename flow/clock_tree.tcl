source [file join [file dirname [info script]] corners.tcl]
load_corners_stage 7_detail_place

set block [ord::get_db_block]
set report $::env(FLOW_DIR)/8_clock_tree.rpt
file delete $report

# Tree for clk and pclk
estimate_parasitics -placement
set options [list -max_skew $::env(CTS_MAX_SKEW) -apply_ndr root_only]
if {$::env(CTS_BUFFERS) ne ""} {
  lappend options -buf_list $::env(CTS_BUFFERS)
}
if {$::env(CTS_ROOT_BUFFER) ne ""} {
  lappend options -root_buf $::env(CTS_ROOT_BUFFER)
}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend options -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {$::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend options -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {$::env(CTS_MAX_SLEW) ne ""} {
  lappend options -max_sink_slew $::env(CTS_MAX_SLEW)
}
# A level may have the tree built on estimates of the router's own
if {$::env(CLOCK_TREE_HOOK) ne ""} {
  source $::env(CLOCK_TREE_HOOK)
}
clock_tree_synthesis {*}$options


# Nets of the clock networks, from the ports down through buffers and gates
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port {clk pclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_register $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A gate or buffer that drives more clock pins than the kit allows gets a
# buffer level, its loads shared out among the new buffers in order of place
set split 0
if {$::env(CLOCK_MAX_FANOUT) ne ""} {
  set limit $::env(CLOCK_MAX_FANOUT)
  foreach net [clock_nets] {
    set loads [net_loads $net]
    set count [llength $loads]
    if {$count <= $limit} {
      continue
    }
    set groups [expr {int(ceil(double($count) / $limit))}]
    if {$groups > $limit} {
      error "Clock net [$net getName] drives $count pins, too many for one buffer level"
    }
    set keyed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend keyed [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set size [expr {int(ceil(double($count) / $groups))}]
    for {set group 0} {$group < $groups} {incr group} {
      set pins {}
      foreach entry [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
        lassign $entry x y inst pin
        lappend pins [get_pins [plain_name $inst]/$pin]
      }
      insert_buffer -buffer_cell $::env(CLOCK_FANOUT_BUFFER) -load_pins $pins \
        -buffer_name clock_split -net_name clock_split
      incr split
    }
  }
  puts "Clock tree: $split buffers added under nets over $limit loads"
}
set most 0
set nets [clock_nets]
foreach net $nets {
  set most [expr {max($most, [llength [net_loads $net]])}]
}
puts "Clock tree: [llength $nets] clock nets, at most $most loads a net"
detailed_placement
check_placement

# Port budgets from here on count from the tree's mean arrival
estimate_parasitics -placement
propagate_clocks
report_stage $report

save_stage 8_clock_tree

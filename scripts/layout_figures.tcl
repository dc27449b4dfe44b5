# Core utilization, SLVT share and clock figures of a layout: openroad -exit layout_figures.tcl

set failures {}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_def $::env(FIGURES_DEF)
puts "layout: $::env(FIGURES_DEF)"

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc master_matches {master patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Utilization: cells and taps over the core, fill left out
set cells 0
set taps 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  incr cells
  if {$::env(SLVT_SUFFIX) ne "" && [string match *$::env(SLVT_SUFFIX) [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {double([[$block getCoreArea] area]) / $dbu / $dbu}]
puts [format "utilization: core_area_um2 %.1f cell_area_um2 %.1f cells %d taps %d utilization_pct %.2f" \
  $core_area $area $cells $taps [expr {100.0 * $area / $core_area}]]

# SLVT share by cell count, where the kit has SLVT cells
if {$::env(SLVT_SUFFIX) eq ""} {
  puts "slvt: none in this kit"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict pass
  if {$share > $::env(SLVT_LIMIT_PCT)} {
    set verdict FAIL
    lappend failures [format "SLVT share %.2f %% over %s %%" $share $::env(SLVT_LIMIT_PCT)]
  }
  puts [format "slvt: cells %d slvt_cells %d slvt_share_pct %.2f limit_pct %s %s" \
    $cells $slvt $share $::env(SLVT_LIMIT_PCT) $verdict]
}

# A clock has a tree once no register or clock gate hangs on its port's own net
proc has_tree {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[master_matches $master "$::env(REGISTER_MASTERS) $::env(CLOCK_GATE_MASTERS)"]} {
      incr sinks
    } else {
      incr buffers
    }
  }
  return [expr {$sinks == 0 && $buffers > 0}]
}

set clocks {clk pclk}
set trees [lmap clock $clocks {has_tree $clock}]
if {"0" in $trees} {
  foreach clock $clocks tree $trees {
    if {$tree} {
      puts "clock $clock: tree, not timed while another clock has none"
      continue
    }
    puts "clock $clock: no clock tree"
    if {$::env(FIGURES_NEED_TREE)} {
      lappend failures "no clock tree on $clock"
    }
  }
} else {
  # Slow corner, clocks propagated, wires from the extraction where there is one
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  if {$::env(FIGURES_SPEF) ne "" && [file exists $::env(FIGURES_SPEF)]} {
    read_spef $::env(FIGURES_SPEF)
    set wires "extracted [file tail $::env(FIGURES_SPEF)]"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  set to_ps [expr {[sta::unit_scale time] / 1e-12}]
  puts "clocks: slow corner, wires $wires"

  # Setup skew of each clock without its uncertainty: the latencies and the pessimism removal
  tee -variable skew_report -quiet {report_clock_skew -setup -digits 4}
  set skews [dict create]
  set current ""
  foreach line [split $skew_report \n] {
    if {[regexp {^Clock (\S+)} $line -> current]} {
      dict set skews $current 0.0
    } elseif {$current ne "" && [regexp {^\s*(-?[0-9.]+) (source latency|target latency|CRPR)} $line -> value]} {
      dict set skews $current [expr {[dict get $skews $current] + $value * $to_ps}]
    }
  }

  # Insertion delay: late arrival of the clock at each register
  foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [expr {[get_property $pin arrival_max_rise] * $to_ps}]
    }
    if {[llength $arrivals] == 0 || ![dict exists $skews $clock]} {
      lappend failures "no registers or no skew reported on $clock"
      continue
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s: registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f arrival_spread_ps %.1f setup_skew_ps %.1f" \
      $clock [llength $arrivals] [lindex $arrivals 0] $mean [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [dict get $skews $clock]]
  }
}

foreach item $failures {
  puts "FAIL $item"
}
if {[llength $failures] > 0} {
  puts "layout_figures: [llength $failures] failures"
  exit 1
}
puts "layout_figures: pass"

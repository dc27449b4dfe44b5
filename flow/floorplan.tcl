source [file join [file dirname [info script]] load.tcl]
load_stage ""

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell area after the scan swap
proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set area [master_area [$inst getMaster] $dbu]
  set cell_area [expr {$cell_area + $area}]
  set scan_growth [expr {$scan_growth + [master_area [final_master $inst] $dbu] - $area}]
}

# Core from the utilization inside a die of the given aspect, on whole rows and sites:
# (H / aspect - 2 margin) x (H - 2 margin) = core area
set core_area [expr {($cell_area + $scan_growth) * 100.0 / $::env(CORE_UTILIZATION)}]
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set margin_y [expr {round($margin / $row_height) * $row_height}]
set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $margin_y * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $margin_y * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set sites [expr {int(round($core_area / ($rows * $row_height) / $site_width))}]
# A level whose outline is locked keeps its core of ROWS:SITES, whatever the netlist's area
if {$::env(FLOORPLAN_CORE) ne ""} {
  puts [format "Floorplan: the netlist would give %d rows of %d sites; the level keeps %s" $rows $sites $::env(FLOORPLAN_CORE)]
  lassign [split $::env(FLOORPLAN_CORE) :] rows sites
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$sites * $site_width}]
set margin_x [expr {round(($die_height / $aspect - $core_width) / 2 / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, core %.2f x %.2f um (%d rows), die %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $scan_growth $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $scan_growth) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Pin positions follow the data flow
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set num_eta [expr {[llength [get_ports tower_data*]] / 10}]
set num_cols [expr {$num_eta + 4}]
set column_pitch [expr {$core_width / $num_cols}]

proc pin_at {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

proc pin_row {names layer x_from x_to y} {
  set count [llength $names]
  set step [expr {($x_to - $x_from) / $count}]
  set x [expr {$x_from + $step / 2}]
  foreach name $names {
    pin_at $name $layer $x $y
    set x [expr {$x + $step}]
  }
}

proc pin_column {names layer x y_from step} {
  set y $y_from
  foreach name $names {
    pin_at $name $layer $x $y
    set y [expr {$y - $step}]
  }
}

proc bus {name width {from 0}} {
  set bits {}
  for {set i $from} {$i < $from + $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Tower input on the top edge, each core tower over its own slice column
set tower_bits [expr {10}]
for {set c 0} {$c < $num_eta} {incr c} {
  set x_from [expr {$core_left + ($c + 2) * $column_pitch}]
  pin_row [bus tower_data $tower_bits [expr {$c * $tower_bits}]] $::env(IO_PLACER_V) \
    $x_from [expr {$x_from + $column_pitch}] $die_height
}
pin_row {tower_valid tower_first} $::env(IO_PLACER_V) \
  [expr {$core_left + $column_pitch}] [expr {$core_left + 2 * $column_pitch}] $die_height

# Halo pins at the upper ends of the side edges, inputs beside outputs
set halo_step [expr {$core_height * $::env(HALO_PIN_SPAN) / 40}]
set halo_top [expr {$core_top - $halo_step}]
set halo_lo {}
set halo_hi {}
for {set i 19} {$i >= 0} {incr i -1} {
  lappend halo_lo "halo_lo_in\[$i\]" "halo_lo_out\[$i\]"
  lappend halo_hi "halo_hi_in\[$i\]" "halo_hi_out\[$i\]"
}
pin_column $halo_lo $::env(IO_PLACER_H) 0 $halo_top $halo_step
pin_column $halo_hi $::env(IO_PLACER_H) $die_width $halo_top $halo_step

# Bottom edge: scan and rst_n on the left, candidates around clk in the centre, APB on the right
set scan_chains [llength [get_ports scan_in*]]
set scan_pins [concat rst_n scan_en scan_mode [bus scan_in $scan_chains] [bus scan_out $scan_chains]]
pin_row $scan_pins $::env(IO_PLACER_V) $core_left [expr {$core_left + 0.2 * $core_width}] 0

set cand_low [concat [bus cand_valid 2] [bus cand_data 46]]
set cand_high [concat [bus cand_data 46 46] [bus cand_valid 2 2]]
set centre [expr {$core_left + 0.5 * $core_width}]
set cand_half [expr {0.2 * $core_width}]
pin_row $cand_low $::env(IO_PLACER_V) [expr {$centre - $cand_half}] [expr {$centre - $column_pitch / 4}] 0
pin_at clk $::env(IO_PLACER_V) $centre 0
pin_row $cand_high $::env(IO_PLACER_V) [expr {$centre + $column_pitch / 4}] [expr {$centre + $cand_half}] 0

set apb_pins [concat pclk presetn psel penable pwrite [bus paddr 10] [bus pwdata 32] [bus prdata 32] pready pslverr]
pin_row $apb_pins $::env(IO_PLACER_V) [expr {$core_left + 0.75 * $core_width}] $core_right 0

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "Ports without a pin: $unplaced"
}

save_stage 1_floorplan

# Spare-cell groups for later metal-only fixes, inserted after global placement.
#
# SPARE_COLUMNS x SPARE_ROWS groups stand on an even grid over the core. A grid point inside a
# slice region moves sideways to the middle of the nearest gap between two regions; a point
# whose neighbourhood is denser than SPARE_MAX_DENSITY then moves to the nearest place with room.
# Each group holds SPARE_CELLS (function:count:master), named spare_COLUMN_ROW_FUNCTION_INDEX,
# with every gate input and flop data pin on the group's own tie cells, at most
# SPARE_TIE_FANOUT pins a tie cell, and the outputs open. The gates and tie cells are
# do-not-touch. The spare flops are ordinary clocked sinks: pclk for the SPARE_PCLK_GROUPS groups
# nearest the APB registers, clk elsewhere, their scan enable on scan_en and their scan input
# left to the stitcher, which chains them with the other flops of their clock. The detailed
# placement stage legalizes the spares with the rest and then fixes them.

source [file join [file dirname [info script]] load.tcl]
load_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set columns $::env(SPARE_COLUMNS)
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set rows $::env(SPARE_ROWS)

foreach name [$block getInsts] {
  if {[string match spare_* [$name getName]]} {
    error "Spare cells already in the design: [$name getName]"
  }
}

proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "No cell $name in the libraries"
  }
  return $master
}

# Group contents
set contents {}
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] function count master_name
  lappend contents [list $function $count [master_of $master_name]]
}
lassign [split $::env(SPARE_TIE_LOW) :] tie_low_name tie_low_pin
lassign [split $::env(SPARE_TIE_HIGH) :] tie_high_name tie_high_pin
set tie_low_master [master_of $tie_low_name]
set tie_high_master [master_of $tie_high_name]
set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend twins [lindex [split $pair :] 1]
}

# Clock, scan enable and the kit's reset pin that scan flops tie high
set nets [dict create]
foreach port {clk pclk scan_en} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "No net on the port $port"
  }
  dict set nets $port [$bterm getNet]
}

# Slice regions, as boxes
set regions {}
foreach region [$block getRegions] {
  if {![string match slice_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set regions [lsort -integer -index 0 $regions]
puts "Spares: [llength $regions] slice regions"

proc in_region {x y} {
  foreach box $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# Placed cell area in a window, as a share of the window
set cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  lappend cells [list $x $y [$master getWidth] [$master getHeight]]
}
proc density {x0 y0 x1 y1} {
  set area 0.0
  foreach cell $::cells {
    lassign $cell x y w h
    set dx [expr {min($x + $w, $x1) - max($x, $x0)}]
    set dy [expr {min($y + $h, $y1) - max($y, $y0)}]
    if {$dx > 0 && $dy > 0} {
      set area [expr {$area + double($dx) * $dy}]
    }
  }
  return [expr {$area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# Footprint of one group: the cells in SPARE_GROUP_ROWS rows
set group_width 0
set pins_low 0
set pins_high 0
foreach entry $contents {
  lassign $entry function count master
  set group_width [expr {$group_width + $count * [$master getWidth]}]
}
set ties_guess [expr {int(ceil(double(3 * [llength $contents] * 2) / $::env(SPARE_TIE_FANOUT)))}]
set group_width [expr {$group_width + $ties_guess * [$tie_low_master getWidth]}]
set group_rows $::env(SPARE_GROUP_ROWS)
set footprint_x [expr {int(ceil(double($group_width) / $group_rows / $site_width)) * $site_width}]
set footprint_y [expr {$group_rows * $row_height}]
set window_x [expr {2 * $footprint_x}]
set window_y [expr {2 * $footprint_y}]

proc clear_spot {x y fx fy} {
  # The group's lower left corner, with its footprint inside the core and off every slice region
  upvar #0 core core regions regions
  set x [expr {max([$core xMin], min($x, [$core xMax] - $fx))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $fy))}]
  foreach box $regions {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $fx > $x0 && $y < $y1 && $y + $fy > $y0} {
      return 0
    }
  }
  return 1
}

# Grid points, moved out of slice regions and dense places
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set places [dict create]
set report [open $::env(FLOW_DIR)/spares_places.txt w]
puts $report "column row grid_x_um grid_y_um x_um y_um moved_um density reason"
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set gx [expr {int($core_x0 + ($c + 0.5) * $pitch_x)}]
    set gy [expr {int($core_y0 + ($r + 0.5) * $pitch_y)}]
    set fx $footprint_x
    set fy $footprint_y
    set x [expr {$gx - $fx / 2}]
    set y [expr {$gy - $fy / 2}]
    set reason grid
    # On or against a slice region: to the middle of the nearest gap between regions
    if {[in_region $gx $gy] ne "" || ![clear_spot $x $y $fx $fy]} {
      set best ""
      set best_distance 1e18
      set edges [list [$core xMin]]
      foreach other $regions {
        if {[lindex $other 1] < $gy + $footprint_y && [lindex $other 3] > $gy - $footprint_y} {
          lappend edges [lindex $other 0] [lindex $other 2]
        }
      }
      lappend edges [$core xMax]
      set edges [lsort -integer $edges]
      for {set i 0} {$i + 1 < [llength $edges]} {incr i 2} {
        set left [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        if {$right - $left < 4 * $site_width} {
          continue
        }
        set middle [expr {($left + $right) / 2}]
        if {abs($middle - $gx) < $best_distance} {
          set best_distance [expr {abs($middle - $gx)}]
          set best $middle
          set best_left $left
          set best_right $right
        }
      }
      if {$best eq ""} {
        error "Spares: no gap beside the slice region at column $c row $r"
      }
      # As many rows as the gap's width needs, two sites clear of each region
      set fx [expr {min($footprint_x, (($best_right - $best_left) / $site_width - 4) * $site_width)}]
      set fy [expr {int(ceil(double($group_width) / $fx)) * $row_height}]
      set x [expr {$best - $fx / 2}]
      set y [expr {$gy - $fy / 2}]
      set reason slice_region
    }
    # Out of a dense place: the nearest spot on a spiral of footprint steps with room
    set here [density [expr {$x - $window_x / 2}] [expr {$y - $window_y / 2}] \
      [expr {$x + $fx + $window_x / 2}] [expr {$y + $fy + $window_y / 2}]]
    if {$here > $::env(SPARE_MAX_DENSITY) || ![clear_spot $x $y $fx $fy]} {
      set found 0
      set least ""
      for {set ring 1} {$ring <= 12 && !$found} {incr ring} {
        set candidates {}
        for {set i -$ring} {$i <= $ring} {incr i} {
          for {set j -$ring} {$j <= $ring} {incr j} {
            if {max(abs($i), abs($j)) != $ring} {
              continue
            }
            set cx [expr {$x + $i * $fx}]
            set cy [expr {$y + $j * $fy}]
            lappend candidates [list [expr {hypot($cx - $x, $cy - $y)}] $cx $cy]
          }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
          lassign $candidate distance cx cy
          if {![clear_spot $cx $cy $fx $fy]} {
            continue
          }
          set share [density [expr {$cx - $window_x / 2}] [expr {$cy - $window_y / 2}] \
            [expr {$cx + $fx + $window_x / 2}] [expr {$cy + $fy + $window_y / 2}]]
          if {$least eq "" || $share < [lindex $least 0]} {
            set least [list $share $cx $cy]
          }
          if {$share <= $::env(SPARE_MAX_DENSITY)} {
            set x $cx
            set y $cy
            set here $share
            set found 1
            set reason [expr {$reason eq "grid" ? "dense" : "${reason}+dense"}]
            break
          }
        }
      }
      # None under the bar: the clear spot with the most room
      if {!$found} {
        if {$least eq ""} {
          error "Spares: no clear place within 12 footprints of column $c row $r"
        }
        lassign $least here x y
        set reason "${reason}+least_dense"
      }
    }
    # On the site and row grid
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    set y [expr {$core_y0 + (($y - $core_y0) / $row_height) * $row_height}]
    dict set places [list $c $r] [list $x $y $fx $fy]
    puts $report [format "%d %d %.3f %.3f %.3f %.3f %.3f %.2f %s" $c $r \
      [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] \
      [expr {double($x + $fx / 2) / $dbu}] [expr {double($y + $fy / 2) / $dbu}] \
      [expr {hypot($x + $fx / 2 - $gx, $y + $fy / 2 - $gy) / $dbu}] $here $reason]
  }
}
close $report

# The groups nearest the APB registers (the pclk domain's centre) take pclk
set sum_x 0.0
set sum_y 0.0
set apb 0
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [driving_port [$clock_pin getNet]] ne "pclk"} {
    continue
  }
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr apb
}
if {$apb == 0} {
  error "Spares: no register on pclk"
}
set apb_x [expr {$sum_x / $apb}]
set apb_y [expr {$sum_y / $apb}]
set by_distance {}
dict for {key place} $places {
  lassign $place x y fx fy
  set x [expr {$x + $fx / 2}]
  set y [expr {$y + $fy / 2}]
  lappend by_distance [list [expr {hypot($x - $apb_x, $y - $apb_y)}] $key]
}
set pclk_groups [lmap entry [lrange [lsort -real -index 0 $by_distance] 0 [expr {$::env(SPARE_PCLK_GROUPS) - 1}]] {
  lindex $entry 1
}]
puts [format "Spares: APB registers' centre at %.2f %.2f um; pclk groups %s" \
  [expr {$apb_x / $dbu}] [expr {$apb_y / $dbu}] $pclk_groups]

# A level that branches scan_en by copy holds its net whole; the spare flops join it here
set held [expr {[info exists ::env(PORT_BRANCH_PORTS)] && $::env(PORT_BRANCH_PORTS) ne ""}]
if {$held} {
  source [file join [file dirname [info script]] port_branches.tcl]
  hold_port_nets 0
}

# The groups
set list [open $::env(FLOW_DIR)/spares.txt w]
puts $list "# name function master column row clock"
set total 0
set tie_total 0
dict for {key place} $places {
  lassign $key c r
  lassign $place x0 y0 fx fy
  set group_rows_here [expr {$fy / $row_height}]
  set clock [expr {[lsearch -exact $pclk_groups $key] >= 0 ? "pclk" : "clk"}]
  set members {}
  set untouchable {}
  set low_pins {}
  set high_pins {}
  foreach entry $contents {
    lassign $entry function count master
    for {set i 0} {$i < $count} {incr i} {
      set name "spare_${c}_${r}_${function}_$i"
      set inst [odb::dbInst_create $block $master $name]
      lappend members $inst
      set is_flop [expr {[lsearch -exact $twins [$master getName]] >= 0}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {$is_flop && $pin eq "CLK"} {
          $iterm connect [dict get $nets $clock]
        } elseif {$is_flop && $pin eq $::env(SCAN_ENABLE_PIN)} {
          $iterm connect [dict get $nets scan_en]
        } elseif {$is_flop && $pin eq $::env(SCAN_IN_PIN)} {
          # the stitcher's
        } elseif {$is_flop && $pin eq $::env(TIE_HIGH_PIN)} {
          lappend high_pins $iterm
        } else {
          lappend low_pins $iterm
        }
      }
      if {!$is_flop} {
        lappend untouchable $inst
      }
      puts $list "$name $function [$master getName] $c $r [expr {$is_flop ? $clock : "-"}]"
      incr total
    }
  }
  # Tie cells, SPARE_TIE_FANOUT pins each at most
  foreach {kind pins master pin} [list tielo $low_pins $tie_low_master $tie_low_pin \
                                       tiehi $high_pins $tie_high_master $tie_high_pin] {
    set ties [expr {int(ceil(double([llength $pins]) / $::env(SPARE_TIE_FANOUT)))}]
    for {set t 0} {$t < $ties} {incr t} {
      set name "spare_${c}_${r}_${kind}_$t"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr {$t * $::env(SPARE_TIE_FANOUT)}] \
                       [expr {($t + 1) * $::env(SPARE_TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      lappend untouchable $tie
      lappend members $tie
      puts $list "$name $kind [$master getName] $c $r -"
      incr total
      incr tie_total
    }
  }
  # Do-not-touch once connected
  foreach inst $untouchable {
    $inst setDoNotTouch 1
  }
  # In rows of the footprint, left to right; the detailed placement legalizes them
  set x $x0
  set row 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x0 + $fx && $x > $x0} {
      incr row
      set x $x0
    }
    set y [expr {$y0 + min($row, $group_rows_here - 1) * $row_height}]
    if {![dict exists $row_orient $y]} {
      error "Spares: no row at y $y for [$inst getName]"
    }
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]
  }
}
close $list

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Spares: %d groups, %d cells of which %d tie cells, %.2f um2" [dict size $places] $total $tie_total $area]

if {$held} {
  hold_port_nets 1
}

global_connect
save_stage 5_1_spares

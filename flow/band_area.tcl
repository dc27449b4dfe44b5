# Cell area of each band, for the slices stage of a level with SLICE_BAND_REPORT

# The slice registers and clock gates, and the logic that feeds only them or pins in
# the slice band, count for the slice band, all other registers and their logic for
# the lower band; logic that feeds both counts half to each. Areas are after the scan swap.

set band_of [dict create]
set queue {}
proc band_mark {inst band} {
  upvar #0 band_of band_of queue queue
  set old [expr {[dict exists $band_of $inst] ? [dict get $band_of $inst] : 0}]
  if {($old | $band) != $old} {
    dict set band_of $inst [expr {$old | $band}]
    lappend queue $inst
  }
}
proc band_drivers {inst band} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && ![is_register $source] && ![is_clock_gate $source]} {
        band_mark $source $band
      }
    }
  }
}

# Bands: 1 the slice band, 2 the lower band
foreach inst [$block getInsts] {
  if {[is_register $inst] || [is_clock_gate $inst]} {
    set group [$inst getGroup]
    band_drivers $inst [expr {$group ne "NULL" && [string match slice_* [$group getName]] ? 1 : 2}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set band [expr {[$box yMin] >= $upper_bottom && [$box yMin] < [$core yMax] ? 1 : 2}]
  foreach driver [[$bterm getNet] getITerms] {
    set source [$driver getInst]
    if {[$driver isOutputSignal] && ![is_register $source] && ![is_clock_gate $source]} {
      band_mark $source $band
    }
  }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
  set inst [lindex $queue $next]
  band_drivers $inst [dict get $band_of $inst]
}

set slice_area 0.0
set lower_area 0.0
foreach inst [$block getInsts] {
  set master [final_master $inst]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[is_register $inst] || [is_clock_gate $inst]} {
    set group [$inst getGroup]
    set band [expr {$group ne "NULL" && [string match slice_* [$group getName]] ? 1 : 2}]
  } elseif {[dict exists $band_of $inst]} {
    set band [dict get $band_of $inst]
  } else {
    set band 2
  }
  if {$band == 1} {
    set slice_area [expr {$slice_area + $area}]
  } elseif {$band == 2} {
    set lower_area [expr {$lower_area + $area}]
  } else {
    set slice_area [expr {$slice_area + $area / 2}]
    set lower_area [expr {$lower_area + $area / 2}]
  }
}
set slice_band_area [expr {double([$core xMax] - $core_left) * ([$core yMax] - $upper_bottom) / $dbu / $dbu}]
set lower_band_area [expr {double([$core xMax] - $core_left) * ($upper_bottom - $core_bottom) / $dbu / $dbu}]
puts [format "Bands: slice band %.0f um2 of cells in %.0f um2 (%.1f %%), lower band %.0f um2 in %.0f um2 (%.1f %%); equal use at a slice band share of %.3f" \
  $slice_area $slice_band_area [expr {100.0 * $slice_area / $slice_band_area}] \
  $lower_area $lower_band_area [expr {100.0 * $lower_area / $lower_band_area}] \
  [expr {$slice_area / ($slice_area + $lower_area)}]]

source [file join [file dirname [info script]] load.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_width [expr {[$core xMax] - $core_left}]
set core_height [expr {[$core yMax] - $core_bottom}]
set num_eta [expr {[llength [get_ports tower_data*]] / 10}]
set num_cols [expr {$num_eta + 4}]
set column_pitch [expr {$core_width / $num_cols}]

# The upper band holds the slices; the selector and the lower band are
# left to the placer, which follows the data flow from the pins.
set upper_bottom [expr {$core_bottom + int((1.0 - $::env(SLICE_BAND_SHARE)) * $core_height)}]

proc make_region {name type boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  return $group
}

# Slice registers by name: PREFIX.g_col[K].*; a module whose columns count only
# the core towers (indices 0 to NUM_ETA-1) is shifted by the two low halo columns
set members [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  if {[regexp {^(.*?)g_col\[([0-9]+)\]} [plain_name $inst] -> prefix index]} {
    dict lappend members $prefix [list $index $inst]
  }
}

set offsets [dict create]
foreach pair $::env(SLICE_COLUMN_OFFSETS) {
  lassign [split $pair :] prefix offset
  dict set offsets $prefix $offset
}

set columns [dict create]
dict for {prefix entries} $members {
  set indices [lsort -integer -unique [lmap entry $entries {lindex $entry 0}]]
  if {[dict exists $offsets $prefix]} {
    set offset [dict get $offsets $prefix]
  } elseif {[lindex $indices end] < $num_eta && [llength $indices] == $num_eta} {
    set offset 2
  } else {
    set offset 0
  }
  dict set offsets $prefix $offset
  puts "Slices: ${prefix}g_col, [llength $entries] registers, columns [lindex $indices 0] to [lindex $indices end], offset $offset"
  foreach entry $entries {
    lassign $entry index inst
    dict lappend columns [expr {$index + $offset}] $inst
  }
}

if {[dict size $columns] == 0} {
  error "No g_col registers found"
}

# Each column's registers fill a strip in the middle of its column, a whole
# number of registers wide, at the slice density; the placer closes regions
# to all other cells, so the rest of the column stays free for the slice's logic.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set band_height [expr {[$core yMax] - $upper_bottom}]
set band_rows [expr {$band_height / [$site getHeight]}]
for {set k 0} {$k < $num_cols} {incr k} {
  if {![dict exists $columns $k]} {
    continue
  }
  set widest 0
  foreach inst [dict get $columns $k] {
    set widest [expr {max($widest, [[final_master $inst] getWidth])}]
  }
  set count [llength [dict get $columns $k]]
  set per_row [expr {int(ceil(double($count) / $band_rows / $::env(SLICE_DENSITY)))}]
  set width [expr {$per_row * $widest + 2 * $site_width}]
  set width [expr {min($width, int($column_pitch * $::env(SLICE_MAX_SHARE)))}]
  set centre [expr {$core_left + ($k + 0.5) * $column_pitch}]
  set x0 [expr {$core_left + int(round(($centre - $width / 2.0 - $core_left) / $site_width)) * $site_width}]
  set x1 [expr {$x0 + int(ceil(double($width) / $site_width)) * $site_width}]
  set group [make_region slice_$k INCLUSIVE [list [list $x0 $upper_bottom $x1 [$core yMax]]]]
  foreach inst [dict get $columns $k] {
    $group addInst $inst
  }
  puts [format "Slices: column %d, %d registers in a strip %.2f um wide, %d a row" $k $count \
    [expr {double($x1 - $x0) / $dbu}] $per_row]
}

# Clock gates that serve slice registers alone stand in their column's strip, so
# that their gated nets stay inside it
set gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || ![regexp $::env(SLICE_GATE_REGEXP) [plain_name $inst]]} {
    continue
  }
  if {![regexp {^(.*?)g_col\[([0-9]+)\]} [plain_name $inst] -> prefix index]} {
    error "Slices: clock gate [plain_name $inst] has no column"
  }
  if {![dict exists $offsets $prefix]} {
    error "Slices: clock gate [plain_name $inst] is in no slice module"
  }
  set k [expr {$index + [dict get $offsets $prefix]}]
  set region [$block findRegion slice_$k]
  if {$region eq "NULL"} {
    error "Slices: clock gate [plain_name $inst] has no slice in column $k"
  }
  [lindex [$region getGroups] 0] addInst $inst
  incr gates
}
puts "Slices: $gates clock gates in their columns' strips"

# A level's own: the cell area of each band, and the table copies' regions
if {[info exists ::env(SLICE_BAND_REPORT)] && $::env(SLICE_BAND_REPORT)} {
  source [file join [file dirname [info script]] band_area.tcl]
}
if {[info exists ::env(TABLE_GROUPS)] && $::env(TABLE_GROUPS) ne ""} {
  source [file join [file dirname [info script]] table_regions.tcl]
}

save_stage 2_slices

# Regions of the table copies by entry group, for the slices stage of a level with TABLE_GROUPS

set copy_regexp $::env(TABLE_COPY_REGEXP)
set entry_regexp $::env(TABLE_ENTRY_REGEXP)
set group_count $::env(TABLE_GROUPS)
set copy_count $::env(TABLE_COPIES)
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc master_area_um {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Copy registers and clock gates by entry; an entry's clock gates stay with its flops
set entry_members [dict create]
set depth [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] && ![is_clock_gate $inst]} {
    continue
  }
  set name [plain_name $inst]
  if {![regexp -indices $copy_regexp $name -> span]} {
    continue
  }
  if {![regexp $entry_regexp $name -> table entry]} {
    continue
  }
  set copy [string range $name {*}$span]
  if {$copy < 0 || $copy >= $copy_count} {
    error "Tables: [plain_name $inst] has copy $copy of $copy_count"
  }
  dict lappend entry_members [list $table $entry] [list $copy $inst]
  if {![dict exists $depth $table] || [dict get $depth $table] <= $entry} {
    dict set depth $table [expr {$entry + 1}]
  }
}
if {[dict size $entry_members] == 0} {
  error "Tables: no register matches $copy_regexp and $entry_regexp"
}
proc group_of {table entry} {
  upvar #0 depth depth group_count group_count
  return [expr {$entry * $group_count / [dict get $depth $table]}]
}

# Read voters by name, with their table and entry; every entry needs its voter
set voters [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst] && ![is_clock_gate $inst] &&
      [regexp $::env(TABLE_VOTER_REGEXP) [plain_name $inst] -> table entry]} {
    dict set voters $inst [list $table $entry]
  }
}
set unvoted {}
foreach key [dict keys $entry_members] {
  if {[lsearch -exact [dict values $voters] $key] < 0} {
    lappend unvoted $key
  }
}
if {[llength $unvoted] > 0} {
  error "Tables: [llength $unvoted] entries without voter cells, such as [lrange $unvoted 0 2]"
}
puts "Tables: [dict size $entry_members] entries in $copy_count copies, [dict size $voters] voter cells"

# Each cell's place: {G C} for copy C of group G, {G voters} for the group's voters
set owner [dict create]
dict for {key entries} $entry_members {
  set g [group_of {*}$key]
  foreach item $entries {
    lassign $item c inst
    dict set owner $inst [list $g $c]
  }
}
dict for {inst key} $voters {
  dict set owner $inst [list [group_of {*}$key] voters]
}

# The other protected registers of each copy (TABLE_EXTRA_REGEXP gives the copy) join
# that copy in group TABLE_EXTRA_GROUP, which keeps them as far apart as the tables
set extras 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $owner $inst] ||
      ![regexp $::env(TABLE_EXTRA_REGEXP) [plain_name $inst] -> copy]} {
    continue
  }
  if {$copy >= $copy_count} {
    error "Tables: [plain_name $inst] has copy $copy of $copy_count"
  }
  dict set owner $inst [list $::env(TABLE_EXTRA_GROUP) $copy]
  incr extras
}
puts "Tables: $extras more registers with their copies in group $::env(TABLE_EXTRA_GROUP)"

# Area of each place after the scan swap
set area [dict create]
set widest_voter 0
set narrowest_register ""
set widest_register 0
dict for {inst place} $owner {
  set master [final_master $inst]
  dict set area $place [expr {([dict exists $area $place] ? [dict get $area $place] : 0.0) + [master_area_um $master]}]
  if {[lindex $place 1] eq "voters"} {
    set widest_voter [expr {max($widest_voter, [$master getWidth])}]
  } elseif {[is_register $inst]} {
    if {$narrowest_register eq "" || [$master getWidth] < $narrowest_register} {
      set narrowest_register [$master getWidth]
    }
    set widest_register [expr {max($widest_register, [$master getWidth])}]
  }
}
set counts [dict create]
dict for {inst place} $owner {
  dict incr counts [expr {[lindex $place 1] eq "voters" ? "voters" : "copies"}]
}
puts "Tables: [dict get $counts copies] cells in the copies' regions, [dict get $counts voters] in the voters'"

# Tiles: the block is a grid of TABLE_TILES_ACROSS tiles a row, one a group, from the
# lower left. The rows stand against the block's lower and upper edges with TABLE_ROW_GAP
# between them, room for the read multiplexers and the copies' logic; the tiles of a row
# stand TABLE_TILE_GAP apart. In a tile the copies stand side by side TABLE_COPY_GAP apart,
# the voters in columns in the middle of the gaps, so every vote's inputs stay in its tile.
proc snap_x {x} {
  upvar #0 core_left core_left site_width site_width
  return [expr {$core_left + int(round(double($x - $core_left) / $site_width)) * $site_width}]
}
proc snap_y {y} {
  upvar #0 core_bottom core_bottom row_height row_height
  return [expr {$core_bottom + int(round(double($y - $core_bottom) / $row_height)) * $row_height}]
}
lassign [split $::env(TABLE_BLOCK) :] fx0 fy0 fx1 fy1
set block_x0 [snap_x [expr {$core_left + $fx0 * $core_width}]]
set block_x1 [snap_x [expr {$core_left + $fx1 * $core_width}]]
set block_y0 [snap_y [expr {$core_bottom + $fy0 * $core_height}]]
set block_y1 [snap_y [expr {$core_bottom + $fy1 * $core_height}]]
if {$block_y1 > $upper_bottom || $block_x0 < $core_left || $block_x1 > [$core xMax] || $block_y0 < $core_bottom} {
  error "Tables: the block $::env(TABLE_BLOCK) leaves the lower band"
}
set across $::env(TABLE_TILES_ACROSS)
set down [expr {int(ceil(double($group_count) / $across))}]
set tile_x [expr {($block_x1 - $block_x0) / $across}]
set tile_gap [expr {int($::env(TABLE_TILE_GAP) * $dbu)}]
set row_gap [expr {int($::env(TABLE_ROW_GAP) * $dbu)}]
set copy_gap [expr {int(ceil($::env(TABLE_COPY_GAP) * $dbu / $site_width)) * $site_width}]
set height [expr {int(($block_y1 - $block_y0 - ($down - 1) * $row_gap) / $down / $row_height) * $row_height}]
set row_pitch [expr {$down > 1 ? ($block_y1 - $block_y0 - $height) / ($down - 1) : 0}]

# A register's centre stands at least half the narrowest register's width inside
# its region, so neighbouring copies stand at least the gap and that width apart
set spacing [expr {double($copy_gap + $narrowest_register) / $dbu}]
if {$spacing < $::env(TABLE_MIN_SPACING)} {
  error [format "Tables: copies of a bit may stand %.2f um apart, under %s um" $spacing $::env(TABLE_MIN_SPACING)]
}

set um2 [expr {double($dbu) * $dbu}]
set gaps [expr {$copy_count - 1}]
set copy_groups [dict create]
set voter_groups [dict create]
for {set g 0} {$g < $group_count} {incr g} {
  # A copy holds whole registers a row, with two sites to spare
  set most 0.0
  for {set c 0} {$c < $copy_count} {incr c} {
    set most [expr {max($most, [dict get $area [list $g $c]])}]
  }
  set width [expr {$most * $um2 / $height / $::env(TABLE_DENSITY)}]
  set width [expr {int(ceil($width / $widest_register)) * $widest_register + 2 * $site_width}]
  set voter_width [expr {[dict get $area [list $g voters]] * $um2 / $gaps / $height / $::env(TABLE_VOTER_DENSITY)}]
  set voter_width [expr {max(int(ceil($voter_width / $site_width)) * $site_width, $widest_voter + 2 * $site_width)}]
  if {$voter_width > $copy_gap} {
    error [format "Tables: group %d needs voter columns %.2f um wide in gaps of %.2f um" $g \
      [expr {double($voter_width) / $dbu}] [expr {double($copy_gap) / $dbu}]]
  }
  set total [expr {$copy_count * $width + $gaps * $copy_gap}]
  if {$total > $tile_x - $tile_gap} {
    error [format "Tables: group %d is %.2f um wide, its tile %.2f um" $g [expr {double($total) / $dbu}] \
      [expr {double($tile_x - $tile_gap) / $dbu}]]
  }

  set x0 [snap_x [expr {$block_x0 + ($g % $across) * $tile_x + ($tile_x - $total) / 2}]]
  set y0 [snap_y [expr {$block_y0 + ($g / $across) * $row_pitch}]]
  set voter_boxes {}
  for {set c 0} {$c < $copy_count} {incr c} {
    set left [expr {$x0 + $c * ($width + $copy_gap)}]
    dict set copy_groups [list $g $c] [make_region table_${g}_copy_$c INCLUSIVE \
      [list [list $left $y0 [expr {$left + $width}] [expr {$y0 + $height}]]]]
    if {$c < $gaps} {
      set voter_left [snap_x [expr {$left + $width + ($copy_gap - $voter_width) / 2}]]
      lappend voter_boxes [list $voter_left $y0 [expr {$voter_left + $voter_width}] [expr {$y0 + $height}]]
    }
  }
  dict set voter_groups $g [make_region table_${g}_voters INCLUSIVE $voter_boxes]
  puts [format "Tables: group %d, copies %.2f x %.2f um at %.2f %.2f, voter columns %.2f um, %s" $g \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($voter_width) / $dbu}] \
    [format "copy area up to %.0f um2 (%.0f %%), voter area %.0f um2" $most \
      [expr {100.0 * $most * $um2 / $width / $height}] [dict get $area [list $g voters]]]]
}

dict for {inst place} $owner {
  lassign $place g c
  if {$c eq "voters"} {
    [dict get $voter_groups $g] addInst $inst
  } else {
    [dict get $copy_groups [list $g $c]] addInst $inst
  }
}
puts [format "Tables: %d groups of %s entries, copies at least %.2f um apart" $group_count \
  [join [lmap table [lsort [dict keys $depth]] {format "%s %d" $table [expr {[dict get $depth $table] / $group_count}]}] ", "] $spacing]

# ECO 1 on the released routed layout before its fill: the drop bits of stages 8 to 12, active
# one cycle late, dropped and its synchronizer into pclk, and STATUS bit 1 of the read data.
# The gates are mapped here by hand from the patched RTL; the registers take the names that
# synthesis of the patched RTL gives them.

source [file join [file dirname [info script]] corners.tcl]

# The released layout before its fill is the start, and is written out for the frozen check
set eco_dir $::env(FLOW_DIR)
set ::env(FLOW_DIR) $::env(RELEASED_FLOW)
load_corners_stage 12_eco
set ::env(FLOW_DIR) $eco_dir
write_def $::env(FLOW_DIR)/start.def

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set report $::env(FLOW_DIR)/14_eco1_edit.rpt
file delete $report
set log [open $report w]

# Registers by their RTL name, without the suffix that synthesis appends, and by their own
set registers [dict create]
set register_names [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    regsub {\$.*$} [plain_name $inst] {} base
    dict set registers $base $inst
    dict set register_names [plain_name $inst] $inst
  }
}

proc released_register {name} {
  if {![dict exists $::registers $name]} {
    error "ECO 1: no register $name in the released layout"
  }
  return [dict get $::registers $name]
}

# A signal is a net and its polarity: 1 where the net carries the value, 0 where it carries
# the complement, as on a flop with only an inverted output
proc register_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "QN"} {
        return [list [$iterm getNet] 0]
      }
      if {$pin eq "Q"} {
        return [list [$iterm getNet] 1]
      }
    }
  }
  error "ECO 1: register [plain_name $inst] has no connected output"
}

proc complement {signal} {
  lassign $signal net polarity
  return [list $net [expr {!$polarity}]]
}

proc named_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO 1: no net $name"
  }
  return $net
}

# An input port as the logic sees it, past its port and hold buffers
proc port_signal {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ECO 1: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} {
      break
    }
    set inst [[lindex $sinks 0] getInst]
    if {![master_matches $inst $::env(ECO1_BUFFER_MASTERS)]} {
      break
    }
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      break
    }
    set net $output
  }
  return [list $net 1]
}

# New cells and nets, and the released nets that gain or lose a pin
set new_insts {}
set new_nets {}
set changed_nets [dict create]
set counter 0

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "ECO 1: net $name exists"
  }
  lappend ::new_nets $net
  return $net
}

proc new_inst {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO 1: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "ECO 1: instance $name exists"
  }
  lappend ::new_insts $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO 1: [plain_name $inst] has no pin $pin"
  }
  $iterm connect $net
  if {[lsearch -exact $::new_nets $net] < 0} {
    dict set ::changed_nets [$net getName] $net
  }
}

proc disconnect {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && [lsearch -exact $::new_nets $net] < 0} {
    dict set ::changed_nets [$net getName] $net
  }
  $iterm disconnect
}

# The kit's gates: kind and input count to cell, input pins and output pin
set gates [dict create]
foreach entry $::env(ECO1_GATES) {
  lassign [split $entry :] kind count master inputs output
  dict set gates $kind $count [list $master [split $inputs ,] $output]
}

proc largest {kind} {
  return [tcl::mathfunc::max {*}[dict keys [dict get $::gates $kind]]]
}

proc gate {kind name nets} {
  set entry [dict get $::gates $kind [llength $nets]]
  lassign $entry master inputs output
  set inst [new_inst $master eco1_${name}_[incr ::counter]]
  foreach pin $inputs net $nets {
    connect $inst $pin $net
  }
  set out [new_net eco1_${name}_[set ::counter]_out]
  connect $inst $output $out
  return $out
}

# Inverters are shared, so each net has at most one
set inverted [dict create]

proc invert {net} {
  set key [$net getName]
  if {![dict exists $::inverted $key]} {
    set out [gate inv [string map {. _ [ _ ] _ $ _ \\ ""} $key]_n [list $net]]
    dict set ::inverted $key $out
    dict set ::inverted [$out getName] $net
  }
  return [dict get $::inverted $key]
}

proc true_net {signal} {
  lassign $signal net polarity
  if {$polarity} {
    return $net
  }
  return [invert $net]
}

# A tree of one gate kind over nets, each gate as wide as the kit allows
proc tree {kind name nets} {
  set width [largest $kind]
  while {[llength $nets] > 1} {
    set next {}
    for {set i 0} {$i < [llength $nets]} {incr i $width} {
      set group [lrange $nets $i [expr {$i + $width - 1}]]
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
      } else {
        lappend next [gate $kind $name $group]
      }
    }
    set nets $next
  }
  return [lindex $nets 0]
}

# AND and OR of signals, with true outputs. Complements are taken in groups by NOR (for an
# AND) or NAND (for an OR), so that inverted flop outputs need no inverter of their own.
proc combine {name signals plain_kind inverted_kind} {
  set plain {}
  set complements {}
  foreach signal $signals {
    lassign $signal net polarity
    if {$polarity && [dict exists $::inverted [$net getName]]} {
      set net [dict get $::inverted [$net getName]]
      set polarity 0
    }
    if {$polarity} {
      lappend plain $net
    } else {
      lappend complements $net
    }
  }
  if {[llength $plain] == 0 && [llength $complements] <= [largest $inverted_kind] && [llength $complements] > 1} {
    return [list [gate $inverted_kind $name $complements] 1]
  }
  set width [largest $inverted_kind]
  for {set i 0} {$i < [llength $complements]} {incr i $width} {
    set group [lrange $complements $i [expr {$i + $width - 1}]]
    if {[llength $group] == 1} {
      lappend plain [invert [lindex $group 0]]
    } else {
      lappend plain [gate $inverted_kind $name $group]
    }
  }
  return [list [tree $plain_kind $name $plain] 1]
}

proc and_of {name signals} {
  return [combine $name $signals and nor]
}

proc or_of {name signals} {
  return [combine $name $signals or nand]
}

# New registers, named as synthesis of the patched RTL names them
set patched [open $::env(ECO1_NETLIST)]
set patched_text [read $patched]
close $patched

proc patched_name {rtl_name} {
  set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $rtl_name]\\\$\\S*)\\s"
  set matches [regexp -all -inline $pattern $::patched_text]
  if {[llength $matches] != 2} {
    error "ECO 1: synthesis of the patched RTL has no single register $rtl_name"
  }
  return [lindex $matches 1]
}

set new_registers {}

proc new_register {rtl_name master clock scan} {
  set inst [new_inst $master [patched_name $rtl_name]]
  set out [new_net eco1_[string map {. _} $rtl_name]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      connect $inst [[$iterm getMTerm] getName] $out
    }
  }
  lappend ::new_registers [list $inst $clock $scan]
  return $inst
}

# Registers of the ECO: seven scanned clk flops and the two stages into pclk
set drop {}
set drop_names {u_selector.s8_drop u_calib.s9_drop u_calib.s10_drop u_calib.s11_drop u_cut.s12_drop}
foreach name $drop_names {
  lappend drop [new_register $name $::env(ECO1_SCAN_FLOP) clk 1]
}
set active_last [new_register u_control.active_last $::env(ECO1_SCAN_FLOP) clk 1]
set dropped [new_register u_control.dropped $::env(ECO1_SCAN_FLOP) clk 1]
set sync0 [new_register u_control.u_dropped_sync.stage0 $::env(ECO1_SYNC_FLOP) pclk 0]
set sync1 [new_register u_control.u_dropped_sync.stage1 $::env(ECO1_SYNC_FLOP) pclk 0]

# Signals of the released design that the new logic reads
set clk_reset [list [named_net u_control.u_clk_reset_sync.in_reset] 1]
set pclk_reset [list [named_net u_control.u_pclk_reset_sync.in_reset] 1]
set active [register_output [released_register u_control.u_enable_sync.stage1]]
set row_valid [register_output [released_register u_selector.s7_valid]]

set columns 0
set column_drops {}
while {[dict exists $registers "u_selector.s7_flag\[$columns\]"]} {
  set flag [register_output [released_register "u_selector.s7_flag\[$columns\]"]]
  set lower [register_output [released_register "u_selector.s7_lower\[$columns\]\[3\]"]]
  lappend column_drops [and_of column_drop_$columns [list $flag $lower]]
  incr columns
}
puts $log "ECO 1: $columns columns"

# active and not in reset, which every drop stage and active_last take, and its complement,
# which lets each stage take its inverted flop output through one NOR
set enable [and_of enable [list $active [complement $clk_reset]]]
set disable [or_of disable [list [complement $active] $clk_reset]]
dict set inverted [[lindex $enable 0] getName] [lindex $disable 0]
dict set inverted [[lindex $disable 0] getName] [lindex $enable 0]

# Stage 8 to 12 drop bits
set any_drop [or_of any_drop $column_drops]
connect [lindex $drop 0] D [true_net [and_of drop_8 [list $row_valid $any_drop $enable]]]
for {set stage 1} {$stage < 5} {incr stage} {
  set previous [register_output [lindex $drop [expr {$stage - 1}]]]
  connect [lindex $drop $stage] D [true_net [and_of drop_[expr {$stage + 8}] [list $previous $enable]]]
}
connect $active_last D [true_net $enable]

# dropped: cleared by the clk reset and when active rises, set by a stage 12 drop bit
set last [register_output $active_last]
set held [register_output $dropped]
set rise [and_of active_rise [list $active [complement $last]]]
set set_drop [and_of drop_set [list [register_output [lindex $drop 4]] $active]]
set keep [or_of drop_keep [list $held $set_drop]]
connect $dropped D [true_net [and_of dropped_next [list [complement $clk_reset] [complement $rise] $keep]]]

# Synchronizer into pclk, without a reset
connect $sync0 D [true_net $held]
connect $sync1 D [true_net [register_output $sync0]]

# STATUS bit 1: a read setup phase of STATUS outside the pclk reset loads dropped into
# prdata[1], whose other sources never load in that cycle
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  set signal [port_signal "paddr\[$bit\]"]
  lappend address [expr {$bit == 2 ? $signal : [complement $signal]}]
}
set status_read [and_of status_read [concat [list [port_signal psel] [complement [port_signal penable]] \
  [complement [port_signal pwrite]] [complement $pclk_reset]] $address]]
set read_dropped [and_of status_dropped [list $status_read [register_output $sync1]]]
set prdata [released_register "u_apb.prdata\[1\]"]
set released_data [[$prdata findITerm D] getNet]
disconnect $prdata D
connect $prdata D [true_net [or_of read_data_1 [list [list $released_data 1] $read_dropped]]]

# Tie pins of the new flops, where the kit's flops have them, share the nearest tie net
# that has room
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Placement: each new cell goes first to the mean of its placed neighbours' locations, and
# the detailed placer then takes it to the nearest free sites with every released cell locked
proc target {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set placed $inst [pin_location [lindex [$inst getITerms] 0]]
  }
}
set waiting $new_insts
for {set round 0} {$round < 10 && [llength $waiting] > 0} {incr round} {
  set still {}
  foreach inst $waiting {
    set location [target $inst $placed]
    if {$location eq {}} {
      lappend still $inst
    } else {
      dict set placed $inst $location
    }
  }
  set waiting $still
}
if {[llength $waiting] > 0} {
  error "ECO 1: no placed neighbour for [llength $waiting] new cells"
}
# The mean is taken twice more with the new cells in place, so chains of new gates close up
for {set round 0} {$round < 2} {incr round} {
  foreach inst $new_insts {
    dict set placed $inst [target $inst $placed]
  }
}
foreach inst $new_insts {
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets that drive a pin of one name on registers, as candidates to share
proc pin_nets {pin {clock ""}} {
  set nets [dict create]
  foreach inst [dict values $::registers] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$clock ne "" && [clock_root $net] ne $clock} {
      continue
    }
    dict lappend nets [$net getName] [pin_location $iterm]
  }
  return $nets
}

# The port at the top of a clock net, through the tree's buffers; gated nets give no port
proc clock_root {net} {
  if {[info exists ::roots([$net getName])]} {
    return $::roots([$net getName])
  }
  set root ""
  set current $net
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$current getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_clock_gate $driver] || ![master_matches $driver $::env(ECO1_BUFFER_MASTERS)]} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set current $next
  }
  set ::roots([$net getName]) $root
  return $root
}

# The net of a list whose nearest pin is closest, among those below the limit
proc nearest_with_room {nets location limit} {
  set best ""
  set best_distance 0
  dict for {name locations} $nets {
    set net [$::block findNet $name]
    if {[llength [$net getITerms]] - 1 >= $limit} {
      continue
    }
    foreach pin $locations {
      set d [distance $pin $location]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  return [list $best $best_distance]
}

proc largest_fanout {nets} {
  set most 0
  foreach name [dict keys $nets] {
    set most [expr {max($most, [llength [[$::block findNet $name] getITerms]] - 1)}]
  }
  return $most
}

# Clock leaves: a new flop joins the nearest ungated leaf of its clock that has room; the
# leaves' limit is the kit's clock fanout limit, or else the largest leaf of that clock
set leaf_buffers {}
set clock_nets {}
foreach clock {clk pclk} {
  set leaves [pin_nets CLK $clock]
  set limit $::env(CLOCK_MAX_FANOUT)
  if {$limit eq ""} {
    set limit [largest_fanout $leaves]
  }
  foreach entry $new_registers {
    lassign $entry inst register_clock scan
    if {$register_clock ne $clock} {
      continue
    }
    set location [pin_location [$inst findITerm CLK]]
    lassign [nearest_with_room $leaves $location $limit] leaf leaf_distance
    if {$leaf eq "" || $leaf_distance > $::env(ECO1_LEAF_RADIUS) * $dbu} {
      # A leaf buffer of its own, on the nearest tree net above the leaves that has room
      set parents [dict create]
      dict for {name locations} $leaves {
        set buffer_input ""
        foreach iterm [[$block findNet $name] getITerms] {
          if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                dict lappend parents [[$input getNet] getName] [pin_location $input]
              }
            }
          }
        }
      }
      lassign [nearest_with_room $parents $location $limit] parent parent_distance
      if {$parent eq ""} {
        error "ECO 1: no clock net of $clock has room for a leaf buffer"
      }
      set buffer [new_inst $::env(CLOCK_FANOUT_BUFFER) eco1_leaf_buffer_[incr counter]]
      lassign [split $::env(ECO1_CLOCK_BUFFER_PINS) :] buffer_in buffer_out
      connect $buffer $buffer_in $parent
      set leaf [new_net eco1_leaf_buffer_[set counter]_out]
      $leaf setSigType CLOCK
      connect $buffer $buffer_out $leaf
      lassign $location x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend leaf_buffers $buffer
      dict set leaves [$leaf getName] [list $location]
      set leaf_distance 0
    }
    connect $inst CLK $leaf
    lappend clock_nets $leaf
    puts $log [format "clock leaf: %s on %s (%d sinks), %.1f um" [plain_name $inst] [$leaf getName] \
      [expr {[llength [$leaf getITerms]] - 1}] [expr {double($leaf_distance) / $dbu}]]
  }
}
if {[llength $leaf_buffers] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $leaf_buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Tie and scan-enable pins share the nearest net that drives the same pin elsewhere
set signal_limit $::env(MAX_FANOUT)
foreach pin [list $::env(ECO1_TIE_PIN) $::env(SCAN_ENABLE_PIN)] {
  if {$pin eq ""} {
    continue
  }
  set candidates [pin_nets $pin]
  foreach entry $new_registers {
    lassign $entry inst clock scan
    if {[$inst findITerm $pin] eq "NULL" || ($pin eq $::env(SCAN_ENABLE_PIN) && !$scan)} {
      continue
    }
    set location [pin_location [$inst findITerm D]]
    lassign [nearest_with_room $candidates $location $signal_limit] net net_distance
    if {$net eq ""} {
      error "ECO 1: no $pin net with room"
    }
    connect $inst $pin $net
  }
}

# Scan: each new clk flop goes into the chain of its clock whose flop lies nearest, just
# ahead of that flop, so that the chain's ends and ports stay as they are
set chains_file [open $::env(RELEASED_FLOW)/scan_chains.txt]
set chain_lines [split [string trim [read $chains_file]] \n]
close $chains_file
set order_file [open $::env(RELEASED_FLOW)/scan_order.txt]
set orders [dict create]
foreach line [split [string trim [read $order_file]] \n] {
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> index position name]} {
    error "ECO 1: unparsed scan order line $line"
  }
  dict lappend orders $index $name
}
close $order_file
set chain_clock [dict create]
foreach line $chain_lines {
  if {![regexp {^chain (\d+) clock (\S+) flops (\d+) } $line -> index clock count]} {
    error "ECO 1: unparsed scan chain line $line"
  }
  dict set chain_clock $index $clock
  if {[llength [dict get $orders $index]] != $count} {
    error "ECO 1: chain $index lists [llength [dict get $orders $index]] flops of $count"
  }
}

foreach entry $new_registers {
  lassign $entry inst clock scan
  if {!$scan} {
    continue
  }
  set location [pin_location [$inst findITerm D]]
  set best ""
  dict for {index names} $orders {
    if {[dict get $chain_clock $index] ne $clock || [llength $names] >= $::env(SCAN_MAX_FLOPS)} {
      continue
    }
    foreach name $names {
      if {![dict exists $register_names $name]} {
        error "ECO 1: chain $index names $name, which is no register"
      }
      set flop [dict get $register_names $name]
      set d [distance [pin_location [$flop findITerm D]] $location]
      if {$best eq "" || $d < $best_distance} {
        set best [list $index $name $flop]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    error "ECO 1: no $clock chain has room for [plain_name $inst]"
  }
  lassign $best index next_name next_flop
  set scan_in [[$next_flop findITerm $::env(SCAN_IN_PIN)] getNet]
  set scan_out [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
  disconnect $next_flop $::env(SCAN_IN_PIN)
  connect $inst $::env(SCAN_IN_PIN) $scan_in
  connect $next_flop $::env(SCAN_IN_PIN) $scan_out
  set names [dict get $orders $index]
  set position [lsearch -exact $names $next_name]
  dict set orders $index [linsert $names $position [plain_name $inst]]
  dict set register_names [plain_name $inst] $inst
  puts $log [format "scan: %s into chain %d ahead of %s, %.1f um" [plain_name $inst] $index $next_name \
    [expr {double($best_distance) / $dbu}]]
}

# Chain list and order with the new flops
set chains_file [open $::env(FLOW_DIR)/scan_chains.txt w]
foreach line $chain_lines {
  regexp {^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)(.*)$} $line -> index clock count first last rest
  set names [dict get $orders $index]
  puts $chains_file "chain $index clock $clock flops [llength $names] first [lindex $names 0] last [lindex $names end]$rest"
}
close $chains_file
set order_file [open $::env(FLOW_DIR)/scan_order.txt w]
dict for {index names} $orders {
  set position 0
  foreach name $names {
    puts $order_file "$index $position $name"
    incr position
  }
}
close $order_file

# Supplies of the new cells, and no released net over its fanout limit
global_connect
foreach net [dict values $changed_nets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [lsearch -exact $clock_nets $net] >= 0} {
    continue
  }
  set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$sinks > $signal_limit} {
    error "ECO 1: [$net getName] drives $sinks pins, over $signal_limit"
  }
}

# Lists for the routing stage and the record
set listing [open $::env(FLOW_DIR)/eco1_cells.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [plain_name $inst] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $listing
set listing [open $::env(FLOW_DIR)/eco1_nets.txt w]
foreach net $new_nets {
  puts $listing "new [$net getName]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $listing "changed $name"
}
close $listing

puts $log "ECO 1: [llength $new_insts] cells added ([llength $new_registers] registers, [llength $leaf_buffers] leaf buffers), [llength $new_nets] nets added, [dict size $changed_nets] released nets changed"
close $log
puts [exec cat $report]
save_stage 14_eco1_edit

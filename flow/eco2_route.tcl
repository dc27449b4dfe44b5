# ECO 2 routing in a scratch session. The router's own ECO mode also moves neighbouring wires
# and clock trunks, and fixed wires stall it, so every net outside the change becomes special
# wiring with exactly its shapes, which the router must keep and route around. The changed
# nets' new wiring is then joined to the edited layout's DEF.

source [file join [file dirname [info script]] load.tcl]

# The session starts from the DEF, since turning nets special in a database read from .odb
# crashes the layout tool
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/eco2_edit.def

set block [ord::get_db_block]
set report $::env(FLOW_DIR)/15_eco2_route.rpt
file delete $report

set changed [dict create]
set listing [open $::env(FLOW_DIR)/eco2_nets.txt]
foreach line [split [string trim [read $listing]] \n] {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    error "ECO 2: unparsed net list line: $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO 2: no net $name in the edited layout"
  }
  if {[$net getWire] ne "NULL"} {
    error "ECO 2: changed net $name still has wiring"
  }
  dict set changed $name $net
}
close $listing

# Held nets: each wire shape and via becomes a special shape of the same net
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}

foreach entry $::env(GRT_LAYER_ADJUSTMENTS) {
  lassign [split $entry :] layer share
  set_global_routing_layer_adjustment $layer $share
}
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_report_file $::env(FLOW_DIR)/eco2_congestion.rpt -verbose
detailed_route -output_drc $::env(FLOW_DIR)/15_route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Every changed net is routed, and no held net has ordinary wiring
set unrouted {}
dict for {name net} $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "ECO 2: changed nets left unrouted: $unrouted"
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![dict exists $changed [$net getName]]} {
    error "ECO 2: the router wired held net [$net getName]"
  }
}

set violations 0
if {[file exists $::env(FLOW_DIR)/15_route_drc.rpt]} {
  set drc [open $::env(FLOW_DIR)/15_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $drc]]
  close $drc
}
set summary [open $report w]
puts $summary "Held nets: $held, routed nets: [dict size $changed], router violations: $violations"
close $summary

# Held nets lose their stand-in shapes before the scratch DEF is written, since the DEF writer
# refuses special shapes that are odd in both directions; only the changed nets are taken from it
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $::env(FLOW_DIR)/eco2_scratch.def
exec $::env(PYTHON) scripts/def_splice.py --base $::env(FLOW_DIR)/eco2_edit.def \
  --routed $::env(FLOW_DIR)/eco2_scratch.def --nets $::env(FLOW_DIR)/eco2_nets.txt \
  --out $::env(FLOW_DIR)/eco2_routed.def >@ stdout 2>@ stderr
puts [exec cat $report]

# The stage's database is the joined layout, read back in place of the scratch one
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(FLOW_DIR)/eco2_routed.def
save_stage 15_eco2_route

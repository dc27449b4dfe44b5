source [file join [file dirname [info script]] load.tcl]
load_stage 2_slices

# Well taps
if {$::env(TAP_CELL_NAME) ne ""} {
  tapcell -distance $::env(TAPCELL_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each connect is LOWER:UPPER[:CUT_PITCH[:MAX_COLUMNS]]; a cut pitch of X,Y
# sets the two directions apart
proc add_connects {grid connects} {
  foreach connect $connects {
    lassign [split $connect :] lower upper cut_pitch max_columns
    set options {}
    if {$cut_pitch ne ""} {
      lappend options -cut_pitch [split $cut_pitch ,]
    }
    if {$max_columns ne ""} {
      lappend options -max_columns $max_columns
    }

    # Stacks keep their inner pads narrow, to clear the other net's straps
    set tech [[ord::get_db] getTech]
    set low [[$tech findLayer $lower] getRoutingLevel]
    set high [[$tech findLayer $upper] getRoutingLevel]
    set inner {}
    for {set level [expr {$low + 1}]} {$level < $high} {incr level} {
      lappend inner [[$tech findRoutingLayer $level] getName]
    }
    if {[llength $inner] > 0} {
      lappend options -min_width_layers $inner
    }
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
  }
}

# Rails and the top straps, joined by via stacks; the top straps are the block's supply pins
define_pdn_grid -name rails -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
foreach rail $::env(PDN_RAILS) {
  lassign [split $rail :] layer width
  add_pdn_stripe -grid rails -layer $layer -width $width -followpins
}
foreach strap $::env(PDN_STRAPS) {
  lassign [split $strap :] layer width pitch offset
  add_pdn_stripe -grid rails -layer $layer -width $width -pitch $pitch -offset $offset
}
add_connects rails $::env(PDN_RAIL_CONNECTS)

# Straps that run along the rails, each over a rail of its own net.
# In the rails grid their neighbours' stacks read as unconnected channels,
# so they form a grid of their own that joins the top straps.
if {$::env(PDN_MESH_STRAPS) ne ""} {
  define_pdn_grid -name mesh -voltage_domains CORE
  foreach strap $::env(PDN_MESH_STRAPS) {
    lassign [split $strap :] layer width pitch offset net
    add_pdn_stripe -grid mesh -layer $layer -width $width -pitch $pitch -offset $offset -nets $net
  }
  add_connects mesh $::env(PDN_MESH_CONNECTS)
}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid

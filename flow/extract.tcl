# Parasitics of the routed block, one file per corner

# The layout as written before the finishing stage's extraction
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_def $::env(FLOW_DIR)/final.def

# Cut resistances as sign-off takes them. ASAP7's technology LEF has none, and
# without them half of the signal nets' resistance is missing.
foreach entry $::env(EXTRACT_CUT_OHMS) {
  lassign [split $entry :] name ohms
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "No cut layer $name in the technology LEF"
  }
  $layer setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

# Corners from the nominal extraction: the unit of capacitance carries each
# corner's scale, as in sign-off's own files
foreach entry $::env(EXTRACT_CAP_SCALES) {
  lassign [split $entry :] corner scale
  set source [open $nominal]
  set target [open $::env(EXTRACT_DIR)/$::env(DESIGN)_$corner.spef w]
  set units 0
  while {[gets $source line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT 1 PF$} $line]} {
        error "Unexpected capacitance unit in $nominal: $line"
      }
      puts $target "*C_UNIT $scale PF"
      set units 1
      break
    }
    puts $target $line
  }
  if {!$units} {
    error "No capacitance unit in $nominal"
  }
  fcopy $source $target
  close $source
  close $target
  puts "extract: $corner, capacitance scale $scale"
}
file delete $nominal

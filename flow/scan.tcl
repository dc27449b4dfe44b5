source [file join [file dirname [info script]] load.tcl]
load_stage 3_grid

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "No net scan_en"
}

set scan_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain twin
  dict set scan_map $plain [$db findMaster $twin]
}

# Swap each flop but the synchronizer stages for its scan twin: the
# twin takes the old name, nets and group, and its enable goes on scan_en
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[is_sync_stage $inst]} {
    lappend kept [plain_name $inst]
    continue
  }
  if {![dict exists $scan_map $master_name]} {
    error "Flop $name ($master_name) has no scan twin"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $scan_map $master_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "Scan: $swapped flops swapped, [llength $kept] synchronizer stages kept: $kept"

# Resets of the twins must be tied high
if {$::env(TIE_HIGH_PIN) ne ""} {
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm $::env(TIE_HIGH_PIN)]
    if {$iterm eq "NULL" || ![is_register $inst]} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(TIE_HIGH_CELL)} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      error "Reset pin of [$inst getName] is not tied high"
    }
  }
}

# Every clock gate's test enable must come from scan_en
set gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set iterm [$inst findITerm $::env(CLOCK_GATE_TEST_PIN)]
  set net [$iterm getNet]
  if {$net eq "NULL" || [driving_port $net] ne "scan_en"} {
    error "Test enable of clock gate [$inst getName] is not on scan_en"
  }
  incr gates
}
puts "Scan: $gates clock gates with their test enable on scan_en"

global_connect
save_stage 4_scan
write_def $::env(FLOW_DIR)/4_scan.def

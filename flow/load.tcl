# Shared start of every stage: libraries, the previous stage's database, constraints

set_thread_count $::env(THREADS)

proc load_stage {previous} {
  foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
  }
  if {$previous eq ""} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
  } else {
    read_db $::env(FLOW_DIR)/$previous.odb
  }

  # A constraint that matches nothing stops the stage
  tee -variable messages [list read_sdc $::env(SDC_FUNC)]
  set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $unmatched] > 0} {
    error "Constraints that match nothing:\n[join $unmatched \n]"
  }

  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  if {$previous ne ""} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc save_stage {name} {
  write_db $::env(FLOW_DIR)/$name.odb
}

# Registers and clock gates by master name
proc master_matches {inst patterns} {
  set name [[$inst getMaster] getName]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_register {inst} {
  return [master_matches $inst $::env(REGISTER_MASTERS)]
}

proc is_clock_gate {inst} {
  return [master_matches $inst $::env(CLOCK_GATE_MASTERS)]
}

# Netlist names keep the backslashes of escaped brackets
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc is_sync_stage {inst} {
  return [regexp $::env(SYNC_STAGE_REGEXP) [plain_name $inst]]
}

# Master that an instance will have after the scan swap
proc final_master {inst} {
  set name [[$inst getMaster] getName]
  if {![is_sync_stage $inst]} {
    foreach pair $::env(SCAN_FLOP_MAP) {
      lassign [split $pair :] plain twin
      if {$name eq $plain} {
        return [[ord::get_db] findMaster $twin]
      }
    }
  }
  return [$inst getMaster]
}

# Input port behind a net: back through buffers, inverters and clock gates
# (by their CLK pin); empty where other logic drives it
proc driving_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Clock gate behind a clock net: back through buffers and inverters; NULL
# where the net comes from a port
proc clock_gate_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[is_clock_gate $driver]} {
      return $driver
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "Clock net [$net getName] is driven by [$driver getName], neither buffer nor clock gate"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "Clock net [$net getName]: no port or clock gate within 64 levels"
}

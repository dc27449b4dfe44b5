# A buffer for each copy on the pins of PORT_BRANCH_PORTS, for a level that sets them

set cell_kinds [dict create]
proc cell_kind {master} {
  upvar #0 cell_kinds cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set cells [get_lib_cells -quiet */$name]
    set kind other
    if {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]} {
      set kind buffer
    } elseif {[llength $cells] > 0 && [get_property [lindex $cells 0] is_inverter]} {
      set kind inverter
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
}

proc copies_in {name} {
  set copies {}
  foreach {-> copy} [regexp -all -inline $::env(PORT_BRANCH_COPY_REGEXP) [string map {\\ ""} $name]] {
    lappend copies $copy
  }
  return [lsort -unique $copies]
}

# Loads below a net, through the cells of the given kinds, and the cells passed
proc net_leaves {net kinds} {
  set leaves {}
  set passed {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set further {}
    foreach current $queue {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[cell_kind [$inst getMaster]] in $kinds} {
          lappend passed $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        } else {
          lappend leaves $iterm
        }
      }
    }
    set queue $further
  }
  return [list $leaves $passed]
}

# The copy of a load: the one that its name holds; an inverter without one takes
# that of its own loads; anything else without one is the rest of the block, which
# copy 0's branch serves
proc load_copy {iterm} {
  set inst [$iterm getInst]
  set copies [copies_in [$inst getName]]
  if {[llength $copies] == 0 && [cell_kind [$inst getMaster]] eq "inverter"} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach leaf [lindex [net_leaves [$output getNet] {buffer inverter}] 0] {
          lappend copies [load_copy $leaf]
        }
      }
    }
    set copies [lsort -unique $copies]
  }
  if {[llength $copies] > 1} {
    error "Port branches: [plain_name $inst] ([[$iterm getMTerm] getName]) serves copies $copies"
  }
  set copy [expr {[llength $copies] == 0 ? 0 : [lindex $copies 0]}]
  if {$copy >= $::env(PORT_BRANCH_COPIES)} {
    error "Port branches: [plain_name $inst] is in copy $copy of $::env(PORT_BRANCH_COPIES)"
  }
  return $copy
}

# The pin nets stay whole from placement to the repair stage: a net held so takes
# no buffer, and no repair can move one copy's loads behind another's cells
proc hold_port_nets {hold} {
  set block [ord::get_db_block]
  foreach port $::env(PORT_BRANCH_PORTS) {
    [[$block findBTerm $port] getNet] setDoNotTouch $hold
  }
}

proc buffer_pin {master io} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io} {
      return [$mterm getName]
    }
  }
  error "Port branches: [$master getName] has no $io pin"
}

# The buffers found below each pin go, and a buffer a copy (PORT_BRANCH_BUFFER), placed
# at the pin, takes its copy's loads, so that no buffer reaches two copies of a protected
# register; copy 0's also takes the rest of the block. Detailed placement legalizes them.
proc build_port_branches {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(PORT_BRANCH_BUFFER)]
  set input [buffer_pin $master INPUT]
  set output [buffer_pin $master OUTPUT]
  foreach port $::env(PORT_BRANCH_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "Port branches: no net on the port $port"
    }
    set net [$bterm getNet]
    lassign [net_leaves $net buffer] loads buffers
    set by_copy [dict create]
    for {set c 0} {$c < $::env(PORT_BRANCH_COPIES)} {incr c} {
      dict set by_copy $c {}
    }
    foreach iterm $loads {
      dict lappend by_copy [load_copy $iterm] $iterm
    }

    foreach iterm $loads {
      $iterm disconnect
    }
    foreach inst $buffers {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          odb::dbNet_destroy [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    set box [$bterm getBBox]
    set counts {}
    dict for {c pins} $by_copy {
      set buffer [odb::dbInst_create $block $master "port_branch_${port}_$c"]
      set branch [odb::dbNet_create $block "port_branch_${port}_${c}_net"]
      [$buffer findITerm $input] connect $net
      [$buffer findITerm $output] connect $branch
      foreach iterm $pins {
        $iterm connect $branch
      }
      $buffer setLocation [$box xMin] [expr {max([$box yMin], [$core yMin])}]
      $buffer setPlacementStatus PLACED
      lappend counts [llength $pins]
    }
    # Repairs must not put a cell between the pin and its branch buffers
    $net setDoNotTouch 1
    puts "Port branches: $port, [llength $buffers] buffers replaced by [dict size $by_copy], loads by copy [join $counts /]"
  }
}

# Each pin drives its branch buffers alone, and every load below the buffer of copy c,
# through buffers and inverters whatever their names, belongs to copy c by its name
proc check_port_branches {} {
  set block [ord::get_db_block]
  set faults {}
  foreach port $::env(PORT_BRANCH_PORTS) {
    set net [[$block findBTerm $port] getNet]
    set branches {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp "^port_branch_${port}_(\[0-9\]+)\$" [$inst getName] -> c]} {
        lappend faults "$port drives [plain_name $inst]"
        continue
      }
      lappend branches $c
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} {
          continue
        }
        foreach load [lindex [net_leaves [$output getNet] {buffer inverter}] 0] {
          set copies [copies_in [[$load getInst] getName]]
          if {$copies ne $c && !($c == 0 && [llength $copies] == 0)} {
            lappend faults "[plain_name [$load getInst]] on the branch of copy $c of $port"
          }
        }
      }
    }
    if {[llength $branches] != $::env(PORT_BRANCH_COPIES) || [llength [lsort -unique $branches]] != [llength $branches]} {
      lappend faults "$port drives branches [lsort $branches]"
    }
  }
  if {[llength $faults] > 0} {
    error "Port branches: [llength $faults] faults, such as [lrange $faults 0 4]"
  }
  puts "Port branches: $::env(PORT_BRANCH_PORTS) each on $::env(PORT_BRANCH_COPIES) buffers, every load on its copy's"
}

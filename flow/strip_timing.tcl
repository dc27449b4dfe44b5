# Strip of eg_cluster instances at one corner and mode in OpenSTA: flat, with the timing views, or one block alone

set run     $::env(STRIP_RUN)
set corner  $::env(STRIP_CORNER)
set mode    $::env(STRIP_MODE)
set package $::env(STRIP_PACKAGE)
set started [clock seconds]

proc fail {message} {
  puts "strip: $message"
  exit 1
}

proc elapsed {step} {
  puts "strip: $step at [expr {[clock seconds] - $::started}] s"
}

proc need {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty file $path"
  }
  return $path
}

# Messages of a command that must run clean. OpenSTA reports warnings through its own stream,
# which the redirect takes in.
proc quiet {script} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $script} result]
  set messages [sta::redirect_string_end]
  if {$status} {
    fail "$script: $result"
  }
  return $messages
}

proc clean {what script} {
  set messages [quiet $script]
  set lines [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  if {[llength $lines] > 0} {
    fail "$what: [llength $lines] messages, the first: [lindex $lines 0]"
  }
}

set block_netlist [need [file join $package eg_cluster.v]]
set block_spef    [file join $package eg_cluster_$corner.spef]
set block_view    [file join $package eg_cluster_$corner.lib]
# A package gives the stand-alone constraints per mode, or per mode and corner
set block_sdc     [file join $package eg_cluster_${mode}_$corner.sdc]
if {![file exists $block_sdc]} {
  set block_sdc [file join $package eg_cluster_$mode.sdc]
}
need $block_sdc
set out [open $::env(STRIP_OUT).new w]

# Libraries
foreach lib $::env(STRIP_LIBS) {
  read_liberty [need $lib]
}

# Design
# The strip's instances are named u_strip0 and up
if {$run eq "alone"} {
  clean "netlist" [list read_verilog $block_netlist]
  clean "link" {link_design eg_cluster}
  set instances {{}}
} else {
  if {$run eq "flat"} {
    clean "netlist" [list read_verilog $block_netlist]
  } else {
    clean "timing view" [list read_liberty [need $block_view]]
  }
  clean "strip netlist" [list read_verilog [need $::env(STRIP_NETLIST)]]
  clean "link" {link_design eg_strip}
  set instances {}
  foreach cell [get_cells u_strip*] {
    lappend instances [get_full_name $cell]
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] < 2} {
    fail "the strip netlist holds [llength $instances] instances"
  }
}
puts "strip: $run $corner $mode, [llength [get_cells *]] top cells, instances [join $instances { }]"

# Parasitics: each instance's own, and in the flat strip the top nets. read_spef -path files
# each port net under the instance's net, where a driver at the top never looks, so the top
# file carries every port net of the instances joined by the chip's ideal wires.
proc read_parasitics {} {
  global run instances block_spef
  if {$run eq "view"} {
    return
  }
  foreach instance $instances {
    if {$instance eq ""} {
      clean "parasitics" [list read_spef $block_spef]
    } else {
      clean "parasitics of $instance" [list read_spef -path $instance $block_spef]
    }
  }
  if {$run eq "flat"} {
    clean "top parasitics" [list read_spef $::env(STRIP_TOP_SPEF)]
  }
}
if {$run ne "view"} {
  need $block_spef
}
if {$run eq "flat"} {
  need $::env(STRIP_TOP_SPEF)
}
read_parasitics

elapsed "parasitics read"

# Reference registers of the block's budgets, from its stand-alone constraints
set references {}
set file [open $block_sdc]
set text [read $file]
close $file
foreach {match clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  dict set references $clock $pin
}
foreach clock {clk pclk} {
  if {![dict exists $references $clock]} {
    fail "$block_sdc names no reference register for $clock"
  }
}

# Arrival at the reference registers: the mean over the instances, late and early, and the
# transition at the clk reference. A pin's arrival is asked for only after a timing update, since
# OpenSTA 3.1 crashes on it before the first one.
set timed 0
proc reference_arrival {clock side} {
  global references instances timed
  if {!$timed} {
    quiet {report_worst_slack -max}
    set timed 1
  }
  set property [dict get {late arrival_max_rise early arrival_min_rise transition slew_max_rise} $side]
  set values {}
  foreach instance $instances {
    set name [dict get $references $clock]
    if {$instance ne ""} {
      set name $instance/$name
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "no reference register $name"
    }
    lappend values [get_property $pin $property]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# The chip registers' clock arrival: measured in the flat strip, and in the views' run read from
# the flat run at the same corner and mode
set arrivals {}
if {$run eq "view"} {
  set flat [need $::env(STRIP_ARRIVALS)]
  set file [open $flat]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[lindex $lines end] ne "end"} {
    fail "$flat does not end, so its run did not finish"
  }
  foreach line $lines {
    if {[string match "chip\t*" $line]} {
      if {![regexp {^chip\t(\w+)\t(\w+)\t([-0-9.e]+)$} $line match clock side value]} {
        fail "unparsed line in $flat: $line"
      }
      dict set arrivals $clock $side $value
    }
  }
}
proc strip_clock_arrival {clock side} {
  global run arrivals out
  if {$run eq "view"} {
    if {![dict exists $arrivals $clock $side]} {
      fail "no $side arrival of $clock in $::env(STRIP_ARRIVALS)"
    }
    return [dict get $arrivals $clock $side]
  }
  lassign [reference_arrival $clock $side] value spread
  dict set arrivals $clock $side $value
  return $value
}

# Constraints
if {$run eq "alone"} {
  clean "constraints $block_sdc" [list read_sdc $block_sdc]
} else {
  set ::sdc_mode $mode
  clean "constraints $::env(STRIP_SDC)" [list source [need $::env(STRIP_SDC)]]
}

elapsed "constraints read"

# Parasitics read before the constraints keep their reduced models when a load is set later,
# so they are read again as in the flow's own timing sessions
read_parasitics

elapsed "parasitics read again"

# Every endpoint constrained, and no other check of the setup failing
set messages [quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}]
if {[string trim $messages] ne ""} {
  fail "check_setup: [lindex [split [string trim $messages] \n] 0]"
}

# Annotation: every driver of a net with a load must have parasitics that reach all its loads.
# The one exception is a driver inside an instance whose port net leaves it: OpenSTA keeps the
# instance's network there and counts the loads outside as lumped pin and port loads.
proc scope {pin} {
  global instances
  foreach instance $instances {
    if {$instance eq ""} {
      return block
    }
    if {[string match "$instance/*" $pin]} {
      return $instance
    }
  }
  return top
}
if {$run ne "view"} {
  set text [quiet {report_parasitic_annotation -report_unannotated}]
  set section ""
  set counts {}
  set loose {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line match count section]} {
      continue
    }
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^( +)(\S+)$} $line match indent name] || $section eq ""} {
      fail "unparsed line of the annotation report: $line"
    }
    if {$section eq "unannotated"} {
      set where [scope $name]
      set loads 0
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {[llength $net] == 1} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      }
      if {$loads > 0} {
        lappend loose "$name, with $loads loads"
      }
      dict incr counts "$where unannotated"
    } elseif {[string length $indent] == 1} {
      set driver $name
      dict incr counts "[scope $name] partial"
    } elseif {[scope $driver] eq "top" || [scope $name] eq [scope $driver]} {
      lappend loose "$driver, load $name"
    }
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] drivers or loads lack parasitics, the first [lindex $loose 0]"
  }
  foreach where [concat [lmap instance $instances {scope $instance/}] top] {
    set row [list annotation $where]
    foreach kind {unannotated partial} {
      lappend row [expr {[dict exists $counts "$where $kind"] ? [dict get $counts "$where $kind"] : 0}]
    }
    puts $out [join $row \t]
  }
}

# Worst path of a query, with the parts that explain a difference: arrival at the startpoint,
# data path, capture clock delay, library check and required time. Path ends are read out at
# once, since the next search frees them.
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set best {}
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [$end slack]
    if {$best eq "" || $slack < [lindex $best 0]} {
      set points [get_property $end points]
      set launch [[lindex $points 0] arrival]
      set arrival [$end data_arrival_time]
      set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
        [ps $launch] [ps [expr {$arrival - $launch}]] [ps [$end target_clk_delay]] [ps [$end margin]] \
        [ps [$end data_required_time]] [ps $arrival]]
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [lreplace $best 0 0 [ps [lindex $best 0]]]
}

proc pins_of {pins instance} {
  if {$instance eq ""} {
    return $pins
  }
  set inside {}
  foreach pin $pins {
    if {[string match "$instance/*" [get_full_name $pin]]} {
      lappend inside $pin
    }
  }
  return $inside
}

elapsed "annotation checked"

# Register to register inside each instance
if {$run ne "view"} {
  set clock_pins [all_registers -clock_pins]
  set data_pins [all_registers -data_pins]
  foreach instance $instances {
    set from [pins_of $clock_pins $instance]
    set to [pins_of $data_pins $instance]
    set name [expr {$instance eq "" ? "block" : $instance}]
    foreach {side check} {max setup min hold} {
      set path [worst $side -from $from -to $to]
      if {$path eq ""} {
        fail "no $check path inside $name"
      }
      puts $out [join [concat internal $name $check $path] \t]
    }
  }
}

elapsed "instances timed"

# Halo arcs through the chip registers: from the block into the register, and from the register
# into the next block, in each direction
if {$run ne "alone"} {
  set pairs [expr {[llength $instances] - 1}]
  foreach way {up down} {
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set data [get_pins u_halo_${way}_${pair}_*/D]
      set clocks [get_pins u_halo_${way}_${pair}_*/CLK]
      foreach {side check} {max setup min hold} {
        foreach {arc args} [list out [list -to $data] in [list -from $clocks]] {
          set path [worst $side {*}$args]
          if {$path eq ""} {
            fail "no $check path on the halo arc $way $pair $arc"
          }
          puts $out [join [concat halo $way $pair $arc $check $path] \t]
        }
      }
    }
  }
}

elapsed "halo arcs timed"

# Arrival at the reference registers, and what the chip registers took
foreach clock {clk pclk} {
  foreach side {late early transition} {
    if {$run eq "view"} {
      if {[dict exists $arrivals $clock $side]} {
        puts $out [join [list chip $clock $side [format %.3f [dict get $arrivals $clock $side]]] \t]
      }
    } else {
      lassign [reference_arrival $clock $side] value spread
      puts $out [join [list arrival $clock $side [format %.4f $value] [format %.4f $spread]] \t]
      if {$run eq "flat" && [dict exists $arrivals $clock $side]} {
        puts $out [join [list chip $clock $side [format %.3f [dict get $arrivals $clock $side]]] \t]
      }
    }
  }
}

# Worst slack of the whole design per check
foreach {side check} {max setup min hold} {
  set path [worst $side]
  puts $out [join [concat design $check $path] \t]
}

puts $out [join [list runtime [expr {[clock seconds] - $started}]] \t]
puts $out end
close $out
file rename -force $::env(STRIP_OUT).new $::env(STRIP_OUT)
puts "strip: $::env(STRIP_OUT), [expr {[clock seconds] - $started}] s"

# Clock tree of one level at one corner: insertion delay, skew, clock gate groups and the worst sink's stages

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  puts "FAIL  $name is not set"
  exit 2
}

proc must_exist {path} {
  if {![file readable $path]} {
    puts "FAIL  missing $path"
    exit 2
  }
}

set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set netlist [setting CLOCK_NETLIST]
set spef [setting CLOCK_SPEF]
foreach path [list $netlist $spef] { must_exist $path }

# design
foreach lib [concat [setting LIB_FILES] [setting CLOCK_PARTITION_LIBS none]] {
  if {$lib eq "none"} { continue }
  must_exist $lib
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# constraints with the built trees
set ::env(SIGNOFF_MODE) [setting CLOCK_MODE func]
set ::clock_tree_built 1
foreach sdc [setting SDC_FILES] {
  must_exist $sdc
  source $sdc
}
set_propagated_clock [all_clocks]

# The tree is reported as built, so the OCV derates of the constraints are taken off.
unset_timing_derate

# late arrival of one edge at a pin, empty where none is propagated
proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} { return "" }
  return $value
}

proc kind {cell} {
  set name [get_property $cell ref_name]
  if {[string match ICG* $name]} { return gate }
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell ne ""} {
    if {[get_property $lib_cell is_inverter]} { return inverter }
    if {[get_property $lib_cell is_buffer]} { return buffer }
  }
  return other
}

# driver of the net on a pin, {pin PIN} or {port PORT}
proc driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 0} { return [list pin [lindex $drivers 0]] }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports] > 0} { return [list port [lindex $ports 0]] }
  return ""
}

# the clock input of a tree cell, the one input on which a clock arrives
proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] > 0} { return $pin }
  }
  return ""
}

# nearest clock gate ahead of a sink, remembered by driving cell
proc gate_of {pin} {
  lassign [driver $pin] type source
  if {$type ne "pin"} { return "none" }
  set cell [get_cells -of_objects $source]
  set name [get_full_name $cell]
  if {[info exists ::gate($name)]} { return $::gate($name) }
  if {[kind $cell] eq "gate"} {
    set ::gate($name) $name
  } else {
    set input [clock_input $cell]
    set ::gate($name) [expr {$input eq "" ? "none" : [gate_of $input]}]
  }
  return $::gate($name)
}

proc summary {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set partition_masters [setting CLOCK_PARTITION_MASTERS none]
set failed 0

# the plan's targets for the latest register and the skew between registers, where given
set target_clock [setting CLOCK_TARGET_CLOCK core_clk]
set targets {}
foreach {name figure} {CLOCK_MAX_INSERTION_PS "latest register" CLOCK_MAX_SKEW_PS "skew between registers"} {
  set target [setting $name none]
  if {$target eq "none"} { continue }
  if {![string is double -strict $target]} {
    puts "FAIL  $name is not a number: $target"
    exit 2
  }
  lappend targets $figure $target
}
set judged 0
puts "INFO  $level at $corner: [file tail $netlist], [file tail $spef], propagated clocks, mode [setting CLOCK_MODE func], OCV derates off"
foreach clock_name [setting CLOCK_NAMES {core_clk ring_clk}] {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    puts "FAIL  $level $clock_name: no such clock"
    set failed 1
    continue
  }

  # sinks: register and macro clock pins, and the partitions' clock pins at the top
  set sinks {}
  set missing 0
  array unset group
  # A partition's view has a clock check on each of its clock pins, so a pin counts only where this clock arrives.
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arriving [lmap arrived [get_property $pin clocks] { get_name $arrived }]
    if {$clock_name ni $arriving} { continue }
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $ref]} {
      set class macro
    } elseif {$ref in $partition_masters} {
      set class partition
    } else {
      set class register
    }
    set value [arrival $pin rise]
    if {$value eq ""} {
      incr missing
      continue
    }
    lappend sinks [list $pin $class $value]
  }
  if {[llength $sinks] == 0} {
    puts "FAIL  $level $clock_name: no sink found"
    set failed 1
    continue
  }
  if {$missing > 0} {
    puts "FAIL  $level $clock_name: $missing sinks without a clock arrival"
    set failed 1
  }

  # insertion delay and skew by class of sink
  set own {}
  foreach class {register macro partition} {
    set values {}
    foreach sink $sinks {
      if {[lindex $sink 1] eq $class} { lappend values [lindex $sink 2] }
    }
    if {[llength $values] == 0} { continue }
    if {$class ne "partition"} { lappend own {*}$values }
    lassign [summary $values] low mean high skew
    puts [format "INFO  %s %s %s: %d %s sinks, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      $level $corner $clock_name [llength $values] $class $low $mean $high $skew]
    if {$class eq "register" && $clock_name eq $target_clock} {
      foreach {figure target} $targets {
        set value [expr {$figure eq "latest register" ? $high : $skew}]
        set verdict [expr {$value <= $target ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} { set failed 1 }
        puts [format "%s  %s %s %s: %s %.1f ps, target at most %s ps" $verdict $level $corner $clock_name $figure $value $target]
      }
      set judged 1
    }
  }
  if {[llength $own] == 0} {
    puts "FAIL  $level $clock_name: no register or macro sink"
    set failed 1
    continue
  }
  lassign [summary $own] low mean high skew
  puts [format "INFO  %s %s %s: %d register and macro sinks, insertion delay min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $level $corner $clock_name [llength $own] $low $mean $high $skew]

  # skew within each clock gate group
  foreach sink $sinks {
    if {[lindex $sink 1] eq "partition"} { continue }
    lappend group([gate_of [lindex $sink 0]]) [lindex $sink 2]
  }
  set names [lsort [array names group]]
  set widest {"" -1}
  foreach name $names {
    lassign [summary $group($name)] low mean high skew
    puts [format "GROUP %s %s %s %-60s %6d sinks  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f ps" \
      $level $corner $clock_name $name [llength $group($name)] $low $mean $high $skew]
    if {$name ne "none" && $skew > [lindex $widest 1]} { set widest [list $name $skew [llength $group($name)]] }
  }
  set ungated [expr {[info exists group(none)] ? [llength $group(none)] : 0}]
  if {[lindex $widest 1] >= 0} {
    puts [format "INFO  %s %s %s: %d clock gate groups, widest skew %.1f ps behind %s (%d sinks), %d sinks behind no gate" \
      $level $corner $clock_name [expr {[llength $names] - ($ungated > 0)}] [lindex $widest 1] [lindex $widest 0] [lindex $widest 2] $ungated]
  } else {
    puts "INFO  $level $corner $clock_name: no clock gate, $ungated sinks"
  }

  # stages from the port to the latest register or macro sink
  set worst ""
  foreach sink $sinks {
    if {[lindex $sink 1] ne "partition" && ($worst eq "" || [lindex $sink 2] > [lindex $worst 2])} { set worst $sink }
  }
  set pin [lindex $worst 0]
  set edge rise
  set stages {}
  while {1} {
    set load_arrival [arrival $pin $edge]
    lassign [driver $pin] type source
    if {$type eq ""} {
      puts "FAIL  $level $clock_name: [get_full_name $pin] has no driver"
      set failed 1
      break
    }
    if {$type eq "port"} {
      # The port's own arrival holds the delay of the driving cell that the constraints put on it.
      set port_arrival [arrival [sta::find_pin [get_full_name $source]] $edge]
      if {$port_arrival eq ""} {
        puts "FAIL  $level $clock_name: no arrival at the port [get_full_name $source]"
        set failed 1
        break
      }
      lappend stages [list wire [get_full_name $pin] "" [expr {$load_arrival - $port_arrival}] $load_arrival]
      lappend stages [list port [get_full_name $source] "" $port_arrival $port_arrival]
      break
    }
    set source_arrival [arrival $source $edge]
    lappend stages [list wire [get_full_name $pin] "" [expr {$load_arrival - $source_arrival}] $load_arrival]
    set cell [get_cells -of_objects $source]
    set type [kind $cell]
    set input [clock_input $cell]
    if {$input eq ""} {
      puts "FAIL  $level $clock_name: no clock input on [get_full_name $cell] in the path to [get_full_name [lindex $worst 0]]"
      set failed 1
      break
    }
    if {$type eq "inverter"} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set input_arrival [arrival $input $edge]
    lappend stages [list $type [get_full_name $source] [get_property $cell ref_name] [expr {$source_arrival - $input_arrival}] $source_arrival]
    set pin $input
  }
  puts "INFO  $level $corner $clock_name: stages to the latest sink [get_full_name [lindex $worst 0]]"
  array unset total
  foreach stage [lreverse $stages] {
    lassign $stage type name ref delay at
    if {![info exists total($type)]} { set total($type) 0.0 }
    set total($type) [expr {$total($type) + $delay}]
    puts [format "STAGE %s %s %s %-9s %8.1f %8.1f  %s %s" $level $corner $clock_name $type $delay $at $name $ref]
  }
  set parts {}
  foreach type {port wire buffer inverter gate other} {
    if {[info exists total($type)]} { lappend parts [format "%s %.1f" $type $total($type)] }
  }
  puts "INFO  $level $corner $clock_name: latest sink [format %.1f [lindex $worst 2]] ps made of [join $parts {, }] ps"
}
if {[llength $targets] > 0 && !$judged} {
  puts "FAIL  $level $corner: targets given, but no register of $target_clock was measured"
  set failed 1
}
if {!$failed} { puts "PASS  $level $corner: clock trees of [join [setting CLOCK_NAMES {core_clk ring_clk}] {, }] reported" }
exit $failed

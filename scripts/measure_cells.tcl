# SLVT share of the cells and share of flops behind clock gates, from the netlists of both levels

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

foreach lib [setting LIB_FILES] {
  must_exist $lib
  read_liberty $lib
}

# Physical cells carry no function and no threshold choice, so they count nowhere.
set physical_pattern [setting PHYSICAL_CELLS {^(TAPCELL|FILLER|DECAP)}]
set gate_pattern [setting CLOCK_GATE_CELLS {^ICG}]

# driver of a clock net, through buffers and inverters
proc clock_source {net} {
  global source_of gate_pattern
  set start $net
  set seen {}
  while {1} {
    set name [get_full_name $net]
    if {[info exists source_of($name)]} {
      set result $source_of($name)
      break
    }
    lappend seen $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength [get_ports -quiet -of_objects $net]] > 0 && [llength $drivers] == 0} {
      set result "port"
      break
    }
    if {[llength $drivers] != 1} {
      set result "undriven"
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq "" || $lib_cell eq "NULL"} {
      set result "other"
      break
    }
    if {[regexp $gate_pattern [get_name $lib_cell]]} {
      set result "gate"
      break
    }
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      set result "other"
      break
    }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
  }
  foreach name $seen { set source_of($name) $result }
  return $result
}

# one level: cells by threshold flavour, flops by clock source
# Only the level's own instances count; a partition inside it is counted as its own level.
proc measure_level {module netlist} {
  global physical_pattern source_of
  array unset source_of
  must_exist $netlist
  read_verilog $netlist
  link_design $module

  set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 gated 0 port 0 other 0]
  foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    set ref [get_property $cell ref_name]
    if {$lib_cell eq "" || $lib_cell eq "NULL"} {
      if {[regexp $physical_pattern $ref]} continue
      if {[get_property $cell is_hierarchical]} continue
      puts "FAIL  $module: [get_full_name $cell] is a $ref, which no Liberty file defines"
      exit 1
    }
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $ref -> flavour]} {
      puts "FAIL  $module: [get_full_name $cell] is a $ref, of no known threshold flavour"
      exit 1
    }
    dict incr counts cells
    switch $flavour {
      SL { dict incr counts slvt }
      L { dict incr counts lvt }
      default { dict incr counts rvt }
    }
  }

  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string first "/" [get_full_name [get_cells -of_objects $pin]]] >= 0} continue
    dict incr counts flops
    switch [clock_source [get_nets -of_objects $pin]] {
      gate { dict incr counts gated }
      port { dict incr counts port }
      default { dict incr counts other }
    }
  }
  if {[dict get $counts cells] == 0 || [dict get $counts flops] == 0} {
    puts "FAIL  $module: no cells or no flops in $netlist"
    exit 1
  }
  return $counts
}

# levels as MODULE:NETLIST:COPIES
set total [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 gated 0 port 0 other 0]
foreach entry [setting CELL_LEVELS] {
  lassign [split $entry ":"] module netlist copies
  set counts [measure_level $module $netlist]
  puts [format "INFO  %s x%d: %d cells (%d SLVT, %d LVT, %d RVT), %d flops (%d behind a gate, %d straight from a port, %d other), from %s" \
    $module $copies [dict get $counts cells] [dict get $counts slvt] [dict get $counts lvt] [dict get $counts rvt] \
    [dict get $counts flops] [dict get $counts gated] [dict get $counts port] [dict get $counts other] $netlist]
  dict for {key value} $counts { dict incr total $key [expr {$value * $copies}] }
}

set failed 0
set slvt_limit [setting SLVT_LIMIT_PCT 35]
set slvt_pct [expr {100.0 * [dict get $total slvt] / [dict get $total cells]}]
set verdict [expr {$slvt_pct <= $slvt_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "%s  SLVT share %.1f%% of %d cells, limit %s%%" $verdict $slvt_pct [dict get $total cells] $slvt_limit]

set gated_limit [setting GATED_MIN_PCT 90]
set gated_pct [expr {100.0 * [dict get $total gated] / [dict get $total flops]}]
set verdict [expr {$gated_pct >= $gated_limit ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { set failed 1 }
puts [format "%s  flops behind clock gates %.1f%% of %d flops, target at least %s%%" $verdict $gated_pct [dict get $total flops] $gated_limit]
exit $failed

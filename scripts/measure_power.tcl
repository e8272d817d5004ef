# Power of the full-load, idle and one-walker windows by level and group, and the two standard-cell ratios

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

# activity files first, since the design takes a while to load
foreach name {VCD_FULL VCD_IDLE VCD_ONE_WALKER} { must_exist [setting $name] }

# design
foreach lib [setting LIB_FILES] {
  must_exist $lib
  read_liberty $lib
}
foreach netlist [setting NETLISTS] {
  must_exist $netlist
  read_verilog $netlist
}
set top [setting TOP jloc_top]
link_design $top

set ::env(SIGNOFF_MODE) [setting POWER_MODE func]
foreach sdc [setting SDC_FILES] {
  must_exist $sdc
  source $sdc
}

# parasitics, each partition copy by its instance path
set estimate 1
if {[setting SPEF_TOP none] ne "none"} {
  must_exist $::env(SPEF_TOP)
  read_spef $::env(SPEF_TOP)
  set partition_spef [setting SPEF_PARTITION]
  must_exist $partition_spef
  foreach instance [setting PARTITION_INSTANCES] {
    read_spef -path $instance $partition_spef
  }
  set estimate 0
}

# levels: each partition copy by its path, and the top's own cells
# Each leaf cell is put in the group that the power report uses: macros, cells whose every
# output is in a clock network, cells with a sequential function, and the rest.
set partitions [setting PARTITION_INSTANCES]
foreach instance $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    puts "FAIL  the top holds no partition instance $instance"
    exit 1
  }
}
set levels [concat $partitions top]
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set leaves {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} { continue }
  set name [get_full_name $cell]
  set level top
  foreach instance $partitions {
    if {[string first $instance/ $name] == 0} { set level $instance }
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clocked [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] == 0} { set clocked 0 }
  }
  if {[string match fake* [get_property $cell ref_name]]} {
    set group macro
  } elseif {$clocked} {
    set group clock
  } elseif {[dict exists $registers $name]} {
    set group register
  } else {
    set group combinational
  }
  lappend leaves $cell $level $group
}
foreach level $levels {
  set count 0
  foreach {cell cell_level group} $leaves { if {$cell_level eq $level} { incr count } }
  if {$count == 0} {
    puts "FAIL  level $level holds no cell"
    exit 1
  }
  puts "INFO  level $level: $count cells"
}

# one window: activity from its dump, then power by group
# Every dump holds the same nets, so each window's activity replaces the last one's.
# design_power gives total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total.
proc window_power {name vcd} {
  must_exist $vcd
  read_vcd -scope [setting VCD_SCOPE power_window/bench/dut] $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || $annotated == 0} {
    puts "FAIL  $name: no pin activity annotated from $vcd"
    exit 1
  }
  regexp {unannotated\s+(\d+)} $annotation -> unannotated
  puts "INFO  $name: $annotated pins annotated from $vcd, $unannotated not"
  report_power -digits 4
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    puts "FAIL  $name: power groups not as expected ([llength $groups] values)"
    exit 1
  }
  set total [lindex $groups 3]
  set parts 0.0
  foreach index {7 11 15 19 23} { set parts [expr {$parts + [lindex $groups $index]}] }
  if {$total <= 0.0 || abs($parts - $total) > 0.001 * $total} {
    puts "FAIL  $name: group powers do not add up to the total"
    exit 1
  }
  set cells [expr {$total - [lindex $groups 19] - [lindex $groups 23]}]
  puts [format "INFO  %s: standard-cell power %.3f mW (internal %.3f, switching %.3f, leakage %.4f), macros %.3f mW" $name \
    [expr {$cells * 1e3}] \
    [expr {([lindex $groups 0] - [lindex $groups 16]) * 1e3}] \
    [expr {([lindex $groups 1] - [lindex $groups 17]) * 1e3}] \
    [expr {([lindex $groups 2] - [lindex $groups 18]) * 1e3}] \
    [expr {[lindex $groups 19] * 1e3}]]

  # by level: dynamic power of clock network, registers and combinational cells, cell leakage, macros
  set scene [sta::cmd_scene]
  array set sum {}
  foreach level $::levels {
    foreach part {clock register combinational leakage macro} { set sum($level,$part) 0.0 }
  }
  array set group_sum {clock 0.0 register 0.0 combinational 0.0 macro 0.0}
  foreach {cell level group} $::leaves {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    set group_sum($group) [expr {$group_sum($group) + $total}]
    if {$group eq "macro"} {
      set sum($level,macro) [expr {$sum($level,macro) + $total}]
    } else {
      set sum($level,$group) [expr {$sum($level,$group) + $internal + $switching}]
      set sum($level,leakage) [expr {$sum($level,leakage) + $leakage}]
    }
  }

  # the groups must add up to the report's own
  foreach {group index} {register 7 combinational 11 clock 15 macro 19} {
    set reported [lindex $groups $index]
    if {abs($group_sum($group) - $reported) > 0.002 * $total + 1e-7} {
      puts [format "FAIL  %s: %s cells add up to %.4f mW, the report gives %.4f mW" $name $group \
        [expr {$group_sum($group) * 1e3}] [expr {$reported * 1e3}]]
      exit 1
    }
  }

  puts [format "INFO  %-10s %-10s %8s %8s %8s %8s %8s %8s %8s  (mW)" window level clock register comb leakage cells macros total]
  array set column {}
  foreach level [concat $::levels all] {
    foreach part {clock register combinational leakage macro} {
      if {$level eq "all"} {
        set value $column($part)
      } else {
        set value $sum($level,$part)
        set column($part) [expr {[info exists column($part)] ? $column($part) + $value : $value}]
      }
      set row($part) [expr {$value * 1e3}]
    }
    set row_cells [expr {$row(clock) + $row(register) + $row(combinational) + $row(leakage)}]
    puts [format "INFO  %-10s %-10s %8.3f %8.3f %8.3f %8.4f %8.3f %8.3f %8.3f" $name $level \
      $row(clock) $row(register) $row(combinational) $row(leakage) $row_cells $row(macro) [expr {$row_cells + $row(macro)}]]
  }
  return $cells
}

set full [window_power full [setting VCD_FULL]]
set idle [window_power idle [setting VCD_IDLE]]
set one [window_power one_walker [setting VCD_ONE_WALKER]]

if {$estimate} {
  puts "INFO  no parasitics read, so wires carry only pin loads and every figure is an estimate"
}
puts "INFO  macro figures rest on the typical-only views of the SRAMs and register files, so they are estimates"
set failed 0
foreach {name value limit} [list idle $idle [setting IDLE_LIMIT_PCT 15] "one walker" $one [setting ONE_WALKER_LIMIT_PCT 45]] {
  set percent [expr {100.0 * $value / $full}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s  %s power %.3f mW, %.1f%% of full load's %.3f mW, limit %s%%" $verdict $name \
    [expr {$value * 1e3}] $percent [expr {$full * 1e3}] $limit]
}
exit $failed

# Standard-cell power of the full-load, idle and one-walker windows, and the two ratios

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
  return $cells
}

set full [window_power full [setting VCD_FULL]]
set idle [window_power idle [setting VCD_IDLE]]
set one [window_power one_walker [setting VCD_ONE_WALKER]]

if {$estimate} {
  puts "INFO  no parasitics read, so wires carry only pin loads and every figure is an estimate"
}
set failed 0
foreach {name value limit} [list idle $idle [setting IDLE_LIMIT_PCT 15] "one walker" $one [setting ONE_WALKER_LIMIT_PCT 45]] {
  set percent [expr {100.0 * $value / $full}]
  set verdict [expr {$percent <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s  %s power %.3f mW, %.1f%% of full load's %.3f mW, limit %s%%" $verdict $name \
    [expr {$value * 1e3}] $percent [expr {$full * 1e3}] $limit]
}
exit $failed

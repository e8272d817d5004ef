# Static IR drop of one level at full load and scaled from it, written as a voltage map for each supply net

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

# layout
foreach lef [setting IR_LEFS] {
  must_exist $lef
  read_lef $lef
}
foreach lib [setting LIB_FILES] {
  must_exist $lib
  read_liberty $lib
}
must_exist [setting IR_DEF]
read_def [setting IR_DEF]
set block [ord::get_db_block]

# layer resistance from the kit's own settings
must_exist [setting IR_RC_TCL]
source $::env(IR_RC_TCL)

# The kit gives M8 and M9 no resistance, which stops the analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# parasitics, when given, so that switching power sees the wires
set spef [setting IR_SPEF none]
if {$spef ne "none"} {
  must_exist $spef
  read_spef $spef
}

set ::env(SIGNOFF_MODE) func
foreach sdc [setting SDC_FILES] {
  must_exist $sdc
  source $sdc
}

# full-load activity of the standard cells
set vcd [setting IR_VCD]
must_exist $vcd
read_vcd -scope [setting IR_VCD_SCOPE] $vcd

# instance powers at full load: the cells' own from the activity, the macros' from the analysis figures
set scene [sta::cmd_scene]
set powers {}
set cell_watts 0.0
set macro_watts 0.0
set macros 0
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  set own [lindex [sta::instance_power $cell $scene] 3]
  set watts ""
  foreach {pattern milliwatts} [setting IR_MACRO_MW] {
    if {[string match $pattern $master]} { set watts [expr {$milliwatts * 1e-3}] }
  }
  if {$watts ne ""} {
    incr macros
    set macro_watts [expr {$macro_watts + $watts}]
  } else {
    set watts $own
    set cell_watts [expr {$cell_watts + $watts}]
  }
  lappend powers [$inst getName] $watts $own
}
if {$macros == 0 || $cell_watts <= 0.0} {
  puts "FAIL  $macros macros and [format %.3f [expr {$cell_watts * 1e3}]] mW of cells, so the analysis has no load"
  exit 1
}
puts [format "INFO  full load: cells %.3f mW, %d macros %.3f mW, total %.3f mW" \
  [expr {$cell_watts * 1e3}] $macros [expr {$macro_watts * 1e3}] [expr {($cell_watts + $macro_watts) * 1e3}]]

# sources: the level's supply pins, or bumps on a grid over the block
set source_type [setting IR_SOURCE_TYPE STRAPS]
if {$source_type eq "BUMPS"} {
  set_pdnsim_source_settings -bump_dx [setting IR_BUMP_PITCH_UM 50] -bump_dy [setting IR_BUMP_PITCH_UM 50] \
    -bump_interval [setting IR_BUMP_INTERVAL 2]
}

# one analysis a scale of the full-load power, every instance scaled alike
set out [setting IR_OUT]
foreach scale [setting IR_SCALES 1.0] {
  # The analysis adds a set power to the power that the timer finds for the instance from the activity, so each
  # instance is given only the difference. The drop at 1.25 times must then come out 1.25 times the drop at 1x.
  foreach {name watts own} $powers {
    set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale - $own}]
  }
  puts [format "INFO  scale %s: total %.3f mW" $scale [expr {($cell_watts + $macro_watts) * $scale * 1e3}]]
  file mkdir $out/$scale
  foreach net [setting IR_NETS {VDD VSS}] {
    set_pdnsim_net_voltage -net $net -voltage [expr {[string match VSS* $net] ? 0.0 : [setting IR_SUPPLY_V 0.7]}]
    analyze_power_grid -net $net -source_type $source_type -voltage_file $out/$scale/$net.voltage.csv
    must_exist $out/$scale/$net.voltage.csv
  }
}

# Static IR drop of one level at full load, written as a voltage map for each supply net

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

set ::env(SIGNOFF_MODE) func
foreach sdc [setting SDC_FILES] {
  must_exist $sdc
  source $sdc
}

# full-load activity of the standard cells
set vcd [setting IR_VCD]
must_exist $vcd
read_vcd -scope [setting IR_VCD_SCOPE] $vcd

# macros draw their analysis power, scaled with the cells' own
set scale [setting IR_SCALE 1.0]
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern milliwatts} [setting IR_MACRO_MW] {
    if {[string match $pattern $master]} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3 * $scale}]
      incr macros
    }
  }
}
puts "INFO  $macros macros given their analysis power, scale $scale"

# sources: the level's supply pins, or bumps on a grid over the block
set source_type [setting IR_SOURCE_TYPE STRAPS]
if {$source_type eq "BUMPS"} {
  set_pdnsim_source_settings -bump_dx [setting IR_BUMP_PITCH_UM 50] -bump_dy [setting IR_BUMP_PITCH_UM 50] \
    -bump_interval [setting IR_BUMP_INTERVAL 2]
}

set out [setting IR_OUT]
file mkdir $out
foreach net [setting IR_NETS {VDD VSS}] {
  set_pdnsim_net_voltage -net $net -voltage [expr {[string match VSS* $net] ? 0.0 : [setting IR_SUPPLY_V 0.7]}]
  analyze_power_grid -net $net -source_type $source_type -voltage_file $out/$net.voltage.csv
  must_exist $out/$net.voltage.csv
}

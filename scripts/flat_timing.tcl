# Flat timing of the top with its partitions, at one corner, from each level's final netlist and parasitics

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

set corner [setting FLAT_CORNER]
set top_out [setting TOP_OUT]
set partition_out [setting PARTITION_OUT]
set top_netlist $top_out/layout/final.v
set partition_netlist $partition_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set partition_spef $partition_out/parasitics/$corner.spef
foreach path [list $top_netlist $partition_netlist $top_spef $partition_spef] { must_exist $path }

# netlists and libraries of the corner
foreach lib [setting FLAT_LIBS] {
  must_exist $lib
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design [setting TOP jloc_top]

set instances [get_cells -quiet [setting PARTITION_INSTANCES]]
if {[llength $instances] != [llength [setting PARTITION_INSTANCES]]} {
  puts "FAIL  the top does not hold every one of [setting PARTITION_INSTANCES]"
  exit 1
}

# parasitics, each partition copy under its own path, read ahead of the constraints, so that the
# port budgets' mean clock arrival is taken with the wires, as sign-off takes it
read_spef $top_spef
foreach instance [setting PARTITION_INSTANCES] {
  read_spef -path $instance $partition_spef
}

# constraints of the top, with the built trees
set ::env(SIGNOFF_MODE) [setting FLAT_MODE func]
set ::clock_tree_built 1
foreach sdc [setting SDC_FILES] {
  must_exist $sdc
  source $sdc
}
set_propagated_clock [all_clocks]

# worst slack of a set of paths, or FAIL where there is none
proc worst {label delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    puts "FAIL  $label: no path"
    set ::failed 1
    return
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double $slack]} {
    puts "FAIL  $label: no slack on the path to [get_full_name [get_property $path pin]]"
    set ::failed 1
    return
  }
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set ::failed 1 }
  puts [format "%s  %s: worst slack %.1f ps, %s to %s" $verdict $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

set failed 0
worst "$corner setup" max
worst "$corner hold" min

# far return bytes: from the pin to the pin register, then across the band into the partition
foreach {channel instance low} {w3 u_walker3 0 w0 u_walker0 504} {
  set high [expr {$low + 7}]
  set ports {}
  set pins {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend ports mem_${channel}_rsp_data\[$bit\]
    lappend pins $instance/mem_rsp_data\[$bit\]
  }
  set byte [expr {$low / 8}]
  foreach {delay kind} {max setup min hold} {
    worst "$corner $kind $channel byte $byte, pin to register" $delay -from [get_ports $ports]
    worst "$corner $kind $channel byte $byte, band into $instance" $delay -through [get_pins $pins]
  }
}

exit $failed

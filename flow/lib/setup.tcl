# Session set-up shared by every step: kit, libraries, design and constraints

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "the flow needs $name" }
  return $default
}

set design [setting DESIGN]
set results [setting RESULTS]
set platform [setting PLATFORM_DIR]

# kit and libraries, slow and fast corners unless CORNERS names one
read_lef [setting TECH_LEF]
foreach lef [setting CELL_LEFS] { read_lef $lef }
set corners [setting CORNERS "slow fast"]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [setting LIBS_[string toupper $corner]] { read_liberty -corner $corner $lib }
}

# Scan flops are barred only in synthesis, so repair may size them here.
proc bar_cells {} {
  set barred [lsearch -all -inline -not -glob [setting DONT_USE_CELLS] SDF*]
  set_dont_use $barred
}

# Constraints are read with queries that fail on a pattern that matches
# nothing, so a stale name stops the step instead of dropping a constraint.
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-of_objects -filter}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" in $options || "-of_objects" in $options || ![llength $patterns]} {
        return [::loose_QUERY {*}$args]
      }
      set found {}
      foreach pattern $patterns {
        set objects [::loose_QUERY {*}$options -quiet $pattern]
        if {![llength $objects]} { error "constraint matches nothing: QUERY $pattern" }
        lappend found {*}$objects
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message options]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} { return -options $options $message }
}

# a synthesized netlist
proc load_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
  bar_cells
}

# a saved step, with its constraints and wire values; steps behind the clock
# tree time propagated clocks and count port budgets from their arrival
proc load_step {odb} {
  read_db $odb
  bar_cells
  if {[regexp {^[4-9]_} [file tail $odb]]} { set ::clock_tree_built 1 }
  read_constraints [setting SDC_FILE]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $::platform/setRC.tcl
}

proc save_step {name} {
  write_db $::results/$name.odb
  write_verilog $::results/$name.v
}

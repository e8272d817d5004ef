# Checks that stop a step: macro legality, supply connections and complete
# constraints

# Every macro is placed and fixed, inside the core, on the manufacturing
# grid, in an orientation without rotation, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach edge $edges {
      if {$edge % $grid} { lappend faults "$name is off the manufacturing grid" ; break }
    }
    foreach {other other_edges} $boxes {
      lassign $other_edges x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $edges
  }
  if {![llength $boxes]} { lappend faults "no macro found" }
  if {[llength $faults]} { error "illegal macros:\n  [join $faults "\n  "]" }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin of every instance is on a supply net, and each supply
# net forms one grid that reaches its pins. Before legalization only the
# grid itself is checked, since cells are not yet on the rails.
proc check_supplies {nets {stage legal}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 9]"
  }
  foreach net $nets {
    if {$stage eq "legal"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "supplies: every supply pin connected, grids of $nets whole"
}

# Nothing is left unclocked or untimed by the constraints.
proc check_constraints {} {
  with_output_to_variable found {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -generated_clocks
  }
  if {[string trim $found] ne ""} {
    error "constraints leave paths untimed:\n$found"
  }
  puts "constraints: every endpoint constrained"
}

# Release 1.1 functional ECO on the release 1.0 walker database: the patch's cells go into free
# sites with every other cell locked, and only the nets that it touches are routed again

source flow/walker/setup.tcl
load_step [setting ECO_START]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set tech_db [ord::get_db]

# timing before the change
extract_parasitics -for_timing
puts "eco: before the patch"
report_worst_slack -max
report_worst_slack -min
report_tns

# The release's fill is taken out so that new cells find sites, and put back at the end.
remove_fillers
global_route -start_incremental

# patch edits
set eco_cells {}
set eco_touched {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# A new cell goes to the mean place of the cells on its nets that have a place already.
proc eco_object_location {name} {
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    if {[info exists ::eco_waiting($name)]} { return {} }
    return [$inst getLocation]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco: $name is neither a cell nor a net" }
  set points {}
  foreach iterm [$net getITerms] {
    set owner [$iterm getInst]
    if {[info exists ::eco_waiting([$owner getName])]} continue
    if {[[$owner getMaster] getType] ne "CORE" && ![string match "CORE*" [[$owner getMaster] getType]]} continue
    lappend points [$owner getLocation]
  }
  return $points
}

proc eco_cell {master name pins near} {
  set inst [odb::dbInst_create $::block [$::tech_db findMaster $master] $name]
  foreach {pin net} $pins {
    set target [$::block findNet $net]
    if {$target eq "NULL"} { error "eco: no net $net for $name/$pin" }
    [$inst findITerm $pin] connect $target
    lappend ::eco_touched $net
  }
  lappend ::eco_cells [$inst getName]
  set ::eco_waiting([$inst getName]) $near
}

proc eco_place_all {} {
  while {[array size ::eco_waiting]} {
    set placed 0
    foreach name [lsort [array names ::eco_waiting]] {
      set points {}
      foreach object $::eco_waiting($name) {
        set found [eco_object_location $object]
        if {[llength $found] == 2 && [string is integer -strict [lindex $found 0]]} {
          lappend points $found
        } else {
          lappend points {*}$found
        }
      }
      if {![llength $points]} continue
      set x 0
      set y 0
      foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set inst [$::block findInst $name]
      $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
      $inst setPlacementStatus PLACED
      unset ::eco_waiting($name)
      incr placed
    }
    if {!$placed} { error "eco: no place for [array names ::eco_waiting]" }
  }
}

proc eco_connect {name pin net} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend ::eco_touched [$old getName] }
  $iterm disconnect
  set target [$::block findNet $net]
  if {$target eq "NULL"} { error "eco: no net $net for $name/$pin" }
  $iterm connect $target
  lappend ::eco_touched $net
}

proc eco_sweep {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name to sweep" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lappend ::eco_touched [$net getName]
  }
  odb::dbInst_destroy $inst
}

set released_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend released_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
}
source [setting ECO_EDITS]
eco_place_all

# Released cells stay where they are, and only the patch's cells may move.
proc lock_released {} {
  set ::locked {}
  foreach entry $::released_cells {
    lassign $entry name master location
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_released {} {
  foreach inst $::locked { $inst setPlacementStatus PLACED }
}

# nets that the sweep left without a driver or a load
set dead_nets 0
foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: [llength $eco_cells] cells added, $dead_nets nets removed"

# placement of the new cells, every released cell locked
global_connect
lock_released
detailed_placement
unlock_released
check_placement -verbose

write_db $results/eco1_1_place.odb

# Repair may size and buffer only the patch's own cells, so every released cell keeps its
# size and place.
set untouched {}
foreach entry $released_cells {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}

# timing repair on the patched netlist, then routing of what changed
# Repair keeps the released logic: it sizes and buffers, and rebuilds no cone and moves no released cell.
estimate_parasitics -placement
puts "eco: placed"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -fields {fanout cap slew} -digits 1
repair_design
repair_timing -setup -skip_remap -skip_cell_moves -skip_placing_again -skip_size_down
foreach inst $untouched { $inst setDoNotTouch 0 }

repair_timing -hold -hold_margin 2 -skip_cell_moves
lock_released
detailed_placement
unlock_released

check_placement -verbose

foreach name [lsort -unique $eco_touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $results/eco1_route_drc.rpt -verbose 1
check_wiring

# Placement estimates read the patch's paths better than the routed wires do. Where a path
# misses on extracted wires, a second round may size released cells too, and a sized cell
# that no longer fits its place moves. The list below names each such cell.
extract_parasitics -for_timing
puts "eco: routed"
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack_cmd max] < 0} {
  global_route -start_incremental
  repair_timing -setup -skip_remap -skip_cell_moves -skip_placing_again -skip_size_down -skip_buffer_removal
  repair_timing -hold -hold_margin 2 -skip_cell_moves
  lock_released
  detailed_placement
  unlock_released
  global_route -end_incremental
  detailed_route -output_drc $results/eco1_route2_drc.rpt -verbose 1
  check_wiring
}

set changed [open $results/eco1_changed.txt w]
foreach entry $released_cells {
  lassign $entry name master location
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[$inst getLocation] ne $location} {
    puts $changed "moved $name $master [[$inst getMaster] getName]"
  } elseif {[[$inst getMaster] getName] ne $master} {
    puts $changed "resized $name $master [[$inst getMaster] getName]"
  }
}
close $changed

# fill and supplies
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies {VDD VSS}

# timing after the change
extract_parasitics -for_timing
puts "eco: after the patch"
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results/7_final.odb
write_verilog $results/jloc_walker.v
write_def $results/jloc_walker.def

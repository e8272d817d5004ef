# Read-back of a level's parasitics and one mode's constraints on its routed netlist:
# CHECK_DESIGN, CHECK_LEFS, CHECK_CORNERS, CHECK_LIBS_corner, CHECK_NETLIST, CHECK_SPEF_corner, CHECK_SDC.
# Lines from "INFO  reading" on must carry no warning: the make rule greps for them.

set design $::env(CHECK_DESIGN)
set corners $::env(CHECK_CORNERS)
set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

foreach lef $::env(CHECK_LEFS) { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
}
read_verilog $::env(CHECK_NETLIST)
link_design $design

# parasitics
# A driver without annotation counts only where its net has a load, since the
# extraction writes no net without wires.
foreach corner $corners {
  set spef $::env(CHECK_SPEF_[string toupper $corner])
  puts "INFO  reading parasitics $spef"
  read_spef -name $corner -corner $corner $spef
  # The report's body is evaluated away from this scope, so it gets its words ready made.
  with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
  set loaded {}
  set unloaded 0
  set partial 0
  set total ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} { set total $count }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} { set partial $count }
    if {![regexp {^ (\S+)$} $line -> name]} continue
    # The report names bus bits with brackets, which get_pins may read as a
    # pattern, so the driver is looked up by its exact name.
    set driver [sta::find_pin $name]
    if {$driver eq "NULL"} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} {
      incr unloaded
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {$total eq "" || $total != [llength $loaded] + $unloaded} {
    verdict 0 "parasitics $corner: annotation report not read (\"[string range $report 0 80]\")"
    continue
  }
  puts "INFO  parasitics $corner: $unloaded drivers of nets without loads have none"
  verdict [expr {![llength $loaded] && !$partial}] \
    "parasitics $corner: every loaded net annotated ([llength $loaded] drivers without: [lrange $loaded 0 9], $partial partly)"
}

# constraints
puts "INFO  reading constraints $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
verdict [expr {[llength $clocks] > 0}] "constraints: clocks $clocks"
puts "INFO  constraints read"

if {$failures} {
  puts "FAIL  $failures checks of the parasitics and constraints of $design"
  exit 1
}

# Read-back of a level's abstract and timing views as the level above reads them:
# CHECK_DESIGN, CHECK_LEFS (technology and cells), CHECK_LEF, CHECK_CORNERS, CHECK_LIBS_corner (the kit's),
# CHECK_LIB_corner, CHECK_NETLIST and CHECK_DEF (the level's routed netlist and layout), CHECK_LAYERS
# (routing layers of the level), optional CHECK_PARENT and CHECK_PARENT_NETLIST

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
proc optional {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return ""
}

# views as the level above reads them
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_lef $::env(CHECK_LEF)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(CHECK_LIBS_[string toupper $corner]) { read_liberty -corner $corner $lib }
  read_liberty -corner $corner $::env(CHECK_LIB_[string toupper $corner])
}
puts "INFO  views of $design read"

# ports of the routed netlist, one entry a bit
set netlist_ports {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_ports $name $direction
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} { dict set netlist_ports "$name\[$bit\]" $direction }
    }
  }
  if {[regexp {^\s*wire\s} $line]} break
}
close $netlist

# outline, pins and supplies of the routed layout
set def [open $::env(CHECK_DEF)]
set def_pins {}
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    continue
  }
  if {[regexp {^PINS } $line]} { set in_pins 1; continue }
  if {!$in_pins} continue
  if {[regexp {^END PINS} $line]} break
  if {[regexp {^\s*- (\S+) } $line -> pin]} continue
  if {[regexp {\+ LAYER (\S+)} $line -> layer]} { dict lappend def_pins $pin $layer }
}
close $def

# abstract
set db_master [[ord::get_db] findMaster $design]
verdict [expr {$db_master ne "NULL"}] "abstract: $design is a macro of the LEF"
if {$db_master eq "NULL"} { exit 1 }
set master $db_master
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
verdict [expr {[$master getType] eq "BLOCK"}] "abstract: class [$master getType]"
verdict [expr {abs([lindex $size 0] - [lindex $die 0]) < 1e-6 && abs([lindex $size 1] - [lindex $die 1]) < 1e-6}] \
  "abstract: size $size um against the layout's die $die um"

# The abstract names no site, as a block needs none. Its size is held to the
# manufacturing grid and given in sites and rows of the kit's core site.
set grid [[ord::get_db_tech] getManufacturingGrid]
verdict [expr {[$master getWidth] % $grid == 0 && [$master getHeight] % $grid == 0}] \
  "abstract: size on the manufacturing grid of [expr {double($grid) / $units}] um"
set site NULL
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getClass] eq "CORE" && $site eq "NULL"} { set site $candidate }
  }
}
set sites [expr {double([$master getWidth]) / [$site getWidth]}]
set rows [expr {double([$master getHeight]) / [$site getHeight]}]
puts "INFO  abstract: [format %.2f $sites] sites of [$site getName] by [format %.2f $rows] rows"

# pins on their layers
set lef_pins {}
set missing {}
set moved {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  if {[$term getSigType] ni {POWER GROUND}} { dict set lef_pins $name [string tolower [$term getIoType]] }
  if {![llength $layers]} { lappend missing $name }
  if {[dict exists $def_pins $name]} {
    foreach layer [lsort -unique [dict get $def_pins $name]] {
      if {$layer ni $layers} { lappend moved "$name ($layer)" }
    }
  }
}
verdict [expr {![llength $missing]}] "abstract: every pin has a shape ([llength $missing] without: [lrange $missing 0 9])"
verdict [expr {![llength $moved]}] "abstract: every pin on the layout's layer ([llength $moved] not: [lrange $moved 0 9])"
set absent {}
dict for {pin layers} $def_pins {
  if {[$master findMTerm $pin] eq "NULL"} { lappend absent $pin }
}
verdict [expr {![llength $absent]}] "abstract: every pin of the layout is in the abstract ([llength $absent] absent: [lrange $absent 0 9])"
set extra {}
set unlike {}
dict for {pin direction} $netlist_ports {
  if {![dict exists $lef_pins $pin]} {
    lappend extra $pin
  } elseif {[dict get $lef_pins $pin] ne $direction} {
    lappend unlike $pin
  }
}
dict for {pin direction} $lef_pins {
  if {![dict exists $netlist_ports $pin]} { lappend extra $pin }
}
verdict [expr {![llength $extra] && ![llength $unlike]}] \
  "abstract: [dict size $lef_pins] signal pins as the netlist's [dict size $netlist_ports] ports ([llength $extra] differ: [lrange $extra 0 9], [llength $unlike] directions: [lrange $unlike 0 9])"

# obstructions by layer
set blocked {}
foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
set blocked [lsort -unique $blocked]
set open {}
foreach layer $::env(CHECK_LAYERS) {
  if {$layer ni $blocked} { lappend open $layer }
}
verdict [expr {![llength $open]}] "abstract: obstructions on [join $::env(CHECK_LAYERS) {, }] (open: $open)"
set above {}
foreach layer [concat $blocked [concat {*}[dict values $def_pins]]] {
  if {[[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING" && $layer ni $::env(CHECK_LAYERS)} { lappend above $layer }
}
verdict [expr {![llength $above]}] "abstract: no pin or obstruction beyond the level's layers ([lsort -unique $above])"

# timing views
foreach corner $corners {
  set library ${design}_$corner
  set cell [get_lib_cells -quiet $library/$design]
  verdict [expr {[llength $cell] == 1}] "liberty $corner: cell $design in library $library"
  if {![llength $cell]} continue
  set extra {}
  set unlike {}
  set bits 0
  foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_pwr_gnd]} continue
    incr bits
    set name [get_name $port]
    if {![dict exists $lef_pins $name]} {
      lappend extra $name
    } elseif {[get_property $port direction] ne [dict get $lef_pins $name]} {
      lappend unlike $name
    }
  }
  verdict [expr {$bits == [dict size $lef_pins] && ![llength $extra] && ![llength $unlike]}] \
    "liberty $corner: $bits ports as the abstract's [dict size $lef_pins] pins ([llength $extra] not in it: [lrange $extra 0 9], [llength $unlike] directions: [lrange $unlike 0 9])"
  set clocks [lmap port [get_lib_pins -of_objects $cell] { expr {[get_property $port is_register_clock] ? [get_name $port] : [continue]} }]
  verdict [expr {[llength $clocks] > 0}] "liberty $corner: register clock pins [lsort $clocks]"
}

# the level above links its netlist with these views
set parent [optional CHECK_PARENT]
if {$parent ne ""} {
  read_verilog $::env(CHECK_PARENT_NETLIST)
  link_design $parent
  set instances [get_cells -quiet -filter "ref_name == $design" *]
  verdict [expr {[llength $instances] > 0}] "$parent links with [llength $instances] instances of $design"
  set open {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin direction] eq "input" && ![llength [get_nets -quiet -of_objects $pin]]} { lappend open [get_full_name $pin] }
    }
  }
  verdict [expr {![llength $open]}] "$parent drives every input of $design ([llength $open] open: [lrange $open 0 9])"
}

if {$failures} {
  puts "FAIL  $failures checks of the views of $design"
  exit 1
}
puts "PASS  views of $design"

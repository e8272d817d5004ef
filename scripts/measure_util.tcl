# Partition utilization and top channel widths, from a placed or routed DEF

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

set def_file [setting MEASURE_DEF]
set level [setting MEASURE_LEVEL]
foreach lef [setting MEASURE_LEFS] {
  must_exist $lef
  read_lef $lef
}
must_exist $def_file
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed 0

# utilization of the partition
# Cells, taps and macros count over the core, as the floorplan sizes the outline.
# Fill and decap cells are left out, since they only take what placement left free.
if {$level eq "partition"} {
  set core [$block getCoreArea]
  set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_um2 0.0
  set macro_um2 0.0
  set cells 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} { incr unplaced }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_um2 [expr {$macro_um2 + $area}]
    } else {
      set cell_um2 [expr {$cell_um2 + $area}]
      incr cells
    }
  }
  if {$core_um2 <= 0.0 || $cells == 0} {
    puts "FAIL  utilization: no core or no cells in $def_file"
    exit 1
  }
  if {$unplaced > 0} {
    puts "FAIL  utilization: $unplaced instances are not placed"
    exit 1
  }
  set target [setting UTIL_TARGET_PCT 53]
  set tolerance [setting UTIL_TOLERANCE_PCT 2]
  set percent [expr {100.0 * ($cell_um2 + $macro_um2) / $core_um2}]
  set verdict [expr {abs($percent - $target) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s  utilization %.1f%% of the %s core (%.0f um2 cells and taps, %.0f um2 macros, %.0f um2 core, %d cells), target %s%% +- %s" \
    $verdict $percent [$block getName] $cell_um2 $macro_um2 $core_um2 $cells $target $tolerance]
}

# channels between the partitions of the top
# Neighbours are partitions that share some height; the channel is the gap between their outlines.
if {$level eq "top"} {
  set partition [setting PARTITION_MASTER]
  set limit [setting CHANNEL_LIMIT_UM 12]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition} continue
    if {![$inst isPlaced]} {
      puts "FAIL  channels: [$inst getName] is not placed"
      exit 1
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set expected [setting PARTITION_COUNT 4]
  if {[llength $boxes] != $expected} {
    puts "FAIL  channels: [llength $boxes] instances of $partition, expected $expected"
    exit 1
  }
  set boxes [lsort -integer -index 0 $boxes]
  set widest 0.0
  set channels {}
  for {set i 0} {$i < [llength $boxes] - 1} {incr i} {
    lassign [lindex $boxes $i] x0 y0 x1 y1 name
    lassign [lindex $boxes [expr {$i + 1}]] next_x0 next_y0 next_x1 next_y1 next_name
    if {$next_y0 >= $y1 || $next_y1 <= $y0} continue
    set gap [expr {double($next_x0 - $x1) / $dbu}]
    lappend channels [format "%s-%s %.3f" $name $next_name $gap]
    if {$gap > $widest} { set widest $gap }
    if {$gap < 0} {
      puts "FAIL  channels: $name and $next_name overlap"
      set failed 1
    }
  }
  if {[llength $channels] != $expected - 1} {
    puts "FAIL  channels: found [llength $channels] channels between $expected partitions side by side"
    exit 1
  }
  set verdict [expr {$widest <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s  channel width %.3f um at most, limit %s um (%s)" $verdict $widest $limit [join $channels ", "]]
}

if {$level ne "partition" && $level ne "top"} {
  puts "FAIL  MEASURE_LEVEL must be partition or top, not $level"
  exit 2
}
exit $failed

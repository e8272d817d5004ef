# Spare gates for metal-only ECOs, placed in groups near the units

# one group, by master and count
# The kit has no 2:1 multiplexer. An AO22 with one of the inverters on its
# select is the nearest, so it stands in for one.
set spare_group {
  INVx1_ASAP7_75t_R 2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R 2
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R

# Spare flops are added only when asked for. With its clock tied low a flop
# is an unclocked register to the timer, which check_constraints rejects.
set spare_flop DFFHQNx1_ASAP7_75t_R

# Adds the spare groups after global placement, for the legalizer to settle.
# A unit is the first name of an instance's hierarchy (u_mshr. in
# u_mshr.parked_q[22][5]). Registers keep these names and most gates lose
# them in synthesis, so the named cells stand for a unit's size and place.
#
#   groups = round(fraction * standard cells / gates per group)
#
# Every unit gets one group and the rest are shared out by the units' named
# cells. A unit with fewer named cells than a group has gates gets none.
# Standard cells do not count fill, decap or tap cells. The caller chooses
# fraction for what repair, the clock tree and hold fixing add later, and
# flops, the spare flops in each group.
proc add_spares {report fraction {flops 0}} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set recipe $::spare_group
  if {$flops > 0} { lappend recipe $::spare_flop $flops }
  set gates 0
  foreach {master count} $recipe { incr gates $count }

  # standard cells and units
  set cells 0
  set units [dict create]
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match spare_* [$inst getName]]} { error "the design has spare cells already" }
    incr cells
    if {[regexp {^([^.]+)\.} [$inst getName] -> unit]} {
      set box [$inst getBBox]
      dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach unit [dict keys $units] {
    if {[llength [dict get $units $unit]] < $gates} { dict unset units $unit }
  }
  if {![dict size $units]} { error "no unit found for spare cells" }
  set named 0
  dict for {unit places} $units { incr named [llength $places] }
  set total [expr {round($fraction * $cells / $gates)}]

  # one group per unit, the rest by named cells, largest remainders first
  set shared [expr {max(0, $total - [dict size $units])}]
  set groups_of [dict create]
  set remainders {}
  set given 0
  dict for {unit places} $units {
    set share [expr {double($shared) * [llength $places] / $named}]
    dict set groups_of $unit [expr {1 + int($share)}]
    incr given [expr {int($share)}]
    lappend remainders [list $unit [expr {$share - int($share)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$shared - $given - 1}]] {
    dict incr groups_of [lindex $entry 0]
  }
  set total [expr {[dict size $units] + $shared}]

  # free area by bin, row area less cells, macros and blockages
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bin [expr {20 * $row_height}]
  set core [$block getCoreArea]
  set free [dict create]
  foreach row [$block getRows] { spare_spread free [$row getBBox] $core $bin 1 }
  foreach blockage [$block getBlockages] { spare_spread free [$blockage getBBox] $core $bin -1 }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      spare_spread free [$inst getBBox] $core $bin -1
    } else {
      spare_take free [$inst getBBox] $core $bin
    }
  }

  set group_area 0
  foreach {master count} $recipe {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} { error "no master $master for spare cells" }
    incr group_area [expr {$count * [$cell getWidth] * [$cell getHeight]}]
  }
  set tie_master [$db findMaster $::spare_tie]
  if {$tie_master eq "NULL"} { error "no master $::spare_tie for spare cells" }

  puts [format "spares: %d standard cells, %d groups of %d gates, fraction %.4f" $cells $total $gates $fraction]
  puts [format "  %-20s %12s %7s" unit "named cells" groups]
  set dont_touch_cells {}
  set dont_touch_nets {}
  foreach unit [lsort [dict keys $units]] {
    set places [dict get $units $unit]
    set members [llength $places]
    set groups [dict get $groups_of $unit]
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $unit _] _]
    set unit_name [string map {\\ {}} $unit]
    puts [format "  %-20s %12d %7d" $unit_name $members $groups]

    # one slice of the unit's cells per group, along its longer side
    set xs [lsort -integer [lmap place $places {lindex $place 0}]]
    set ys [lsort -integer [lmap place $places {lindex $place 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set places [lsort -integer -index $axis $places]

    for {set group 0} {$group < $groups} {incr group} {
      set slice [lrange $places [expr {$group * $members / $groups}] [expr {($group + 1) * $members / $groups - 1}]]
      set x 0
      set y 0
      foreach place $slice {
        set x [expr {$x + [lindex $place 0]}]
        set y [expr {$y + [lindex $place 1]}]
      }
      set x [expr {$x / [llength $slice]}]
      set y [expr {$y / [llength $slice]}]

      # nearest bin with room for twice the group
      set best ""
      set best_distance 0
      dict for {key area} $free {
        if {$area < 2 * $group_area} continue
        lassign $key i j
        set distance [expr {abs([$core xMin] + ($i + 0.5) * $bin - $x) + abs([$core yMin] + ($j + 0.5) * $bin - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $key
          set best_distance $distance
        }
      }
      if {$best eq ""} { error "no room for spare cells of $unit_name" }
      lassign $best i j
      set left [expr {[$core xMin] + $i * $bin}]
      set bottom [expr {[$core yMin] + $j * $bin}]
      set x [expr {min(max($x, $left), $left + $bin / 2)}]
      set y [expr {min(max($y, $bottom), $bottom + $bin - 4 * $row_height)}]
      set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
      dict incr free $best [expr {-$group_area}]

      # tie cell and gates side by side, in lines a third of a bin long
      set prefix spare_${label}_$group
      set net [odb::dbNet_create $block ${prefix}_low]
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
      foreach iterm [$tie getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
      }
      set created [list $tie]
      foreach {master count} $recipe {
        set kind [string tolower [regsub {x[0-9p]+_.*$} $master {}]]
        for {set k 0} {$k < $count} {incr k} {
          set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
          foreach iterm [$inst getITerms] {
            set pin [$iterm getMTerm]
            if {[$pin getIoType] eq "INPUT" && [$pin getSigType] in {SIGNAL CLOCK}} { $iterm connect $net }
          }
          lappend created $inst
        }
      }
      set offset 0
      set line 0
      foreach inst $created {
        odb::dbStringProperty_create $inst spare_unit $unit_name
        $inst setLocation [expr {$x + $offset}] [expr {$y + $line * $row_height}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + [[$inst getMaster] getWidth]}]
        if {$offset > $bin / 3} {
          set offset 0
          incr line
        }
        set clocked 0
        foreach pin [[$inst getMaster] getMTerms] {
          if {[$pin getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {!$clocked} { lappend dont_touch_cells [$inst getName] }
      }
      lappend dont_touch_nets [$net getName]
    }
  }

  # Repair must neither remove the gates nor buffer the tie nets. The flops
  # stay free, since the tree builder stops at a flop that is dont_touch.
  global_connect
  set_dont_touch [get_cells $dont_touch_cells]
  set_dont_touch [get_nets $dont_touch_nets]
  write_spares_report $report
}

# Adds the part of box that falls in each bin, times sign, to the bins of
# the dictionary named free.
proc spare_spread {free_name box core bin sign} {
  upvar $free_name free
  set x0 [expr {max([$box xMin], [$core xMin])}]
  set y0 [expr {max([$box yMin], [$core yMin])}]
  set x1 [expr {min([$box xMax], [$core xMax])}]
  set y1 [expr {min([$box yMax], [$core yMax])}]
  for {set i [expr {($x0 - [$core xMin]) / $bin}]} {[$core xMin] + $i * $bin < $x1} {incr i} {
    set width [expr {min($x1, [$core xMin] + ($i + 1) * $bin) - max($x0, [$core xMin] + $i * $bin)}]
    for {set j [expr {($y0 - [$core yMin]) / $bin}]} {[$core yMin] + $j * $bin < $y1} {incr j} {
      set height [expr {min($y1, [$core yMin] + ($j + 1) * $bin) - max($y0, [$core yMin] + $j * $bin)}]
      if {$width > 0 && $height > 0} { dict incr free [list $i $j] [expr {$sign * $width * $height}] }
    }
  }
}

# Takes a cell's whole area from the bin of its centre.
proc spare_take {free_name box core bin} {
  upvar $free_name free
  set i [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set j [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  if {[dict exists $free [list $i $j]]} {
    dict incr free [list $i $j] [expr {-([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  }
}

# Writes one line per spare cell: name, master, unit and lower left corner
# in microns, from the current database.
proc write_spares_report {path} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set lines {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set unit [odb::dbStringProperty_find $inst spare_unit]
    if {$unit eq "NULL"} { error "spare cell $name has no unit" }
    set box [$inst getBBox]
    lappend lines [format "%-32s %-22s %-16s %10.3f %10.3f" $name [[$inst getMaster] getName] [$unit getValue] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  if {![llength $lines]} { error "no spare cells in the design" }
  set file [open $path w]
  puts $file [format "# %-30s %-22s %-16s %10s %10s" name master unit x_um y_um]
  puts $file [join [lsort $lines] "\n"]
  close $file
  puts "spares: [llength $lines] cells reported in $path"
}

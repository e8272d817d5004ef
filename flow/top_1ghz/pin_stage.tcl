# Pin stage of the 1.0 GHz grade: the registers, buffers and inverters between each pin and the
# logic are put beside their pin before global placement and kept there

# The cells of a port's pin stage, nearest the pin first: its buffers and
# inverters and the registers that they feed or that drive them. Ports whose
# net fans out widely (test controls) and the clock ports have none, and
# clock gates and scan inputs of chains are left to the placer.
proc pin_stage_cells {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { return {} }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    set front [list $net]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
      set next {}
      foreach net $front {
        set loads 0
        foreach iterm [$net getITerms] {
          if {![[[$iterm getInst] getMaster] isBlock]} { incr loads }
        }
        if {$loads > 5} { return {} }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || $inst in $cells || [$master findMTerm GCLK] ne "NULL"} continue
          if {[[$iterm getMTerm] getName] in {SI SE}} continue
          lappend cells $inst
          if {![$master isSequential]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        }
      }
      set front $next
    }
    return $cells
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} break
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  return $cells
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rows within depth microns of the south or west edge, each with its free runs of sites kept as a sorted
# list of taken intervals. Fixed cells and placement blockages are taken.
proc pin_stage_rows {depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set depth [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > [$core yMin] + $depth && [$box xMin] > [$core xMin] + $depth} continue
    lappend rows $row
    set ::pin_stage_taken($row) {}
  }
  set ::pin_stage_insts {}
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    foreach obstacle $obstacles {
      if {[$obstacle yMax] <= [$box yMin] || [$obstacle yMin] >= [$box yMax]} continue
      if {[$obstacle xMax] <= [$box xMin] || [$obstacle xMin] >= [$box xMax]} continue
      pin_stage_take $row [expr {([$obstacle xMin] - $x0) / $site}] \
        [expr {int(ceil(([$obstacle xMax] - $x0) / double($site)))}]
    }
  }
  return $rows
}

# Taken intervals of a row stay sorted and merged, so the gaps between
# neighbours are the free runs.
proc pin_stage_take {row start end} {
  set merged {}
  foreach interval [lsort -integer -index 0 [linsert $::pin_stage_taken($row) 0 [list $start $end]]] {
    lassign $interval low high
    if {[llength $merged] && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
      lappend merged [list $low $high]
    }
  }
  set ::pin_stage_taken($row) $merged
}

# The free start site nearest to target for a cell of width sites, or -1.
proc pin_stage_fit {row target width} {
  set taken $::pin_stage_taken($row)
  set count [llength $taken]
  set best -1
  set best_distance 1e9
  set index [lsearch -bisect -integer -index 0 $taken $target]
  for {set i $index} {$i >= -1} {incr i -1} {
    set low [expr {$i < 0 ? 0 : [lindex $taken $i 1]}]
    set high [expr {$i + 1 < $count ? [lindex $taken [expr {$i + 1}] 0] : [$row getSiteCount]}]
    if {$target - $high > $best_distance} break
    if {$high - $low < $width} continue
    set start [expr {min(max($target, $low), $high - $width)}]
    if {abs($start - $target) < $best_distance} {
      set best $start
      set best_distance [expr {abs($start - $target)}]
    }
  }
  for {set i [expr {$index + 1}]} {$i < $count} {incr i} {
    set low [lindex $taken $i 1]
    set high [expr {$i + 1 < $count ? [lindex $taken [expr {$i + 1}] 0] : [$row getSiteCount]}]
    if {$low - $target > $best_distance} break
    if {$high - $low < $width} continue
    set start [expr {min(max($target, $low), $high - $width)}]
    if {abs($start - $target) < $best_distance} {
      set best $start
      set best_distance [expr {abs($start - $target)}]
    }
  }
  return $best
}

# Places every pin-stage cell on the free sites nearest its pin, with a gap
# of spacing sites after it for the wires that leave the band, and fixes it.
proc pin_stage_place {depth spacing} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [pin_stage_rows $depth]
  set placed 0
  set ports 0
  foreach bterm [$block getBTerms] {
    set cells [pin_stage_cells $bterm]
    if {![llength $cells]} continue
    incr ports
    lassign [pin_location $bterm] px py
    set tx [expr {min(max($px, [$core xMin]), [$core xMax])}]
    set ty [expr {min(max($py, [$core yMin]), [$core yMax])}]
    foreach inst $cells {
      if {[$inst isFixed]} continue
      set width [[$inst getMaster] getWidth]
      set best ""
      set best_cost 1e12
      foreach row $rows {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ty)}]
        if {$dy >= $best_cost} continue
        set site [[$row getSite] getWidth]
        set sites [expr {int(ceil(double($width) / $site)) + $spacing}]
        set target [expr {int(round(($tx - $width / 2 - [$box xMin]) / double($site)))}]
        set start [pin_stage_fit $row $target $sites]
        if {$start < 0} continue
        set cost [expr {$dy + abs($start - $target) * $site}]
        if {$cost < $best_cost} {
          set best [list $row $start $sites]
          set best_cost $cost
        }
      }
      if {$best eq ""} { error "pin stage: no room for [$inst getName] near [$bterm getName]" }
      lassign $best row start sites
      pin_stage_take $row $start [expr {$start + $sites}]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {[[$row getBBox] xMin] + $start * [[$row getSite] getWidth]}] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend ::pin_stage_insts $inst
      incr placed
    }
  }
  puts "pin stage: $placed cells of $ports ports placed beside their pins"
}

# Lets later repairs size the pin stage within legal placement. The pin
# registers themselves are kept from being sized or moved, since timing
# repair would else pull some towards their loads across the band.
proc pin_stage_release {} {
  foreach inst $::pin_stage_insts {
    $inst setPlacementStatus PLACED
    if {[[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
}

# Distance of each pin's registers from the pin, in microns, into a report.
# Later stages measure the pairs that placement found, since hold buffers
# lengthen the way from a pin to its register.
proc pin_stage_report {file {found ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pairs {}
  if {$found eq ""} {
    foreach bterm [$block getBTerms] {
      foreach inst [pin_stage_cells $bterm] {
        if {[[$inst getMaster] isSequential]} { lappend pairs $bterm $inst }
      }
    }
  } else {
    set in [open $found]
    while {[gets $in line] >= 0} {
      if {[llength $line] != 3} continue
      lassign $line port name
      set bterm [$block findBTerm $port]
      set inst [$block findInst $name]
      if {$bterm eq "NULL" || $inst eq "NULL"} { error "pin stage: $port or $name is gone" }
      lappend pairs $bterm $inst
    }
    close $in
  }
  set out [open $file w]
  set distances {}
  foreach {bterm inst} $pairs {
    lassign [pin_location $bterm] px py
    set box [$inst getBBox]
    set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $px)}]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    set distance [expr {($dx + $dy) / double($dbu)}]
    lappend distances $distance
    puts $out [list [$bterm getName] [$inst getName] [format %.2f $distance]]
  }
  set sorted [lsort -real $distances]
  set count [llength $sorted]
  if {!$count} { error "pin stage: no pin registers found" }
  set summary [format "pin registers: %d, distance to pin median %.2f um, 90%% %.2f um, largest %.2f um" $count \
                 [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {$count * 9 / 10}]] [lindex $sorted end]]
  puts $out $summary
  close $out
  puts $summary
  return [lindex $sorted end]
}

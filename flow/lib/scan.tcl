# Scan insertion by database edits: swap flops for scan flops, then stitch
# chains by location

# The scan twin of a plain flop, or an empty string for a cell without one.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQN(x[0-9]+)(_.*)$} $master_name -> size rest]} {
    return SDFH$size$rest
  }
  return ""
}

# Replaces every plain rising-edge flop by its scan twin under the same
# name, with the scan enable on scan_en and the scan input left open for
# stitching. Flops whose names match a pattern in skip stay as they are.
proc scan_swap {scan_enable skip} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  if {$enable_net eq "NULL"} { error "scan swap: no net $scan_enable" }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} { set skipped 1 }
    }
    if {$skipped} {
      incr kept
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "scan swap: no master $twin" }
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept kept"
  scan_gate_test_enable test_mode $enable_net
  return $swapped
}

# Synthesis ties the test enable of the clock gates it infers low, which
# would leave their registers without a clock in shift. Every clock gate
# whose test enable is tied gets test_mode instead, and tie cells that no
# longer drive anything are removed. The region gates of the RTL have the
# scan enable on theirs and keep it.
proc scan_gate_test_enable {test_enable {shift_net NULL}} {
  set block [ord::get_db_block]
  set test_net [$block findNet $test_enable]
  if {$test_net eq "NULL"} { error "scan swap: no net $test_enable" }
  set moved 0
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {$pin eq "NULL"} continue
    set net [$pin getNet]
    if {$net eq $test_net || $net eq $shift_net} continue
    set driver ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
      }
    }
    if {$net ne "NULL" && ($driver eq "" || ![string match TIE* [[$driver getMaster] getName]])} {
      error "scan swap: [$inst getName] has its test enable on [$net getName], not on a tie"
    }
    $pin disconnect
    $pin connect $test_net
    if {$driver ne ""} { dict set ties [$driver getName] $driver }
    incr moved
  }
  set removed 0
  dict for {name tie} $ties {
    set loads 0
    foreach pin [$tie getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || ![$pin isOutputSignal]} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      foreach pin [$tie getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isOutputSignal]} { odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $tie
      incr removed
    }
  }
  puts "scan swap: $moved clock gates moved to $test_enable, $removed tie cells removed"
  return $moved
}

# The clock port that drives a register clock pin, through buffers,
# inverters and clock gates.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set source ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} { set source $input; break }
    }
    if {$source eq ""} { return "" }
    set net [$source getNet]
  }
  return ""
}

# The flop that drives a port, through buffers and inverters.
proc scan_port_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan stitch: nothing drives $port" }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { error "scan stitch: $port comes from [$inst getName], no flop" }
    set net [$input getNet]
  }
  error "scan stitch: no flop found behind $port"
}

# Orders flops in horizontal bands that run alternately west and east, so
# that each chain's neighbours sit close together.
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitches the chains of one clock. Each chain runs from its scan_in port
# through a run of neighbouring flops and ends on the flop that drives its
# scan_out port, so the ports keep their function outside shift. A
# synchronizer's first stage is always followed by its second stage, so no
# chain ends on a first stage and none taps between the two.
proc scan_stitch {clock chains limit report} {
  set block [ord::get_db_block]
  set band [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 10}]

  set tails {}
  foreach chain $chains { lappend tails [scan_port_flop scan_out\[$chain\]] }

  set flops {}
  set seconds {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || $inst in $tails} continue
    if {[scan_clock_port [$inst findITerm CLK]] ne $clock} continue
    set name [$inst getName]
    if {[string match *stage2* $name]} {
      dict set seconds [regsub {\$.*$} $name ""] $inst
      continue
    }
    lappend flops $inst
  }
  set order {}
  foreach inst [scan_order $flops $band] {
    lappend order $inst
    set name [regsub {\$.*$} [$inst getName] ""]
    if {[string match *stage1* $name]} {
      set partner [string map {stage1 stage2} $name]
      if {![dict exists $seconds $partner]} { error "scan stitch: no second stage for $name" }
      lappend order [dict get $seconds $partner]
      dict unset seconds $partner
    }
  }
  if {[dict size $seconds]} {
    error "scan stitch: second stages without a first stage: [dict keys $seconds]"
  }

  set count [llength $chains]
  set start 0
  set over {}
  for {set k 0} {$k < $count} {incr k} {
    set stop [expr {($k + 1) * [llength $order] / $count}]
    if {$stop > 0 && $stop < [llength $order] && [string match *stage1* [[lindex $order [expr {$stop - 1}]] getName]]} {
      incr stop
    }
    set members [concat [lrange $order $start [expr {$stop - 1}]] [list [lindex $tails $k]]]
    set start $stop
    set chain [lindex $chains $k]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $members {
      set input [$inst findITerm SI]
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_[$inst getName]]
        $output connect $previous
      }
    }
    set length [llength $members]
    puts $report "chain $chain $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]"
    if {$length > $limit} { lappend over "$chain ($length)" }
  }
  if {[llength $over]} {
    puts "Warning: scan chains over $limit flops on $clock: [join $over {, }]"
  }
  return [expr {[llength $order] + [llength $tails]}]
}

# Follows a chain from its scan_in port to the flop behind its scan_out port
# and checks that it has the given length, stays on one clock and never
# leaves a synchronizer's first stage for anything but its second stage.
proc scan_trace {chain clock length} {
  set block [ord::get_db_block]
  set tail [scan_port_flop scan_out\[$chain\]]
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set count 0
  set previous ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$next ne ""} { error "scan chain $chain forks at [$net getName]" }
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} { error "scan chain $chain stops after $count flops" }
    incr count
    if {[scan_clock_port [$next findITerm CLK]] ne $clock} {
      error "scan chain $chain leaves $clock at [$next getName]"
    }
    if {$previous ne "" && [string match *stage1* [$previous getName]]
        && [string map {stage1 stage2} [regsub {\$.*$} [$previous getName] ""]] ne [regsub {\$.*$} [$next getName] ""]} {
      error "scan chain $chain leaves the first stage [$previous getName] for [$next getName]"
    }
    if {$next eq $tail} break
    if {$count > $length} { error "scan chain $chain runs past $length flops" }
    set previous $next
    set net [[$next findITerm QN] getNet]
  }
  if {$count != $length} { error "scan chain $chain has $count flops, not $length" }
}

# Floorplan and scan check of a level: CHECK_LEVEL, CHECK_DEF, CHECK_SETTINGS, CHECK_LIMITS, CHECK_LEFS, CHECK_STAGE

source [file join [file dirname [info script]] floorplan_targets.tcl]

set failures 0
proc report {ok name detail} {
    if {$ok} {
        puts [format "PASS  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr ::failures
    }
}

proc stop {message} {
    puts "FAIL  $message"
    exit 2
}

# verdict
proc finish {} {
    set name "floorplan check of $::level"
    if {$::stage eq "floorplan"} {
        append name " at the floorplan stage"
    }
    set open ""
    if {[llength $::unjudged]} {
        set open ", not judged: [join $::unjudged {, }]"
    }
    if {$::failures} {
        puts "$name: $::failures failed$open"
        exit 1
    }
    puts "$name: passed$open"
    exit 0
}

# A floorplan DEF has no placed cells and no stitched chains, so items that need them are
# listed as not judged rather than passed.
set unjudged {}
proc not_judged {name reason} {
    puts [format "OPEN  %-22s not judged at the floorplan stage, %s" $name $reason]
    lappend ::unjudged $name
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_SETTINGS CHECK_LIMITS CHECK_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set level $::env(CHECK_LEVEL)
set stage placed
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    set stage $::env(CHECK_STAGE)
}
if {$stage ni {floorplan placed}} {
    stop "CHECK_STAGE is $stage, not floorplan or placed"
}
if {![info exists targets($level)]} {
    stop "no targets for level $level"
}
set target $targets($level)
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_SETTINGS) $::env(CHECK_LIMITS) $::env(CHECK_LEFS)] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}

# flow settings
# The settings file is read in an interpreter of its own, so that only its variables count. Commands
# that the interpreter lacks do nothing there, and files that the settings source are not read.
set reader [interp create]
$reader eval {
    rename source {}
    proc unknown {args} {}
}
set handle [open $::env(CHECK_SETTINGS)]
set text [read $handle]
close $handle
if {[catch {$reader eval $text} message]} {
    stop "settings $::env(CHECK_SETTINGS): $message"
}
foreach {key variable} [dict get $target settings] {
    if {![$reader eval [list info exists $variable]]} {
        stop "settings $::env(CHECK_SETTINGS) lack $variable"
    }
    set setting($key) [$reader eval [list set $variable]]
}
interp delete $reader
if {![regexp {^(M[0-9]+)-(M[0-9]+)$} $setting(layers) -> setting(min_layer) setting(max_layer)]} {
    stop "settings give signal layers '$setting(layers)', not LOW-HIGH"
}

# signed-off routing layers
set top_layer ""
set top_supply_layer ""
set limits [open $::env(CHECK_LIMITS)]
set section ""
while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "routing"} {
        regexp {^\s*top_layer\s*=\s*"([^"]+)"} $line -> top_layer
        regexp {^\s*top_supply_layer\s*=\s*"([^"]+)"} $line -> top_supply_layer
    }
}
close $limits
if {$top_layer eq "" || $top_supply_layer eq ""} {
    stop "$::env(CHECK_LIMITS) gives no \[routing\] top_layer and top_supply_layer"
}

# design
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
    stop "the DEF holds [$block getName], not $level"
}
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        stop "unknown layer $name"
    }
    return [$layer getRoutingLevel]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
lassign [dict get $target utilization] basis low high
if {$basis eq "core"} {
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    set detail [format "%.3f of the core (%.0f um2 cells, %.0f um2 macros)" $utilization $cell_area $macro_area]
} else {
    set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
    set detail [format "%.3f of the rows (%.0f um2 cells in %.0f um2)" $utilization $cell_area $row_area]
}
if {$stage eq "floorplan"} {
    append detail ", netlist cells before the port and repair buffers"
}
report [expr {$utilization >= $low && $utilization <= $high}] utilization \
    [format "%s, target %.2f to %.2f" $detail $low $high]

# macro orientation
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni [dict get $target orientations]} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
report [expr {[llength $turned] == 0}] "macro orientation" \
    [expr {[llength $turned] ? [join $turned ", "] : "[llength $macros] macros upright"}]

# keep-outs
# Every macro's halo is kept free of rows or covered by a placement blockage, and no cell stands in it.
set halo_misses {}
set halo [expr {round($setting(halo) * $dbu)}]
if {$setting(halo) <= 0} {
    lappend halo_misses "halo setting $setting(halo)"
}
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    set zone [list [expr {max([$box xMin] - $halo, [$die xMin])}] [expr {max([$box yMin] - $halo, [$die yMin])}] \
                  [expr {min([$box xMax] + $halo, [$die xMax])}] [expr {min([$box yMax] + $halo, [$die yMax])}]]
    lappend zones [list [$inst getName] {*}$zone]
    set blocked 0
    foreach keepout $keepouts {
        if {[$keepout xMin] <= [lindex $zone 0] && [$keepout yMin] <= [lindex $zone 1] &&
            [$keepout xMax] >= [lindex $zone 2] && [$keepout yMax] >= [lindex $zone 3]} {
            set blocked 1
        }
    }
    set row_free 1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > [lindex $zone 0] && [$box xMin] < [lindex $zone 2] &&
            [$box yMax] > [lindex $zone 1] && [$box yMin] < [lindex $zone 3]} {
            set row_free 0
            break
        }
    }
    if {!$blocked && !$row_free} {
        lappend halo_misses "[$inst getName] has no keep-out of $setting(halo) um"
    }
}
set intruders 0
set unplaced_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced_cells
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                lappend halo_misses "[$inst getName] inside the halo of $name"
            }
        }
    }
}
if {$stage eq "floorplan"} {
    set inside "no placed cell inside, $unplaced_cells cells not yet placed"
} else {
    set inside "no cell inside"
    if {$unplaced_cells > 0} {
        lappend halo_misses "$unplaced_cells cells unplaced"
    }
}
report [expr {[llength $halo_misses] == 0}] keep-outs \
    [expr {[llength $halo_misses] ? [join $halo_misses ", "] : "$setting(halo) um around [llength $macros] macros, $inside"}]

# pin sides
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set distance [dict create \
        west [expr {[$box xMin] - [$::die xMin]}] east [expr {[$::die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$::die yMin]}] north [expr {[$::die yMax] - [$box yMax]}]]
    set side ""
    set nearest ""
    dict for {name value} $distance {
        if {$nearest eq "" || $value < $nearest} {
            set nearest $value
            set side $name
        }
    }
    return $side
}

set side_misses {}
set sided 0
set unplaced 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced
        lappend side_misses "[$bterm getName] unplaced"
        continue
    }
    set name [$bterm getName]
    set wanted ""
    dict for {side prefixes} [dict get $target pin_sides] {
        foreach prefix $prefixes {
            if {[string match $prefix* $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        if {$level eq "jloc_top"} {
            lappend side_misses "$name has no side"
        }
        continue
    }
    incr sided
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        lappend side_misses "$name on $side, not $wanted"
    }
}
report [expr {[llength $side_misses] == 0}] "pin sides" \
    [expr {[llength $side_misses] ? "[llength $side_misses] misses: [join [lrange $side_misses 0 5] {, }]" : "$sided pins on their edges"}]

# fabric order of the return channels
if {$level eq "jloc_top"} {
    set order_misses 0
    set last -1
    set walkers 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "jloc_walker"} {
            incr walkers
        }
    }
    set bytes 0
    while {[$block findBTerm "mem_w0_rsp_data\[[expr {8 * $bytes}]\]"] ne "NULL"} {
        incr bytes
    }
    for {set byte 0} {$byte < $bytes} {incr byte} {
        for {set k 0} {$k < $walkers} {incr k} {
            for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
                set bterm [$block findBTerm "mem_w${k}_rsp_data\[$bit\]"]
                set x [[$bterm getBBox] xMin]
                if {$x <= $last} {
                    incr order_misses
                }
                set last $x
            }
        }
    }
    report [expr {$order_misses == 0 && $bytes > 0}] "fabric order" \
        "$bytes bytes of $walkers return channels, $order_misses out of order"
}

# routing layers
set layer_misses {}
if {[layer_number $setting(max_layer)] != [layer_number $top_layer]} {
    lappend layer_misses "settings end at $setting(max_layer), the level at $top_layer"
}
if {[layer_number $setting(min_layer)] < [layer_number [dict get $target bottom_layer]]} {
    lappend layer_misses "settings start at $setting(min_layer)"
}
set top_number [layer_number $top_layer]
foreach bterm [$block getBTerms] {
    set limit [expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [layer_number $top_supply_layer] : $top_number}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend layer_misses "[$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach inst $macros {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_number} {
                    lappend layer_misses "[[$inst getMaster] getName]/[$mterm getName] on [$layer getName]"
                }
            }
        }
    }
}
set supply_limit [layer_number $top_supply_layer]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_limit} {
                lappend layer_misses "[$net getName] strap on [$layer getName]"
                break
            }
        }
    }
}

# Signal wires are read from the DEF's NETS section, where each routed segment names its layer.
set wired 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
set net ""
set counted ""
while {[gets $def line] >= 0} {
    if {!$in_nets} {
        set in_nets [regexp {^NETS\s} $line]
        continue
    }
    if {[string match "END NETS*" $line]} {
        break
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line] {
        if {$counted ne $net} {
            set counted $net
            incr wired
        }
        if {[layer_number $layer] > $top_number} {
            lappend layer_misses "$net wired on $layer"
        }
    }
}
close $def
report [expr {[llength $layer_misses] == 0}] "routing layers" \
    [expr {[llength $layer_misses] ? [join [lrange $layer_misses 0 5] ", "] : "signals $setting(min_layer) to $top_layer, supply to $top_supply_layer, $wired nets wired"}]

# channels between walkers
if {[dict get $target channel_width] ne ""} {
    set limit [dict get $target channel_width]
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "jloc_walker"} {
            lappend row [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
        }
    }
    set row [lsort -integer -index 0 $row]
    set widths {}
    set widest 0.0
    for {set i 1} {$i < [llength $row]} {incr i} {
        set width [um [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]}]]
        lappend widths [format %.3f $width]
        set widest [expr {max($widest, $width)}]
    }
    report [expr {[llength $row] > 1 && $widest <= $limit && $setting(channel) <= $limit}] "channel width" \
        "[llength $row] walkers, channels [join $widths {, }] um, setting $setting(channel) um, limit $limit um"
}

# items that need placement
if {$stage eq "floorplan"} {
    not_judged "scan chains" "chains are stitched at placement"
    not_judged "middle cut" "cells are not placed"
    finish
}

# scan chains
# A chain runs from scan_in[i] through SI and Q or QN of each scan flop to scan_out[i],
# with buffers and inverters allowed between them.
proc is_scan_flop {master} {
    return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_flop {master} {
    if {[regexp {^D[HL]L} [$master getName]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CK}} {
            foreach out [$master getMTerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getName] in {Q QN}} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc single_path_cell {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT {incr inputs}
            OUTPUT {incr outputs}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![is_flop $master]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The next links of a chain seen from one net: SI pins and scan_out ports, through buffers and inverters.
proc chain_links {net depth} {
    set links {}
    if {$net eq "NULL" || $depth > 64} {
        return $links
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend links [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend links [list flop $inst]
        } elseif {[single_path_cell $master]} {
            lappend links {*}[chain_links [output_net $inst] [expr {$depth + 1}]]
        }
    }
    return $links
}

proc flop_output_net {inst} {
    foreach name {Q QN} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The clock of a flop is the port reached backwards from its clock pin through buffers and gates.
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            return unclocked
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return undriven
        }
        set master [$driver getMaster]
        if {[$master findMTerm CLK] ne "NULL" && ![is_flop $master]} {
            set iterm [$driver findITerm CLK]
        } elseif {[single_path_cell $master]} {
            set iterm ""
            foreach candidate [$driver getITerms] {
                if {[$candidate getIoType] eq "INPUT" && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} {
                    set iterm $candidate
                }
            }
        } else {
            return "[$driver getName] ([$master getName])"
        }
    }
    return "too deep"
}

set chain_misses {}
set chains 0
set chained [dict create]
set lengths {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
        continue
    }
    set links [chain_links [$bterm getNet] 0]
    set flops [lsearch -all -inline -index 0 $links flop]
    if {[llength $flops] == 0} {
        # A scan input that feeds no scan flop of this level belongs to a hardened block's chain.
        continue
    }
    set length 0
    set clocks {}
    set end ""
    while {1} {
        if {[llength $links] != 1} {
            lappend chain_misses "chain $index splits or stops after $length flops"
            break
        }
        lassign [lindex $links 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        if {[dict exists $chained [$item getName]]} {
            lappend chain_misses "chain $index meets [$item getName] again"
            break
        }
        dict set chained [$item getName] $index
        incr length
        set clock [clock_source $item]
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        set links [chain_links [flop_output_net $item] 0]
    }
    incr chains
    lappend lengths $length
    if {$end ne "scan_out\[$index\]"} {
        lappend chain_misses "chain $index ends at '$end'"
    }
    if {$length > [dict get $target scan_chain_length]} {
        lappend chain_misses "chain $index holds $length flops"
    }
    if {[llength $clocks] != 1} {
        lappend chain_misses "chain $index mixes [join $clocks { and }]"
    }
}
set loose 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [dict exists $chained [$inst getName]]} {
        continue
    }
    # Only reset synchronizers stay off the chains, and they are the only flops with an asynchronous reset.
    if {[$master findMTerm SETN] eq "NULL" && [$master findMTerm RESETN] eq "NULL"} {
        incr loose
        if {$loose <= 3} {
            lappend chain_misses "[$inst getName] on no chain"
        }
    }
}
if {$chains != [dict get $target scan_chains]} {
    lappend chain_misses "$chains chains, [dict get $target scan_chains] wanted"
}
if {$loose > 0} {
    lappend chain_misses "$loose flops on no chain"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
report [expr {[llength $chain_misses] == 0}] "scan chains" \
    [expr {[llength $chain_misses] ? [join [lrange $chain_misses 0 5] ", "] : "$chains chains, [dict size $chained] flops, longest $longest, one clock each"}]

# middle cut
# Nets whose pins lie on both sides of the vertical middle line must cross it.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $middle} {
            set west 1
        } else {
            set east 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[llength [$bterm getBPins]] == 0} {
            continue
        }
        if {[[$bterm getBBox] xMin] < $middle} {
            set west 1
        } else {
            set east 1
        }
    }
    if {$west && $east} {
        incr crossing
    }
}
puts [format "INFO  %-22s %d nets cross x = %.1f um" "middle cut" $crossing [um $middle]]

finish

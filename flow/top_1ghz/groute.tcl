# Top, 1.0 GHz grade: global route behind the clock tree, its repairs, and the band's
# congestion across the middle cut

source [file join [file dirname [info script]] setup.tcl]
load_step $results/4_cts.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $results/5_1_groute_congestion.rpt -allow_congestion -verbose

# repairs on global routes
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_groute
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
write_guides $results/5_1_groute.guide

# middle cut
# Every guide that spans the die's middle line inside the band is one wire across the cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band_low [[$block getCoreArea] yMin]
set band_high [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $walker_master} {
        set band_high [expr {min($band_high, [[$inst getBBox] yMin])}]
    }
}
set band_low [expr {$band_low + round($band_cut_margin * $dbu)}]
set band_high [expr {$band_high - round($band_cut_margin * $dbu)}]

set guides [open $results/5_1_groute.guide]
set net ""
set crossings [dict create]
set crossing_nets 0
while {[gets $guides line] >= 0} {
    if {[llength $line] == 1 && $line ni {( )}} {
        set net $line
        set seen {}
        continue
    }
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$x0 < $middle && $x1 > $middle && $y1 > $band_low && $y0 < $band_high && $layer ni $seen} {
        if {[llength $seen] == 0} {
            incr crossing_nets
        }
        lappend seen $layer
        dict incr crossings $layer
    }
}
close $guides

set cut [open $results/5_1_groute_middle.rpt w]
puts $cut [format "middle cut at x = %.1f um, band %.1f to %.1f um" [expr {$middle / double($dbu)}] \
               [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]
puts $cut [format "%-6s %8s %8s %8s %8s" layer wires tracks usable use%]
set total_wires 0
set total_usable 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set level [$layer getRoutingLevel]
    lassign [split $signal_layers -] lowest highest
    if {$level < [[[ord::get_db_tech] findLayer $lowest] getRoutingLevel] ||
        $level > [[[ord::get_db_tech] findLayer $highest] getRoutingLevel]} {
        continue
    }
    set wires [expr {[dict exists $crossings $name] ? [dict get $crossings $name] : 0}]
    if {[$layer getDirection] ne "HORIZONTAL"} {
        incr total_wires $wires
        puts $cut [format "%-6s %8d %8s %8s %8s" $name $wires - - -]
        continue
    }
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
        if {$y > $band_low && $y < $band_high} {
            incr tracks
        }
    }
    # Supply straps across the cut take their tracks away.
    foreach supply [$block getNets] {
        if {[$supply getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $middle && [$box xMax] > $middle &&
                    [$box yMax] > $band_low && [$box yMin] < $band_high} {
                    set tracks [expr {$tracks - int(ceil(([$box getDY] + [$layer getSpacing]) / double([$layer getPitchY])))}]
                }
            }
        }
    }
    set usable [expr {int($tracks * (1.0 - $routing_adjustment))}]
    incr total_wires $wires
    incr total_usable $usable
    puts $cut [format "%-6s %8d %8d %8d %8s" $name $wires $tracks $usable \
                   [expr {$usable > 0 ? [format %.0f [expr {100.0 * $wires / $usable}]] : "-"}]]
}
puts $cut [format "%-6s %8d %8s %8d %8.0f" all $total_wires "" $total_usable [expr {100.0 * $total_wires / max(1, $total_usable)}]]
puts $cut "nets across the cut: $crossing_nets"
close $cut
puts [exec cat $results/5_1_groute_middle.rpt]

# timing on global routes
estimate_parasitics -global_routing
check_top_constraints $asynchronous_inputs
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $results/5_1_groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $results/5_1_groute_hold.rpt

save_step 5_1_groute

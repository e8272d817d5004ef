# Top, 1.0 GHz grade: clock trees and the repairs behind them

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_stage.tcl]
load_step $results/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5

# register file clock pins
# The register files' clock pins leave the tree builder's view, and after the
# tree each takes the leaf net of the nearest register that shared its clock
# net. The tree builder would else put them on the walkers' macro tree and
# clock them well before the registers, which costs hold buffers at every
# macro input.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq $walker_master} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set partners {}
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ne $inst && ![[$owner getMaster] isBlock] && [$owner findITerm SI] ne "NULL"} {
                lappend partners $owner
            }
        }
        if {![llength $partners]} { error "no register shares the clock of [$inst getName]" }
        lappend macro_clocks $iterm $partners
        $iterm disconnect
    }
}

# The walkers stay on the tree as sinks. Their models give the latency inside
# each walker, and the tree builder clocks each walker's pin that much earlier
# than the top's registers, so the registers on both sides of the band meet.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -useful_skew $clock_useful_skew

# register files onto the register tree
# Each register file's clock pins get a root buffer of their own beside the macro, fed from the net that
# feeds the leaf buffer of the nearest register on its clock, so the macro is clocked at the registers'
# depth. Hung on that leaf instead, the two pins' 50 fF slowed the leaf: 149 ps of slew at the typical
# corner in top sign-off 6 and, with the leaf's buffer made the root buffer, still 72 ps at the memory
# test registers behind the queue's gate against the 60 ps limit.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster $clock_root_buffer]
set macro_pins [dict create]
foreach {iterm partners} $macro_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_partners [[$iterm getInst] getName] $partners
}
dict for {name pins} $macro_pins {
    set inst [$block findInst $name]
    lassign [[lindex $pins 0] getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach partner [dict get $macro_partners $name] {
        lassign [$partner getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $partner
            set best_distance $distance
        }
    }

    # The feed is the leaf buffer's input, or the leaf itself where the tree left it without a buffer.
    set feed [[$best findITerm CLK] getNet]
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            set feed [[[$iterm getInst] findITerm A] getNet]
        }
    }

    set label [string map {. _} $name]
    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_$label]
    set net [odb::dbNet_create $block clknet_$label]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }

    # beside the pin edge, outside the macro's halo
    set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo}]
    } else {
        set x [expr {[$box xMax] + $halo}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "register file clock: $name on its own buffer, fed like [$best getName]"
}
global_connect

# constraints against the built tree
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
set_propagated_clock [all_clocks]

# repairs
# Repair closes every end within reach rather than stopping at the worst one.
set_opt_config -close_reachable 1
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin_cts -max_buffer_percent 60
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
check_top_constraints $asynchronous_inputs
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
pin_stage_report $results/4_cts_pins.rpt $results/3_place_pins.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $results/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $results/4_cts_hold.rpt
save_step 4_cts

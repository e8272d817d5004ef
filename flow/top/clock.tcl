# Top clock trees and the repairs behind them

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
foreach {iterm partners} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach partner $partners {
        lassign [$partner getLocation] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $partner
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm CLK] getNet]
}

# The two clock pins of a register file add about 50 fF to the leaf that takes them. Behind a
# register file's own clock gate that leaf is a small one, whose buffer then gave 149 ps of slew at
# the typical corner against the 60 ps limit, so each such leaf's buffer becomes the root buffer.
foreach {iterm partners} $macro_clocks {
    foreach pin [[$iterm getNet] getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[[$driver getMaster] getName] ne $clock_root_buffer} {
            replace_cell $driver $clock_root_buffer
        }
    }
}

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

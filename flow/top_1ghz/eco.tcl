# Top, 1.0 GHz grade: ECO round on the routed database: repairs on extracted wires, then
# incremental routing of what changed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_stage.tcl]
load_step $results/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

global_route -start_incremental
repair_timing -setup

# slew limits
# Setup repair can leave a long net behind one of its buffers: a bank gate enable of the sample unit
# reached 343 ps of slew at SS against the 320 ps limit. A full repair_design here also rebuffers some
# 1,400 nets into the walkers that break no limit and costs setup slack, so only the loads over their
# limit get a buffer beside them.
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
puts $slew_report
set slew_loads [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    dict lappend slew_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
# The buffer stands halfway between the driver and the loads, so that it splits the long wire.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
dict for {net pins} $slew_loads {
    set driver_xy {}
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found && [$iterm isOutputSignal]} { set driver_xy [list $x $y] }
    }
    set load_x 0.0
    set load_y 0.0
    set count 0
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} continue
        set load_x [expr {$load_x + $x}]
        set load_y [expr {$load_y + $y}]
        incr count
    }
    if {$driver_xy eq "" || $count == 0} { error "slew repair: no driver or load found on $net" }
    set x [expr {([lindex $driver_xy 0] + $load_x / $count) / 2.0 / $dbu}]
    set y [expr {([lindex $driver_xy 1] + $load_y / $count) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
        -buffer_name slew_buffer -net_name slew_net
}
puts "slew repair: [dict size $slew_loads] nets buffered halfway to their loads"
repair_timing -hold -hold_margin $hold_margin_eco
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/6_eco_drc.rpt
check_wiring

# results
extract_parasitics -for_timing
check_top_constraints $asynchronous_inputs
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
pin_stage_report $results/6_eco_pins.rpt $results/3_place_pins.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $results/6_eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > $results/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_eco_limits.rpt
save_step 6_eco

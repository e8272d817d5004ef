# Top ECO round on the routed database: repairs on extracted wires, then
# incremental routing of what changed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_stage.tcl]
load_step $results/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

global_route -start_incremental
repair_timing -setup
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
save_step 6_eco

# Walker ECO round of the 1.0 GHz grade on the routed database: repairs on extracted wires, then
# incremental routing of what changed

source flow/walker_1ghz/setup.tcl
load_step $results/5_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 2
detailed_placement
global_route -end_incremental
detailed_route -output_drc $results/6_eco_drc.rpt

# results
extract_parasitics -for_timing
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
save_step 6_eco

# Walker routing on M1 to M6, 1.0 GHz grade

source flow/walker_1ghz/setup.tcl
load_step $results/4_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M6 0.25

file delete -force $results/5_congestion.rpt
global_route -congestion_report_file $results/5_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $results/5_route_drc.rpt -verbose 1
check_wiring

# results
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
check_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_step 5_route

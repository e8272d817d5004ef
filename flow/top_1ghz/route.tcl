# Top, 1.0 GHz grade: detailed routing on M1 to M7

source [file join [file dirname [info script]] setup.tcl]
load_step $results/5_1_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -allow_congestion
detailed_route -output_drc $results/5_route_drc.rpt -verbose 1
check_wiring

# results
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
check_top_constraints $asynchronous_inputs
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_step 5_route

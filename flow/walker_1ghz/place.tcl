# Walker global placement of the 1.0 GHz grade, then scan stitching by location

source flow/walker_1ghz/setup.tcl
load_step $results/2_floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

bar_low_vt
global_placement -timing_driven -routability_driven -density 0.62

# scan chains
source flow/walker/scan.tcl
global_connect

# checks
estimate_parasitics -placement
check_constraints
check_macros
check_supplies {VDD VSS} unplaced
report_worst_slack -max
report_tns
save_step 3_1_gplace

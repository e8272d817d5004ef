# Top placement: first global placement, chains by location, repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
load_step $results/2_floorplan.odb

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

# scan chains
# A chain takes the clock of the flop that drives its scan output, and each clock's chains share its flops.
set block [ord::get_db_block]
set chains_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set tail [scan_port_flop "scan_out\[$chain\]"]
    dict lappend chains_of [scan_clock_port [$tail findITerm CLK]] $chain
}
set report [open $results/scan_chains.txt w]
dict for {clock chains} $chains_of {
    scan_stitch $clock $chains $scan_chain_length $report
}
close $report
global_placement -incremental -timing_driven -density $place_density

# repair and legal placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# checks and reports
global_connect
check_macros
check_supplies {VDD VSS}
estimate_parasitics -placement
check_top_constraints $asynchronous_inputs
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    > $results/3_place_setup.rpt
report_cell_usage > $results/3_place_cells.rpt

save_step 3_place
write_def $results/3_place.def

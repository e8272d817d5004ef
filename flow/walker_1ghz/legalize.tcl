# Walker placement repair and legalization, 1.0 GHz grade

source flow/walker_1ghz/setup.tcl
load_step $results/3_1_gplace.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# spare cells
# Added here rather than in global placement, so that the netlist of that stage,
# which equivalence compares, holds none. Repair, the tree and hold buffers add a
# quarter to the cell count, so 1.25% now is about 1% of the final cells.
source flow/lib/spares.tcl
add_spares $results/spares.rpt 0.0125

estimate_parasitics -placement

# regular threshold first
# Every port meets a buffer of its own, so that the top sees one small
# input load and one known driver at each pin.
bar_low_vt
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup -setup_margin 0
puts "regular threshold only:"
report_worst_slack -max
report_tns

# low threshold on the paths that still miss
free_low_vt
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
write_spares_report $results/spares.rpt

# results
estimate_parasitics -placement
check_constraints
report_worst_slack -max
report_tns
report_design_area
report_cell_usage
save_step 3_place
write_def $results/3_place.def

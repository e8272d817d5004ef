# Walker hand-off views of the 1.0 GHz grade: the abstract and one timing view per corner, each in
# a session of its own so that a corner's view carries only its own delays

source flow/walker_1ghz/setup.tcl
set corner [setting VIEW_CORNER]
read_db $results/7_final.odb
set ::clock_tree_built 1
set views 1
read_constraints constraints/1ghz/jloc_walker_views.sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

write_timing_model -corner $corner -library_name jloc_walker_$corner $results/jloc_walker_$corner.lib

# The abstract and the constraints as read are the same for every corner,
# so only the slow session writes them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/jloc_walker.lef
  write_sdc $results/jloc_walker.sdc
}

# Top, 1.0 GHz grade: hand-off views: the abstract and one timing view per corner, each in a
# session of its own so that a corner's view carries only its own delays, on
# the parasitics that are handed off with it

source [file join [file dirname [info script]] setup.tcl]
set corner [setting VIEW_CORNER]
read_liberty -corner $corner [setting WALKER_LIB]
read_db $results/7_final.odb
set ::clock_tree_built 1
set views 1
read_constraints constraints/1ghz/jloc_top_views.sdc
set_propagated_clock [all_clocks]
read_spef [setting VIEW_SPEF]

write_timing_model -corner $corner -library_name jloc_top_$corner $results/jloc_top_$corner.lib

# The abstract is the same for every corner, so only the slow session writes it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/jloc_top.lef
}

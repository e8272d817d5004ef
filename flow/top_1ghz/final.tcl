# Top, 1.0 GHz grade: final database: fillers, checks and the hand-off layout files

source [file join [file dirname [info script]] setup.tcl]
load_step $results/6_eco.odb

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
check_macros
check_wiring

write_db $results/7_final.odb
write_verilog $results/jloc_top.v
write_def $results/jloc_top.def

# Walker final database: fillers, checks and the hand-off layout files

source flow/walker/setup.tcl
load_step $results/6_eco.odb

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies {VDD VSS}
check_macros
check_wiring

write_db $results/7_final.odb
write_verilog $results/jloc_walker.v
write_def $results/jloc_walker.def

# Walker final database of the 1.0 GHz grade: fillers, checks and the hand-off layout files

source flow/walker_1ghz/setup.tcl
load_step $results/6_eco.odb

# Each threshold flavour has its own implant, so each gets fillers of its own.
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies {VDD VSS}
check_macros
check_wiring

write_db $results/7_final.odb
write_verilog $results/jloc_walker.v
write_def $results/jloc_walker.def

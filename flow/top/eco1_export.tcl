# Release 1.1 top: the release's final database, read against the ECO walker's abstract and
# written out again as the layout that the 1.1 sign-off judges

source [file join [file dirname [info script]] setup.tcl]
load_step [setting ECO_TOP_START]

check_placement -verbose
check_supplies {VDD VSS}
check_macros
check_wiring

write_verilog $results/jloc_top.v
write_def $results/jloc_top.def

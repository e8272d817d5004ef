# Walker partition, 1.0 GHz grade: the outline, macros, pins, grid and scan of the
# 800 MHz grade, and the settings of this grade

source flow/walker/setup.tcl

# threshold voltage
# Synthesis maps to regular-threshold cells only, and global placement keeps to
# them. Placement repair first keeps to them too, and only then may repair take
# low and super-low threshold cells, on the paths that still miss. Clock gates
# stay regular-threshold in every stage, since the tree is balanced on them and
# hold at FF has about 10 ps to spare.
set low_vt_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}
set low_vt_clock_cells {*/ICG*_ASAP7_75t_L */ICG*_ASAP7_75t_SL}

proc bar_cells {} {
  set_dont_use [lsearch -all -inline -not -glob [setting DONT_USE_CELLS] SDF*]
  set_dont_use [get_lib_cells $::low_vt_clock_cells]
}

proc bar_low_vt {} { set_dont_use [get_lib_cells $::low_vt_cells] }
proc free_low_vt {} {
  unset_dont_use [get_lib_cells $::low_vt_cells]
  bar_cells
}

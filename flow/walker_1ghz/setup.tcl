# Walker partition, 1.0 GHz grade: the outline, macros, pins, grid and scan of the
# 800 MHz grade, and the settings of this grade

source flow/walker/setup.tcl

# threshold voltage
# Synthesis maps to regular-threshold cells only. Placement repair first keeps to
# them, and only then may repair take low and super-low threshold cells, on the
# paths that still miss.
set low_vt_cells {*/*_ASAP7_75t_L */*_ASAP7_75t_SL}

proc bar_low_vt {} { set_dont_use [get_lib_cells $::low_vt_cells] }
proc free_low_vt {} {
  unset_dont_use [get_lib_cells $::low_vt_cells]
  bar_cells
}

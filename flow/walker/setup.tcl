# Walker partition: session set-up and the floorplan's sizes

source flow/lib/setup.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl

# die and core
# The die is sized for 53% utilization of the core by cells, taps and macros
# after scan insertion. Width and height are whole sites and rows.
set die_width 137.160
set die_height 110.160
set core_margin 1.080

# macros, lower left corners in microns
# The data SRAMs stand in the north corners with their pin edges facing the
# rank unit between them. The context table and the tag SRAM face each other
# across the scheduler and miss unit near the centre. Only R0 and MY are used,
# so the pins stay on the M4 tracks (origins on the 0.048 um pitch).
set macro_plan {
  u_data0.u_macro   1.080  62.256 MY
  u_data1.u_macro  102.816  62.256 R0
  u_context.u_macro 45.072 20.544 MY
  u_tag.u_macro    79.968  30.240 R0
}
set macro_halo 2.0

# clock entry
# The root clock gate sits beside the core_clk pin so that the whole gated
# tree starts at the west edge.
set root_gate u_root_gate.u_cell
set root_gate_location {3.240 29.970}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_south M5
set pin_layer_side M4

# scan
set scan_limit 500

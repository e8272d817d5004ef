# Top-level layout settings of the 1.0 GHz grade, by stage

# outline
# The die is the walker row over a band of about 84 um, whose height the first global route
# checks across the middle cut.
set die_area {0 0 616.6 196.3}
set core_margin 1.08
set site_name asap7sc7p5t
# Macro origins fall on the 0.048 um pitch of M4 and M5, so that the blocks' pins sit on the top's tracks.
set placement_grid 0.048

# walker row along the north edge
set walker_master jloc_walker
set walker_channel 12.0
set walker_halo 2.0

# top macros by wrapper, upright in a row at the west end of the band
# A register file's pins sit on its west edge, and turned (MY) they face the
# channel east of it. Unturned (R0), the router met the macro's own M4 rails at
# every pin, so every macro is turned.
set macro_halo 2.0
set macro_edge_space 6.0
set macro_channel 12.0
set macro_row {
    u_queue MY
    u_rob0  MY
    u_rob1  MY
}

# pins
set south_pin_layer M5
set west_pin_layer M4

# power grid
set rail_width 0.018
set band_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set walker_m7_pitch 5.4
# Bump sites sit on a 50 um grid, VDD where column and row numbers add up even and VSS
# elsewhere. The first site is over the register-file row at the west end of the band.
set bump_pitch 50.0
set bump_origin {19.4 24.0}
set bump_pad 16.0
# M8 and M9 carry no signals, so each is a dense mesh of alternating VDD and VSS straps:
# 1.6 um wide with 1.1 um between them, so that each 16 um pad lands on about three
# straps of its own net.
set mesh_width 1.6
set mesh_pitch 5.4
set mesh_offset 0.5
# Over the register files, M6 and M7 straps at the M5 pitch carry each macro's current up to the mesh.
set regfile_strap_pitch 2.16
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# placement
# Pin-stage cells fill the rows nearest their pins with two free sites after
# each, which leaves room for the band's wires to leave the pin rows.
set port_buffer BUFx2_ASAP7_75t_R
set pin_stage_depth 30.0
set pin_stage_spacing 2
set asynchronous_inputs {core_rst_n ring_rst_n}
set place_density 0.58
set scan_chain_count 16
set scan_chain_length 500

# clock tree
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_cluster_size 24
set clock_max_skew 40
set clock_useful_skew 100
set hold_margin_cts 10

# repair margins by stage
set hold_margin_groute 5
set hold_margin_eco 2

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25
# The middle-cut report leaves out the band's edge rows, whose tracks serve the pins and the walkers' halo.
set band_cut_margin 2.0

# final
# Each threshold flavour has its own implant, so each gets fillers of its own.
set filler_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}

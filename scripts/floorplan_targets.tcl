# Floorplan and scan targets of each level

# A walker's utilization counts cells, taps and macros over its core. The outline is sized for 53% on
# the final layout, and the clock tree and hold repair add about five points after placement, so the
# placed walker sits near 48%.
set targets(jloc_walker) {
    utilization {core 0.45 0.55}
    orientations {R0 R180 MX MY}
    pin_sides {
        south {mem_ walk_ smp_ epoch}
        west {ring_in_}
        east {ring_out_}
    }
    scan_chains 16
    scan_chain_length 500
    bottom_layer M1
    channel_width {}
    settings {
        layers signal_layers
        halo macro_halo
    }
}

# The band is sized by its wires, so the top's cells, over the rows left beside its macros,
# only have to stay below the placer's density.
set targets(jloc_top) {
    utilization {rows 0.0 0.58}
    orientations {R0 R180 MX MY}
    pin_sides {
        south {mem_ ivl_ pos_}
        west {ring_ core_clk core_rst_n scan_ test_mode mbist_}
    }
    scan_chains 16
    scan_chain_length 500
    bottom_layer M1
    channel_width 12.0
    settings {
        layers signal_layers
        halo macro_halo
        channel walker_channel
    }
}

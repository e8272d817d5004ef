# Top, 1.0 GHz grade: floorplan: outline, walker row, macros, pins, power grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
load_netlist [setting NETLIST]
read_constraints [setting SDC_FILE]

# outline
lassign $die_area die_x0 die_y0 die_x1 die_y1
set core_area [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
                    [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value} {
    set grid $::placement_grid
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# The macro of a wrapper, found by the wrapper's instance name.
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ([$inst getName] eq $wrapper || [string match $wrapper.* [$inst getName]])} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros in $wrapper"
    }
    return [lindex $found 0]
}

proc instances_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# walker row
# The walkers' pitch is rounded down to the grid, so a channel never grows past its setting.
set walkers [instances_of $walker_master]
set walker_width [expr {[[[ord::get_db] findMaster $walker_master] getWidth] / double($dbu)}]
set walker_height [expr {[[[ord::get_db] findMaster $walker_master] getHeight] / double($dbu)}]
set walker_pitch [snap [expr {$walker_width + $walker_channel}]]
set row_width [expr {([llength $walkers] - 1) * $walker_pitch + $walker_width}]
set row_x [snap [expr {($die_x0 + $die_x1 - $row_width) / 2.0}]]
set row_y [snap [expr {[[$block getCoreArea] yMax] / double($dbu) - $walker_height}]]
set index 0
foreach walker $walkers {
    place_macro -macro_name $walker -location [list [expr {$row_x + $index * $walker_pitch}] $row_y] \
        -orientation R0 -exact
    incr index
}

# top macros
# The register files stand in a row at the west end of the band, each turned
# so that its pin edge faces east into a channel that opens to the band.
set macro_x [expr {$die_x0 + $core_margin + $macro_edge_space}]
set macro_y [snap [expr {$die_y0 + $core_margin + $macro_edge_space}]]
foreach {wrapper orientation} $macro_row {
    set inst [macro_of $wrapper]
    place_macro -macro_name [$inst getName] -location [list [snap $macro_x] $macro_y] -orientation $orientation -exact
    set macro_x [expr {$macro_x + [[$inst getMaster] getWidth] / double($dbu) + $macro_channel}]
}

# halos
set die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set halo [expr {[$master getName] eq $walker_master ? $walker_halo : $macro_halo}]
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $margin, [$die xMin])}] \
        [expr {max([$box yMin] - $margin, [$die yMin])}] [expr {min([$box xMax] + $margin, [$die xMax])}] \
        [expr {min([$box yMax] + $margin, [$die yMax])}]
    $inst setPlacementStatus FIRM
}

# rows and taps
set row_halo [expr {max($macro_halo, $walker_halo)}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo

source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] grid.tcl]

scan_swap scan_en {}
global_connect

# checks
check_macros
check_supplies {VDD VSS} unplaced
report_design_area

save_step 2_floorplan
write_def $results/2_floorplan.def

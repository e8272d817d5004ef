# Top power grid: rails, sparse band straps, M7 down to the walkers, M8 and M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The band keeps M5 and M6 straps sparse, so that most of their tracks are left to the return buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$band_strap_pitch / 2 - 0.12}] \
    -pitch $band_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$band_strap_pitch / 2 - 0.288}] \
    -pitch $band_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2 - $core_margin - $mesh_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset [expr {$mesh_pitch / 2 - $core_margin - $mesh_width / 2}]

# connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# walkers: their M6 supply pins meet the M7 straps
define_pdn_grid -name walkers -macro -cells $walker_master -voltage_domains CORE \
    -halo [lrepeat 4 $walker_halo]
add_pdn_connect -grid walkers -layers {M6 M7} -cut_pitch 0.078

# register files: M4 supply pins meet their own M5 straps
set regfile_masters {}
foreach {wrapper orientation} $macro_row {
    lappend regfile_masters [[[macro_of $wrapper] getMaster] getName]
}
define_pdn_grid -name regfiles -macro -cells [lsort -unique $regfile_masters] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

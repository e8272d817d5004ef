# Top, 1.0 GHz grade: power grid: rails, sparse band straps, M7 down to the walkers, a dense M8 and M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The band keeps M5 and M6 straps sparse, so that most of their tracks are left to the return buses.
# M8 and M9 alternate VDD and VSS straps at the mesh pitch; each bump's pad meets the straps of its
# own net under it (signoff/jloc_top.toml lists them as feed points).
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$band_strap_pitch / 2 - 0.12}] \
    -pitch $band_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$band_strap_pitch / 2 - 0.288}] \
    -pitch $band_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset -starts_with POWER

# connections
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# walkers: M7 straps at half the band's pitch meet their M6 supply pins; each walker's current
# reaches the mesh over twice as many M7 straps as the band's pitch would give
define_pdn_grid -name walkers -macro -cells $walker_master -voltage_domains CORE \
    -halo [lrepeat 4 $walker_halo]
add_pdn_stripe -grid walkers -layer M7 -width $m7_strap_width -spacing [expr {$walker_m7_pitch / 2 - $m7_strap_width}] \
    -pitch $walker_m7_pitch -offset 1.0
add_pdn_connect -grid walkers -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid walkers -layers {M7 M8} -cut_pitch 0.114

# register files: their M4 supply pins meet M5 straps, and M6 and M7 straps at the same pitch
# take the current up to the mesh
set regfile_masters {}
foreach {wrapper orientation} $macro_row {
    lappend regfile_masters [[[macro_of $wrapper] getMaster] getName]
}
define_pdn_grid -name regfiles -macro -cells [lsort -unique $regfile_masters] -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing [expr {$regfile_strap_pitch / 2 - 0.12}] \
    -pitch $regfile_strap_pitch -offset 0.5
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing [expr {$regfile_strap_pitch / 2 - 0.288}] \
    -pitch $regfile_strap_pitch -offset 0.5
add_pdn_stripe -grid regfiles -layer M7 -width $m7_strap_width -spacing [expr {$regfile_strap_pitch / 2 - $m7_strap_width}] \
    -pitch $regfile_strap_pitch -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8} -cut_pitch 0.114

pdngen

# Parasitics for each corner and the netlist with supplies, from a level's final database:
# FINAL_DB, PLATFORM_DIR, DESIGN, CORNERS, HANDOFF_DIR

set out $::env(HANDOFF_DIR)
set design $::env(DESIGN)
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# via resistances
# The technology LEF gives the cuts no resistance, so they take the kit's
# values from its wire settings, which are in kilohms a cut.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF comes from
# the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner $::env(CORNERS) {
  write_spef $out/${design}_$corner.spef
}

# netlist for LVS
# Fill, decap and tap cells have no signal pins and are left out, as in
# sign-off's own netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} { lappend physical [$master getName] }
}
write_verilog -include_pwr_gnd -remove_cells $physical $out/${design}_pg.v

# Constraints of one mode as the chip reads them, written on the final database with the hand-off
# parasitics: DESIGN, RESULTS, FINAL_DB, SDC_FILE, SIGNOFF_MODE, HANDOFF_DIR, optional BLOCK_LEF and
# BLOCK_LIB_corner, and the kit's variables of flow/lib/setup.tcl

source flow/lib/setup.tcl
set mode [setting SIGNOFF_MODE]
set out [setting HANDOFF_DIR]

# hardened block
set block_lef [setting BLOCK_LEF none]
if {$block_lef ne "none"} {
  read_lef $block_lef
  foreach corner $corners {
    read_liberty -corner $corner [setting BLOCK_LIB_[string toupper $corner]]
  }
}

read_db [setting FINAL_DB]
foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}

# The port budgets count from the registers' mean clock arrival once the
# tree is built, which the constraints find by this flag.
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]
write_sdc $out/${design}_$mode.sdc

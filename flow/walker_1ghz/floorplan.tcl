# Walker floorplan of the 1.0 GHz grade: die, macros, rows and taps, pins, power grid, scan flops

source flow/walker_1ghz/setup.tcl
load_netlist $results/synth.v
read_constraints [setting SDC_FILE]
source $platform/setRC.tcl

# die and rows
set far_x [expr {$die_width - $core_margin}]
set far_y [expr {$die_height - $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $far_x $far_y]
source $platform/openRoad/make_tracks.tcl

# macros
foreach {name x y orient} $macro_plan {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins and clock entry
source flow/walker/pins.tcl
set gate [[ord::get_db_block] findInst $root_gate]
if {$gate eq "NULL"} { error "no root clock gate $root_gate" }
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lmap value $root_gate_location {expr {round($value * $dbu)}}] gate_x gate_y
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $gate_y && [$box xMin] <= $gate_x && $gate_x < [$box xMax]} {
    $gate setOrient [$row getOrient]
  }
}
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus FIRM

# power grid
source flow/walker/pdn.tcl

# scan flops
# No walker flop has an asynchronous reset, so every flop becomes a scan flop.
scan_swap scan_en {}
global_connect

check_supplies {VDD VSS}
set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area
save_step 2_floorplan

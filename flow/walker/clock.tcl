# Walker clock trees and the repairs behind them

source flow/walker/setup.tcl
load_step $results/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The macros' clock pins leave the tree builder's view, and after the tree
# each takes the leaf net of the nearest register on its own clock. The
# tree builder would else balance the macros apart from the registers and
# leave them clocked early, which costs hold buffers at every macro input.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set partners {}
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && ![[$owner getMaster] isBlock] && [$owner findITerm SI] ne "NULL"} {
        lappend partners $owner
      }
    }
    if {![llength $partners]} { error "no register shares the clock of [$inst getName]" }
    lappend macro_clocks $iterm $partners
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 -max_skew 80

foreach {iterm partners} $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach partner $partners {
    lassign [$partner getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $partner
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm CLK] getNet]
}

# constraints against the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints [setting SDC_FILE]

# repairs
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# results
estimate_parasitics -placement
check_constraints
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_step 4_cts

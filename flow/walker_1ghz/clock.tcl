# Walker clock trees and the repairs behind them, 1.0 GHz grade

source flow/walker_1ghz/setup.tcl
load_step $results/3_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock wires are estimated on M5, where the trunks run.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The macros' clock pins leave the tree builder's view, which would else
# balance them apart from the registers and clock them early, at the cost of
# hold buffers on every macro input. Each clock pin carries 25 fF, so hung
# on a register leaf it would spoil that leaf's slew. After the tree each
# macro gets a strong buffer of its own, fed from the net that feeds the leaf
# buffer of its nearest register, so it is clocked at the registers' depth.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  set partners {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner ne $inst && ![[$owner getMaster] isBlock] && [$owner findITerm SI] ne "NULL"} {
        lappend partners $owner
      }
    }
    lappend pins $iterm
    $iterm disconnect
  }
  if {![llength $pins]} continue
  if {![llength $partners]} { error "no register shares the clock of [$inst getName]" }
  lappend macro_clocks $inst $pins $partners
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_size 24 -max_skew 80

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
foreach {inst pins partners} $macro_clocks {
  lassign [[lindex $pins 0] getAvgXY] found x y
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

  # The feed is the leaf buffer's input, or the leaf itself where the tree
  # left that clock without buffers.
  set feed [[$best findITerm CLK] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins { $pin connect $net }

  # beside the clock pin, outside the macro's halo
  set halo [expr {round(($macro_halo + 0.5) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $halo}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "macro clock: [$inst getName] on its own buffer, fed like [$best getName]"
}
global_connect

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

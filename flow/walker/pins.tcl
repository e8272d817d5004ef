# Walker pins: top-facing buses on the south edge in the band's order, clocks,
# resets, test and the ring input on the west edge, the ring output on the east

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Places a row of pins along one edge from a start, one every pitch. The
# start is moved onto the 0.048 um track grid of M4 and M5.
proc place_row {ports layer edge start pitch} {
  set position [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
  foreach port $ports {
    switch $edge {
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $::die_width $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# south edge
# Return bytes run west to east with the valid and tag ahead of byte 0, then
# the request, walk and sample channels, as the band carries them.
set response [concat mem_rsp_valid [bits mem_rsp_tag 6] [bits mem_rsp_data 512]]
set channels [concat \
  mem_req_valid [bits mem_req_addr 30] [bits mem_req_tag 6] mem_req_credit \
  walk_enable walk_valid [bits walk_row 35] [bits walk_qtag 16] [bits walk_seq 8] walk_credit \
  smp_valid [bits smp_index 35] [bits smp_steps 5] [bits smp_qtag 16] [bits smp_seq 8] smp_err smp_credit \
  epoch]
set next [place_row $response $pin_layer_south south 2.0 0.144]
place_row $channels $pin_layer_south south [expr {$next + 2.0}] 0.144

# west edge
set controls [concat core_rst_n ring_rst_n mbist_en mbist_done mbist_fail scan_en test_mode \
  [bits scan_in 16] [bits scan_out 16]]
place_row $controls $pin_layer_side west 8.0 0.192
place_row core_clk $pin_layer_side west 30.0 0
place_row ring_clk $pin_layer_side west 38.0 0

# ring, entering west and leaving east at the same heights
place_row [concat ring_in_valid [bits ring_in_data 48]] $pin_layer_side west 42.0 0.192
place_row [concat ring_out_valid [bits ring_out_data 48]] $pin_layer_side east 42.0 0.192

# every signal pin placed
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

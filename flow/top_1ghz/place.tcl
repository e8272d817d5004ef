# Top, 1.0 GHz grade: placement: port buffers, the pin stage at its pins, global placement,
# chains by location, repair and legal placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_stage.tcl]
load_step $results/2_floorplan.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers and pin stage
bar_low_vt
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Unread inputs (reserved and unused fields) lose the buffer that drives nothing.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] getName] ne $port_buffer} continue
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
    }
}
pin_stage_place $pin_stage_depth $pin_stage_spacing

global_placement -timing_driven -density $place_density

# scan chains
# A chain takes the clock of the flop that drives its scan output, and each clock's chains share its flops.
set chains_of [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set tail [scan_port_flop "scan_out\[$chain\]"]
    dict lappend chains_of [scan_clock_port [$tail findITerm CLK]] $chain
}
set report [open $results/scan_chains.txt w]
dict for {clock chains} $chains_of {
    scan_stitch $clock $chains $scan_chain_length $report
}
close $report

# Stitching joins each chain's first flop to the scan_in port's own net, so
# it is moved behind the port buffer.
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffered ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
            set buffered [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$buffered eq ""} { error "scan_in\[$chain\] has no port buffer" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $buffered
        }
    }
}
global_placement -incremental -timing_driven -density $place_density

# spare cells
# Hold buffers about double the top's cells after this point, so 1.75% now is
# about 1% of the final cells.
source [file join [file dirname [info script]] .. lib spares.tcl]
add_spares $results/spares.rpt 0.0175

# repair and legal placement
pin_stage_release
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
puts "regular threshold only:"
report_worst_slack -max
report_tns

# low threshold on the paths that still miss
free_low_vt
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
write_spares_report $results/spares.rpt
pin_stage_report $results/3_place_pins.rpt

# checks and reports
global_connect
check_macros
check_supplies {VDD VSS}
estimate_parasitics -placement
check_top_constraints $asynchronous_inputs
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    > $results/3_place_setup.rpt
report_cell_usage > $results/3_place_cells.rpt

save_step 3_place
write_def $results/3_place.def

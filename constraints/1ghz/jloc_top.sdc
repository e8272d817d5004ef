# Top level constraints of the 1.0 GHz grade, in ps and fF
# Modes are func, shift and bist for sign-off, and flow for place and route,
# where scan_en and test_mode stay free so that shift paths get hold repair.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift bist flow}} { error "unknown constraint mode $mode" }
if {![info exists views]} { set views 0 }

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clocks.sdc]

# mode settings
# mbist_en is timed as a core input in every mode, since it is held from reset
# and only registers read it.
if {$mode in {func bist}} {
  # scan chains closed outside shift
  set_case_analysis 0 [get_ports scan_en]
  # clock gates follow their enables outside shift
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # scan chains connected for shift
  set_case_analysis 1 [get_ports scan_en]
  # clock gates held open for shift
  set_case_analysis 1 [get_ports test_mode]
}

# port groups
set fabric_inputs [get_ports {
  mem_w*_req_credit mem_w*_rsp_valid mem_w*_rsp_tag[*] mem_w*_rsp_data[*]
  mem_s_req_credit mem_s_rsp_valid mem_s_rsp_tag[*] mem_s_rsp_data[*]
}]
set fabric_outputs [get_ports {
  mem_w*_req_valid mem_w*_req_addr[*] mem_w*_req_tag[*]
  mem_s_req_valid mem_s_req_addr[*] mem_s_req_tag[*]
}]
set link_inputs [get_ports {ivl_valid ivl_data[*] pos_credit}]
set link_outputs [get_ports {ivl_credit pos_valid pos_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set test_inputs [get_ports {scan_en test_mode}]
set bist_input [get_ports mbist_en]
set bist_outputs [get_ports {mbist_done mbist_fail}]
set resets [get_ports {core_rst_n ring_rst_n}]

# Chains 0 to 14 of the top and 0 to 14 of each walker shift on the core
# clock, chain 15 of the top and chain 15 of each walker on the ring clock.
set scan_core_inputs {}
set scan_core_outputs {}
set scan_ring_inputs {}
set scan_ring_outputs {}
for {set chain 0} {$chain < 80} {incr chain} {
  set ring_chain [expr {$chain % 16 == 15}]
  if {$ring_chain} {
    lappend scan_ring_inputs {*}[get_ports scan_in\[$chain\]]
    lappend scan_ring_outputs {*}[get_ports scan_out\[$chain\]]
  } else {
    lappend scan_core_inputs {*}[get_ports scan_in\[$chain\]]
    lappend scan_core_outputs {*}[get_ports scan_out\[$chain\]]
  }
}

# drivers and loads
# A timing view is written without drivers, or its arcs would count the clock
# port's driver on top of the one that the chip puts there.
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $fabric_inputs $link_inputs $ring_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $test_inputs $bist_input $resets]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $scan_core_inputs $scan_ring_inputs]
}
set_load 10 [concat $fabric_outputs $link_outputs $ring_outputs $bist_outputs $scan_core_outputs $scan_ring_outputs]

# fabric channels, interval and position links
# The budgets keep their share of the period: 40% for fabric inputs, 44% for
# fabric outputs and 52% each way for the links, 400, 440 and 520 ps.
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 400 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 440 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs
set_input_delay {*}$core_clock -max 520 $link_inputs
set_input_delay {*}$core_clock -min 0 $link_inputs
set_output_delay {*}$core_clock -max 520 $link_outputs
set_output_delay {*}$core_clock -min 0 $link_outputs

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# MBIST
# mbist_en comes from a tester register beside the pin and reaches the
# walkers' edge registers across the band, so it gets little outside time:
# 160 ps, 16% of the period as at 800 MHz. Its outputs take the links' 52%.
set_input_delay {*}$core_clock -max 160 $bist_input
set_input_delay {*}$core_clock -min 0 $bist_input
set_output_delay {*}$core_clock -max 520 $bist_outputs
set_output_delay {*}$core_clock -min 0 $bist_outputs

# scan chains
# In shift each side takes half the 10 ns period. Outside shift a scan output
# carries the last flop of its chain, which only the tester's capture flop
# beside the west pins reads. Walker 3's chains run about 560 um to that edge;
# the outside shares of 800 MHz are kept as shares of the period, 16% in and
# 36% out, 160 and 360 ps, which leaves the route 640 ps.
if {$mode eq "shift"} {
  set scan_in_delay 5000
  set scan_out_delay 5000
} else {
  set scan_in_delay 160
  set scan_out_delay 360
}
set_input_delay {*}$core_clock -max $scan_in_delay $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_out_delay $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$ring_clock -max 5000 $scan_ring_inputs
set_input_delay {*}$ring_clock -min 0 $scan_ring_inputs
set_output_delay {*}$ring_clock -max 5000 $scan_ring_outputs
set_output_delay {*}$ring_clock -min 0 $scan_ring_outputs

# test controls
# scan_en and test_mode change only between shift and capture, with both
# clocks stopped, and sign-off holds them by case analysis in every mode. The
# flow times them on each clock from its edge.
if {$mode eq "flow"} {
  set_input_delay {*}$core_clock -max 0 $test_inputs
  set_input_delay {*}$core_clock -min 0 $test_inputs
  set_input_delay {*}$ring_clock -max 0 $test_inputs -add_delay
  set_input_delay {*}$ring_clock -min 0 $test_inputs -add_delay
  # the ring clock's own timing above covers their ring-side loads
  set_false_path -from [get_clocks core_clk] -through $test_inputs -to [get_clocks ring_clk]
  # the same for the core side
  set_false_path -from [get_clocks ring_clk] -through $test_inputs -to [get_clocks core_clk]
  # They settle over a shift cycle of 10 ns, ten core periods of this grade;
  # eight are timed, as at 800 MHz.
  set_multicycle_path 8 -setup -from $test_inputs
  # hold stays at the launch edge
  set_multicycle_path 7 -hold -from $test_inputs
}

# resets
# Both resets assert asynchronously and are released through the reset
# synchronizers, and ring_rst_n also through a synchronizer on the core clock,
# so each keeps a bound of one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from $resets
# asynchronous inputs have no hold relation
set_false_path -hold -from $resets

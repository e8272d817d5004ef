# Walker partition constraints of the 1.0 GHz grade, in ps and fF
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
# mbist_en only reaches a register at the edge, so a constant on the port would
# not reach the MBIST multiplexers. It is timed as a core input in every mode.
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
set core_inputs [get_ports {
  core_rst_n epoch walk_enable mbist_en
  walk_valid walk_row[*] walk_qtag[*] walk_seq[*]
  smp_credit
  mem_req_credit mem_rsp_valid mem_rsp_tag[*] mem_rsp_data[*]
}]
set core_outputs [get_ports {
  walk_credit
  smp_valid smp_index[*] smp_steps[*] smp_qtag[*] smp_seq[*] smp_err
  mem_req_valid mem_req_addr[*] mem_req_tag[*]
  mbist_done mbist_fail
}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
# chains 0 to 14 shift on the core clock, chain 15 on the ring clock
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core_inputs {*}[get_ports scan_in\[$chain\]]
  lappend scan_core_outputs {*}[get_ports scan_out\[$chain\]]
}
set scan_ring_inputs [get_ports {scan_in[15]}]
set scan_ring_outputs [get_ports {scan_out[15]}]
set test_inputs [get_ports {scan_en test_mode}]

# drivers and loads
# A timing view is written without drivers, or its arcs would count the clock
# port's driver on top of the one that the top puts there.
if {!$views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ring_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $scan_core_inputs $scan_ring_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
}
set_load 10 [concat $core_outputs $ring_outputs $scan_core_outputs $scan_ring_outputs]

# core interface
# Every top-facing port meets a band register of the top through up to 460 um
# of repeated wire. At 800 MHz the worst input took 581 ps of the top's side
# (launch, wire, derate and the band register's distance from the mean clock
# arrival) and the worst output 497 ps, under a common budget of 0.75 ns, 60%
# of the period. The grade keeps that share, 0.6 ns each way, which leaves the
# walker 400 ps inside for an input and an output alike. The top's side of
# these paths is timed in full at the top and by flat timing.
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 600 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 600 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# register ring
# Ring hops between walkers have a walker port at each end, so the two
# budgets of a hop must add up to a period and its wire: 5.5 ns each way.
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 5500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan chains
# Chains 0 to 14 shift on the core clock and chain 15 on the ring clock. Outside
# shift each chain's ports meet one register and take the core budgets.
if {$mode eq "shift"} {
  set scan_delay 5000
} else {
  set scan_delay 600
}
set_input_delay {*}$core_clock -max $scan_delay $scan_core_inputs
set_input_delay {*}$core_clock -min 0 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_delay $scan_core_outputs
set_output_delay {*}$core_clock -min 0 $scan_core_outputs
set_input_delay {*}$ring_clock -max 5000 $scan_ring_inputs
set_input_delay {*}$ring_clock -min 0 $scan_ring_inputs
set_output_delay {*}$ring_clock -max 5000 $scan_ring_outputs
set_output_delay {*}$ring_clock -min 0 $scan_ring_outputs

# test controls
# In the flow scan_en and test_mode are left free only so that shift paths
# are timed for hold. Their setup is sign-off's shift mode at 10 ns, so here
# they take the 200 ps of a tester register beside the pin.
if {$mode eq "flow"} {
  set_input_delay {*}$core_clock -max 200 $test_inputs
  set_input_delay {*}$core_clock -min 0 $test_inputs
}

# Clocks, derates and the crossing bound of the 1.0 GHz grade, shared by the walker and the top

# clocks
# The scan shift clock is the core and ring clock ports slowed to 10 ns.
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 1000
}
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register file views are typical only, so their arcs carry a
# wider derate than the cells, and their setup and hold times are both
# raised by it.
set typical_only [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -early 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only

# clock crossings
# The two clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or carries snapshot data that the synchronized handshake holds
# still, so its delay is bounded to one core period, 1.0 ns in this grade.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same bound from the ring side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# the same from the ring side
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

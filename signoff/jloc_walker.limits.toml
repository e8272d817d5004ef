# Jabbah-LOC walker partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

# the walker's share of 3% at 1.25 times full-load power
[limits]
ir_drop_pct = 0.8

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# IR analysis power of the walker's macros
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeregfile_128x64 = 2.0
fakeram7_64x28 = 0.8

# outline: cells, taps and macros at 53% of the core, about 52% to 54%
[[goal]]
figure = "die_area_um2"
min = 14800
max = 15400

# Jabbah-LOC walker partition, 1.0 GHz grade: limits from the specification
# The core clock runs at one-eighth of an 8.0 Gb/s memory fabric. Ring and scan
# shift clocks, uncertainty, outline and layers are those of the 800 MHz grade.
kind = "block"
kit = "asap7"
cells = 48000

# the walker's share of 3% at 1.25 times full-load power (2.4% at full load,
# shared 0.9% walker and 1.5% top)
[limits]
ir_drop_pct = 0.9

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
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

# IR analysis power of the walker's macros, the 800 MHz figures times 1.25
[power.macro_mw]
fakeram7_64x256 = 2.5
fakeregfile_128x64 = 2.5
fakeram7_64x28 = 1.0

# outline: cells, taps and macros at 53% of the core, about 52% to 54%
[[goal]]
figure = "die_area_um2"
min = 14800
max = 15400

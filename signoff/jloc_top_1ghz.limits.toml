# Jabbah-LOC top level, 1.0 GHz grade: limits from the specification
# The core clock runs at one-eighth of an 8.0 Gb/s memory fabric. Core port budgets
# keep their share of the period (40%, 44% and 52%). Ring and scan shift clocks,
# uncertainty, outline and layers are those of the 800 MHz grade.
kind = "block"
kit = "asap7"
cells = 34000

# the top's share of 3% at 1.25 times full-load power (2.4% at full load,
# shared 0.9% walker and 1.5% top)
[limits]
ir_drop_pct = 1.5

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

# memory fabric channels
[[timing.port]]
name = "mem_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# interval link
[[timing.port]]
name = "ivl_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# position link
[[timing.port]]
name = "pos_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func", "bist"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis power of the top's own macros, the 800 MHz figures times 1.25
[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 1.0

# steps (index bucket reads) of all four walkers per 1,000 cycles, full-load run
[[goal]]
figure = "bench_lf_steps_per_kcycle"
min = 3800

# outline: four walkers at 53% utilization, channels of at most 12 um and the
# interface band, in a 3:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 122000

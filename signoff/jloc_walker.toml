# Walker partition: implementation side of the sign-off configuration
include = "signoff/jloc_walker.limits.toml"
design = "designs/jloc_walker.json"

[files]
synth = "build/jloc_walker/synth.v"
def = "build/jloc_walker/jloc_walker.def"
gds = "build/jloc_walker/jloc_walker.gds"

[[mode]]
name = "func"
sdc = ["constraints/jloc_walker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jloc_walker.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jloc_walker.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# the walker's own port budgets, as derived in Walker port budgets
[[timing.port]]
name = "walk_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mem_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The resets come already synchronized from the top, each in its own clock's
# domain, and the epoch comes from a core register of the top.
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "epoch"
input_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports meet one register outside shift and take the core budget there.
# In shift both clocks run at 10 ns and the tester takes half a period.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# clock-domain crossings, all inside the walker's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_node.snapshot_request", "u_node.snapshot_ack"]
reason = "each side of the snapshot handshake toggles its flag, and the other side reads it through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.status_core"]
reason = "core status bits are levels, registered on the ungated core clock and read by the ring through a two-flop synchronizer each"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n_q"]
to = ["u_node.u_ring_reset_sync.stage1"]
reason = "the ring node's core copy of the ring reset, through a two-flop synchronizer on the free core clock, resets the snapshot handshake, which a core reset alone leaves as it is"

[[crossing]]
scheme = "qualified"
from = ["u_node.snapshot"]
to = ["u_node.u_stage.out_data"]
reason = "snapshot registers change only at a snapshot take, which needs the core out of reset and comes while the ring sees ready low, at the first core edge after a core reset release, the edge at which the core-in-reset status bit falls, so that the ring still sees the reset and replies 0 with the flag, and while the core reset and the core copy of the ring reset are both asserted, which no ring read meets"

[[crossing]]
scheme = "static"
from = ["u_node.index_base", "u_node.dollar_row", "u_node.miss_limit"]
to = ["u_control.index_base_q", "u_control.dollar_row_q", "u_control.miss_limit_q"]
reason = "configuration is written over the ring while the engine is off and the core copies it at the rise of walk_enable, which comes from the top through the enable synchronizer and its engine states many cycles after the write"

# activity for power and IR from the workload run
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Top level: implementation side of the sign-off configuration
include = "signoff/jloc_top.limits.toml"
design = "designs/jloc_top.json"

[files]
synth = "build/jloc_top/synth.v"
def = "build/jloc_top/jloc_top.def"
gds = "build/jloc_top/jloc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/jloc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jloc_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/jloc_top.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the hardened walker partition, placed four times
[[macro]]
name = "jloc_walker"
lef = "build/jloc_walker/jloc_walker.lef"
gds = "build/jloc_walker/jloc_walker.gds"
lib = { slow = "build/jloc_walker/jloc_walker_slow.lib", typical = "build/jloc_top/walker/jloc_walker_typical.lib", fast = "build/jloc_walker/jloc_walker_fast.lib" }

# Port budgets beyond the specification's. In shift both clocks run at 10 ns
# and the fabric, link and ring ports keep their functional budgets.
[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ivl_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pos_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# mbist_en comes from a tester register beside the west pins and is held from
# reset, and the results are registered in the top.
[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Outside shift a scan output carries the last flop of its chain, which only
# the tester's capture flop beside the west pins reads. The walkers' chains end
# inside the walkers, and walker 3's run about 560 um to the west edge, which
# takes some 650 ps at SS after the walker's clock to output. 0.45 ns outside
# leaves that route its time at 1.25 ns. The ring chains keep half of 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift both clocks run at 10 ns and the tester takes half a period.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The interval's bit 63 is reserved, and a sample word holds its position in
# bits 34:0, so these inputs reach no register.
[[allow]]
what = "unread_input"
names = ["ivl_data[63]", "mem_s_rsp_data[35]", "mem_s_rsp_data[36]", "mem_s_rsp_data[37]", "mem_s_rsp_data[38]", "mem_s_rsp_data[39]", "mem_s_rsp_data[40]", "mem_s_rsp_data[41]", "mem_s_rsp_data[42]", "mem_s_rsp_data[43]", "mem_s_rsp_data[44]", "mem_s_rsp_data[45]", "mem_s_rsp_data[46]", "mem_s_rsp_data[47]", "mem_s_rsp_data[48]", "mem_s_rsp_data[49]", "mem_s_rsp_data[50]", "mem_s_rsp_data[51]", "mem_s_rsp_data[52]", "mem_s_rsp_data[53]", "mem_s_rsp_data[54]", "mem_s_rsp_data[55]", "mem_s_rsp_data[56]", "mem_s_rsp_data[57]", "mem_s_rsp_data[58]", "mem_s_rsp_data[59]", "mem_s_rsp_data[60]", "mem_s_rsp_data[61]", "mem_s_rsp_data[62]", "mem_s_rsp_data[63]"]
reason = "reserved interval bit and the unused upper bits of the sample word"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2", "u_ring_reset_core_sync.stage1", "u_ring_reset_core_sync.stage2"]
reason = "the ring reset is released through a synchronizer on each clock; the core copy keeps the epoch"

[[crossing]]
scheme = "synchroniser"
from = ["u_node.enable", "u_node.snapshot_request", "u_node.snapshot_ack", "u_node.status_core"]
reason = "engine enable, snapshot handshake and status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_node.snapshot"]
to = ["u_node.u_stage.out_data"]
reason = "snapshot registers hold still while the synchronized acknowledge says they are ready"

[[crossing]]
scheme = "qualified"
from = ["u_node.text_length", "u_node.sample_base"]
to = ["u_engine.text_length_shadow", "u_engine.sample_base_shadow"]
reason = "configuration is static while the engine is enabled and is copied at the synchronized enable's rise"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
# Each bump sits where its rail's M9 and M8 straps cross, 50 um apart on each
# rail and offset by 25 um between the rails. Its 16 um pad meets the M9
# strap below it, taken as three feed points 7 um apart.
sources.VDD = [
  ["M9", 49.2, 42.2], ["M9", 49.2, 49.2], ["M9", 49.2, 56.2], ["M9", 99.2, 42.2], ["M9", 99.2, 49.2], ["M9", 99.2, 56.2],
  ["M9", 149.2, 42.2], ["M9", 149.2, 49.2], ["M9", 149.2, 56.2], ["M9", 199.2, 42.2], ["M9", 199.2, 49.2], ["M9", 199.2, 56.2],
  ["M9", 249.2, 42.2], ["M9", 249.2, 49.2], ["M9", 249.2, 56.2], ["M9", 299.2, 42.2], ["M9", 299.2, 49.2], ["M9", 299.2, 56.2],
  ["M9", 349.2, 42.2], ["M9", 349.2, 49.2], ["M9", 349.2, 56.2], ["M9", 399.2, 42.2], ["M9", 399.2, 49.2], ["M9", 399.2, 56.2],
  ["M9", 449.2, 42.2], ["M9", 449.2, 49.2], ["M9", 449.2, 56.2], ["M9", 499.2, 42.2], ["M9", 499.2, 49.2], ["M9", 499.2, 56.2],
  ["M9", 549.2, 42.2], ["M9", 549.2, 49.2], ["M9", 549.2, 56.2], ["M9", 49.2, 92.2], ["M9", 49.2, 99.2], ["M9", 49.2, 106.2],
  ["M9", 99.2, 92.2], ["M9", 99.2, 99.2], ["M9", 99.2, 106.2], ["M9", 149.2, 92.2], ["M9", 149.2, 99.2], ["M9", 149.2, 106.2],
  ["M9", 199.2, 92.2], ["M9", 199.2, 99.2], ["M9", 199.2, 106.2], ["M9", 249.2, 92.2], ["M9", 249.2, 99.2], ["M9", 249.2, 106.2],
  ["M9", 299.2, 92.2], ["M9", 299.2, 99.2], ["M9", 299.2, 106.2], ["M9", 349.2, 92.2], ["M9", 349.2, 99.2], ["M9", 349.2, 106.2],
  ["M9", 399.2, 92.2], ["M9", 399.2, 99.2], ["M9", 399.2, 106.2], ["M9", 449.2, 92.2], ["M9", 449.2, 99.2], ["M9", 449.2, 106.2],
  ["M9", 499.2, 92.2], ["M9", 499.2, 99.2], ["M9", 499.2, 106.2], ["M9", 549.2, 92.2], ["M9", 549.2, 99.2], ["M9", 549.2, 106.2],
  ["M9", 49.2, 142.2], ["M9", 49.2, 149.2], ["M9", 49.2, 156.2], ["M9", 99.2, 142.2], ["M9", 99.2, 149.2], ["M9", 99.2, 156.2],
  ["M9", 149.2, 142.2], ["M9", 149.2, 149.2], ["M9", 149.2, 156.2], ["M9", 199.2, 142.2], ["M9", 199.2, 149.2], ["M9", 199.2, 156.2],
  ["M9", 249.2, 142.2], ["M9", 249.2, 149.2], ["M9", 249.2, 156.2], ["M9", 299.2, 142.2], ["M9", 299.2, 149.2], ["M9", 299.2, 156.2],
  ["M9", 349.2, 142.2], ["M9", 349.2, 149.2], ["M9", 349.2, 156.2], ["M9", 399.2, 142.2], ["M9", 399.2, 149.2], ["M9", 399.2, 156.2],
  ["M9", 449.2, 142.2], ["M9", 449.2, 149.2], ["M9", 449.2, 156.2], ["M9", 499.2, 142.2], ["M9", 499.2, 149.2], ["M9", 499.2, 156.2],
  ["M9", 549.2, 142.2], ["M9", 549.2, 149.2], ["M9", 549.2, 156.2],
]
sources.VSS = [
  ["M9", 24.2, 17.2], ["M9", 24.2, 24.2], ["M9", 24.2, 31.2], ["M9", 74.2, 17.2], ["M9", 74.2, 24.2], ["M9", 74.2, 31.2],
  ["M9", 124.2, 17.2], ["M9", 124.2, 24.2], ["M9", 124.2, 31.2], ["M9", 174.2, 17.2], ["M9", 174.2, 24.2], ["M9", 174.2, 31.2],
  ["M9", 224.2, 17.2], ["M9", 224.2, 24.2], ["M9", 224.2, 31.2], ["M9", 274.2, 17.2], ["M9", 274.2, 24.2], ["M9", 274.2, 31.2],
  ["M9", 324.2, 17.2], ["M9", 324.2, 24.2], ["M9", 324.2, 31.2], ["M9", 374.2, 17.2], ["M9", 374.2, 24.2], ["M9", 374.2, 31.2],
  ["M9", 424.2, 17.2], ["M9", 424.2, 24.2], ["M9", 424.2, 31.2], ["M9", 474.2, 17.2], ["M9", 474.2, 24.2], ["M9", 474.2, 31.2],
  ["M9", 524.2, 17.2], ["M9", 524.2, 24.2], ["M9", 524.2, 31.2], ["M9", 574.2, 17.2], ["M9", 574.2, 24.2], ["M9", 574.2, 31.2],
  ["M9", 24.2, 67.2], ["M9", 24.2, 74.2], ["M9", 24.2, 81.2], ["M9", 74.2, 67.2], ["M9", 74.2, 74.2], ["M9", 74.2, 81.2],
  ["M9", 124.2, 67.2], ["M9", 124.2, 74.2], ["M9", 124.2, 81.2], ["M9", 174.2, 67.2], ["M9", 174.2, 74.2], ["M9", 174.2, 81.2],
  ["M9", 224.2, 67.2], ["M9", 224.2, 74.2], ["M9", 224.2, 81.2], ["M9", 274.2, 67.2], ["M9", 274.2, 74.2], ["M9", 274.2, 81.2],
  ["M9", 324.2, 67.2], ["M9", 324.2, 74.2], ["M9", 324.2, 81.2], ["M9", 374.2, 67.2], ["M9", 374.2, 74.2], ["M9", 374.2, 81.2],
  ["M9", 424.2, 67.2], ["M9", 424.2, 74.2], ["M9", 424.2, 81.2], ["M9", 474.2, 67.2], ["M9", 474.2, 74.2], ["M9", 474.2, 81.2],
  ["M9", 524.2, 67.2], ["M9", 524.2, 74.2], ["M9", 524.2, 81.2], ["M9", 574.2, 67.2], ["M9", 574.2, 74.2], ["M9", 574.2, 81.2],
  ["M9", 24.2, 117.2], ["M9", 24.2, 124.2], ["M9", 24.2, 131.2], ["M9", 74.2, 117.2], ["M9", 74.2, 124.2], ["M9", 74.2, 131.2],
  ["M9", 124.2, 117.2], ["M9", 124.2, 124.2], ["M9", 124.2, 131.2], ["M9", 174.2, 117.2], ["M9", 174.2, 124.2], ["M9", 174.2, 131.2],
  ["M9", 224.2, 117.2], ["M9", 224.2, 124.2], ["M9", 224.2, 131.2], ["M9", 274.2, 117.2], ["M9", 274.2, 124.2], ["M9", 274.2, 131.2],
  ["M9", 324.2, 117.2], ["M9", 324.2, 124.2], ["M9", 324.2, 131.2], ["M9", 374.2, 117.2], ["M9", 374.2, 124.2], ["M9", 374.2, 131.2],
  ["M9", 424.2, 117.2], ["M9", 424.2, 124.2], ["M9", 424.2, 131.2], ["M9", 474.2, 117.2], ["M9", 474.2, 124.2], ["M9", 474.2, 131.2],
  ["M9", 524.2, 117.2], ["M9", 524.2, 124.2], ["M9", 524.2, 131.2], ["M9", 574.2, 117.2], ["M9", 574.2, 124.2], ["M9", 574.2, 131.2],
  ["M9", 24.2, 167.2], ["M9", 24.2, 174.2], ["M9", 24.2, 181.2], ["M9", 74.2, 167.2], ["M9", 74.2, 174.2], ["M9", 74.2, 181.2],
  ["M9", 124.2, 167.2], ["M9", 124.2, 174.2], ["M9", 124.2, 181.2], ["M9", 174.2, 167.2], ["M9", 174.2, 174.2], ["M9", 174.2, 181.2],
  ["M9", 224.2, 167.2], ["M9", 224.2, 174.2], ["M9", 224.2, 181.2], ["M9", 274.2, 167.2], ["M9", 274.2, 174.2], ["M9", 274.2, 181.2],
  ["M9", 324.2, 167.2], ["M9", 324.2, 174.2], ["M9", 324.2, 181.2], ["M9", 374.2, 167.2], ["M9", 374.2, 174.2], ["M9", 374.2, 181.2],
  ["M9", 424.2, 167.2], ["M9", 424.2, 174.2], ["M9", 424.2, 181.2], ["M9", 474.2, 167.2], ["M9", 474.2, 174.2], ["M9", 474.2, 181.2],
  ["M9", 524.2, 167.2], ["M9", 524.2, 174.2], ["M9", 524.2, 181.2], ["M9", 574.2, 167.2], ["M9", 574.2, 174.2], ["M9", 574.2, 181.2],
]

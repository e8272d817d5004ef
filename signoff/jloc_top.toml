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
scheme = "reset"
from = ["ring_reset_n"]
to = ["u_node.u_ring_reset_sync.stage1"]
reason = "the ring node's core copy of the ring reset, through a two-flop synchronizer on the free core clock, resets the snapshot handshake, which a core reset alone leaves as it is"

[[crossing]]
scheme = "qualified"
from = ["u_node.snapshot"]
to = ["u_node.u_stage.out_data"]
reason = "snapshot registers change only at a snapshot take, which needs the core out of reset and comes while the ring sees ready low, at the first core edge after a core reset release, one edge before the core-in-reset status bit falls, so that the ring still sees the reset and replies 0 with the flag, and while the core reset and the core copy of the ring reset are both asserted, which no ring read meets"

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
# Bumps sit on a 50 um grid, VDD and VSS on alternate sites. Each 16 um pad feeds every M9
# strap of its net under it at three points 6 um apart. The lists below are the output of
# make top-bump-sources, and make check-bump-sources fails when they differ from it.
# Generated by scripts/bump_sources.tcl from the top's floorplan database: 48 bump sites.
sources.VDD = [
  ["M9", 23.180, 18.000], ["M9", 23.180, 24.000], ["M9", 23.180, 30.000], ["M9", 17.780, 18.000], ["M9", 17.780, 24.000], ["M9", 17.780, 30.000],
  ["M9", 12.380, 18.000], ["M9", 12.380, 24.000], ["M9", 12.380, 30.000], ["M9", 23.180, 118.000], ["M9", 23.180, 124.000], ["M9", 23.180, 130.000],
  ["M9", 17.780, 118.000], ["M9", 17.780, 124.000], ["M9", 17.780, 130.000], ["M9", 12.380, 118.000], ["M9", 12.380, 124.000], ["M9", 12.380, 130.000],
  ["M9", 71.780, 68.000], ["M9", 71.780, 74.000], ["M9", 71.780, 80.000], ["M9", 66.380, 68.000], ["M9", 66.380, 74.000], ["M9", 66.380, 80.000],
  ["M9", 71.780, 168.000], ["M9", 71.780, 174.000], ["M9", 71.780, 180.000], ["M9", 66.380, 168.000], ["M9", 66.380, 174.000], ["M9", 66.380, 180.000],
  ["M9", 125.780, 18.000], ["M9", 125.780, 24.000], ["M9", 125.780, 30.000], ["M9", 120.380, 18.000], ["M9", 120.380, 24.000], ["M9", 120.380, 30.000],
  ["M9", 114.980, 18.000], ["M9", 114.980, 24.000], ["M9", 114.980, 30.000], ["M9", 125.780, 118.000], ["M9", 125.780, 124.000], ["M9", 125.780, 130.000],
  ["M9", 120.380, 118.000], ["M9", 120.380, 124.000], ["M9", 120.380, 130.000], ["M9", 114.980, 118.000], ["M9", 114.980, 124.000], ["M9", 114.980, 130.000],
  ["M9", 174.380, 68.000], ["M9", 174.380, 74.000], ["M9", 174.380, 80.000], ["M9", 168.980, 68.000], ["M9", 168.980, 74.000], ["M9", 168.980, 80.000],
  ["M9", 163.580, 68.000], ["M9", 163.580, 74.000], ["M9", 163.580, 80.000], ["M9", 174.380, 168.000], ["M9", 174.380, 174.000], ["M9", 174.380, 180.000],
  ["M9", 168.980, 168.000], ["M9", 168.980, 174.000], ["M9", 168.980, 180.000], ["M9", 163.580, 168.000], ["M9", 163.580, 174.000], ["M9", 163.580, 180.000],
  ["M9", 222.980, 18.000], ["M9", 222.980, 24.000], ["M9", 222.980, 30.000], ["M9", 217.580, 18.000], ["M9", 217.580, 24.000], ["M9", 217.580, 30.000],
  ["M9", 222.980, 118.000], ["M9", 222.980, 124.000], ["M9", 222.980, 130.000], ["M9", 217.580, 118.000], ["M9", 217.580, 124.000], ["M9", 217.580, 130.000],
  ["M9", 271.580, 68.000], ["M9", 271.580, 74.000], ["M9", 271.580, 80.000], ["M9", 266.180, 68.000], ["M9", 266.180, 74.000], ["M9", 266.180, 80.000],
  ["M9", 271.580, 168.000], ["M9", 271.580, 174.000], ["M9", 271.580, 180.000], ["M9", 266.180, 168.000], ["M9", 266.180, 174.000], ["M9", 266.180, 180.000],
  ["M9", 325.580, 18.000], ["M9", 325.580, 24.000], ["M9", 325.580, 30.000], ["M9", 320.180, 18.000], ["M9", 320.180, 24.000], ["M9", 320.180, 30.000],
  ["M9", 314.780, 18.000], ["M9", 314.780, 24.000], ["M9", 314.780, 30.000], ["M9", 325.580, 118.000], ["M9", 325.580, 124.000], ["M9", 325.580, 130.000],
  ["M9", 320.180, 118.000], ["M9", 320.180, 124.000], ["M9", 320.180, 130.000], ["M9", 314.780, 118.000], ["M9", 314.780, 124.000], ["M9", 314.780, 130.000],
  ["M9", 374.180, 68.000], ["M9", 374.180, 74.000], ["M9", 374.180, 80.000], ["M9", 368.780, 68.000], ["M9", 368.780, 74.000], ["M9", 368.780, 80.000],
  ["M9", 363.380, 68.000], ["M9", 363.380, 74.000], ["M9", 363.380, 80.000], ["M9", 374.180, 168.000], ["M9", 374.180, 174.000], ["M9", 374.180, 180.000],
  ["M9", 368.780, 168.000], ["M9", 368.780, 174.000], ["M9", 368.780, 180.000], ["M9", 363.380, 168.000], ["M9", 363.380, 174.000], ["M9", 363.380, 180.000],
  ["M9", 422.780, 18.000], ["M9", 422.780, 24.000], ["M9", 422.780, 30.000], ["M9", 417.380, 18.000], ["M9", 417.380, 24.000], ["M9", 417.380, 30.000],
  ["M9", 422.780, 118.000], ["M9", 422.780, 124.000], ["M9", 422.780, 130.000], ["M9", 417.380, 118.000], ["M9", 417.380, 124.000], ["M9", 417.380, 130.000],
  ["M9", 471.380, 68.000], ["M9", 471.380, 74.000], ["M9", 471.380, 80.000], ["M9", 465.980, 68.000], ["M9", 465.980, 74.000], ["M9", 465.980, 80.000],
  ["M9", 471.380, 168.000], ["M9", 471.380, 174.000], ["M9", 471.380, 180.000], ["M9", 465.980, 168.000], ["M9", 465.980, 174.000], ["M9", 465.980, 180.000],
  ["M9", 525.380, 18.000], ["M9", 525.380, 24.000], ["M9", 525.380, 30.000], ["M9", 519.980, 18.000], ["M9", 519.980, 24.000], ["M9", 519.980, 30.000],
  ["M9", 514.580, 18.000], ["M9", 514.580, 24.000], ["M9", 514.580, 30.000], ["M9", 525.380, 118.000], ["M9", 525.380, 124.000], ["M9", 525.380, 130.000],
  ["M9", 519.980, 118.000], ["M9", 519.980, 124.000], ["M9", 519.980, 130.000], ["M9", 514.580, 118.000], ["M9", 514.580, 124.000], ["M9", 514.580, 130.000],
  ["M9", 573.980, 68.000], ["M9", 573.980, 74.000], ["M9", 573.980, 80.000], ["M9", 568.580, 68.000], ["M9", 568.580, 74.000], ["M9", 568.580, 80.000],
  ["M9", 563.180, 68.000], ["M9", 563.180, 74.000], ["M9", 563.180, 80.000], ["M9", 573.980, 168.000], ["M9", 573.980, 174.000], ["M9", 573.980, 180.000],
  ["M9", 568.580, 168.000], ["M9", 568.580, 174.000], ["M9", 568.580, 180.000], ["M9", 563.180, 168.000], ["M9", 563.180, 174.000], ["M9", 563.180, 180.000],
]
sources.VSS = [
  ["M9", 25.880, 68.000], ["M9", 25.880, 74.000], ["M9", 25.880, 80.000], ["M9", 20.480, 68.000], ["M9", 20.480, 74.000], ["M9", 20.480, 80.000],
  ["M9", 15.080, 68.000], ["M9", 15.080, 74.000], ["M9", 15.080, 80.000], ["M9", 25.880, 168.000], ["M9", 25.880, 174.000], ["M9", 25.880, 180.000],
  ["M9", 20.480, 168.000], ["M9", 20.480, 174.000], ["M9", 20.480, 180.000], ["M9", 15.080, 168.000], ["M9", 15.080, 174.000], ["M9", 15.080, 180.000],
  ["M9", 74.480, 18.000], ["M9", 74.480, 24.000], ["M9", 74.480, 30.000], ["M9", 69.080, 18.000], ["M9", 69.080, 24.000], ["M9", 69.080, 30.000],
  ["M9", 63.680, 18.000], ["M9", 63.680, 24.000], ["M9", 63.680, 30.000], ["M9", 74.480, 118.000], ["M9", 74.480, 124.000], ["M9", 74.480, 130.000],
  ["M9", 69.080, 118.000], ["M9", 69.080, 124.000], ["M9", 69.080, 130.000], ["M9", 63.680, 118.000], ["M9", 63.680, 124.000], ["M9", 63.680, 130.000],
  ["M9", 123.080, 68.000], ["M9", 123.080, 74.000], ["M9", 123.080, 80.000], ["M9", 117.680, 68.000], ["M9", 117.680, 74.000], ["M9", 117.680, 80.000],
  ["M9", 112.280, 68.000], ["M9", 112.280, 74.000], ["M9", 112.280, 80.000], ["M9", 123.080, 168.000], ["M9", 123.080, 174.000], ["M9", 123.080, 180.000],
  ["M9", 117.680, 168.000], ["M9", 117.680, 174.000], ["M9", 117.680, 180.000], ["M9", 112.280, 168.000], ["M9", 112.280, 174.000], ["M9", 112.280, 180.000],
  ["M9", 171.680, 18.000], ["M9", 171.680, 24.000], ["M9", 171.680, 30.000], ["M9", 166.280, 18.000], ["M9", 166.280, 24.000], ["M9", 166.280, 30.000],
  ["M9", 171.680, 118.000], ["M9", 171.680, 124.000], ["M9", 171.680, 130.000], ["M9", 166.280, 118.000], ["M9", 166.280, 124.000], ["M9", 166.280, 130.000],
  ["M9", 225.680, 68.000], ["M9", 225.680, 74.000], ["M9", 225.680, 80.000], ["M9", 220.280, 68.000], ["M9", 220.280, 74.000], ["M9", 220.280, 80.000],
  ["M9", 214.880, 68.000], ["M9", 214.880, 74.000], ["M9", 214.880, 80.000], ["M9", 225.680, 168.000], ["M9", 225.680, 174.000], ["M9", 225.680, 180.000],
  ["M9", 220.280, 168.000], ["M9", 220.280, 174.000], ["M9", 220.280, 180.000], ["M9", 214.880, 168.000], ["M9", 214.880, 174.000], ["M9", 214.880, 180.000],
  ["M9", 274.280, 18.000], ["M9", 274.280, 24.000], ["M9", 274.280, 30.000], ["M9", 268.880, 18.000], ["M9", 268.880, 24.000], ["M9", 268.880, 30.000],
  ["M9", 263.480, 18.000], ["M9", 263.480, 24.000], ["M9", 263.480, 30.000], ["M9", 274.280, 118.000], ["M9", 274.280, 124.000], ["M9", 274.280, 130.000],
  ["M9", 268.880, 118.000], ["M9", 268.880, 124.000], ["M9", 268.880, 130.000], ["M9", 263.480, 118.000], ["M9", 263.480, 124.000], ["M9", 263.480, 130.000],
  ["M9", 322.880, 68.000], ["M9", 322.880, 74.000], ["M9", 322.880, 80.000], ["M9", 317.480, 68.000], ["M9", 317.480, 74.000], ["M9", 317.480, 80.000],
  ["M9", 322.880, 168.000], ["M9", 322.880, 174.000], ["M9", 322.880, 180.000], ["M9", 317.480, 168.000], ["M9", 317.480, 174.000], ["M9", 317.480, 180.000],
  ["M9", 371.480, 18.000], ["M9", 371.480, 24.000], ["M9", 371.480, 30.000], ["M9", 366.080, 18.000], ["M9", 366.080, 24.000], ["M9", 366.080, 30.000],
  ["M9", 371.480, 118.000], ["M9", 371.480, 124.000], ["M9", 371.480, 130.000], ["M9", 366.080, 118.000], ["M9", 366.080, 124.000], ["M9", 366.080, 130.000],
  ["M9", 425.480, 68.000], ["M9", 425.480, 74.000], ["M9", 425.480, 80.000], ["M9", 420.080, 68.000], ["M9", 420.080, 74.000], ["M9", 420.080, 80.000],
  ["M9", 414.680, 68.000], ["M9", 414.680, 74.000], ["M9", 414.680, 80.000], ["M9", 425.480, 168.000], ["M9", 425.480, 174.000], ["M9", 425.480, 180.000],
  ["M9", 420.080, 168.000], ["M9", 420.080, 174.000], ["M9", 420.080, 180.000], ["M9", 414.680, 168.000], ["M9", 414.680, 174.000], ["M9", 414.680, 180.000],
  ["M9", 474.080, 18.000], ["M9", 474.080, 24.000], ["M9", 474.080, 30.000], ["M9", 468.680, 18.000], ["M9", 468.680, 24.000], ["M9", 468.680, 30.000],
  ["M9", 463.280, 18.000], ["M9", 463.280, 24.000], ["M9", 463.280, 30.000], ["M9", 474.080, 118.000], ["M9", 474.080, 124.000], ["M9", 474.080, 130.000],
  ["M9", 468.680, 118.000], ["M9", 468.680, 124.000], ["M9", 468.680, 130.000], ["M9", 463.280, 118.000], ["M9", 463.280, 124.000], ["M9", 463.280, 130.000],
  ["M9", 522.680, 68.000], ["M9", 522.680, 74.000], ["M9", 522.680, 80.000], ["M9", 517.280, 68.000], ["M9", 517.280, 74.000], ["M9", 517.280, 80.000],
  ["M9", 522.680, 168.000], ["M9", 522.680, 174.000], ["M9", 522.680, 180.000], ["M9", 517.280, 168.000], ["M9", 517.280, 174.000], ["M9", 517.280, 180.000],
  ["M9", 571.280, 18.000], ["M9", 571.280, 24.000], ["M9", 571.280, 30.000], ["M9", 565.880, 18.000], ["M9", 565.880, 24.000], ["M9", 565.880, 30.000],
  ["M9", 571.280, 118.000], ["M9", 571.280, 124.000], ["M9", 571.280, 130.000], ["M9", 565.880, 118.000], ["M9", 565.880, 124.000], ["M9", 565.880, 130.000],
]

rtl/jloc_pkg.sv
rtl/common/jloc_clock_gate.sv
rtl/common/jloc_region_gate.sv
rtl/common/jloc_sync.sv
rtl/common/jloc_reset_sync.sv
rtl/common/jloc_mbist_engine.sv
rtl/common/jloc_mbist_control.sv
rtl/common/jloc_sram_64x256.sv
rtl/common/jloc_sram_64x28.sv
rtl/common/jloc_regfile_128x64.sv
rtl/common/jloc_regfile_64x64.sv
rtl/common/jloc_ring_stage.sv
rtl/walker/jloc_walker_input.sv
rtl/walker/jloc_walker_control.sv
rtl/walker/jloc_walker_scheduler.sv
rtl/walker/jloc_walker_pipe.sv
rtl/walker/jloc_walker_popcount.sv
rtl/walker/jloc_walker_rank.sv
rtl/walker/jloc_walker_mshr.sv
rtl/walker/jloc_walker_fill.sv
rtl/walker/jloc_walker_cache.sv
rtl/walker/jloc_walker_request.sv
rtl/walker/jloc_walker_sample.sv
rtl/walker/jloc_walker_node.sv
rtl/walker/jloc_walker.sv
rtl/top/jloc_top_node.sv
rtl/top/jloc_top_mbist.sv
rtl/top/jloc_top_arbiter.sv
rtl/top/jloc_top_engine.sv
rtl/top/jloc_top_intervals.sv
rtl/top/jloc_top_dispatch.sv
rtl/top/jloc_top_sample_fifo.sv
rtl/top/jloc_top_sample.sv
rtl/top/jloc_top_reorder.sv
rtl/top/jloc_top.sv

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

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

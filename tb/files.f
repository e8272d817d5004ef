tb/jloc_tb_pkg.sv
tb/jloc_tb_line_fabric.sv
tb/jloc_tb_sample_fabric.sv
tb/jloc_tb_interval_source.sv
tb/jloc_tb_position_sink.sv
tb/jloc_tb_ring.sv
tb/jloc_tb.sv

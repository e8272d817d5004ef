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

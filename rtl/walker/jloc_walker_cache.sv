// Cache port control: W1 reads, fill writes and sweep writes share the tag and
// data SRAM ports, and W2 compares the tag.
module jloc_walker_cache
  import jloc_pkg::*;
(
  input  logic                   test_mode,
  input  logic                   read_valid,
  input  logic [LINE_W-1:0]      read_line,
  input  logic                   fill_write,
  input  logic [LINE_W-1:0]      fill_line,
  input  logic [TAG_W-1:0]       fill_tag,
  input  logic [BUCKET_BITS-1:0] fill_data,
  input  logic                   sweep_write,
  input  logic [LINE_W-1:0]      sweep_line,
  input  logic [27:0]            tag_read_data,
  input  logic [TAG_W-1:0]       compare_tag,
  output logic                   hit,
  output logic                   tag_enable,
  output logic                   tag_write,
  output logic [LINE_W-1:0]      tag_address,
  output logic [27:0]            tag_write_data,
  output logic                   data_enable,
  output logic                   data_write,
  output logic [LINE_W-1:0]      data_address,
  output logic [255:0]           data0_write_data,
  output logic [255:0]           data1_write_data
);

  // The scheduler keeps W1 empty in every fill cycle and the sweep yields to
  // both, so at most one of the three is active. test_mode holds the enables
  // low while the scan chains shift.
  assign tag_enable = (read_valid | fill_write | sweep_write) & ~test_mode;
  assign tag_write = fill_write | sweep_write;
  assign tag_address = fill_write ? fill_line : (sweep_write ? sweep_line : read_line);
  assign tag_write_data = fill_write ? {4'd0, 1'b1, fill_tag} : 28'd0;

  assign data_enable = (read_valid | fill_write) & ~test_mode;
  assign data_write = fill_write;
  assign data_address = fill_write ? fill_line : read_line;
  assign data0_write_data = fill_data[255:0];
  assign data1_write_data = fill_data[511:256];

  // W2 tag compare
  assign hit = tag_read_data[TAG_W] & (tag_read_data[TAG_W-1:0] == compare_tag);

endmodule

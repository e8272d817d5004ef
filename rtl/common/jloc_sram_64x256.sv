// Single-port SRAM wrapper with its own March C- engine
module jloc_sram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,
  output logic         bist_done,
  output logic         bist_fail
);

  logic       bist_read;
  logic       bist_write;
  logic [5:0] bist_address;
  logic       bist_value;

  logic         macro_enable;
  logic         macro_write;
  logic [5:0]   macro_address;
  logic [255:0] macro_write_data;

  jloc_mbist_engine #(
    .ADDR_W (6),
    .DATA_W (256)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_active),
    .read_data  (read_data),
    .op_read    (bist_read),
    .op_write   (bist_write),
    .op_address (bist_address),
    .op_value   (bist_value),
    .done       (bist_done),
    .fail       (bist_fail)
  );

  // test multiplexer
  assign macro_enable = bist_active ? (bist_read | bist_write) : enable;
  assign macro_write = bist_active ? bist_write : write;
  assign macro_address = bist_active ? bist_address : address;
  assign macro_write_data = bist_active ? {256{bist_value}} : write_data;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule

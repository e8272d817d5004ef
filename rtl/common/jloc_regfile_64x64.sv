// Register file wrapper (one read and one write port) with its own March C- engine
module jloc_regfile_64x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic        bist_done,
  output logic        bist_fail
);

  logic       bist_read;
  logic       bist_write;
  logic [5:0] bist_address;
  logic       bist_value;

  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;

  jloc_mbist_engine #(
    .ADDR_W (6),
    .DATA_W (64)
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
  assign macro_read_enable = bist_active ? bist_read : read_enable;
  assign macro_read_address = bist_active ? bist_address : read_address;
  assign macro_write_enable = bist_active ? bist_write : write_enable;
  assign macro_write_address = bist_active ? bist_address : write_address;
  assign macro_write_data = bist_active ? {64{bist_value}} : write_data;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule

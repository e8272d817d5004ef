// Register ring stage: decodes a frame for this node and registers the frame it passes on.
// A read or write whose node field is zero belongs to this node and leaves as a
// reply. Other reads and writes leave with the node field one lower, and replies
// and broadcasts pass unchanged. The node's registers answer through access_*, and
// reset_flag is the node's flag for a read of the addressed register. A write's reply
// carries the flag clear.
module jloc_ring_stage
  import jloc_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_data,
  output logic              access_write,
  output logic [7:0]        access_address,
  output logic [31:0]       access_data,
  input  logic [31:0]       read_data,
  input  logic              reset_flag,
  output logic              out_valid,
  output logic [RING_W-1:0] out_data
);

  logic [1:0]  opcode;
  logic [2:0]  node;
  logic [7:0]  address;
  logic [31:0] data;
  logic        addressed;
  logic        local_access;
  logic        is_read;

  // frame fields
  assign opcode = in_data[RING_OPCODE_LSB +: 2];
  assign node = in_data[RING_NODE_LSB +: 3];
  assign address = in_data[RING_ADDR_LSB +: 8];
  assign data = in_data[31:0];

  assign addressed = (opcode == RING_READ) | (opcode == RING_WRITE);
  assign local_access = in_valid & addressed & (node == 3'd0);
  assign is_read = opcode == RING_READ;

  // register access
  assign access_write = in_valid & (((node == 3'd0) & (opcode == RING_WRITE)) | (opcode == RING_BROADCAST));
  assign access_address = address;
  assign access_data = data;

  // outgoing frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      if (local_access) begin
        out_data <= {RING_REPLY, 2'b00, is_read & reset_flag, 3'd0, address, is_read ? read_data : data};
      end else if (in_valid && addressed) begin
        out_data <= {opcode, in_data[45:43], node - 3'd1, address, data};
      end else if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

endmodule

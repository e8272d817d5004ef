// Simulation model of the kit's fakeregfile_128x64 register file (one read and one write port)
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];

  // Names are compared on their letters and digits alone, with every "u_" taken out, so that a path matches in
  // the RTL and in a flattened netlist, whose instance names come out escaped and with prefixes.
  function [8*256-1:0] normalized;
    input [8*256-1:0] text;
    integer i;
    reg [7:0] character;
    reg [7:0] following;
    begin
      normalized = 0;
      for (i = 255; i >= 0; i = i - 1) begin
        character = text[8*i +: 8];
        following = (i > 0) ? text[8*(i - 1) +: 8] : 8'd0;
        if (!(character == "u" && following == "_")) begin
          if ((character >= "a" && character <= "z") || (character >= "A" && character <= "Z") ||
              (character >= "0" && character <= "9")) begin
            normalized = {normalized[8*255-1:0], character};
          end
        end
      end
    end
  endfunction

  // +mbist_fault=NAME makes an instance whose path contains NAME store bit 0 as 1
  reg [8*256-1:0] fault_name;
  reg [8*256-1:0] instance_path;
  reg             stuck;
  integer         name_length;
  integer         path_length;
  integer         offset;
  integer         k;
  reg             match;

  initial begin
    stuck = 1'b0;
    fault_name = 0;
    if ($value$plusargs("mbist_fault=%s", fault_name)) begin
      $sformat(instance_path, "%m");
      fault_name = normalized(fault_name);
      instance_path = normalized(instance_path);
      name_length = 0;
      path_length = 0;
      for (k = 0; k < 256; k = k + 1) begin
        if (fault_name[8*k +: 8] != 8'd0) name_length = k + 1;
        if (instance_path[8*k +: 8] != 8'd0) path_length = k + 1;
      end
      for (offset = 0; offset + name_length <= path_length; offset = offset + 1) begin
        match = name_length > 0;
        for (k = 0; k < name_length; k = k + 1) begin
          if (instance_path[8*(offset + k) +: 8] != fault_name[8*k +: 8]) match = 1'b0;
        end
        if (match) stuck = 1'b1;
      end
      if (stuck) $display("%m: bit 0 stuck at 1");
    end
  end

  // The write is taken at the rising edge and lands in the array at the falling
  // edge, so a read of the address being written returns the old word whatever
  // order the simulator runs the two clock edges in.
  reg        write_pending;
  reg [6:0]  write_address;
  reg [63:0] write_data;
  reg [63:0] write_mask;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    write_pending <= wen_in;
    write_address <= waddr_in;
    write_data <= wdata_in;
    write_mask <= wmask_in;
  end

  always @(negedge wclk) begin
    if (write_pending) begin
      memory[write_address] <= (write_data & write_mask | memory[write_address] & ~write_mask) | {{63{1'b0}}, stuck};
    end
  end

endmodule

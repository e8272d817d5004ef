// Simulation model of the kit's fakeram7_64x28 single-port SRAM
module fakeram7_64x28 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [27:0] wd_in,
  output reg [27:0] rd_out
);

  reg [27:0] memory [0:63];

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

  // A write leaves the read output as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in | {{27{1'b0}}, stuck};
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule

// Population count of a 64-bit mask as a balanced adder tree
module jloc_walker_popcount (
  input  logic [63:0] bits,
  output logic [6:0]  count
);

  logic [1:0] level1 [32];
  logic [2:0] level2 [16];
  logic [3:0] level3 [8];
  logic [4:0] level4 [4];
  logic [5:0] level5 [2];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level5[i] = {1'b0, level4[2*i]} + {1'b0, level4[2*i+1]};
    end
  end

  assign count = {1'b0, level5[0]} + {1'b0, level5[1]};

endmodule

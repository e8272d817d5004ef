// Reorder buffer control. Positions land in 256 slots split over two SRAM banks by sequence bit 0, and a valid
// bit per slot, set in the cycle the SRAM is written, tells the drain that a slot is ready. The drain reads the
// slot at the drain pointer when the position link has a credit, so consecutive slots alternate banks and one
// position leaves per cycle. The in-flight count covers every sequence number from dispatch until its drain.
// The position credit count runs on the free clock and the rest behind the reorder and sample region's gate.
module jloc_top_reorder
  import jloc_pkg::*;
(
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst_n,
  input  logic        open,
  input  logic        allocate,
  output logic        slot_free,
  output logic        empty,
  input  logic [1:0]  write_enable,
  input  logic [1:0][6:0] write_address,
  output logic [1:0]  read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data_even,
  input  logic [63:0] read_data_odd,
  input  logic        pos_credit,
  output logic        pos_valid,
  output logic [63:0] pos_data,
  output logic        busy
);

  localparam int CREDIT_W = 7;
  localparam int FLIGHT_W = $clog2(ROB_SLOTS) + 1;

  logic [ROB_SLOTS-1:0] slot_valid;
  logic [SEQ_W-1:0] drain_pointer;
  logic [FLIGHT_W-1:0] in_flight;
  logic [CREDIT_W-1:0] pos_credits;
  logic drain_go;
  logic data_odd;

  // slots in flight
  assign slot_free = !in_flight[FLIGHT_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + FLIGHT_W'(allocate) - FLIGHT_W'(drain_go);
    end
  end

  // valid bits
  // The bits are kept in groups of eight that load together, so that synthesis gives each group a clock gate
  // and a slot write or drain clocks only its own group.
  localparam int GROUP = 8;

  for (genvar g = 0; g < ROB_SLOTS / GROUP; g++) begin : gen_group
    logic [GROUP-1:0] next_valid;
    logic group_write;
    logic group_drain;

    assign group_write = (write_enable[0] && (write_address[0][6:2] == 5'(g))) ||
                         (write_enable[1] && (write_address[1][6:2] == 5'(g)));
    assign group_drain = drain_go && (drain_pointer[SEQ_W-1:3] == 5'(g));

    for (genvar j = 0; j < GROUP; j++) begin : gen_bit
      localparam int I = g * GROUP + j;

      always_comb begin
        if (write_enable[I % 2] && (write_address[I % 2] == 7'(I / 2))) begin
          next_valid[j] = 1'b1;
        end else if (drain_go && (drain_pointer == SEQ_W'(I))) begin
          next_valid[j] = 1'b0;
        end else begin
          next_valid[j] = slot_valid[I];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[g * GROUP +: GROUP] <= '0;
      end else if (group_write || group_drain) begin
        slot_valid[g * GROUP +: GROUP] <= next_valid;
      end
    end
  end

  // in-order drain
  // The credit count runs on the free clock, so a drain counts only in a cycle whose region edge comes.
  assign drain_go = slot_valid[drain_pointer] && (pos_credits != '0) && open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pointer <= '0;
    end else begin
      drain_pointer <= drain_pointer + SEQ_W'(drain_go);
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      pos_credits <= '0;
    end else begin
      pos_credits <= pos_credits + CREDIT_W'(pos_credit) - CREDIT_W'(drain_go);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      pos_valid <= 1'b0;
    end else begin
      read_enable <= {drain_go && drain_pointer[0], drain_go && !drain_pointer[0]};
      pos_valid <= |read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      read_address <= drain_pointer[SEQ_W-1:1];
    end
  end

  always_ff @(posedge clk) begin
    if (|read_enable) begin
      data_odd <= read_enable[1];
    end
  end

  assign pos_data = data_odd ? read_data_odd : read_data_even;
  assign empty = (in_flight == '0) && !(|read_enable) && !pos_valid;

  // work for the next clock: a slot ready to drain with a credit, or a read on its way to the pin register
  assign busy = (slot_valid[drain_pointer] && (pos_credits != '0)) || (|read_enable) || pos_valid;

endmodule

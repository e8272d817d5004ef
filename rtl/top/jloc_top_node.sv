// Register ring node of the top: engine configuration, status and event counters.
// It takes the frame from the ring input pin register and passes it on after one
// register stage. Counters run in the core domain and are copied into snapshot
// registers through the same toggle handshake as in the walker nodes. The core status and the request
// synchronizer run on the free core clock, and the counters, their snapshot and the acknowledge behind the
// node's region gate, which the event strobes and an open request keep open. A core reset alone keeps the
// snapshot registers and the handshake until its release.
module jloc_top_node
  import jloc_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              core_clk,
  input  logic              core_free_clk,
  input  logic              core_rst_n,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  input  logic [4:0]        count_events,
  input  logic [4:0]        core_status,
  output logic              enable,
  output logic [ROW_W-1:0]  text_length,
  output logic [32:0]       sample_base,
  output logic              snapshot_busy
);

  localparam int COUNTERS = 5;

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_TEXT_LENGTH_LO = 8'h02;
  localparam logic [7:0] ADDR_TEXT_LENGTH_HI = 8'h03;
  localparam logic [7:0] ADDR_SAMPLE_BASE_LO = 8'h04;
  localparam logic [7:0] ADDR_SAMPLE_BASE_HI = 8'h05;
  localparam logic [7:0] ADDR_SNAPSHOT = 8'h0F;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  // frame decode and output register
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] read_data;
  logic        core_in_reset;
  logic        reset_flag;

  jloc_ring_stage u_stage (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .read_data      (read_data),
    .reset_flag     (reset_flag),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data)
  );

  // configuration registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      enable <= 1'b0;
      text_length <= '0;
      sample_base <= '0;
    end else if (access_write) begin
      if (access_address == ADDR_CONTROL) begin
        enable <= access_data[0];
      end
      if (access_address == ADDR_TEXT_LENGTH_LO) begin
        text_length[31:0] <= access_data;
      end
      if (access_address == ADDR_TEXT_LENGTH_HI) begin
        text_length[ROW_W-1:32] <= access_data[ROW_W-33:0];
      end
      if (access_address == ADDR_SAMPLE_BASE_LO) begin
        sample_base[31:0] <= access_data;
      end
      if (access_address == ADDR_SAMPLE_BASE_HI) begin
        sample_base[32] <= access_data[0];
      end
    end
  end

  // snapshot request, ring side
  logic snapshot_request;
  logic snapshot_ack;
  logic snapshot_ack_ring;
  logic snapshot_ready;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (access_write && access_address == ADDR_SNAPSHOT) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  jloc_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_ring)
  );

  assign snapshot_ready = snapshot_ack_ring == snapshot_request;

  // core status, registered in the core domain and synchronized
  logic [4:0] status_core;
  logic [4:0] status_ring;

  always_ff @(posedge core_free_clk) begin
    if (!core_rst_n) begin
      status_core <= 5'b00001;
    end else begin
      status_core <= core_status;
    end
  end

  jloc_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_core),
    .q     (status_ring)
  );

  assign core_in_reset = status_ring[0];

  // ring reset, core copy
  logic ring_rst_core_n;

  jloc_sync u_ring_reset_sync (
    .clk   (core_free_clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_rst_core_n)
  );

  // core reset release
  logic core_reset_q;
  logic snapshot_clear;

  always_ff @(posedge core_free_clk) begin
    if (!core_rst_n) begin
      core_reset_q <= 1'b1;
    end else begin
      core_reset_q <= 1'b0;
    end
  end

  // The ring reads the snapshot registers until the synchronized status shows a core reset, so a core
  // reset alone clears them only at the first edge after its release, one edge before the status bit
  // falls. With the ring copy also in reset, as at power-up, they clear at once.
  assign snapshot_clear = core_rst_n ? core_reset_q : !ring_rst_core_n;

  // snapshot request, core side
  // The handshake is reset with the ring, so that the acknowledge and the ready bit hold through a core
  // reset alone.
  logic snapshot_request_core;
  logic snapshot_take;

  jloc_sync u_request_sync (
    .clk   (core_free_clk),
    .rst_n (ring_rst_core_n),
    .d     (snapshot_request),
    .q     (snapshot_request_core)
  );

  assign snapshot_take = core_rst_n & (snapshot_request_core != snapshot_ack);

  // The region gate's own reset term ends one edge too early for the clear, so the busy output holds
  // it open for that edge.
  assign snapshot_busy = snapshot_take | core_reset_q;

  always_ff @(posedge core_clk) begin
    if (!ring_rst_core_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= ~snapshot_ack;
    end
  end

  // event counters and their snapshot
  logic [31:0] counter [COUNTERS];
  logic [31:0] snapshot [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else if (count_events[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (snapshot_clear) begin
        snapshot[i] <= '0;
      end else if (snapshot_take) begin
        snapshot[i] <= counter[i];
      end
    end
  end

  // register read
  logic [3:0]  counter_index;
  logic        counter_read;
  logic [31:0] counter_value;

  assign counter_index = access_address[3:0];
  assign counter_read = (access_address[7:4] == ADDR_COUNTERS[7:4]) & (counter_index < 4'(COUNTERS));
  assign reset_flag = counter_read & core_in_reset;
  always_comb begin
    counter_value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 4'(i)) begin
        counter_value = snapshot[i];
      end
    end
  end

  always_comb begin
    read_data = '0;
    case (access_address)
      ADDR_CONTROL: begin
        read_data = {31'd0, enable};
      end
      ADDR_STATUS: begin
        read_data = {26'd0, snapshot_ready, status_ring[4:1], core_in_reset};
      end
      ADDR_TEXT_LENGTH_LO: begin
        read_data = text_length[31:0];
      end
      ADDR_TEXT_LENGTH_HI: begin
        read_data = {29'd0, text_length[ROW_W-1:32]};
      end
      ADDR_SAMPLE_BASE_LO: begin
        read_data = sample_base[31:0];
      end
      ADDR_SAMPLE_BASE_HI: begin
        read_data = {31'd0, sample_base[32]};
      end
      default: begin
        if (counter_read && snapshot_ready && !core_in_reset) begin
          read_data = counter_value;
        end
      end
    endcase
  end

endmodule

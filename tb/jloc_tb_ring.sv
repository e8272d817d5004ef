// Register ring driver and monitor
`timescale 1ns/1ps

module jloc_tb_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);
  import jloc_tb_pkg::*;

  localparam int BURST = 64;

  logic [47:0] frame_in [BURST] = '{default: '0};
  logic [47:0] frame_out [BURST] = '{default: '0};
  logic [47:0] received [$];
  longint unsigned ring_cycle = '0;
  longint unsigned reset_ring_cycle = '0;
  bit in_reset = '0;
  bit known = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // monitor
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (!in_reset) reset_ring_cycle = ring_cycle;
      in_reset = 1'b1;
      if (ring_cycle > reset_ring_cycle + 3) known = 1'b1;
      if (known && ring_out_valid !== 1'b0 && ring_cycle > reset_ring_cycle + 3)
        fail("ring_out_valid high while the ring is in reset");
    end else begin
      in_reset = 1'b0;
      if (known && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        if ($isunknown(ring_out_data)) fail($sformatf("ring frame 0x%h has unknown bits", ring_out_data));
        received.push_back(ring_out_data);
      end
    end
  end

  // what must come back for a frame: forwarded past the last node, answered, or passed unchanged
  function automatic void check_frame(logic [47:0] sent, logic [47:0] back);
    logic [47:0] mask;
    logic [47:0] want;
    mask = '1;
    want = sent;
    if ((sent[47:46] == OP_READ || sent[47:46] == OP_WRITE) && sent[42:40] >= 3'd5) want[42:40] = sent[42:40] - 3'd5;
    else if (sent[47:46] == OP_READ || sent[47:46] == OP_WRITE) begin
      want[47:46] = OP_REPLY;
      want[42:40] = 3'd0;
      mask[43] = 1'b0;
      if (sent[47:46] == OP_READ) mask[31:0] = '0;
    end
    if ((back & mask) !== (want & mask)) fail($sformatf("ring frame 0x%h came back as 0x%h", sent, back));
  endfunction

  // bursts requested by the sequencer
  bit busy = '0;
  int request_count = '0;
  always begin
    wait (busy);
    exchange(request_count);
    busy = 1'b0;
  end

  // drive count frames on consecutive ring cycles
  task automatic drive(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame_in[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // drive a burst and collect as many frames back, in order
  task automatic exchange(int count);
    int waited;
    bit ok;
    if (received.size() != 0) begin
      fail($sformatf("%0d unexpected ring frames, first 0x%h", received.size(), received[0]));
      received.delete();
    end
    drive(count);
    waited = 0;
    while (received.size() < count && waited < 64 + count) begin
      @(negedge ring_clk);
      waited++;
    end
    ok = (received.size() >= count);
    if (!ok) fail($sformatf("ring returned %0d of %0d frames", received.size(), count));
    for (int i = 0; i < count; i++) begin
      frame_out[i] = (i < received.size()) ? received[i] : '0;
      if (i < received.size()) check_frame(frame_in[i], frame_out[i]);
    end
    repeat (4) @(negedge ring_clk);
    if (received.size() > count) fail($sformatf("ring returned %0d frames for %0d", received.size(), count));
    received.delete();
  endtask

  // a frame that must vanish, for instance during a ring reset
  task automatic expect_dropped(logic [47:0] frame, int wait_cycles);
    received.delete();
    frame_in[0] = frame;
    drive(1);
    repeat (wait_cycles) @(negedge ring_clk);
    if (received.size() != 0) fail($sformatf("ring frame 0x%h came back although it had to be dropped", received[0]));
    received.delete();
  endtask

endmodule

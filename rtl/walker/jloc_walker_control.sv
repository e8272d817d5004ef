// Walker sequencing on the free-running clock: root gate enable, tag sweep,
// quiet window, shadow configuration and walk credits.
// The gate enable is a register whose next value ORs every reason to clock the
// core (reset hold, busy, MBIST, snapshot, sweep, quiet window, enable rise).
// Walk credits start one per cycle once the sweep and the quiet window are over
// and only while walk_enable is high, then follow every walk that enters W0.
module jloc_walker_control
  import jloc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   walk_enable,
  input  logic                   busy,
  input  logic                   mbist_active,
  input  logic                   snapshot_pending,
  input  logic                   walk_taken,
  input  logic                   fill_write,
  input  logic                   read_busy,
  input  logic [LINE_ADDR_W-1:0] ring_index_base,
  input  logic [ROW_W-1:0]       ring_dollar_row,
  input  logic [4:0]             ring_miss_limit,
  output logic                   root_enable,
  output logic                   enabled,
  output logic                   sweeping,
  output logic                   sweep_write,
  output logic [LINE_W-1:0]      sweep_line,
  output logic                   quiet,
  output logic [LINE_ADDR_W-1:0] index_base,
  output logic [ROW_W-1:0]       dollar_row,
  output logic [4:0]             miss_limit,
  output logic                   walk_credit
);

  localparam int HOLD_CYCLES = 16;
  localparam int QUIET_W = 11;

  logic                   enable_q;
  logic                   enable_delay_q;
  logic                   enable_rise;
  logic [4:0]             hold_count_q;
  logic                   gate_open_q;
  logic                   sweep_active_q;
  logic [LINE_W-1:0]      sweep_line_q;
  logic [QUIET_W-1:0]     quiet_count_q;
  logic                   grant_pending_q;
  logic                   grant;
  logic [2:0]             credit_owed_q;
  logic                   credit_issue;
  logic                   walk_credit_q;
  logic [LINE_ADDR_W-1:0] index_base_q;
  logic [ROW_W-1:0]       dollar_row_q;
  logic [4:0]             miss_limit_q;

  // enable edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      enable_delay_q <= 1'b0;
    end else begin
      enable_q <= walk_enable;
      enable_delay_q <= enable_q;
    end
  end

  assign enable_rise = enable_q & ~enable_delay_q;

  // shadow configuration
  // The ring registers are static while the engine runs, and walk_enable rises
  // many core cycles after the ring write that started it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_base_q <= '0;
      dollar_row_q <= '0;
      miss_limit_q <= '0;
    end else if (enable_rise) begin
      index_base_q <= ring_index_base;
      dollar_row_q <= ring_dollar_row;
      miss_limit_q <= ring_miss_limit;
    end
  end

  // reset hold and quiet window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count_q <= 5'(HOLD_CYCLES);
      quiet_count_q <= QUIET_W'(QUIET_CYCLES);
    end else begin
      if (hold_count_q != 5'd0) begin
        hold_count_q <= hold_count_q - 5'd1;
      end
      if (quiet_count_q != '0) begin
        quiet_count_q <= quiet_count_q - QUIET_W'(1);
      end
    end
  end

  assign quiet = quiet_count_q != '0;

  // tag sweep
  // A fill or a W1 read owns the tag port first, and the sweep waits a cycle.
  assign sweep_write = sweep_active_q & ~fill_write & ~read_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_line_q <= '0;
    end else if (enable_rise) begin
      sweep_active_q <= 1'b1;
      sweep_line_q <= '0;
    end else if (sweep_write) begin
      sweep_line_q <= sweep_line_q + LINE_W'(1);
      if (sweep_line_q == '1) begin
        sweep_active_q <= 1'b0;
      end
    end
  end

  // initial walk credits
  assign grant = grant_pending_q & enable_q & ~sweep_active_q & ~quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pending_q <= 1'b0;
    end else if (!enable_q) begin
      grant_pending_q <= 1'b0;
    end else if (enable_rise) begin
      grant_pending_q <= 1'b1;
    end else if (grant) begin
      grant_pending_q <= 1'b0;
    end
  end

  // walk credit return
  assign credit_issue = credit_owed_q != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed_q <= 3'd0;
      walk_credit_q <= 1'b0;
    end else if (!enable_q) begin
      credit_owed_q <= 3'd0;
      walk_credit_q <= 1'b0;
    end else begin
      credit_owed_q <= credit_owed_q + (grant ? 3'(INPUT_SLOTS) : 3'd0) + {2'd0, walk_taken} - {2'd0, credit_issue};
      walk_credit_q <= credit_issue;
    end
  end

  // root clock gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open_q <= 1'b1;
    end else begin
      gate_open_q <= (hold_count_q != 5'd0) | busy | mbist_active | snapshot_pending | sweep_active_q | quiet | enable_rise;
    end
  end

  // The reset term opens the gate in the first cycle of a reset, so the gated
  // logic sees it even when the core was idle.
  assign root_enable = gate_open_q | ~rst_n;

  assign enabled = enable_q;
  assign sweeping = sweep_active_q;
  assign sweep_line = sweep_line_q;
  assign index_base = index_base_q;
  assign dollar_row = dollar_row_q;
  assign miss_limit = miss_limit_q;
  assign walk_credit = walk_credit_q;

endmodule

// Engine control of the top: the OFF, RUN and DRAIN states, the shadow configuration, the reset epoch and the
// post-reset windows. We copy the ring's text length and sample base at RUN entry, so walks in flight keep the
// values they started with while the ring side is rewritten. The epoch survives a core reset alone and flips
// at its release, which lets the sample unit and the walkers reject responses to requests issued before it.
module jloc_top_engine
  import jloc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic                     enable,
  input  logic [ROW_W-1:0]         text_length,
  input  logic [SAMPLE_ADDR_W-1:0] sample_base,
  input  logic                     drained,
  output logic                     running,
  output logic                     draining,
  output logic                     drain_start,
  output logic                     walk_enable,
  output logic [ROW_W-1:0]         text_length_shadow,
  output logic [SAMPLE_ADDR_W-1:0] sample_base_shadow,
  output logic                     epoch,
  output logic                     quiet,
  output logic                     credit_wait_done
);

  typedef enum logic [1:0] {
    ENGINE_OFF,
    ENGINE_RUN,
    ENGINE_DRAIN
  } engine_state_t;

  localparam int QUIET_W = $clog2(QUIET_CYCLES) + 1;
  localparam int WAIT_W = $clog2(CREDIT_WAIT) + 1;

  engine_state_t state;
  logic enable_core;
  logic core_reset_seen;
  logic epoch_toggle;
  logic [QUIET_W-1:0] quiet_count;
  logic [WAIT_W-1:0] wait_count;

  // enable crossing
  jloc_sync #(
    .WIDTH(1)
  ) u_enable_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(enable),
    .q(enable_core)
  );

  // engine state
  assign running = (state == ENGINE_RUN);
  assign draining = (state == ENGINE_DRAIN);
  assign drain_start = running && !enable_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_OFF;
      walk_enable <= 1'b0;
    end else begin
      case (state)
        ENGINE_OFF: begin
          if (enable_core) begin
            state <= ENGINE_RUN;
            walk_enable <= 1'b1;
          end
        end
        ENGINE_RUN: begin
          if (!enable_core) begin
            state <= ENGINE_DRAIN;
          end
        end
        ENGINE_DRAIN: begin
          if (drained) begin
            state <= ENGINE_OFF;
            walk_enable <= 1'b0;
          end
        end
        default: begin
          state <= ENGINE_OFF;
          walk_enable <= 1'b0;
        end
      endcase
    end
  end

  // shadow configuration
  always_ff @(posedge clk) begin
    if (state == ENGINE_OFF && enable_core) begin
      text_length_shadow <= text_length;
      sample_base_shadow <= sample_base;
    end
  end

  // Reset epoch. It is cleared only while both resets are asserted, so a core reset alone keeps it and flips it
  // on release. The toggle is armed in the first cycle of a core reset only, so a core reset that began during a
  // power-up leaves the epoch at zero even if the ring is released first.
  always_ff @(posedge clk) begin
    core_reset_seen <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !ring_rst_n) begin
      epoch <= 1'b0;
      epoch_toggle <= 1'b0;
    end else if (!rst_n && !core_reset_seen) begin
      epoch_toggle <= 1'b1;
    end else if (rst_n && core_reset_seen) begin
      epoch <= epoch ^ epoch_toggle;
      epoch_toggle <= 1'b0;
    end
  end

  // quiet window and credit wait
  assign quiet = (quiet_count != QUIET_W'(QUIET_CYCLES));
  assign credit_wait_done = (wait_count == WAIT_W'(CREDIT_WAIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!credit_wait_done) begin
      wait_count <= wait_count + 1'b1;
    end
  end

endmodule

// March C- engine for one memory macro.
// It runs the six March C- elements once, one read or write per cycle, from the
// time start is high: w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0.
// Every read is checked one cycle after it is issued, when the macro's
// registered output holds the data, and any mismatch sets the sticky fail flag.
module jloc_mbist_engine #(
  parameter int ADDR_W = 6,
  parameter int DATA_W = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [DATA_W-1:0] read_data,
  output logic              op_read,
  output logic              op_write,
  output logic [ADDR_W-1:0] op_address,
  output logic              op_value,
  output logic              done,
  output logic              fail
);

  localparam int LAST_ELEMENT = 5;

  logic              running;
  logic              finished;
  logic [2:0]        element;
  logic [ADDR_W-1:0] count;
  logic              phase;
  logic              check_valid;
  logic              check_value;
  logic [1:0]        drain;

  // operation of the current element and phase
  logic two_ops;
  logic descending;
  logic next_is_read;
  logic next_value;
  logic last_op_of_address;
  logic last_address;

  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_is_read = (element != 3'd0) & ~phase;
  assign next_value = next_is_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign last_op_of_address = ~two_ops | phase;
  assign last_address = &count;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b0;
      element <= 3'd0;
      count <= '0;
      phase <= 1'b0;
    end else if (running) begin
      if (!last_op_of_address) begin
        phase <= 1'b1;
      end else begin
        phase <= 1'b0;
        count <= count + 1'b1;
        if (last_address) begin
          element <= element + 3'd1;
          if (element == 3'(LAST_ELEMENT)) begin
            running <= 1'b0;
            finished <= 1'b1;
          end
        end
      end
    end else if (start && !finished) begin
      running <= 1'b1;
    end
  end

  // operation registers that drive the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_address <= '0;
      op_value <= 1'b0;
    end else if (running) begin
      op_read <= next_is_read;
      op_write <= ~next_is_read;
      op_address <= descending ? ~count : count;
      op_value <= next_value;
    end else if (op_read || op_write) begin
      op_read <= 1'b0;
      op_write <= 1'b0;
    end
  end

  // read check, one cycle behind the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_value <= 1'b0;
    end else if (op_read || check_valid) begin
      check_valid <= op_read;
      check_value <= op_value;
    end
  end

  // The flag takes the mismatch itself rather than being set under an if on it,
  // so an unknown read word leaves fail unknown in four-state simulation instead
  // of passing quietly.
  logic mismatch;

  assign mismatch = |(read_data ^ {DATA_W{check_value}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (check_valid) begin
      fail <= fail | mismatch;
    end
  end

  // done once the last read has been checked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 2'd0;
      done <= 1'b0;
    end else if (finished && !done) begin
      drain <= drain + 2'd1;
      if (drain == 2'd2) begin
        done <= 1'b1;
      end
    end
  end

endmodule

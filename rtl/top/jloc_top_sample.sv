// Sample unit. Finished walks from each walker wait in that walker's FIFO. Round robin, a sample request leaves
// for the fabric when the channel has a credit, and an error completion leaves for the write register of its reorder
// bank when no sample response needs that bank, because the fabric's responses can't be held back. A response is
// checked against the quiet window and the epoch, then its position is (sample + steps) mod text_length, with
// one conditional subtract since the sample is below the text length and steps is at most 31. The sample
// channel's credit count runs on the free clock and the rest behind the reorder and sample region's gate.
module jloc_top_sample
  import jloc_pkg::*;
(
  input  logic                              clk,
  input  logic                              free_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              open,
  input  logic                              epoch,
  input  logic                              quiet,
  input  logic                              credit_wait_done,
  input  logic [ROW_W-1:0]                  text_length,
  input  logic [SAMPLE_ADDR_W-1:0]          sample_base,
  input  logic [WALKERS-1:0]                smp_valid,
  input  logic [WALKERS-1:0][ROW_W-1:0]     smp_index,
  input  logic [WALKERS-1:0][STEPS_W-1:0]   smp_steps,
  input  logic [WALKERS-1:0][QTAG_W-1:0]    smp_qtag,
  input  logic [WALKERS-1:0][SEQ_W-1:0]     smp_seq,
  input  logic [WALKERS-1:0]                smp_err,
  output logic [WALKERS-1:0]                smp_credit,
  input  logic                              req_credit,
  output logic                              req_valid,
  output logic [SAMPLE_ADDR_W-1:0]          req_addr,
  output logic [SAMPLE_TAG_W-1:0]           req_tag,
  input  logic                              rsp_valid,
  input  logic [SAMPLE_TAG_W-1:0]           rsp_tag,
  input  logic [ROW_W-1:0]                  rsp_data,
  output logic [1:0]                        rob_write_enable,
  output logic [1:0][6:0]                   rob_write_address,
  output logic [1:0][63:0]                  rob_write_data,
  output logic                              dropped,
  output logic                              busy
);

  // FIFO entry fields
  localparam int INDEX_LSB = 0;
  localparam int STEPS_LSB = INDEX_LSB + ROW_W;
  localparam int QTAG_LSB = STEPS_LSB + STEPS_W;
  localparam int SEQ_LSB = QTAG_LSB + QTAG_W;
  localparam int ERR_BIT = SEQ_LSB + SEQ_W;
  localparam int FIFO_ENTRY_W = ERR_BIT + 1;
  localparam int CREDIT_W = 7;

  logic [WALKERS-1:0][FIFO_ENTRY_W-1:0] head;
  logic [WALKERS-1:0] head_valid;
  logic [WALKERS-1:0] issue_request;
  logic [WALKERS-1:0] error_request;
  logic [WALKERS-1:0] error_eligible;
  logic [WALKERS-1:0] issue_grant;
  logic [WALKERS-1:0] error_grant;
  logic [WALKERS-1:0] pop;
  logic [WALKERS-1:0] fifo_busy;
  logic issue_go;
  logic error_go;
  logic [CREDIT_W-1:0] sample_credits;
  logic [FIFO_ENTRY_W-1:0] issue_entry;
  logic [FIFO_ENTRY_W-1:0] error_entry;
  logic [SAMPLE_ADDR_W-1:0] issue_index;

  logic response_ok;
  logic sum_valid;
  logic [ROW_W:0] sum;
  logic [QTAG_W-1:0] sum_qtag;
  logic [SEQ_W-1:0] sum_seq;
  logic [ROW_W:0] wrapped;
  logic [ROW_W-1:0] position;

  // per-walker FIFOs
  for (genvar k = 0; k < WALKERS; k++) begin : gen_fifo
    jloc_top_sample_fifo #(
      .WIDTH(FIFO_ENTRY_W)
    ) u_fifo (
      .clk(clk),
      .free_clk(free_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .credit_wait_done(credit_wait_done),
      .push(smp_valid[k]),
      .push_entry({smp_err[k], smp_seq[k], smp_qtag[k], smp_steps[k], smp_index[k]}),
      .pop(pop[k]),
      .head_valid(head_valid[k]),
      .head(head[k]),
      .credit(smp_credit[k]),
      .busy(fifo_busy[k])
    );

    assign issue_request[k] = head_valid[k] && !head[k][ERR_BIT];
    assign error_request[k] = head_valid[k] && head[k][ERR_BIT];
    assign error_eligible[k] = error_request[k] && (!sum_valid || (head[k][SEQ_LSB] != sum_seq[0]));
    assign pop[k] = (issue_go && issue_grant[k]) || (error_go && error_grant[k]);
  end

  // sample requests
  jloc_top_arbiter #(
    .WAYS(WALKERS)
  ) u_issue_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(issue_request),
    .advance(issue_go),
    .grant(issue_grant)
  );

  // The credit count runs on the free clock, so an issue counts only in a cycle whose region edge comes.
  assign issue_go = (|issue_request) && !quiet && (sample_credits != '0) && open;

  always_comb begin
    issue_entry = '0;
    for (int k = 0; k < WALKERS; k++) begin
      issue_entry = issue_entry | (head[k] & {FIFO_ENTRY_W{issue_grant[k]}});
    end
  end

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      sample_credits <= '0;
    end else begin
      sample_credits <= sample_credits + CREDIT_W'(req_credit) - CREDIT_W'(issue_go);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_go) begin
      issue_index <= issue_entry[INDEX_LSB +: SAMPLE_ADDR_W];
      req_tag[STAG_EPOCH] <= epoch;
      req_tag[STAG_SEQ_LSB +: SEQ_W] <= issue_entry[SEQ_LSB +: SEQ_W];
      req_tag[STAG_STEPS_LSB +: STEPS_W] <= issue_entry[STEPS_LSB +: STEPS_W];
      req_tag[STAG_QTAG_LSB +: QTAG_W] <= issue_entry[QTAG_LSB +: QTAG_W];
    end
  end

  // the address add sits between this register and the pin register
  assign req_addr = sample_base + issue_index;

  // error completions
  jloc_top_arbiter #(
    .WAYS(WALKERS)
  ) u_error_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(error_eligible),
    .advance(error_go),
    .grant(error_grant)
  );

  assign error_go = |error_eligible;

  always_comb begin
    error_entry = '0;
    for (int k = 0; k < WALKERS; k++) begin
      error_entry = error_entry | (head[k] & {FIFO_ENTRY_W{error_grant[k]}});
    end
  end

  // response check and add
  assign response_ok = rsp_valid && !quiet && (rsp_tag[STAG_EPOCH] == epoch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      dropped <= 1'b0;
    end else begin
      sum_valid <= response_ok;
      dropped <= rsp_valid && !response_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (response_ok) begin
      sum <= (ROW_W + 1)'(rsp_data) + (ROW_W + 1)'(rsp_tag[STAG_STEPS_LSB +: STEPS_W]);
      sum_qtag <= rsp_tag[STAG_QTAG_LSB +: QTAG_W];
      sum_seq <= rsp_tag[STAG_SEQ_LSB +: SEQ_W];
    end
  end

  // modulo and reorder write register
  assign wrapped = sum - {1'b0, text_length};
  assign position = wrapped[ROW_W] ? sum[ROW_W-1:0] : wrapped[ROW_W-1:0];

  // Each bank has its own write register. A response takes its bank, and an error completion may use the other.
  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic response_write;
    logic error_write;

    assign response_write = sum_valid && (sum_seq[0] == b[0]);
    assign error_write = error_go && (error_entry[SEQ_LSB] == b[0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rob_write_enable[b] <= 1'b0;
      end else begin
        rob_write_enable[b] <= response_write || error_write;
      end
    end

    always_ff @(posedge clk) begin
      if (response_write) begin
        rob_write_address[b] <= sum_seq[SEQ_W-1:1];
        rob_write_data[b] <= {1'b0, 12'b0, sum_qtag, position};
      end else if (error_write) begin
        rob_write_address[b] <= error_entry[SEQ_LSB + 1 +: SEQ_W - 1];
        rob_write_data[b] <= {1'b1, 12'b0, error_entry[QTAG_LSB +: QTAG_W], (ROW_W)'(0)};
      end
    end
  end

  // work left for the next clock
  assign busy = (|fifo_busy) || req_valid || sum_valid || dropped || (|rob_write_enable);

endmodule

// Memory request output with its credit counter. The counter and the valid bits
// run on the free clock, and the pick and output fields behind the root gate,
// which is open while the miss entry that they carry is live.
module jloc_walker_request
  import jloc_pkg::*;
(
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic                   quiet,
  input  logic                   epoch,
  input  logic [LINE_ADDR_W-1:0] index_base,
  input  logic                   issue_valid,
  input  logic [ENTRY_W-1:0]     issue_entry,
  input  logic [BUCKET_W-1:0]    issue_bucket,
  output logic                   issue_ready,
  input  logic                   mem_req_credit,
  output logic                   mem_req_valid,
  output logic [LINE_ADDR_W-1:0] mem_req_addr,
  output logic [MEM_TAG_W-1:0]   mem_req_tag
);

  logic                   credit_q;
  logic [5:0]             credits_q;
  logic                   issue;
  logic                   pick_valid_q;
  logic [ENTRY_W-1:0]     pick_entry_q;
  logic [BUCKET_W-1:0]    pick_bucket_q;
  logic                   valid_q;
  logic [LINE_ADDR_W-1:0] addr_q;
  logic [MEM_TAG_W-1:0]   tag_q;

  // The miss unit only acts on an issue in a cycle whose gated edge comes, so
  // the counter and the output register take it only then.
  assign issue_ready = (credits_q != 6'd0) & ~quiet;
  assign issue = issue_valid & issue_ready & running;

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits_q <= 6'd0;
    end else begin
      credit_q <= mem_req_credit;
      credits_q <= credits_q + {5'd0, credit_q} - {5'd0, issue};
    end
  end

  // pick register
  // The entry pick and the base add take a cycle each to keep the miss
  // unit's priority encoder and the 30-bit adder on separate paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      pick_entry_q <= issue_entry;
      pick_bucket_q <= issue_bucket;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pick_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      addr_q <= '0;
      tag_q <= '0;
    end else if (pick_valid_q) begin
      addr_q <= index_base + LINE_ADDR_W'(pick_bucket_q);
      tag_q <= {epoch, pick_entry_q};
    end
  end

  assign mem_req_valid = valid_q;
  assign mem_req_addr = addr_q;
  assign mem_req_tag = tag_q;

endmodule

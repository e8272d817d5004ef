// Fill path: two response registers at the edge. The first register probes the
// miss unit and decides whether the fill is taken, and the second one writes the
// cache. A response is dropped when its entry is not pending, its epoch is an old
// one or it lands in the quiet window. Valid and tag bits run on the free clock,
// so every response is seen and counted, and the data bits behind the root gate,
// which is open whenever an entry is pending, the only case in which they are used.
module jloc_walker_fill
  import jloc_pkg::*;
(
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst_n,
  input  logic                   rsp_valid,
  input  logic [MEM_TAG_W-1:0]   rsp_tag,
  input  logic [BUCKET_BITS-1:0] rsp_data,
  input  logic                   epoch,
  input  logic                   quiet,
  output logic [ENTRY_W-1:0]     probe_entry,
  input  logic                   probe_pending,
  input  logic [BUCKET_W-1:0]    probe_bucket,
  output logic                   held,
  output logic                   fill_valid,
  output logic                   fill_accept,
  output logic [ENTRY_W-1:0]     fill_entry,
  output logic [LINE_W-1:0]      fill_line,
  output logic [TAG_W-1:0]       fill_tag,
  output logic [BUCKET_BITS-1:0] fill_data
);

  logic                   first_valid_q;
  logic [MEM_TAG_W-1:0]   first_tag_q;
  logic [BUCKET_BITS-1:0] first_data_q;
  logic                   first_accept;

  logic                   second_valid_q;
  logic                   second_accept_q;
  logic [ENTRY_W-1:0]     second_entry_q;
  logic [BUCKET_W-1:0]    second_bucket_q;
  logic [BUCKET_BITS-1:0] second_data_q;

  // first register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
    end else begin
      first_valid_q <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      first_tag_q <= rsp_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rsp_valid) begin
      first_data_q <= rsp_data;
    end
  end

  // acceptance
  // A repeated response for the entry in the second register is refused too,
  // because that entry stops being pending only when the second register acts.
  assign probe_entry = first_tag_q[ENTRY_W-1:0];
  assign first_accept = first_valid_q & probe_pending & (first_tag_q[MEM_TAG_W-1] == epoch) & ~quiet & ~(second_valid_q & second_accept_q & (second_entry_q == probe_entry));

  // second register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid_q <= 1'b0;
      second_accept_q <= 1'b0;
    end else begin
      second_valid_q <= first_valid_q;
      second_accept_q <= first_accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (first_valid_q) begin
      second_entry_q <= probe_entry;
      second_bucket_q <= probe_bucket;
      second_data_q <= first_data_q;
    end
  end

  assign held = first_valid_q;
  assign fill_valid = second_valid_q;
  assign fill_accept = second_accept_q;
  assign fill_entry = second_entry_q;
  assign fill_line = second_bucket_q[LINE_W-1:0];
  assign fill_tag = second_bucket_q[BUCKET_W-1:LINE_W];
  assign fill_data = second_data_q;

endmodule

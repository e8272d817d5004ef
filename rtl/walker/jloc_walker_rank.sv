// Rank unit: one LF step or the sample index of a marked row.
// W2 picks the symbol at the row's offset and masks the offsets below it,
// keeping the symbol matches for an LF step or the marker bits for a marked
// row, and picks the matching base (count of the symbol or marker rank).
// W3 counts the mask and removes the `$` row when it sits below the offset in
// the same bucket and the symbol is A. W4 adds the count to the base.
module jloc_walker_rank
  import jloc_pkg::*;
(
  input  logic                clk,
  input  logic                w2_valid,
  input  logic [ROW_W-1:0]    w2_row,
  input  logic [127:0]        symbols,
  input  logic [63:0]         markers,
  input  logic [ROW_W-1:0]    marker_rank,
  input  logic [ROW_W-1:0]    count_a,
  input  logic [ROW_W-1:0]    count_c,
  input  logic [ROW_W-1:0]    count_g,
  input  logic [ROW_W-1:0]    count_t,
  input  logic [ROW_W-1:0]    dollar_row,
  input  logic                w3_valid,
  output logic                w4_marked,
  output logic [ROW_W-1:0]    w4_sum
);

  logic [OFFSET_W-1:0] offset;
  logic [63:0]         below;
  logic [1:0]          symbol;
  logic                marked;
  logic [63:0]         match;
  logic [ROW_W-1:0]    count_select;
  logic                dollar_below;

  logic [63:0]         w3_mask_q;
  logic [ROW_W-1:0]    w3_base_q;
  logic                w3_fix_q;
  logic                w3_marked_q;
  logic [6:0]          w3_count;

  logic [ROW_W-1:0]    w4_base_q;
  logic [6:0]          w4_addend_q;
  logic                w4_marked_q;

  // W2: symbol and masks
  assign offset = w2_row[OFFSET_W-1:0];
  assign symbol = symbols[2*offset +: 2];
  assign marked = markers[offset];

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      below[j] = OFFSET_W'(j) < offset;
      match[j] = symbols[2*j +: 2] == symbol;
    end
  end

  always_comb begin
    case (symbol)
      2'd0: count_select = count_a;
      2'd1: count_select = count_c;
      2'd2: count_select = count_g;
      default: count_select = count_t;
    endcase
  end

  assign dollar_below = (dollar_row[ROW_W-1:OFFSET_W] == w2_row[ROW_W-1:OFFSET_W]) & (dollar_row[OFFSET_W-1:0] < offset);

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      w3_mask_q <= (marked ? markers : match) & below;
      w3_base_q <= marked ? marker_rank : count_select;
      w3_fix_q <= ~marked & dollar_below & (symbol == 2'd0);
      w3_marked_q <= marked;
    end
  end

  // W3: popcount
  jloc_walker_popcount u_popcount (
    .bits  (w3_mask_q),
    .count (w3_count)
  );

  always_ff @(posedge clk) begin
    if (w3_valid) begin
      w4_base_q <= w3_base_q;
      w4_addend_q <= w3_count - {6'd0, w3_fix_q};
      w4_marked_q <= w3_marked_q;
    end
  end

  // W4: add
  assign w4_sum = w4_base_q + {{(ROW_W-7){1'b0}}, w4_addend_q};
  assign w4_marked = w4_marked_q;

endmodule

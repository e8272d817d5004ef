// Index contents and frames shared by the four-state benches
package four_state_pkg;

  // Every bucket holds only A and marks every row but offset 5, so a walk
  // from offset 5 of bucket 0 takes one step to row 4, a walk from offset 5 of
  // any other bucket maps onto itself until it errs, and a marked row
  // ends at once with sample index line * 63 + offset (offsets below 5) or
  // line * 63 + offset - 1 (above).
  localparam int UNMARKED_OFFSET = 5;

  function automatic logic [511:0] bucket(input logic [29:0] line);
    logic [511:0] data;
    data = '0;
    data[191:128] = ~(64'd1 << UNMARKED_OFFSET);
    data[231:192] = 40'(line) * 40'd63;
    data[295:256] = 40'(line) * 40'd64;
    return data;
  endfunction

  function automatic logic [34:0] sample_index(input logic [34:0] row);
    logic [5:0] offset;
    offset = row[5:0];
    return 35'(row[34:6]) * 35'd63 + 35'(offset) - 35'(offset > UNMARKED_OFFSET);
  endfunction

  // ring frames
  function automatic logic [47:0] ring_write(input logic [2:0] node, input logic [7:0] address, input logic [31:0] data);
    return {2'd1, 2'd0, 1'b0, node, address, data};
  endfunction

endpackage

// Interval queue control around the 64-entry SRAM. Writes come straight from the link's pin register. Reads run
// ahead into a four-entry prefetch buffer, so the dispatcher can take one interval per cycle despite the SRAM's
// read latency, and intervals with a zero count are consumed there without reaching the dispatcher. A queue
// entry's credit goes back to the sender when the entry is read, and only while the engine runs. The credit
// count and the drain mark run on the free clock, the rest behind the queue and dispatcher's region gate, which
// busy keeps open while anything is queued or in flight here.
module jloc_top_intervals
  import jloc_pkg::*;
(
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   rst_n,
  input  logic                   running,
  input  logic                   draining,
  input  logic                   drain_start,
  input  logic                   credit_wait_done,
  input  logic                   write_valid,
  output logic [5:0]             write_address,
  output logic                   read_enable,
  output logic [5:0]             read_address,
  input  logic [62:0]            read_data,
  output logic                   credit,
  output logic                   head_valid,
  output logic [ROW_W-1:0]       head_row,
  output logic [COUNT_W-1:0]     head_count,
  output logic [QTAG_W-1:0]      head_qtag,
  input  logic                   head_pop,
  output logic                   empty,
  output logic                   busy
);

  localparam int INTERVAL_W = ROW_W + COUNT_W + QTAG_W;
  localparam int PREFETCH = 4;

  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic [6:0] drain_mark;
  logic [6:0] credits_owed;
  logic [2:0] reserved;
  logic read_go;
  logic give_credit;
  logic data_valid;
  logic [COUNT_W-1:0] read_count;
  logic push;
  logic drop;

  logic [PREFETCH-1:0][INTERVAL_W-1:0] prefetch;
  logic [2:0] prefetch_write;
  logic [2:0] prefetch_read;
  logic [INTERVAL_W-1:0] head;

  // write side
  assign write_address = write_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // drain mark
  always_ff @(posedge free_clk) begin
    if (drain_start) begin
      drain_mark <= write_pointer;
    end
  end

  // read ahead while the prefetch buffer has room
  assign read_go = (write_pointer != read_pointer) &&
                   (running || (draining && (read_pointer != drain_mark))) &&
                   (reserved != 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 7'(read_go);
      read_enable <= read_go;
      data_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      read_address <= read_pointer[5:0];
    end
  end

  // zero counts stop here
  assign read_count = read_data[IVL_COUNT_LSB +: COUNT_W];
  assign push = data_valid && (read_count != '0);
  assign drop = data_valid && (read_count == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(read_go) - 3'(head_pop) - 3'(drop);
    end
  end

  // prefetch buffer
  always_ff @(posedge clk) begin
    if (push) begin
      prefetch[prefetch_write[1:0]] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
    end else begin
      prefetch_write <= prefetch_write + 3'(push);
      prefetch_read <= prefetch_read + 3'(head_pop);
    end
  end

  assign head = prefetch[prefetch_read[1:0]];
  assign head_valid = (prefetch_write != prefetch_read);
  assign head_row = head[IVL_ROW_LSB +: ROW_W];
  assign head_count = head[IVL_COUNT_LSB +: COUNT_W];
  assign head_qtag = head[IVL_QTAG_LSB +: QTAG_W];

  // credits back to the sender
  assign give_credit = (credits_owed != '0) && running && credit_wait_done;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      credits_owed <= 7'(QUEUE_ENTRIES);
    end else begin
      credits_owed <= credits_owed + 7'(read_go) - 7'(give_credit);
    end
  end

  assign credit = give_credit;

  // nothing left before the drain mark
  assign empty = (read_pointer == drain_mark) && (reserved == '0);

  // work left for the next clock
  assign busy = (write_pointer != read_pointer) || read_enable || data_valid || (reserved != '0);

endmodule

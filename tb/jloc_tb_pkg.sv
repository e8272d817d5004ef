// Testbench cases, reference walk, scoreboard and shared bench state
`timescale 1ns/1ps

package jloc_tb_pkg;

  // case slots
  localparam int CASE_MAIN = 0;
  localparam int CASE_DR1 = 1;
  localparam int CASE_CHAIN = 2;
  localparam int CASE_TWOIDX = 3;
  localparam int CASE_SHORT = 4;
  localparam int CASES = 5;

  localparam int MAX_BUCKETS = 512;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_INTERVALS = 512;
  localparam int MAX_POSITIONS = 8192;

  // protocol figures from the specification
  localparam int QUIET_CYCLES = 1024;
  localparam int CREDIT_WAIT = 16;
  localparam int IVL_CREDITS = 64;
  localparam int WALK_REQ_CREDITS = 32;
  localparam int SAMPLE_REQ_CREDITS = 64;
  localparam int POS_CREDITS = 64;
  localparam int MAX_RESPONSE_CYCLES = 1000;
  localparam int MAX_STEPS = 31;

  // ring
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_BROADCAST = 2'd2;
  localparam logic [1:0] OP_REPLY = 2'd3;

  typedef struct packed {
    logic err;
    logic [4:0] steps;
    logic [34:0] index;
    logic [34:0] position;
  } walk_t;

  // case contents
  string case_name [CASES] = '{"main", "dr1", "chain", "twoidx", "short"};
  bit case_loaded [CASES] = '{default: '0};
  logic [34:0] text_length [CASES] = '{default: '0};
  logic [34:0] dollar_row [CASES] = '{default: '0};
  int bucket_count [CASES] = '{default: '0};
  int sample_count [CASES] = '{default: '0};
  int interval_count [CASES] = '{default: '0};
  int position_count [CASES] = '{default: '0};
  logic [511:0] index_mem [CASES][MAX_BUCKETS] = '{default: '{default: '0}};
  logic [63:0] sample_mem [CASES][MAX_SAMPLES] = '{default: '{default: '0}};
  logic [63:0] interval_mem [CASES][MAX_INTERVALS] = '{default: '{default: '0}};
  logic [63:0] expect_mem [CASES][MAX_POSITIONS] = '{default: '{default: '0}};

  // loop limit kept in a variable, so that the walk loop is not unrolled at every call
  int walk_limit = MAX_STEPS;

  // bench time and failures
  longint unsigned cycle = '0;
  int failures = '0;
  string phase = "start";

  // reset state seen by the models
  bit expected_epoch = '0;
  longint unsigned quiet_until = '0;
  longint unsigned core_release_cycle = '0;

  // memory regions, one per case: index lines and sample words placed for the fabric model
  localparam int REGIONS = CASES;
  bit region_valid [REGIONS] = '{default: '0};
  int region_case [REGIONS] = '{default: '0};
  logic [29:0] region_line_base [REGIONS] = '{default: '0};
  logic [32:0] region_sample_base [REGIONS] = '{default: '0};
  logic [39:0] region_rank_offset [REGIONS] = '{default: '0};

  // scoreboard, in output order
  logic [63:0] expected_position [$];
  logic [34:0] expected_row [$];
  int expected_case [$];

  // work accepted since the last core reset
  longint unsigned sent_intervals = '0;
  longint unsigned sent_rows = '0;
  longint unsigned sent_steps = '0;
  longint unsigned sent_errors = '0;

  function automatic void fail(string message);
    failures++;
    $display("ERROR cycle %0d [%s] %s", cycle, phase, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d [%s] %s", cycle, phase, message);
  endfunction

  // reference walk
  function automatic walk_t walk(int c, logic [34:0] row);
    walk_t result;
    logic [34:0] current;
    logic [511:0] bucket;
    logic [63:0] markers;
    logic [39:0] rank;
    logic [39:0] count;
    logic [1:0] symbol;
    logic [34:0] dollar;
    int offset;
    int index;
    int steps;
    logic [35:0] sum;
    current = row;
    dollar = dollar_row[c];
    result = '0;
    steps = 0;
    while (steps <= walk_limit) begin
      if (current[34:6] >= bucket_count[c]) begin
        fail($sformatf("reference walk of %s row 0x%0h left the index at row 0x%0h", case_name[c], row, current));
        return result;
      end
      bucket = index_mem[c][current[34:6]];
      offset = current[5:0];
      markers = bucket[191:128];
      rank = bucket[231:192];
      if (markers[offset]) begin
        index = rank;
        for (int j = 0; j < offset; j++) index += markers[j];
        if (index >= sample_count[c]) fail($sformatf("reference walk of %s row 0x%0h needs sample %0d", case_name[c], row, index));
        result.index = index;
        result.steps = steps;
        sum = sample_mem[c][index][34:0] + steps;
        if (sum >= text_length[c]) sum -= text_length[c];
        result.position = sum[34:0];
        return result;
      end
      if (steps == MAX_STEPS) begin
        result.err = 1'b1;
        result.steps = MAX_STEPS;
        return result;
      end
      symbol = bucket[2*offset +: 2];
      count = bucket[256 + 40*symbol +: 40];
      for (int j = 0; j < offset; j++) count += (bucket[2*j +: 2] == symbol);
      if (symbol == 2'd0 && dollar[34:6] == current[34:6] && dollar[5:0] < offset) count -= 1;
      current = count[34:0];
      steps++;
    end
    return result;
  endfunction

  function automatic logic [63:0] result_word(walk_t result, logic [15:0] qtag);
    if (result.err) return {1'b1, 12'b0, qtag, 35'b0};
    return {1'b0, 12'b0, qtag, result.position};
  endfunction

  function automatic logic [63:0] interval_word(logic [34:0] row, logic [11:0] count, logic [15:0] qtag);
    return {1'b0, qtag, count, row};
  endfunction

  // case files
  function automatic void load_case(int c);
    string folder;
    logic [63:0] params [6];
    logic [511:0] index_file [MAX_BUCKETS];
    logic [63:0] sample_file [MAX_SAMPLES];
    logic [63:0] interval_file [MAX_INTERVALS];
    logic [63:0] expect_file [MAX_POSITIONS];
    int position;
    int mismatches;
    if (case_loaded[c]) return;
    folder = {"tests/cases/", case_name[c], "/"};
    for (int i = 0; i < 6; i++) params[i] = '1;
    $readmemh({folder, "params.hex"}, params);
    if (params[5] === '1 || $isunknown(params[5])) begin
      fail({"cannot read ", folder, "params.hex"});
      return;
    end
    text_length[c] = params[0][34:0];
    dollar_row[c] = params[1][34:0];
    bucket_count[c] = int'(params[2]);
    sample_count[c] = int'(params[3]);
    interval_count[c] = int'(params[4]);
    position_count[c] = int'(params[5]);
    if (bucket_count[c] > MAX_BUCKETS || sample_count[c] > MAX_SAMPLES || interval_count[c] > MAX_INTERVALS
        || position_count[c] > MAX_POSITIONS || bucket_count[c] < 1) begin
      fail($sformatf("case %s is larger than the bench holds", case_name[c]));
      return;
    end
    for (int i = 0; i < MAX_BUCKETS; i++) index_file[i] = 'x;
    for (int i = 0; i < MAX_SAMPLES; i++) sample_file[i] = 'x;
    for (int i = 0; i < MAX_INTERVALS; i++) interval_file[i] = 'x;
    for (int i = 0; i < MAX_POSITIONS; i++) expect_file[i] = 'x;
    $readmemh({folder, "index.hex"}, index_file);
    $readmemh({folder, "samples.hex"}, sample_file);
    $readmemh({folder, "intervals.hex"}, interval_file);
    $readmemh({folder, "expect.hex"}, expect_file);
    for (int i = 0; i < MAX_BUCKETS; i++) index_mem[c][i] = index_file[i];
    for (int i = 0; i < MAX_SAMPLES; i++) sample_mem[c][i] = sample_file[i];
    for (int i = 0; i < MAX_INTERVALS; i++) interval_mem[c][i] = interval_file[i];
    for (int i = 0; i < MAX_POSITIONS; i++) expect_mem[c][i] = expect_file[i];
    if ($isunknown(index_file[bucket_count[c] - 1]) || $isunknown(sample_file[sample_count[c] - 1])
        || $isunknown(interval_file[interval_count[c] - 1]) || $isunknown(expect_file[position_count[c] - 1])) begin
      fail({"case files in ", folder, " are shorter than params.hex says"});
      return;
    end
    case_loaded[c] = 1'b1;

    // the bench walk must give the case's own expected positions
    position = 0;
    mismatches = 0;
    for (int i = 0; i < interval_count[c]; i++) begin
      logic [63:0] ivl;
      ivl = interval_mem[c][i];
      for (int r = 0; r < ivl[46:35]; r++) begin
        logic [63:0] word;
        word = result_word(walk(c, ivl[34:0] + 35'(r)), ivl[62:47]);
        if (position >= position_count[c] || word !== expect_mem[c][position]) mismatches++;
        position++;
      end
    end
    if (position != position_count[c] || mismatches != 0)
      fail($sformatf("case %s: bench walk disagrees with expect.hex (%0d rows, %0d mismatches)",
                     case_name[c], position, mismatches));
    note($sformatf("case %s loaded: %0d rows, %0d buckets, %0d intervals, %0d positions", case_name[c],
                   text_length[c] + 1, bucket_count[c], interval_count[c], position_count[c]));
  endfunction

  // fabric lookups
  function automatic bit index_line(logic [29:0] address, output logic [511:0] data, output int region);
    for (int i = 0; i < REGIONS; i++) begin
      logic [29:0] bucket;
      bucket = address - region_line_base[i];
      if (region_valid[i] && bucket < bucket_count[region_case[i]]) begin
        data = index_mem[region_case[i]][bucket];
        data[231:192] = data[231:192] + region_rank_offset[i];
        region = i;
        return 1'b1;
      end
    end
    data = '0;
    region = -1;
    return 1'b0;
  endfunction

  function automatic bit sample_word(logic [32:0] address, output logic [63:0] data, output int region);
    for (int i = 0; i < REGIONS; i++) begin
      logic [32:0] index;
      index = address - region_sample_base[i];
      if (region_valid[i] && index < sample_count[region_case[i]]) begin
        data = sample_mem[region_case[i]][index];
        region = i;
        return 1'b1;
      end
    end
    data = '0;
    region = -1;
    return 1'b0;
  endfunction

  // scoreboard
  function automatic void expect_interval(int c, logic [63:0] ivl);
    sent_intervals++;
    for (int r = 0; r < ivl[46:35]; r++) begin
      logic [34:0] row;
      walk_t result;
      row = ivl[34:0] + 35'(r);
      result = walk(c, row);
      expected_position.push_back(result_word(result, ivl[62:47]));
      expected_row.push_back(row);
      expected_case.push_back(c);
      sent_rows++;
      sent_steps += result.steps;
      sent_errors += result.err;
    end
  endfunction

  function automatic void clear_expected();
    expected_position.delete();
    expected_row.delete();
    expected_case.delete();
    sent_intervals = 0;
    sent_rows = 0;
    sent_steps = 0;
    sent_errors = 0;
  endfunction

endpackage

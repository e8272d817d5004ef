// Top ports as bench signals, every input known from time 0, and the top itself
logic core_clk = 1'b0;
logic ring_clk = 1'b0;
logic core_rst_n = 1'b0;
logic ring_rst_n = 1'b0;
logic ring_in_valid = 1'b0;
logic [47:0] ring_in_data = '0;
logic ring_out_valid;
logic [47:0] ring_out_data;
logic scan_en = 1'b0;
logic test_mode = 1'b0;
localparam int SCAN_WIDTH = jloc_pkg::TOP_SCAN_CHAINS + jloc_pkg::WALKERS * jloc_pkg::SCAN_CHAINS;
logic [SCAN_WIDTH-1:0] scan_in = '0;
logic [SCAN_WIDTH-1:0] scan_out;
logic mbist_en = 1'b0;
logic mbist_done;
logic mbist_fail;
logic ivl_valid = 1'b0;
logic [63:0] ivl_data = '0;
logic ivl_credit;
logic [3:0] line_req_valid;
logic [29:0] line_req_addr [4];
logic [5:0] line_req_tag [4];
logic [3:0] line_req_credit = '0;
logic [3:0] line_rsp_valid = '0;
logic [5:0] line_rsp_tag [4] = '{default: '0};
logic [511:0] line_rsp_data [4] = '{default: '0};
logic mem_s_req_valid;
logic [32:0] mem_s_req_addr;
logic [29:0] mem_s_req_tag;
logic mem_s_req_credit = 1'b0;
logic mem_s_rsp_valid = 1'b0;
logic [29:0] mem_s_rsp_tag = '0;
logic [63:0] mem_s_rsp_data = '0;
logic pos_valid;
logic [63:0] pos_data;
logic pos_credit = 1'b0;

jloc_top dut (
  .core_clk          (core_clk),
  .ring_clk          (ring_clk),
  .core_rst_n        (core_rst_n),
  .ring_rst_n        (ring_rst_n),
  .ring_in_valid     (ring_in_valid),
  .ring_in_data      (ring_in_data),
  .ring_out_valid    (ring_out_valid),
  .ring_out_data     (ring_out_data),
  .scan_en           (scan_en),
  .test_mode         (test_mode),
  .scan_in           (scan_in),
  .scan_out          (scan_out),
  .mbist_en          (mbist_en),
  .mbist_done        (mbist_done),
  .mbist_fail        (mbist_fail),
  .ivl_valid         (ivl_valid),
  .ivl_data          (ivl_data),
  .ivl_credit        (ivl_credit),
  .mem_w0_req_valid  (line_req_valid[0]),
  .mem_w0_req_addr   (line_req_addr[0]),
  .mem_w0_req_tag    (line_req_tag[0]),
  .mem_w0_req_credit (line_req_credit[0]),
  .mem_w0_rsp_valid  (line_rsp_valid[0]),
  .mem_w0_rsp_tag    (line_rsp_tag[0]),
  .mem_w0_rsp_data   (line_rsp_data[0]),
  .mem_w1_req_valid  (line_req_valid[1]),
  .mem_w1_req_addr   (line_req_addr[1]),
  .mem_w1_req_tag    (line_req_tag[1]),
  .mem_w1_req_credit (line_req_credit[1]),
  .mem_w1_rsp_valid  (line_rsp_valid[1]),
  .mem_w1_rsp_tag    (line_rsp_tag[1]),
  .mem_w1_rsp_data   (line_rsp_data[1]),
  .mem_w2_req_valid  (line_req_valid[2]),
  .mem_w2_req_addr   (line_req_addr[2]),
  .mem_w2_req_tag    (line_req_tag[2]),
  .mem_w2_req_credit (line_req_credit[2]),
  .mem_w2_rsp_valid  (line_rsp_valid[2]),
  .mem_w2_rsp_tag    (line_rsp_tag[2]),
  .mem_w2_rsp_data   (line_rsp_data[2]),
  .mem_w3_req_valid  (line_req_valid[3]),
  .mem_w3_req_addr   (line_req_addr[3]),
  .mem_w3_req_tag    (line_req_tag[3]),
  .mem_w3_req_credit (line_req_credit[3]),
  .mem_w3_rsp_valid  (line_rsp_valid[3]),
  .mem_w3_rsp_tag    (line_rsp_tag[3]),
  .mem_w3_rsp_data   (line_rsp_data[3]),
  .mem_s_req_valid   (mem_s_req_valid),
  .mem_s_req_addr    (mem_s_req_addr),
  .mem_s_req_tag     (mem_s_req_tag),
  .mem_s_req_credit  (mem_s_req_credit),
  .mem_s_rsp_valid   (mem_s_rsp_valid),
  .mem_s_rsp_tag     (mem_s_rsp_tag),
  .mem_s_rsp_data    (mem_s_rsp_data),
  .pos_valid         (pos_valid),
  .pos_data          (pos_data),
  .pos_credit        (pos_credit)
);

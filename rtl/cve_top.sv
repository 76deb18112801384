// Ledbury-CVE top level: stream inputs, staging, dispatch, results, register ring and four lanes.
module cve_top #(
  parameter logic [7:0] NODE_ID = 8'h20
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         src_tvalid,
  output logic         src_tready,
  input  logic [127:0] src_tdata,
  input  logic         src_tlast,
  input  logic [15:0]  src_tuser,

  input  logic         cmp_tvalid,
  output logic         cmp_tready,
  input  logic [63:0]  cmp_tdata,
  input  logic [7:0]   cmp_tkeep,
  input  logic         cmp_tlast,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       ring_reset_n;
  logic       mirror_rst_n;      // core reset in the ring domain
  logic [3:0] lane_rst_n;

  cve_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_rst_n)
  );

  cve_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (ring_reset_n)
  );

  // The counter mirrors clear with the core and keep their counts through a ring reset
  cve_reset_sync u_mirror_reset (
    .clk         (ring_clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (mirror_rst_n)
  );

  // One register per lane, placed next to it
  always_ff @(posedge clk) begin
    if (!core_rst_n)
      lane_rst_n <= '0;
    else
      lane_rst_n <= '1;
  end

  // CONFIGURATION
  logic [4:0] ring_control;
  logic       engine_enable;
  logic [3:0] lane_enable;

  cve_top_config_copy u_config_copy (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .ring_control  (ring_control),
    .engine_enable (engine_enable),
    .lane_enable   (lane_enable)
  );

  // SOURCE STREAM
  logic [3:0]   tail_next;
  logic         source_taken;
  logic         source_first;
  logic         source_end;
  logic [1:0]   source_framing;
  logic [127:0] source_data;
  logic [15:0]  source_tag;
  logic         page_accepted;

  cve_top_source_port u_source_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .src_tvalid      (src_tvalid),
    .src_tready      (src_tready),
    .src_tdata       (src_tdata),
    .src_tlast       (src_tlast),
    .src_tuser       (src_tuser),
    .tail_next       (tail_next),
    .beat_taken      (source_taken),
    .beat_first      (source_first),
    .beat_end        (source_end),
    .beat_framing    (source_framing),
    .beat_data       (source_data),
    .beat_tag        (source_tag),
    .page_accepted   (page_accepted)
  );

  // COMPRESSED STREAM
  logic [1:0]  compressed_lane;
  logic        compressed_taken;
  logic        compressed_end;
  logic [1:0]  compressed_framing;
  logic [3:0]  word_valid;
  logic [63:0] word_data;
  logic [8:0]  word_index;
  logic        word_end;
  logic [2:0]  word_bytes;

  cve_top_compressed_port u_compressed_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmp_tvalid      (cmp_tvalid),
    .cmp_tready      (cmp_tready),
    .cmp_tdata       (cmp_tdata),
    .cmp_tkeep       (cmp_tkeep),
    .cmp_tlast       (cmp_tlast),
    .tail_next       (tail_next),
    .page_lane       (compressed_lane),
    .word_taken      (compressed_taken),
    .word_end        (compressed_end),
    .word_framing    (compressed_framing),
    .bus_valid       (word_valid),
    .bus_data        (word_data),
    .bus_index       (word_index),
    .bus_end         (word_end),
    .bus_bytes       (word_bytes)
  );

  // ORDER QUEUE
  logic [3:0]       source_lane_valid;
  logic [3:0]       first_issued;
  logic [3:0]       source_started;
  logic [3:0]       lane_stop;
  logic [3:0]       abort_request;
  logic [3:0]       lane_abort;
  logic [3:0]       lane_result_valid;
  logic [3:0][7:0]  lane_result_code;
  logic [3:0][12:0] lane_result_offset;
  logic             head_valid;
  logic [63:0]      head_word;
  logic [1:0]       head_lane;
  logic             head_taken;

  cve_top_order_queue u_order_queue (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .engine_enable         (engine_enable),
    .lane_enable           (lane_enable),
    .source_taken          (source_taken),
    .source_first          (source_first),
    .source_end            (source_end),
    .source_framing        (source_framing),
    .source_tag            (source_tag),
    .source_lane_valid     (source_lane_valid),
    .compressed_taken      (compressed_taken),
    .compressed_end        (compressed_end),
    .compressed_framing    (compressed_framing),
    .tail_next             (tail_next),
    .compressed_lane       (compressed_lane),
    .first_issued          (first_issued),
    .source_started        (source_started),
    .lane_stop             (lane_stop),
    .lane_abort            (abort_request),
    .abort_at_lane         (lane_abort),
    .lane_result_valid     (lane_result_valid),
    .lane_result_code      (lane_result_code),
    .lane_result_offset    (lane_result_offset),
    .head_valid            (head_valid),
    .head_word             (head_word),
    .head_lane             (head_lane),
    .head_taken            (head_taken)
  );

  // SOURCE BUS
  logic [3:0]   lane_src_valid;
  logic         lane_src_first;
  logic [127:0] lane_src_data;

  cve_top_source_bus u_source_bus (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .beat_valid (source_lane_valid),
    .beat_first (source_first),
    .beat_data  (source_data),
    .lane_valid (lane_src_valid),
    .lane_first (lane_src_first),
    .lane_data  (lane_src_data)
  );

  // STAGING BUFFERS
  logic [3:0]        lane_cmp_valid;
  logic [3:0]        lane_cmp_first;
  logic [3:0]        lane_cmp_last;
  logic [3:0][3:0]   lane_cmp_count;
  logic [3:0][127:0] lane_cmp_data;
  logic [3:0]        lane_cmp_credit;

  cve_top_staging u_staging0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (word_valid[0]),
    .write_data      (word_data),
    .write_index     (word_index),
    .write_end       (word_end),
    .write_bytes     (word_bytes),
    .source_started  (source_started[0]),
    .page_stop       (lane_stop[0]),
    .abort_request   (abort_request[0]),
    .first_issued    (first_issued[0]),
    .lane_cmp_valid  (lane_cmp_valid[0]),
    .lane_cmp_first  (lane_cmp_first[0]),
    .lane_cmp_last   (lane_cmp_last[0]),
    .lane_cmp_count  (lane_cmp_count[0]),
    .lane_cmp_data   (lane_cmp_data[0]),
    .lane_abort      (lane_abort[0]),
    .lane_cmp_credit (lane_cmp_credit[0])
  );

  cve_top_staging u_staging1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (word_valid[1]),
    .write_data      (word_data),
    .write_index     (word_index),
    .write_end       (word_end),
    .write_bytes     (word_bytes),
    .source_started  (source_started[1]),
    .page_stop       (lane_stop[1]),
    .abort_request   (abort_request[1]),
    .first_issued    (first_issued[1]),
    .lane_cmp_valid  (lane_cmp_valid[1]),
    .lane_cmp_first  (lane_cmp_first[1]),
    .lane_cmp_last   (lane_cmp_last[1]),
    .lane_cmp_count  (lane_cmp_count[1]),
    .lane_cmp_data   (lane_cmp_data[1]),
    .lane_abort      (lane_abort[1]),
    .lane_cmp_credit (lane_cmp_credit[1])
  );

  cve_top_staging u_staging2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (word_valid[2]),
    .write_data      (word_data),
    .write_index     (word_index),
    .write_end       (word_end),
    .write_bytes     (word_bytes),
    .source_started  (source_started[2]),
    .page_stop       (lane_stop[2]),
    .abort_request   (abort_request[2]),
    .first_issued    (first_issued[2]),
    .lane_cmp_valid  (lane_cmp_valid[2]),
    .lane_cmp_first  (lane_cmp_first[2]),
    .lane_cmp_last   (lane_cmp_last[2]),
    .lane_cmp_count  (lane_cmp_count[2]),
    .lane_cmp_data   (lane_cmp_data[2]),
    .lane_abort      (lane_abort[2]),
    .lane_cmp_credit (lane_cmp_credit[2])
  );

  cve_top_staging u_staging3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .write_valid     (word_valid[3]),
    .write_data      (word_data),
    .write_index     (word_index),
    .write_end       (word_end),
    .write_bytes     (word_bytes),
    .source_started  (source_started[3]),
    .page_stop       (lane_stop[3]),
    .abort_request   (abort_request[3]),
    .first_issued    (first_issued[3]),
    .lane_cmp_valid  (lane_cmp_valid[3]),
    .lane_cmp_first  (lane_cmp_first[3]),
    .lane_cmp_last   (lane_cmp_last[3]),
    .lane_cmp_count  (lane_cmp_count[3]),
    .lane_cmp_data   (lane_cmp_data[3]),
    .lane_abort      (lane_abort[3]),
    .lane_cmp_credit (lane_cmp_credit[3])
  );

  // LANES
  // The top's own chains 0 to 3 are stitched after placement and read 0 here
  logic [3:0][3:0] lane_scan_out;

  assign scan_out = {lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0], 4'b0000};

  cve_lane u_lane0 (
    .clk        (clk),
    .rst_n      (lane_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (lane_scan_out[0]),
    .src_valid  (lane_src_valid[0]),
    .src_first  (lane_src_first),
    .src_data   (lane_src_data),
    .cmp_valid  (lane_cmp_valid[0]),
    .cmp_first  (lane_cmp_first[0]),
    .cmp_last   (lane_cmp_last[0]),
    .cmp_count  (lane_cmp_count[0]),
    .cmp_data   (lane_cmp_data[0]),
    .abort      (lane_abort[0]),
    .cmp_credit (lane_cmp_credit[0]),
    .res_valid  (lane_result_valid[0]),
    .res_code   (lane_result_code[0]),
    .res_offset (lane_result_offset[0])
  );

  cve_lane u_lane1 (
    .clk        (clk),
    .rst_n      (lane_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (lane_scan_out[1]),
    .src_valid  (lane_src_valid[1]),
    .src_first  (lane_src_first),
    .src_data   (lane_src_data),
    .cmp_valid  (lane_cmp_valid[1]),
    .cmp_first  (lane_cmp_first[1]),
    .cmp_last   (lane_cmp_last[1]),
    .cmp_count  (lane_cmp_count[1]),
    .cmp_data   (lane_cmp_data[1]),
    .abort      (lane_abort[1]),
    .cmp_credit (lane_cmp_credit[1]),
    .res_valid  (lane_result_valid[1]),
    .res_code   (lane_result_code[1]),
    .res_offset (lane_result_offset[1])
  );

  cve_lane u_lane2 (
    .clk        (clk),
    .rst_n      (lane_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (lane_scan_out[2]),
    .src_valid  (lane_src_valid[2]),
    .src_first  (lane_src_first),
    .src_data   (lane_src_data),
    .cmp_valid  (lane_cmp_valid[2]),
    .cmp_first  (lane_cmp_first[2]),
    .cmp_last   (lane_cmp_last[2]),
    .cmp_count  (lane_cmp_count[2]),
    .cmp_data   (lane_cmp_data[2]),
    .abort      (lane_abort[2]),
    .cmp_credit (lane_cmp_credit[2]),
    .res_valid  (lane_result_valid[2]),
    .res_code   (lane_result_code[2]),
    .res_offset (lane_result_offset[2])
  );

  cve_lane u_lane3 (
    .clk        (clk),
    .rst_n      (lane_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (lane_scan_out[3]),
    .src_valid  (lane_src_valid[3]),
    .src_first  (lane_src_first),
    .src_data   (lane_src_data),
    .cmp_valid  (lane_cmp_valid[3]),
    .cmp_first  (lane_cmp_first[3]),
    .cmp_last   (lane_cmp_last[3]),
    .cmp_count  (lane_cmp_count[3]),
    .cmp_data   (lane_cmp_data[3]),
    .abort      (lane_abort[3]),
    .cmp_credit (lane_cmp_credit[3]),
    .res_valid  (lane_result_valid[3]),
    .res_code   (lane_result_code[3]),
    .res_offset (lane_result_offset[3])
  );

  // RESULTS
  logic       result_sent;
  logic [1:0] result_lane;

  cve_top_result u_result (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .head_valid  (head_valid),
    .head_word   (head_word),
    .head_lane   (head_lane),
    .head_taken  (head_taken),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .result_sent (result_sent),
    .result_lane (result_lane)
  );

  // COUNTERS
  logic [31:0]      pages_in;
  logic [31:0]      pages_passed;
  logic [31:0]      pages_failed;
  logic [23:0]      last_failure;
  logic [3:0][31:0] lane_pages;

  cve_top_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .page_accepted (page_accepted),
    .result_sent   (result_sent),
    .result_pass   (res_data[16]),
    .result_code   (res_data[31:24]),
    .result_tag    (res_data[15:0]),
    .result_lane   (result_lane),
    .pages_in      (pages_in),
    .pages_passed  (pages_passed),
    .pages_failed  (pages_failed),
    .last_failure  (last_failure),
    .lane_pages    (lane_pages)
  );

  // COUNTER SNAPSHOT
  logic [31:0]      mirror_pages_in;
  logic [31:0]      mirror_pages_passed;
  logic [31:0]      mirror_pages_failed;
  logic [23:0]      mirror_last_failure;
  logic [3:0][31:0] mirror_lane_pages;

  cve_top_snapshot #(
    .WIDTH (248)
  ) u_snapshot (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ring_clk     (ring_clk),
    .mirror_rst_n (mirror_rst_n),
    .ring_rst_n   (ring_reset_n),
    .scan_en      (scan_en),
    .counters   ({lane_pages, last_failure, pages_failed, pages_passed, pages_in}),
    .mirror       ({mirror_lane_pages, mirror_last_failure, mirror_pages_failed, mirror_pages_passed, mirror_pages_in})
  );

  // RING NODE
  cve_top_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .control        (ring_control),
    .pages_in       (mirror_pages_in),
    .pages_passed   (mirror_pages_passed),
    .pages_failed   (mirror_pages_failed),
    .last_failure   (mirror_last_failure),
    .lane_pages     (mirror_lane_pages)
  );

endmodule

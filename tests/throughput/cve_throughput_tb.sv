module cve_throughput_tb;

  // CLOCK AND RESET
  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  end

  // LANE AT 4 BYTES
  logic         narrow_src_valid;
  logic         narrow_src_first;
  logic [127:0] narrow_src_data;
  logic         narrow_cmp_valid;
  logic         narrow_cmp_first;
  logic         narrow_cmp_last;
  logic [3:0]   narrow_cmp_count;
  logic [127:0] narrow_cmp_data;
  logic         narrow_cmp_credit;
  logic         narrow_res_valid;
  logic [7:0]   narrow_res_code;
  logic [12:0]  narrow_res_offset;

  cve_lane #(
    .MATCH_BYTES (4)
  ) narrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (),
    .src_valid  (narrow_src_valid),
    .src_first  (narrow_src_first),
    .src_data   (narrow_src_data),
    .cmp_valid  (narrow_cmp_valid),
    .cmp_first  (narrow_cmp_first),
    .cmp_last   (narrow_cmp_last),
    .cmp_count  (narrow_cmp_count),
    .cmp_data   (narrow_cmp_data),
    .abort      (1'b0),
    .cmp_credit (narrow_cmp_credit),
    .res_valid  (narrow_res_valid),
    .res_code   (narrow_res_code),
    .res_offset (narrow_res_offset)
  );

  cve_throughput_bench #(
    .BYTES (4)
  ) narrow_bench (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_valid  (narrow_src_valid),
    .src_first  (narrow_src_first),
    .src_data   (narrow_src_data),
    .cmp_valid  (narrow_cmp_valid),
    .cmp_first  (narrow_cmp_first),
    .cmp_last   (narrow_cmp_last),
    .cmp_count  (narrow_cmp_count),
    .cmp_data   (narrow_cmp_data),
    .cmp_credit (narrow_cmp_credit),
    .res_valid  (narrow_res_valid),
    .res_code   (narrow_res_code),
    .res_offset (narrow_res_offset)
  );

  // LANE AT 8 BYTES
  logic         wide_src_valid;
  logic         wide_src_first;
  logic [127:0] wide_src_data;
  logic         wide_cmp_valid;
  logic         wide_cmp_first;
  logic         wide_cmp_last;
  logic [3:0]   wide_cmp_count;
  logic [127:0] wide_cmp_data;
  logic         wide_cmp_credit;
  logic         wide_res_valid;
  logic [7:0]   wide_res_code;
  logic [12:0]  wide_res_offset;

  cve_lane #(
    .MATCH_BYTES (8)
  ) wide (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (),
    .src_valid  (wide_src_valid),
    .src_first  (wide_src_first),
    .src_data   (wide_src_data),
    .cmp_valid  (wide_cmp_valid),
    .cmp_first  (wide_cmp_first),
    .cmp_last   (wide_cmp_last),
    .cmp_count  (wide_cmp_count),
    .cmp_data   (wide_cmp_data),
    .abort      (1'b0),
    .cmp_credit (wide_cmp_credit),
    .res_valid  (wide_res_valid),
    .res_code   (wide_res_code),
    .res_offset (wide_res_offset)
  );

  cve_throughput_bench #(
    .BYTES (8)
  ) wide_bench (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_valid  (wide_src_valid),
    .src_first  (wide_src_first),
    .src_data   (wide_src_data),
    .cmp_valid  (wide_cmp_valid),
    .cmp_first  (wide_cmp_first),
    .cmp_last   (wide_cmp_last),
    .cmp_count  (wide_cmp_count),
    .cmp_data   (wide_cmp_data),
    .cmp_credit (wide_cmp_credit),
    .res_valid  (wide_res_valid),
    .res_code   (wide_res_code),
    .res_offset (wide_res_offset)
  );

  // VERDICT
  initial begin
    wait (narrow_bench.done && wide_bench.done);
    if (narrow_bench.misses + wide_bench.misses == 0)
      $display("PAGES PASS");
    else
      $display("PAGES FAIL");
    $finish;
  end

endmodule

module cve_throughput_netlist_tb #(
  parameter int BYTES = 8
);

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

  // RTL LANE
  logic         rtl_src_valid;
  logic         rtl_src_first;
  logic [127:0] rtl_src_data;
  logic         rtl_cmp_valid;
  logic         rtl_cmp_first;
  logic         rtl_cmp_last;
  logic [3:0]   rtl_cmp_count;
  logic [127:0] rtl_cmp_data;
  logic         rtl_cmp_credit;
  logic         rtl_res_valid;
  logic [7:0]   rtl_res_code;
  logic [12:0]  rtl_res_offset;

  cve_lane #(
    .MATCH_BYTES (BYTES)
  ) rtl (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (),
    .src_valid  (rtl_src_valid),
    .src_first  (rtl_src_first),
    .src_data   (rtl_src_data),
    .cmp_valid  (rtl_cmp_valid),
    .cmp_first  (rtl_cmp_first),
    .cmp_last   (rtl_cmp_last),
    .cmp_count  (rtl_cmp_count),
    .cmp_data   (rtl_cmp_data),
    .abort      (1'b0),
    .cmp_credit (rtl_cmp_credit),
    .res_valid  (rtl_res_valid),
    .res_code   (rtl_res_code),
    .res_offset (rtl_res_offset)
  );

  cve_throughput_bench #(
    .BYTES (BYTES)
  ) rtl_bench (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_valid  (rtl_src_valid),
    .src_first  (rtl_src_first),
    .src_data   (rtl_src_data),
    .cmp_valid  (rtl_cmp_valid),
    .cmp_first  (rtl_cmp_first),
    .cmp_last   (rtl_cmp_last),
    .cmp_count  (rtl_cmp_count),
    .cmp_data   (rtl_cmp_data),
    .cmp_credit (rtl_cmp_credit),
    .res_valid  (rtl_res_valid),
    .res_code   (rtl_res_code),
    .res_offset (rtl_res_offset)
  );

  // NETLIST LANE
  logic         netlist_src_valid;
  logic         netlist_src_first;
  logic [127:0] netlist_src_data;
  logic         netlist_cmp_valid;
  logic         netlist_cmp_first;
  logic         netlist_cmp_last;
  logic [3:0]   netlist_cmp_count;
  logic [127:0] netlist_cmp_data;
  logic         netlist_cmp_credit;
  logic         netlist_res_valid;
  logic [7:0]   netlist_res_code;
  logic [12:0]  netlist_res_offset;

  cve_lane_netlist netlist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'b0),
    .scan_out   (),
    .src_valid  (netlist_src_valid),
    .src_first  (netlist_src_first),
    .src_data   (netlist_src_data),
    .cmp_valid  (netlist_cmp_valid),
    .cmp_first  (netlist_cmp_first),
    .cmp_last   (netlist_cmp_last),
    .cmp_count  (netlist_cmp_count),
    .cmp_data   (netlist_cmp_data),
    .abort      (1'b0),
    .cmp_credit (netlist_cmp_credit),
    .res_valid  (netlist_res_valid),
    .res_code   (netlist_res_code),
    .res_offset (netlist_res_offset)
  );

  cve_throughput_bench #(
    .NETLIST (1'b1)
  ) netlist_bench (
    .clk        (clk),
    .rst_n      (rst_n),
    .src_valid  (netlist_src_valid),
    .src_first  (netlist_src_first),
    .src_data   (netlist_src_data),
    .cmp_valid  (netlist_cmp_valid),
    .cmp_first  (netlist_cmp_first),
    .cmp_last   (netlist_cmp_last),
    .cmp_count  (netlist_cmp_count),
    .cmp_data   (netlist_cmp_data),
    .cmp_credit (netlist_cmp_credit),
    .res_valid  (netlist_res_valid),
    .res_code   (netlist_res_code),
    .res_offset (netlist_res_offset)
  );

  // VERDICT
  initial begin
    wait (rtl_bench.done && netlist_bench.done);
    if (rtl_bench.misses + netlist_bench.misses == 0)
      $display("PAGES PASS");
    else
      $display("PAGES FAIL");
    $finish;
  end

endmodule

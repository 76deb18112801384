// Verify lane: inflates one compressed page and checks it against its source page.
module cve_lane #(
  parameter int MATCH_BYTES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         src_valid,
  input  logic         src_first,
  input  logic [127:0] src_data,
  input  logic         cmp_valid,
  input  logic         cmp_first,
  input  logic         cmp_last,
  input  logic [3:0]   cmp_count,
  input  logic [127:0] cmp_data,
  input  logic         abort,
  output logic         cmp_credit,
  output logic         res_valid,
  output logic [7:0]   res_code,
  output logic [12:0]  res_offset
);

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // PORT INPUT REGISTERS
  // Plain flops at the pins, without clock gates, so that every input is captured on the
  // lane's own clock tree and its hold margin to the top stays as budgeted.
  logic         src_valid_q;
  logic         src_first_q;
  logic [127:0] src_data_q;
  logic         cmp_valid_q;
  logic         cmp_first_q;
  logic         cmp_last_q;
  logic [3:0]   cmp_count_q;
  logic [127:0] cmp_data_q;
  logic         abort_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_valid_q <= 1'b0;
      src_first_q <= 1'b0;
      src_data_q  <= '0;
      cmp_valid_q <= 1'b0;
      cmp_first_q <= 1'b0;
      cmp_last_q  <= 1'b0;
      cmp_count_q <= '0;
      cmp_data_q  <= '0;
      abort_q     <= 1'b0;
    end else begin
      src_valid_q <= src_valid;
      src_first_q <= src_first;
      src_data_q  <= src_data;
      cmp_valid_q <= cmp_valid;
      cmp_first_q <= cmp_first;
      cmp_last_q  <= cmp_last;
      cmp_count_q <= cmp_count;
      cmp_data_q  <= cmp_data;
      abort_q     <= abort;
    end
  end

  // DECODER
  logic        op_hold;
  logic        dist_hold;
  logic        stop;
  logic        decoder_credit;
  logic        op_valid;
  logic [1:0]  op_kind;
  logic [7:0]  op_byte;
  logic [8:0]  op_length;
  logic [15:0] op_distance;
  logic [7:0]  op_code;

  cve_lane_decoder u_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cmp_valid   (cmp_valid_q),
    .cmp_first   (cmp_first_q),
    .cmp_last    (cmp_last_q),
    .cmp_count   (cmp_count_q),
    .cmp_data    (cmp_data_q),
    .abort       (abort_q),
    .stop        (stop),
    .op_hold     (op_hold),
    .dist_hold   (dist_hold),
    .cmp_credit  (decoder_credit),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_byte     (op_byte),
    .op_length   (op_length),
    .op_distance (op_distance),
    .op_code     (op_code)
  );

  // CHECKER
  logic        checker_valid;
  logic [7:0]  checker_code;
  logic [12:0] checker_offset;

  cve_lane_checker #(
    .MATCH_BYTES (MATCH_BYTES)
  ) u_checker (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .src_valid   (src_valid_q),
    .src_first   (src_first_q),
    .src_data    (src_data_q),
    .cmp_valid   (cmp_valid_q),
    .cmp_first   (cmp_first_q),
    .abort       (abort_q),
    .op_valid    (op_valid),
    .op_kind     (op_kind),
    .op_byte     (op_byte),
    .op_length   (op_length),
    .op_distance (op_distance),
    .op_code     (op_code),
    .op_hold     (op_hold),
    .dist_hold   (dist_hold),
    .stop        (stop),
    .res_valid   (checker_valid),
    .res_code    (checker_code),
    .res_offset  (checker_offset)
  );

  // PORT OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_credit <= 1'b0;
      res_valid  <= 1'b0;
      res_code   <= '0;
      res_offset <= '0;
    end else begin
      cmp_credit <= decoder_credit;
      res_valid  <= checker_valid;
      if (checker_valid) begin
        res_code   <= checker_code;
        res_offset <= checker_offset;
      end
    end
  end

endmodule

// Bound into every lane decoder (bind.sv). u_decoder.no_distance has no
// effect on its reset value only if a tree swap writes it before any length
// symbol out of the literal table reads it. The probe counts those reads and
// each one that comes before a tree swap since the last reset. A read in the
// cycle of the swap itself sees the register's old value, and counts as early.
module cve_reset_order_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       tree_swap,
  input logic       s2_valid,
  input logic       s2_error,
  input logic [1:0] s2_table,
  input logic       s2_literal
);

  logic written;
  int   reads;
  int   early;

  initial begin
    written = 1'b0;
    reads   = 0;
    early   = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      written <= 1'b0;
    end else begin
      if (s2_valid === 1'b1 && s2_error === 1'b0 && s2_table === 2'd1 && s2_literal === 1'b0) begin
        reads++;
        if (!written) begin
          early++;
          if (early <= 5)
            $display("MISS %m: a length symbol read no_distance before any tree swap since reset");
        end
      end
      if (tree_swap === 1'b1)
        written <= 1'b1;
    end
  end

  final $display("RESET_ORDER %m reads %0d early %0d", reads, early);

endmodule

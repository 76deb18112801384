// One probe in every instance of the lane decoder.
bind cve_lane_decoder cve_reset_order_probe reset_order_probe (
  .clk        (clk),
  .rst_n      (rst_n),
  .tree_swap  (tree_swap),
  .s2_valid   (s2_valid),
  .s2_error   (s2_error),
  .s2_table   (s2_table),
  .s2_literal (s2_literal)
);

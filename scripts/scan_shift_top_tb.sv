module scan_shift_top_tb;

  logic clk = 1'b0;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  always #5 clk = !clk;

  // pclk shifts on the same edges as clk; functional inputs stay open
  afu_top dut (
    .clk      (clk),
    .pclk     (clk),
    .rst_n    (1'b1),
    .presetn  (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift_check #(.CHAINS(36)) u_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule

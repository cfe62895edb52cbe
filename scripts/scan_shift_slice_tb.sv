module scan_shift_slice_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  always #5 clk = !clk;

  // functional inputs stay open, so that the shift cannot depend on them
  afu_slice dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk     (clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule

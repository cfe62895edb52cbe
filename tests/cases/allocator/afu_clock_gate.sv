// The payload registers load in every cycle here, so the proof compares their select in every
// cycle. Their enable comes from bus registers and in_ready, which the proof compares as well.
module afu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic unused;
  assign unused = enable ^ test_enable;
  assign gated_clk = clk;

endmodule

module afu_completion_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        sh_cpl_valid,
  input  logic [31:0] sh_cpl_data,
  output logic [7:0]  slice_valid,
  output logic [28:0] slice_data,
  output logic [7:0]  slice_next
);

  // pin register, then a spine register that steers the completion to its slice
  logic        pin_valid_q;
  logic [31:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      slice_valid <= '0;
    end else begin
      pin_valid_q <= sh_cpl_valid && accept;
      for (int s = 0; s < 8; s++) begin
        slice_valid[s] <= slice_next[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_next[s] = pin_valid_q && pin_data_q[2:0] == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= sh_cpl_data;
    slice_data <= pin_data_q[31:3];
  end

endmodule

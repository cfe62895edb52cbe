module afu_completion_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        sh_cpl_valid,
  input  logic [31:0] sh_cpl_data,
  output logic [7:0]  slice_valid,
  output logic [28:0] slice_data
);

  // pin register
  logic        pin_valid_q;
  logic [31:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= sh_cpl_valid && accept;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= sh_cpl_data;
  end

  // spine register that steers the completion to its slice
  logic [7:0] slice_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_next[s] = pin_valid_q && pin_data_q[2:0] == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= slice_next;
    end
  end

  always_ff @(posedge clk) begin
    slice_data <= pin_data_q[31:3];
  end

endmodule

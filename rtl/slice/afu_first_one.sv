module afu_first_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] onehot,
  output logic             found
);

  logic [WIDTH-1:0] below;

  // prefix or in log depth
  always_comb begin
    below = request;
    for (int s = 1; s < WIDTH; s = s * 2) begin
      below = below | (below << s);
    end
  end

  assign onehot = request & ~(below << 1);
  assign found = |request;

endmodule

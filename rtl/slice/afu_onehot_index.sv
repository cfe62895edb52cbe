module afu_onehot_index #(
  parameter int WIDTH = 32,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0]      onehot,
  output logic [INDEX_BITS-1:0] index
);

  always_comb begin
    index = '0;
    for (int b = 0; b < INDEX_BITS; b++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | onehot[i];
        end
      end
    end
  end

endmodule

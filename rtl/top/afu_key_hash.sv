module afu_key_hash (
  input  logic [7:0]  page,
  input  logic [5:0]  tile_x,
  input  logic [5:0]  tile_y,
  output logic [19:0] key,
  output logic [2:0]  slice,
  output logic [7:0]  set
);

  logic [8:0]  key_high;
  logic [10:0] remainder;

  // morton order, column bit 0 lowest
  always_comb begin
    key[19:12] = page;
    for (int i = 0; i < 6; i++) begin
      key[2*i]   = tile_x[i];
      key[2*i+1] = tile_y[i];
    end
  end

  // x^11 = x^2 + 1 modulo the polynomial, so the nine upper bits fold in once
  assign key_high = key[19:11];
  assign remainder = key[10:0] ^ {2'b00, key_high} ^ {key_high, 2'b00};

  assign slice = {remainder[2] ^ remainder[3], remainder[1], remainder[0]};
  assign set = remainder[10:3];

endmodule

module afu_texel_offset (
  input  logic [3:0]      position,
  output logic [3:0][2:0] offset
);

  // floor((h - 2^r) / 2^(r+1)) for each rate r, clamped to the tile
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0] scaled;
      scaled = (position - 4'(1 << r)) >> (r + 1);
      if (position < 4'(1 << r)) begin
        offset[r] = 3'd0;
      end else if (scaled > 4'((8 >> r) - 1)) begin
        offset[r] = 3'((8 >> r) - 1);
      end else begin
        offset[r] = scaled[2:0];
      end
    end
  end

endmodule

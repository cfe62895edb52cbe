module afu_word_map (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reserve,
  output logic [6:0] free_word,
  output logic       free_word_found,
  input  logic       release_valid,
  input  logic [6:0] release_word,
  input  logic       read_valid,
  input  logic [6:0] read_word
);

  logic [127:0] free_map;
  logic [127:0] first_free;

  afu_first_one #(
    .WIDTH(128)
  ) u_first_free (
    .request(free_map),
    .onehot (first_free),
    .found  (free_word_found)
  );

  afu_onehot_index #(
    .WIDTH     (128),
    .INDEX_BITS(7)
  ) u_free_index (
    .onehot(first_free),
    .index (free_word)
  );

  // reserve at stage 3, give back unused words at stage 4, free words once read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {128{1'b1}};
    end else begin
      for (int w = 0; w < 128; w++) begin
        if (reserve && first_free[w]) begin
          free_map[w] <= 1'b0;
        end else if ((release_valid && release_word == 7'(w)) || (read_valid && read_word == 7'(w))) begin
          free_map[w] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (reserve) begin
        assert (free_word_found);
      end
      if (release_valid) begin
        assert (!free_map[release_word]);
      end
      if (read_valid) begin
        assert (!free_map[read_word]);
      end
      if (release_valid && read_valid) begin
        assert (release_word != read_word);
      end
    end
  end

endmodule

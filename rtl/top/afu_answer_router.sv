module afu_answer_router (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          slice_claim,
  input  logic [7:0]          slice_replay,
  input  logic [7:0][1:0]     slice_cluster,
  input  logic [7:0][3:0]     slice_stamp,
  input  logic [7:0]          out_valid,
  input  logic [7:0]          out_miss,
  input  logic [7:0][1:0]     out_cluster,
  input  logic [7:0][111:0]   out_data,
  output logic [7:0][61:0]    answer,
  output logic [7:0][3:0]     claim_stamp,
  output logic [3:0][7:0]     quad_first,
  output logic [3:0][7:0]     quad_second,
  output logic [3:0][7:0]     replay_select,
  output logic [3:0][1:0]     quad_valid,
  output logic [3:0]          replay_valid,
  output logic [3:0][1:0]     quad_release,
  output logic [3:0]          replay_release,
  output logic [3:0][7:0]     answered
);

  // kind of each slice's claim, four edges on, when its answer or miss comes out
  logic [3:0][7:0]      claim_q;
  logic [3:0][7:0]      replay_q;
  logic [3:0][7:0][1:0] cluster_q;
  logic [3:0][7:0][3:0] stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= '0;
    end else begin
      claim_q <= {claim_q[2:0], slice_claim};
    end
  end

  always_ff @(posedge clk) begin
    replay_q <= {replay_q[2:0], slice_replay};
    cluster_q <= {cluster_q[2:0], slice_cluster};
    stamp_q <= {stamp_q[2:0], slice_stamp};
  end

  assign claim_stamp = stamp_q[3];

  // The answers of one quad share the physical page and the tile, so they travel in 62 bits: id,
  // page and tile once, then for each pixel a flag and its row and column inside the tile. The
  // address of an invalid pixel is zero, so an OR over the four addresses gives the shared fields.
  for (genvar s = 0; s < 8; s++) begin : gen_pack
    logic [3:0]      keep;
    logic [3:0][5:0] offset;
    logic [17:0]     common;

    always_comb begin
      common = '0;
      for (int p = 0; p < 4; p++) begin
        keep[p] = |out_data[s][16 + 24*p +: 24];
        offset[p] = {out_data[s][16 + 24*p + 9 +: 3], out_data[s][16 + 24*p +: 3]};
        common = common | {out_data[s][16 + 24*p + 18 +: 6], out_data[s][16 + 24*p + 12 +: 6],
                           out_data[s][16 + 24*p + 3 +: 6]};
      end
    end

    assign answer[s] = {keep, offset, common, out_data[s][15:0]};
  end

  // each cluster's claims that end in this cycle, known from the registers: up to two of quads and
  // one of a replay. out_valid and out_miss only tell whether each gives an answer
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] mine;
      logic [7:0] quads;
      for (int s = 0; s < 8; s++) begin
        mine[s] = claim_q[3][s] && cluster_q[3][s] == 2'(c);
      end
      quads = mine & ~replay_q[3];
      quad_first[c] = quads & (~quads + 8'd1);
      quad_second[c] = quads & ~quad_first[c];
      replay_select[c] = mine & replay_q[3];
      quad_valid[c] = {|(quad_second[c] & out_valid), |(quad_first[c] & out_valid)};
      replay_valid[c] = |(replay_select[c] & out_valid);
      quad_release[c] = 2'(|(quad_first[c] & out_miss)) + 2'(|(quad_second[c] & out_miss));
      replay_release[c] = |(replay_select[c] & out_miss);
      answered[c] = mine & out_valid;
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert ((out_valid[s] || out_miss[s]) == claim_q[3][s]);
        assert (!(out_valid[s] && out_miss[s]));
        assert (!claim_q[3][s] || out_cluster[s] == cluster_q[3][s]);
      end
      for (int c = 0; c < 4; c++) begin
        assert ((quad_second[c] & (quad_second[c] - 8'd1)) == 8'd0);
        assert ((replay_select[c] & (replay_select[c] - 8'd1)) == 8'd0);
      end
    end
  end

endmodule

module afu_answer_router (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          slice_claim,
  input  logic [7:0]          slice_replay,
  input  logic [7:0][1:0]     slice_cluster,
  input  logic [7:0]          slice_lane,
  input  logic [7:0][4:0]     slice_age,
  input  logic [7:0][3:0]     slice_pixel_valid,
  input  logic [7:0]          out_valid,
  input  logic [7:0]          out_miss,
  input  logic [7:0][1:0]     out_cluster,
  input  logic [7:0][111:0]   out_data,
  output logic [7:0][61:0]    answer,
  output logic [7:0][3:0]     replay_keep,
  output logic [3:0][1:0][7:0] lane_select,
  output logic [3:0][1:0][4:0] lane_age,
  output logic [3:0]          lane_replay,
  output logic [3:0][1:0]     lane_valid,
  output logic [3:0][1:0]     quad_release,
  output logic [3:0]          replay_release,
  output logic [3:0][7:0]     answered
);

  // kind of each slice's claim, four edges on, when its answer or miss comes out
  logic [3:0][7:0]      claim_q;
  logic [3:0][7:0]      replay_q;
  logic [3:0][7:0][1:0] cluster_q;
  logic [3:0][7:0]      lane_q;
  logic [3:0][7:0][4:0] age_q;
  logic [3:0][7:0][3:0] pixel_valid_q;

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
    lane_q <= {lane_q[2:0], slice_lane};
    age_q <= {age_q[2:0], slice_age};
    pixel_valid_q <= {pixel_valid_q[2:0], slice_pixel_valid};
  end

  // The answers of one quad share the physical page and the tile, so they travel in 62 bits: id,
  // page and tile once, then for each pixel a flag and its row and column inside the tile. The
  // address of an invalid pixel is zero, so an OR over the four addresses gives the shared fields.
  // The flag of a quad's pixel is its valid bit, carried from the claim, so that it is early. A
  // replay has no claim fields, and its flags come from the addresses.
  for (genvar s = 0; s < 8; s++) begin : gen_pack
    logic [3:0][5:0] offset;
    logic [17:0]     common;

    always_comb begin
      common = '0;
      for (int p = 0; p < 4; p++) begin
        replay_keep[s][p] = |out_data[s][16 + 24*p +: 24];
        offset[p] = {out_data[s][16 + 24*p + 9 +: 3], out_data[s][16 + 24*p +: 3]};
        common = common | {out_data[s][16 + 24*p + 18 +: 6], out_data[s][16 + 24*p + 12 +: 6],
                           out_data[s][16 + 24*p + 3 +: 6]};
      end
    end

    assign answer[s] = {pixel_valid_q[3][s], offset, common, out_data[s][15:0]};
  end

  // Each claim bus of a cluster ends in its own lane, so a lane takes at most one slice a cycle:
  // lane 0 a quad, lane 1 a quad or a replay. The selects come from registers, and out_valid and
  // out_miss only tell whether each claim gives an answer.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      lane_replay[c] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        lane_age[c][l] = '0;
        for (int s = 0; s < 8; s++) begin
          lane_select[c][l][s] = claim_q[3][s] && cluster_q[3][s] == 2'(c) && lane_q[3][s] == 1'(l);
          if (lane_select[c][l][s]) begin
            lane_age[c][l] = lane_age[c][l] | age_q[3][s];
          end
        end
        lane_valid[c][l] = |(lane_select[c][l] & out_valid);
      end
      for (int s = 0; s < 8; s++) begin
        if (lane_select[c][1][s] && replay_q[3][s]) begin
          lane_replay[c] = 1'b1;
        end
        answered[c][s] = claim_q[3][s] && cluster_q[3][s] == 2'(c) && out_valid[s];
      end
      quad_release[c] = 2'(|(lane_select[c][0] & out_miss)) + 2'(|(lane_select[c][1] & out_miss) && !lane_replay[c]);
      replay_release[c] = |(lane_select[c][1] & out_miss) && lane_replay[c];
    end
  end

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (!afu_top.rst_n || ((out_valid[s] || out_miss[s]) == claim_q[3][s]));
        assert (!afu_top.rst_n || (!(out_valid[s] && out_miss[s])));
        assert (!afu_top.rst_n || (!claim_q[3][s] || out_cluster[s] == cluster_q[3][s]));
      end
      for (int c = 0; c < 4; c++) begin
        for (int l = 0; l < 2; l++) begin
          assert (!afu_top.rst_n || ((lane_select[c][l] & (lane_select[c][l] - 8'd1)) == 8'd0));
        end
        assert (!afu_top.rst_n || (!(|(lane_select[c][0] & replay_q[3]))));
      end
    end
  end

endmodule

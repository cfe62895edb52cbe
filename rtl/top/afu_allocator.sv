module afu_allocator #(
  parameter int REPLAY_WAIT = 3,
  parameter int REPLAY_LOAD = 9,
  parameter int URGENT_AGE = 2,
  parameter int REPLAY_AGE = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][3:0]      entry_eligible,
  input  logic [3:0][3:0][2:0] entry_slice,
  input  logic [3:0][3:0][2:0] entry_age,
  input  logic [3:0][3:0][3:0] entry_older,
  input  logic [3:0]           room_one,
  input  logic [3:0]           room_two,
  input  logic [3:0][4:0]      load,
  input  logic [7:0][3:0]      rp_req,
  input  logic [7:0][3:0]      rp_full,
  input  logic [7:0]           in_ready,
  output logic [3:0][3:0]      claim,
  output logic [7:0][3:0]      rp_gnt,
  output logic [7:0]           in_valid,
  output logic [7:0][3:0][3:0] in_select,
  output logic [7:0][1:0]      in_cluster,
  output logic [7:0]           slice_claim,
  output logic [7:0][1:0]      slice_claim_cluster,
  output logic [3:0][1:0]      cluster_claims
);

  // the plan comes from registers only, the slices' in_ready gates it at the end
  logic [7:0][3:0] rp_req_q;
  logic [7:0][3:0] rp_full_q;
  logic [7:0][3:0] rp_gnt_q;
  logic [7:0]      in_ready_q;
  logic [7:0]      in_ready_qq;
  logic [7:0]      ready_hint;
  logic [1:0]      tie_pointer_q;
  logic [7:0][1:0] rp_pointer_q;
  logic [7:0][1:0] starve_q;
  logic [7:0][3:0] replay_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_req_q <= '0;
      rp_full_q <= '0;
      rp_gnt_q <= '0;
      in_ready_q <= '0;
      in_ready_qq <= '0;
      tie_pointer_q <= '0;
      rp_pointer_q <= '0;
      starve_q <= '0;
    end else begin
      rp_req_q <= rp_req;
      rp_full_q <= rp_full;
      rp_gnt_q <= rp_gnt;
      in_ready_q <= in_ready;
      in_ready_qq <= in_ready_q;
      tie_pointer_q <= tie_pointer_q + 2'd1;
      for (int s = 0; s < 8; s++) begin
        if (|rp_gnt[s]) begin
          rp_pointer_q[s] <= rp_pointer_q[s] + 2'd1;
        end
        if (|replay_candidate[s] && !(|rp_gnt[s])) begin
          if (starve_q[s] != 2'd3) begin
            starve_q[s] <= starve_q[s] + 2'd1;
          end
        end else begin
          starve_q[s] <= '0;
        end
      end
    end
  end

  // a tag fill or page access takes one slot, so a slice that was ready two cycles ago is planned for
  assign ready_hint = in_ready_q | in_ready_qq;

  // each cluster's oldest quad for each slice
  logic [3:0][7:0]      quad_candidate;
  logic [3:0][7:0][3:0] quad_entry;
  logic [3:0][7:0][2:0] quad_age;

  always_comb begin
    quad_candidate = '0;
    quad_entry = '0;
    quad_age = '0;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 4; i++) begin
          if (entry_eligible[c][i] && entry_slice[c][i] == 3'(s) && room_one[c] && ready_hint[s]) begin
            quad_candidate[c][s] = 1'b1;
            quad_entry[c][s][i] = 1'b1;
            quad_age[c][s] = quad_age[c][s] | entry_age[c][i];
          end
        end
      end
    end
  end

  // oldest quad first, rotating priority among quads of equal age
  logic [3:0][1:0] tie_rank;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tie_rank[c] = 2'(c) - tie_pointer_q;
    end
  end

  logic [7:0][3:0] quad_win;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        quad_win[s][c] = quad_candidate[c][s];
        for (int d = 0; d < 4; d++) begin
          if (d != c && quad_candidate[d][s]) begin
            if (quad_age[d][s] > quad_age[c][s]) begin
              quad_win[s][c] = 1'b0;
            end else if (quad_age[d][s] == quad_age[c][s] && tie_rank[d] < tie_rank[c]) begin
              quad_win[s][c] = 1'b0;
            end
          end
        end
      end
    end
  end

  // replays take a slot left idle by quads, or a slot after REPLAY_WAIT cycles of waiting unless a
  // quad for the slice is already URGENT_AGE cycles old
  logic [7:0] quad_urgent;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      quad_urgent[s] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (quad_candidate[c][s] && 32'(quad_age[c][s]) >= URGENT_AGE) begin
          quad_urgent[s] = 1'b1;
        end
      end
    end
  end

  logic [7:0][3:0] replay_pick;
  logic [7:0]      replay_forced;
  logic [7:0][3:0] forced_win;
  logic [7:0][3:0] idle_win;
  logic [7:0][3:0] quad_slot_win;

  // a replay is answered ahead of the quads still in its cluster's window, so it waits while the
  // cluster owes many answers or has a quad that already waited
  logic [3:0] replay_room;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      replay_room[c] = room_one[c] && 32'(load[c]) < REPLAY_LOAD;
      for (int i = 0; i < 4; i++) begin
        if (entry_eligible[c][i] && 32'(entry_age[c][i]) >= REPLAY_AGE) begin
          replay_room[c] = 1'b0;
        end
      end
    end
  end

  // the request seen here is a cycle old, so a queue granted at the last edge is taken again only
  // if it was full before that grant
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      replay_candidate[s] = rp_req_q[s] & (~rp_gnt_q[s] | rp_full_q[s]) & replay_room & {4{ready_hint[s]}};
      replay_pick[s] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (replay_candidate[s][2'(k) + rp_pointer_q[s]]) begin
          replay_pick[s] = '0;
          replay_pick[s][2'(k) + rp_pointer_q[s]] = 1'b1;
        end
      end
      replay_forced[s] = (starve_q[s] >= 2'(REPLAY_WAIT)) && |replay_candidate[s] && !quad_urgent[s];
      forced_win[s] = replay_forced[s] ? replay_pick[s] : 4'b0;
      quad_slot_win[s] = replay_forced[s] ? 4'b0 : quad_win[s];
      idle_win[s] = (replay_forced[s] || |quad_win[s]) ? 4'b0 : replay_pick[s];
    end
  end

  // each cluster keeps at most two wins: a forced replay, then its two oldest quads, then an idle-slot replay
  logic [3:0][3:0] entry_win;
  logic [3:0][7:0] forced_first;
  logic [3:0][7:0] idle_first;
  logic [3:0][3:0] quad_first;
  logic [3:0][3:0] quad_second;
  logic [3:0][3:0] accept_entry;
  logic [3:0][7:0] accept_replay;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        entry_win[c][i] = 1'b0;
        for (int s = 0; s < 8; s++) begin
          if (quad_slot_win[s][c] && quad_entry[c][s][i]) begin
            entry_win[c][i] = 1'b1;
          end
        end
      end

      forced_first[c] = '0;
      idle_first[c] = '0;
      for (int s = 7; s >= 0; s--) begin
        if (forced_win[s][c]) begin
          forced_first[c] = '0;
          forced_first[c][s] = 1'b1;
        end
        if (idle_win[s][c]) begin
          idle_first[c] = '0;
          idle_first[c][s] = 1'b1;
        end
      end

      for (int i = 0; i < 4; i++) begin
        logic [2:0] older_wins;
        older_wins = '0;
        for (int j = 0; j < 4; j++) begin
          if (j != i && entry_win[c][j] && entry_older[c][j][i]) begin
            older_wins = older_wins + 3'd1;
          end
        end
        quad_first[c][i] = entry_win[c][i] && older_wins == 3'd0;
        quad_second[c][i] = entry_win[c][i] && older_wins == 3'd1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic       have_forced;
      logic       have_first;
      logic       have_second;
      logic       have_idle;
      logic [1:0] limit;
      logic [1:0] taken;
      have_forced = |forced_first[c];
      have_first = |quad_first[c];
      have_second = |quad_second[c];
      have_idle = |idle_first[c];
      limit = room_two[c] ? 2'd2 : (room_one[c] ? 2'd1 : 2'd0);
      taken = '0;
      accept_entry[c] = '0;
      accept_replay[c] = '0;
      if (have_forced && taken < limit) begin
        accept_replay[c] = accept_replay[c] | forced_first[c];
        taken = taken + 2'd1;
      end
      if (have_first && taken < limit) begin
        accept_entry[c] = accept_entry[c] | quad_first[c];
        taken = taken + 2'd1;
      end
      if (have_second && taken < limit) begin
        accept_entry[c] = accept_entry[c] | quad_second[c];
        taken = taken + 2'd1;
      end
      if (have_idle && taken < limit) begin
        accept_replay[c] = accept_replay[c] | idle_first[c];
      end
    end
  end

  // planned slot of every slice, then the late in_ready gate
  logic [7:0] plan_quad;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      plan_quad[s] = 1'b0;
      in_cluster[s] = '0;
      in_select[s] = '0;
      for (int c = 0; c < 4; c++) begin
        in_select[s][c] = accept_entry[c] & quad_entry[c][s];
        if (|in_select[s][c]) begin
          plan_quad[s] = 1'b1;
          in_cluster[s] = 2'(c);
        end
        rp_gnt[s][c] = accept_replay[c][s] && in_ready[s];
        if (accept_replay[c][s]) begin
          in_cluster[s] = 2'(c);
        end
      end
      in_valid[s] = plan_quad[s] && in_ready[s];
      slice_claim[s] = in_valid[s] || |rp_gnt[s];
      slice_claim_cluster[s] = in_cluster[s];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      claim[c] = '0;
      cluster_claims[c] = '0;
      for (int i = 0; i < 4; i++) begin
        for (int s = 0; s < 8; s++) begin
          if (in_select[s][c][i] && in_ready[s]) begin
            claim[c][i] = 1'b1;
          end
        end
        if (claim[c][i]) begin
          cluster_claims[c] = cluster_claims[c] + 2'd1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (rp_gnt[s][c]) begin
          cluster_claims[c] = cluster_claims[c] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (in_ready[s] || (!in_valid[s] && rp_gnt[s] == 4'b0));
        assert (!(in_valid[s] && rp_gnt[s] != 4'b0));
        assert ((rp_gnt[s] & (rp_gnt[s] - 4'd1)) == 4'b0);
      end
      for (int c = 0; c < 4; c++) begin
        assert (cluster_claims[c] <= 2'd2);
      end
    end
  end

endmodule

module afu_allocator_reference #(
  parameter int REPLAY_WAIT = 3,
  parameter int SERVICE_PERIOD = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [3:0][3:0]       entry_eligible,
  input  logic [3:0][3:0][2:0]  entry_slice,
  input  logic [3:0][3:0][4:0]  entry_age,
  input  logic [3:0][3:0][3:0]  entry_older,
  input  logic [3:0][3:0][92:0] entry_payload,
  input  logic [3:0]            quad_room_one,
  input  logic [3:0]            quad_room_two,
  input  logic [3:0]            replay_room,
  input  logic [7:0][3:0]       rp_req,
  input  logic [7:0][3:0]       rp_full,
  input  logic [7:0]            in_ready,
  output logic [3:0][3:0]       claim,
  output logic [3:0][1:0]       quad_claims,
  output logic [3:0]            replay_claims,
  output logic [7:0]            slice_claim,
  output logic [3:0][1:0]       bus_valid,
  output logic [3:0][1:0][7:0]  bus_slice,
  output logic [3:0][1:0][92:0] bus_payload,
  output logic [3:0]            bus_replay,
  output logic [7:0]            slice_replay,
  output logic [7:0][1:0]       slice_cluster,
  output logic [7:0]            slice_lane,
  output logic                  fill_turn,
  output logic                  answer_turn
);

  // claim buses: bus 0 carries a cluster's oldest quad, bus 1 its second quad or a replay grant.
  // a bus whose slice was not ready at its edge keeps its claim for one more cycle, because a
  // slice never lowers in_ready twice in a row while quads flow.
  logic [3:0][1:0]      bus_valid_q;
  logic [3:0][1:0][7:0] bus_slice_q;
  logic [3:0]           bus_replay_q;
  logic [7:0]           slice_busy_q;
  logic [7:0]           slice_replay_q;
  logic [7:0][1:0]      slice_cluster_q;
  logic [7:0]           slice_lane_q;

  logic [3:0][1:0] bus_fire;
  logic [3:0][1:0] bus_hold;
  logic [7:0]      slice_blocked;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        bus_fire[c][b] = bus_valid_q[c][b] && |(bus_slice_q[c][b] & in_ready);
        bus_hold[c][b] = bus_valid_q[c][b] && !bus_fire[c][b];
      end
    end
    slice_blocked = slice_busy_q & ~in_ready;
    slice_claim = slice_busy_q & in_ready;
  end

  // The replay queues are seen through a register, one cycle late, so a grant that fired at the
  // last edge and one on a bus now are both still counted in them.
  logic [7:0][3:0] rp_req_q;
  logic [7:0][3:0] rp_full_q;
  logic [7:0][3:0] fired_q;
  logic [7:0][3:0] granted;
  logic [7:0][3:0] fired;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        granted[s][c] = bus_valid_q[c][1] && bus_replay_q[c] && bus_slice_q[c][1][s];
        fired[s][c] = granted[s][c] && in_ready[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rp_req_q <= '0;
      rp_full_q <= '0;
      fired_q <= '0;
    end else begin
      rp_req_q <= rp_req;
      rp_full_q <= rp_full;
      fired_q <= fired;
    end
  end

  // Each cluster offers its two oldest eligible quads, which have different slices, so that every
  // slice won can be claimed within the cluster's two claims and no won slice stays idle. A cluster
  // whose response fifo has room for one claim only offers its oldest quad, because a second
  // winner could not be claimed and would leave its slice idle while another cluster's quad waits.
  logic [3:0][3:0] nominated;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        logic [2:0] older_eligible;
        older_eligible = '0;
        for (int j = 0; j < 4; j++) begin
          if (j != i && entry_eligible[c][j] && entry_older[c][j][i]) begin
            older_eligible = older_eligible + 3'd1;
          end
        end
        nominated[c][i] = entry_eligible[c][i] && (older_eligible == 3'd0 || (older_eligible == 3'd1 && quad_room_two[c]));
      end
    end
  end

  // each cluster's oldest quad for each slice
  logic [3:0][7:0]      quad_candidate;
  logic [3:0][7:0][3:0] quad_entry;
  logic [3:0][7:0][4:0] quad_age;

  always_comb begin
    quad_candidate = '0;
    quad_entry = '0;
    quad_age = '0;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 4; i++) begin
          if (nominated[c][i] && entry_slice[c][i] == 3'(s) && quad_room_one[c]) begin
            quad_candidate[c][s] = 1'b1;
            quad_entry[c][s][i] = 1'b1;
            quad_age[c][s] = quad_age[c][s] | entry_age[c][i];
          end
        end
      end
    end
  end

  // oldest quad first, and among equal ages the clusters in turn after the last quad claimed for the slice
  logic [7:0][1:0]      tie_pointer_q;
  logic [7:0][1:0]      tie_turn;
  logic [7:0][3:0][1:0] tie_rank;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      tie_turn[s] = (slice_busy_q[s] && !slice_replay_q[s]) ? slice_cluster_q[s] + 2'd1 : tie_pointer_q[s];
      for (int c = 0; c < 4; c++) begin
        tie_rank[s][c] = 2'(c) - tie_turn[s];
      end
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
            end else if (quad_age[d][s] == quad_age[c][s] && tie_rank[s][d] < tie_rank[s][c]) begin
              quad_win[s][c] = 1'b0;
            end
          end
        end
      end
    end
  end

  // replays take a slot that no quad wants, ahead of other replays after REPLAY_WAIT cycles of
  // waiting, the clusters in turn after the one granted last; in the replay turn each cluster grants
  // one replay to a slice whose pick it is, the slices in turn after the one it took last
  logic [7:0][1:0] rp_pointer_q;
  logic [7:0][2:0] starve_q;
  logic [7:0]      quad_wanted;
  logic [7:0][3:0] replay_candidate;
  logic [7:0][3:0] replay_pick;
  logic [7:0]      replay_forced;
  logic [7:0][3:0] forced_win;
  logic [7:0][3:0] idle_win;
  logic [7:0][3:0] quad_slot_win;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      quad_wanted[s] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        if (quad_candidate[c][s]) begin
          quad_wanted[s] = 1'b1;
        end
      end
    end
  end

  // a queue is granted again only if it still holds a requester after the grants in flight
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      replay_candidate[s] = ((rp_req_q[s] & ~granted[s] & ~fired_q[s]) | (rp_full_q[s] & ~(granted[s] & fired_q[s])))
                            & replay_room;
      replay_pick[s] = '0;
      for (int k = 3; k >= 0; k--) begin
        if (replay_candidate[s][2'(k) + rp_pointer_q[s]]) begin
          replay_pick[s] = '0;
          replay_pick[s][2'(k) + rp_pointer_q[s]] = 1'b1;
        end
      end
      replay_forced[s] = |replay_candidate[s] && 32'(starve_q[s]) >= REPLAY_WAIT && !quad_wanted[s];
      forced_win[s] = replay_forced[s] ? replay_pick[s] : 4'b0;
      idle_win[s] = (replay_forced[s] || |quad_win[s]) ? 4'b0 : replay_pick[s];
    end
  end

  // service turns, once every SERVICE_PERIOD cycles, half a period apart
  localparam int SERVICE_BITS = $clog2(SERVICE_PERIOD);

  logic [SERVICE_BITS-1:0] service_count_q;
  logic                    fill_turn_q;
  logic                    answer_turn_q;
  logic                    replay_turn_q;
  logic [3:0][2:0]         service_pointer_q;
  logic [3:0][7:0]         service_search;
  logic [3:0][7:0]         service_pick_q;
  logic [3:0][7:0]         service_sent_q;
  logic [3:0][7:0]         service_first;
  logic [3:0]              service_take;
  logic [7:0]              service_slices;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_count_q <= '0;
      fill_turn_q <= 1'b0;
      answer_turn_q <= 1'b0;
      replay_turn_q <= 1'b0;
    end else begin
      service_count_q <= service_count_q + SERVICE_BITS'(1);
      fill_turn_q <= service_count_q == SERVICE_BITS'(SERVICE_PERIOD - 1);
      answer_turn_q <= service_count_q == SERVICE_BITS'(SERVICE_PERIOD / 2 - 3);
      replay_turn_q <= service_count_q == SERVICE_BITS'(SERVICE_PERIOD / 2 - 1);
    end
  end

  always_comb begin
    service_slices = '0;
    for (int c = 0; c < 4; c++) begin
      service_search[c] = '0;
      for (int n = 0; n < 8; n++) begin
        logic [2:0] s;
        s = 3'(n) + service_pointer_q[c];
        if (replay_pick[s][c] && service_search[c] == 8'b0) begin
          service_search[c][s] = 1'b1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        service_first[c][s] = replay_turn_q && service_pick_q[c][s] && replay_pick[s][c];
      end
      service_take[c] = |service_first[c];
      service_slices = service_slices | service_first[c];
    end
    for (int s = 0; s < 8; s++) begin
      quad_slot_win[s] = quad_win[s];
    end
  end

  always_ff @(posedge clk) begin
    service_pick_q <= service_search;
  end

  assign fill_turn = fill_turn_q;
  assign answer_turn = answer_turn_q;

  // the two oldest winning quads of each cluster, and its first forced and idle replays
  logic [3:0][3:0] entry_win;
  logic [3:0][3:0] quad_first;
  logic [3:0][3:0] quad_second;
  logic [3:0][7:0] forced_first;
  logic [3:0][7:0] idle_first;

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
    end
  end

  // bus loads: the first quad on bus 0; a forced replay, the second quad or an idle replay on bus 1
  logic [3:0][1:0]      load;
  logic [3:0][1:0][7:0] load_slice;
  logic [3:0]           load_replay;
  logic [3:0][1:0][3:0] load_entry;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic take_forced;
      logic take_second;
      logic take_idle;
      take_second = |quad_second[c] && quad_room_two[c] && !service_take[c];
      take_forced = |forced_first[c] && replay_room[c] && !take_second && !service_take[c];
      take_idle = |idle_first[c] && replay_room[c] && !take_forced && !take_second && !service_take[c];

      load[c][0] = |quad_first[c];
      load[c][1] = service_take[c] || take_forced || take_second || take_idle;
      load_replay[c] = !take_second;
      load_entry[c][0] = quad_first[c];
      load_entry[c][1] = quad_second[c];
      load_slice[c] = '0;
      for (int s = 0; s < 8; s++) begin
        if (quad_slot_win[s][c] && |(quad_first[c] & quad_entry[c][s])) begin
          load_slice[c][0][s] = 1'b1;
        end
        if (quad_slot_win[s][c] && |(quad_second[c] & quad_entry[c][s])) begin
          load_slice[c][1][s] = 1'b1;
        end
      end
      if (service_take[c]) begin
        load_slice[c][1] = service_first[c];
      end else if (take_forced) begin
        load_slice[c][1] = forced_first[c];
      end else if (take_idle) begin
        load_slice[c][1] = idle_first[c];
      end
    end
  end

  // A held bus 0 would leave the slice that the cluster's oldest quad won idle, so that quad takes
  // bus 1 instead when bus 1 is free. The hold comes from the late in_ready and only swaps selects.
  logic [3:0]           swap;
  logic [3:0][1:0]      fin_load;
  logic [3:0][1:0][7:0] fin_slice;
  logic [3:0][1:0][3:0] fin_entry;
  logic [3:0]           fin_replay;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      swap[c] = bus_hold[c][0] && load[c][0] && !bus_hold[c][1];
      fin_load[c][0] = load[c][0];
      fin_slice[c][0] = load_slice[c][0];
      fin_entry[c][0] = load_entry[c][0];
      fin_load[c][1] = swap[c] || load[c][1];
      fin_slice[c][1] = swap[c] ? load_slice[c][0] : load_slice[c][1];
      fin_entry[c][1] = swap[c] ? load_entry[c][0] : load_entry[c][1];
      fin_replay[c] = !swap[c] && load_replay[c];
    end
  end

  // the slices' in_ready arrives late, so it only cancels loads: one onto a bus that keeps its
  // claim, or to a slice that a kept claim holds for the next cycle
  logic [3:0][1:0] kept;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        // a quad claim for a slice that the replay turn serves is cancelled as at a blocked slice
        kept[c][b] = fin_load[c][b] && !bus_hold[c][b]
                     && !(|(fin_slice[c][b] & (slice_blocked
                                                | (service_slices & {8{b == 0 || !service_take[c] || swap[c]}}))));
      end
      claim[c] = (fin_entry[c][0] & {4{kept[c][0]}}) | (fin_entry[c][1] & {4{kept[c][1] && !fin_replay[c]}});
      quad_claims[c] = 2'(kept[c][0]) + 2'(kept[c][1] && !fin_replay[c]);
      replay_claims[c] = kept[c][1] && fin_replay[c];
    end
  end

  // bus registers
  logic [7:0] slice_busy_next;
  logic [7:0] slice_replay_next;
  logic [7:0][1:0] slice_cluster_next;
  logic [7:0]      slice_lane_next;

  always_comb begin
    slice_busy_next = '0;
    slice_replay_next = '0;
    slice_cluster_next = '0;
    slice_lane_next = '0;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < 8; s++) begin
          if ((bus_hold[c][b] && bus_slice_q[c][b][s]) || (kept[c][b] && fin_slice[c][b][s])) begin
            slice_busy_next[s] = 1'b1;
            slice_cluster_next[s] = slice_cluster_next[s] | 2'(c);
            slice_lane_next[s] = slice_lane_next[s] | 1'(b);
            if (b == 1 && (bus_hold[c][b] ? bus_replay_q[c] : fin_replay[c])) begin
              slice_replay_next[s] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= '0;
      slice_busy_q <= '0;
      slice_replay_q <= '0;
      tie_pointer_q <= '0;
      rp_pointer_q <= '0;
      starve_q <= '0;
      service_pointer_q <= '0;
      service_sent_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 2; b++) begin
          bus_valid_q[c][b] <= bus_hold[c][b] || kept[c][b];
        end
      end
      slice_busy_q <= slice_busy_next;
      slice_replay_q <= slice_replay_next;
      tie_pointer_q <= tie_turn;
      service_sent_q <= service_first;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 8; s++) begin
          if (service_sent_q[c][s] && bus_valid_q[c][1] && bus_replay_q[c] && bus_slice_q[c][1][s]) begin
            service_pointer_q[c] <= 3'(s + 1);
          end
          if (replay_turn_q && service_pick_q[c][s] && service_first[c] == 8'b0) begin
            service_pointer_q[c] <= 3'(s + 1);
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (|fired[s]) begin
          rp_pointer_q[s] <= {granted[s][1] | granted[s][2], granted[s][0] | granted[s][2]};
          starve_q[s] <= '0;
        end else if (|replay_candidate[s] && !(|granted[s])) begin
          if (starve_q[s] != 3'd7) begin
            starve_q[s] <= starve_q[s] + 3'd1;
          end
        end else if (!(|granted[s])) begin
          starve_q[s] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (!bus_hold[c][b]) begin
          bus_slice_q[c][b] <= fin_slice[c][b] & {8{kept[c][b]}};
        end
      end
      if (!bus_hold[c][1]) begin
        bus_replay_q[c] <= fin_replay[c];
      end
    end
    slice_cluster_q <= slice_cluster_next;
    slice_lane_q <= slice_lane_next;
  end

  // Bus payloads, each on its own clock gate. The gate opens on every bus that does not keep its
  // claim, also with no quad to load, because a clock gate samples its enable ahead of its branch
  // and the selects settle too late for that. A payload is used only with a quad on its bus.
  logic [3:0][1:0] payload_clock;

  for (genvar c = 0; c < 4; c++) begin : gen_bus
    for (genvar b = 0; b < 2; b++) begin : gen_payload
      logic [92:0] selected;
      logic [87:0] payload_q;
      logic [4:0]  age_q;

      always_comb begin
        selected = '0;
        for (int i = 0; i < 4; i++) begin
          if (fin_entry[c][b][i]) begin
            selected = selected | entry_payload[c][i];
          end
        end
      end

      afu_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (!bus_hold[c][b]),
        .test_enable(test_enable),
        .gated_clk  (payload_clock[c][b])
      );

      always_ff @(posedge payload_clock[c][b]) begin
        payload_q <= selected[87:0];
      end

      // the age of a held claim goes on counting, because its answer reaches the fifo a cycle later
      always_ff @(posedge clk) begin
        if (!bus_hold[c][b]) begin
          age_q <= selected[92:88];
        end else if (age_q != 5'd31) begin
          age_q <= age_q + 5'd1;
        end
      end

      assign bus_payload[c][b] = {age_q, payload_q};
    end
  end

  assign bus_valid = bus_valid_q;
  assign bus_slice = bus_slice_q;
  assign bus_replay = bus_replay_q;
  assign slice_replay = slice_replay_q;
  assign slice_cluster = slice_cluster_q;
  assign slice_lane = slice_lane_q;

  logic [7:0][3:0] slice_users;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_users[s] = '0;
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 2; b++) begin
          if (bus_valid_q[c][b] && bus_slice_q[c][b][s]) begin
            slice_users[s] = slice_users[s] + 4'd1;
          end
        end
      end
    end
  end

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (!afu_top.rst_n || (slice_users[s] <= 4'd1));
        assert (!afu_top.rst_n || ((slice_users[s] == 4'd1) == slice_busy_q[s]));
      end
      for (int c = 0; c < 4; c++) begin
        assert (!afu_top.rst_n || (!(bus_valid_q[c][0] && bus_slice_q[c][0] == 8'b0)));
        assert (!afu_top.rst_n || (!(bus_valid_q[c][1] && bus_slice_q[c][1] == 8'b0)));
      end
    end
  end

endmodule

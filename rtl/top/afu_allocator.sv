module afu_allocator #(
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
  output logic [7:0]            slice_replay_ready,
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
  logic [7:0][1:0] after_granted;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        granted[s][c] = bus_valid_q[c][1] && bus_replay_q[c] && bus_slice_q[c][1][s];
        fired[s][c] = granted[s][c] && in_ready[s];
      end
      after_granted[s] = {granted[s][1] | granted[s][2], granted[s][0] | granted[s][2]};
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
  logic [3:0][3:0] oldest;
  logic [3:0][3:0] second;
  logic [3:0][3:0] offered;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        logic [3:0] ahead;
        for (int j = 0; j < 4; j++) begin
          ahead[j] = j != i && entry_eligible[c][j] && entry_older[c][j][i];
        end
        oldest[c][i] = entry_eligible[c][i] && ahead == 4'b0;
        second[c][i] = entry_eligible[c][i] && (ahead == 4'b0001 || ahead == 4'b0010 || ahead == 4'b0100 || ahead == 4'b1000);
      end
      offered[c] = (oldest[c] | (second[c] & {4{quad_room_two[c]}})) & {4{quad_room_one[c]}};
    end
  end

  // slices of the offered quads
  logic [3:0][3:0][7:0] entry_decode;
  logic [3:0][7:0]      oldest_slice;
  logic [3:0][7:0]      second_slice;
  logic [7:0]           slice_wanted;

  always_comb begin
    oldest_slice = '0;
    second_slice = '0;
    slice_wanted = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        entry_decode[c][i] = 8'b1 << entry_slice[c][i];
        if (oldest[c][i]) begin
          oldest_slice[c] = oldest_slice[c] | entry_decode[c][i];
        end
        if (second[c][i]) begin
          second_slice[c] = second_slice[c] | entry_decode[c][i];
        end
        if (offered[c][i]) begin
          slice_wanted = slice_wanted | entry_decode[c][i];
        end
      end
    end
  end

  // Oldest quad first, and quads of equal age for one slice in turn, starting after the cluster of
  // the last quad claimed for that slice. A quad claim still on its bus already counts, read from
  // the slice registers, so that every pair of quads of two clusters is ranked from registers alone
  // and only the offers remain to be added once they settle.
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

  logic [3:0][3:0][3:0][3:0] ahead_of;
  logic [3:0][3:0][3:0][3:0] passed;
  logic [3:0][3:0]           beaten;

  always_comb begin
    ahead_of = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        for (int d = c + 1; d < 4; d++) begin
          for (int j = 0; j < 4; j++) begin
            ahead_of[c][i][d][j] = entry_age[c][i] > entry_age[d][j]
                                   || (entry_age[c][i] == entry_age[d][j]
                                       && tie_rank[entry_slice[c][i]][c] < tie_rank[entry_slice[c][i]][d]);
          end
        end
      end
    end
    passed = '0;
    beaten = '0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        for (int d = 0; d < 4; d++) begin
          for (int j = 0; j < 4; j++) begin
            if (d < c) begin
              passed[c][i][d][j] = entry_slice[d][j] == entry_slice[c][i] && ahead_of[d][j][c][i];
            end else if (d > c) begin
              passed[c][i][d][j] = entry_slice[d][j] == entry_slice[c][i] && !ahead_of[c][i][d][j];
            end
            if (offered[d][j] && passed[c][i][d][j]) begin
              beaten[c][i] = 1'b1;
            end
          end
        end
      end
    end
  end

  // replays take a slot that no quad wants, ahead of other replays after REPLAY_WAIT cycles of
  // waiting, the clusters in turn after the one granted last
  logic [7:0][1:0] rp_pointer_q;
  logic [7:0][2:0] starve_q;
  logic [7:0][3:0] replay_candidate;
  logic [7:0][3:0] replay_pick;
  logic [7:0]      replay_forced;
  logic [7:0][3:0] forced_win;
  logic [7:0][3:0] idle_win;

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
      replay_forced[s] = |replay_candidate[s] && 32'(starve_q[s]) >= REPLAY_WAIT && !slice_wanted[s];
      forced_win[s] = replay_forced[s] ? replay_pick[s] : 4'b0;
      idle_win[s] = (replay_forced[s] || slice_wanted[s]) ? 4'b0 : replay_pick[s];
      slice_replay_ready[s] = |replay_candidate[s];
    end
  end

  // service turns, each once every SERVICE_PERIOD cycles: fill, answer six cycles later, replay two after that
  // In the replay turn each cluster grants one replay even to a slice that quads want, the slices in turn
  // after the one it took last, so that a busy slice still replays. A word that the answer turn frees in
  // a replay ring is first seen in the replay turn, where no other replay of the cluster can take it.
  // Each cluster's slice is searched a cycle ahead and registered, which keeps the search off the claim
  // path. If that slice's pick has moved since, which only a grant of the slice does, the turn drops it
  // and the cluster's turn moves past it as after a grant.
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
      for (int k = 7; k >= 0; k--) begin
        if (replay_pick[3'(k) + service_pointer_q[c]][c]) begin
          service_search[c] = '0;
          service_search[c][3'(k) + service_pointer_q[c]] = 1'b1;
        end
      end
      for (int s = 0; s < 8; s++) begin
        service_first[c][s] = replay_turn_q && service_pick_q[c][s] && replay_pick[s][c];
      end
      service_take[c] = |service_first[c];
      service_slices = service_slices | service_first[c];
    end
  end

  always_ff @(posedge clk) begin
    service_pick_q <= service_search;
  end

  assign fill_turn = fill_turn_q;
  assign answer_turn = answer_turn_q;

  // A quad wins when no quad of another cluster for its slice ranks ahead. At most the oldest and second
  // quads of a cluster win, and they go out in age order.
  logic [3:0][3:0] entry_win;
  logic [3:0]      oldest_won;
  logic [3:0]      second_won;
  logic [3:0][7:0] forced_first;
  logic [3:0][7:0] idle_first;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        entry_win[c][i] = offered[c][i] && !beaten[c][i];
      end
      oldest_won[c] = |(entry_win[c] & oldest[c]);
      second_won[c] = |(entry_win[c] & second[c]);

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

  // bus loads: the first quad on bus 0; a service replay, a forced replay, the second quad or an idle
  // replay on bus 1
  logic [3:0][1:0]      load;
  logic [3:0][1:0][7:0] load_slice;
  logic [3:0][1:0]      load_blocked;
  logic [3:0]           load_replay;
  logic [3:0][1:0][3:0] load_entry;

  // The replay choice settles early, so the late second quad selects last. A quad claim for a slice
  // that the replay turn serves is cancelled like one for a blocked slice, which keeps the turn off
  // the ranking.
  logic [7:0] quad_blocked;

  assign quad_blocked = slice_blocked | service_slices;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic       second_taken;
      logic       take_second;
      logic       forced_ok;
      logic       idle_ok;
      logic [7:0] replay_slice;
      second_taken = oldest_won[c] && second_won[c];
      take_second = second_taken && !service_take[c];
      forced_ok = |forced_first[c] && replay_room[c] && !service_take[c];
      idle_ok = |idle_first[c] && replay_room[c] && !forced_ok && !service_take[c];
      if (service_take[c]) begin
        replay_slice = service_first[c];
      end else if (forced_ok) begin
        replay_slice = forced_first[c];
      end else if (idle_ok) begin
        replay_slice = idle_first[c];
      end else begin
        replay_slice = '0;
      end

      load[c][0] = oldest_won[c] || second_won[c];
      load[c][1] = take_second || service_take[c] || forced_ok || idle_ok;
      load_replay[c] = !take_second;
      load_entry[c][0] = oldest_won[c] ? oldest[c] : second[c] & {4{second_won[c]}};
      load_entry[c][1] = second[c] & {4{second_taken}};
      load_slice[c][0] = oldest_won[c] ? oldest_slice[c] : second_slice[c] & {8{second_won[c]}};
      load_blocked[c][0] = oldest_won[c] ? |(oldest_slice[c] & quad_blocked) : |(second_slice[c] & quad_blocked);
      load_slice[c][1] = take_second ? second_slice[c] : replay_slice;
      load_blocked[c][1] = take_second ? |(second_slice[c] & quad_blocked) : |(replay_slice & slice_blocked);
    end
  end

  // A held bus 0 would leave the slice that the cluster's oldest quad won idle, so that quad takes
  // bus 1 instead when bus 1 is free. The hold comes from the late in_ready and only swaps selects.
  logic [3:0]           swap;
  logic [3:0][1:0]      fin_load;
  logic [3:0][1:0][7:0] fin_slice;
  logic [3:0][1:0]      fin_blocked;
  logic [3:0][1:0][3:0] fin_entry;
  logic [3:0]           fin_replay;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      swap[c] = bus_hold[c][0] && load[c][0] && !bus_hold[c][1];
      fin_load[c][0] = load[c][0];
      fin_slice[c][0] = load_slice[c][0];
      fin_blocked[c][0] = load_blocked[c][0];
      fin_entry[c][0] = load_entry[c][0];
      fin_load[c][1] = swap[c] || load[c][1];
      fin_slice[c][1] = swap[c] ? load_slice[c][0] : load_slice[c][1];
      fin_blocked[c][1] = swap[c] ? load_blocked[c][0] : load_blocked[c][1];
      fin_entry[c][1] = swap[c] ? load_entry[c][0] : load_entry[c][1];
      fin_replay[c] = !swap[c] && load_replay[c];
    end
  end

  // the slices' in_ready arrives late, so it only cancels loads: one onto a bus that keeps its
  // claim, or to a slice that a kept claim holds for the next cycle
  logic [3:0][1:0]      kept;
  logic [3:0][1:0][7:0] kept_slice;
  logic [3:0][1:0][7:0] bus_blocked;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bus_blocked[c][0] = quad_blocked;
      bus_blocked[c][1] = (service_take[c] && !swap[c]) ? slice_blocked : quad_blocked;
      for (int b = 0; b < 2; b++) begin
        kept[c][b] = fin_load[c][b] && !bus_hold[c][b] && !fin_blocked[c][b];
        kept_slice[c][b] = fin_slice[c][b] & ~bus_blocked[c][b] & {8{fin_load[c][b] && !bus_hold[c][b]}};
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
          if ((bus_hold[c][b] && bus_slice_q[c][b][s]) || kept_slice[c][b][s]) begin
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
      // the turn's grant is on bus 1 a cycle later, held or not, unless a load was cancelled
      service_sent_q <= service_first;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 8; s++) begin
          if (service_sent_q[c][s] && bus_valid_q[c][1] && bus_replay_q[c] && bus_slice_q[c][1][s]) begin
            service_pointer_q[c] <= 3'(s + 1);
          end
          if (replay_turn_q && service_pick_q[c][s] && !service_take[c]) begin
            service_pointer_q[c] <= 3'(s + 1);
          end
        end
      end
      for (int s = 0; s < 8; s++) begin
        if (|fired[s]) begin
          rp_pointer_q[s] <= after_granted[s];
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
          bus_slice_q[c][b] <= kept_slice[c][b];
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

      // the offers rest on a strict age order of the eligible quads of a cluster, and on their slices differing
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            if (i != j && entry_eligible[c][i] && entry_eligible[c][j]) begin
              assert (!afu_top.rst_n || (entry_older[c][i][j] != entry_older[c][j][i]));
              assert (!afu_top.rst_n || (entry_slice[c][i] != entry_slice[c][j]));
              for (int k = 0; k < 4; k++) begin
                if (k != i && k != j && entry_eligible[c][k] && entry_older[c][i][j] && entry_older[c][j][k]) begin
                  assert (!afu_top.rst_n || entry_older[c][i][k]);
                end
              end
            end
          end
        end
      end
    end
  end

endmodule

// The miter takes the top's name, because the allocators' own checks read afu_top.rst_n. Those
// checks are removed before the proof.
module afu_top (
  input logic                  clk,
  input logic                  rst_n,
  input logic                  test_enable,
  input logic [3:0][3:0]       entry_eligible,
  input logic [3:0][3:0][2:0]  entry_slice,
  input logic [3:0][3:0][4:0]  entry_age,
  input logic [3:0][3:0][3:0]  entry_older,
  input logic [3:0][3:0][92:0] entry_payload,
  input logic [3:0]            quad_room_one,
  input logic [3:0]            quad_room_two,
  input logic [3:0]            replay_room,
  input logic [7:0][3:0]       rp_req,
  input logic [7:0][3:0]       rp_full,
  input logic [7:0]            in_ready
);

  // the present allocator and the new one on shared inputs
  logic [3:0][3:0]       reference_claim;
  logic [3:0][1:0]       reference_quad_claims;
  logic [3:0]            reference_replay_claims;
  logic [7:0]            reference_slice_claim;
  logic [3:0][1:0]       reference_bus_valid;
  logic [3:0][1:0][7:0]  reference_bus_slice;
  logic [3:0][1:0][92:0] reference_bus_payload;
  logic [3:0]            reference_bus_replay;
  logic [7:0]            reference_slice_replay;
  logic [7:0][1:0]       reference_slice_cluster;
  logic [7:0]            reference_slice_lane;
  logic                  reference_fill_turn;
  logic                  reference_answer_turn;

  logic [3:0][3:0]       design_claim;
  logic [3:0][1:0]       design_quad_claims;
  logic [3:0]            design_replay_claims;
  logic [7:0]            design_slice_claim;
  logic [3:0][1:0]       design_bus_valid;
  logic [3:0][1:0][7:0]  design_bus_slice;
  logic [3:0][1:0][92:0] design_bus_payload;
  logic [3:0]            design_bus_replay;
  logic [7:0]            design_slice_replay;
  logic [7:0][1:0]       design_slice_cluster;
  logic [7:0]            design_slice_lane;
  logic                  design_fill_turn;
  logic                  design_answer_turn;

  afu_allocator_reference u_reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .entry_eligible(entry_eligible),
    .entry_slice   (entry_slice),
    .entry_age     (entry_age),
    .entry_older   (entry_older),
    .entry_payload (entry_payload),
    .quad_room_one (quad_room_one),
    .quad_room_two (quad_room_two),
    .replay_room   (replay_room),
    .rp_req        (rp_req),
    .rp_full       (rp_full),
    .in_ready      (in_ready),
    .claim         (reference_claim),
    .quad_claims   (reference_quad_claims),
    .replay_claims (reference_replay_claims),
    .slice_claim   (reference_slice_claim),
    .bus_valid     (reference_bus_valid),
    .bus_slice     (reference_bus_slice),
    .bus_payload   (reference_bus_payload),
    .bus_replay    (reference_bus_replay),
    .slice_replay  (reference_slice_replay),
    .slice_cluster (reference_slice_cluster),
    .slice_lane    (reference_slice_lane),
    .fill_turn     (reference_fill_turn),
    .answer_turn   (reference_answer_turn)
  );

  afu_allocator u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .entry_eligible(entry_eligible),
    .entry_slice   (entry_slice),
    .entry_age     (entry_age),
    .entry_older   (entry_older),
    .entry_payload (entry_payload),
    .quad_room_one (quad_room_one),
    .quad_room_two (quad_room_two),
    .replay_room   (replay_room),
    .rp_req        (rp_req),
    .rp_full       (rp_full),
    .in_ready      (in_ready),
    .claim         (design_claim),
    .quad_claims   (design_quad_claims),
    .replay_claims (design_replay_claims),
    .slice_claim   (design_slice_claim),
    .slice_replay_ready(),
    .bus_valid     (design_bus_valid),
    .bus_slice     (design_bus_slice),
    .bus_payload   (design_bus_payload),
    .bus_replay    (design_bus_replay),
    .slice_replay  (design_slice_replay),
    .slice_cluster (design_slice_cluster),
    .slice_lane    (design_slice_lane),
    .fill_turn     (design_fill_turn),
    .answer_turn   (design_answer_turn)
  );

  // The windows' eligible quads of one cluster are in a strict order of age and have different
  // slices. A window orders its valid entries by the cycle in which each reached its slot, and makes
  // an entry eligible only when no older valid entry has its slice. The allocator asserts both for
  // the testbench. Every other input is free in every cycle.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (i != j && entry_eligible[c][i] && entry_eligible[c][j]) begin
            assume (entry_older[c][i][j] != entry_older[c][j][i]);
            assume (entry_slice[c][i] != entry_slice[c][j]);
            for (int k = 0; k < 4; k++) begin
              if (k != i && k != j && entry_eligible[c][k] && entry_older[c][i][j] && entry_older[c][j][k]) begin
                assume (entry_older[c][i][k]);
              end
            end
          end
        end
      end
    end
  end

  // Both copies start from one register state, which is otherwise free, and rst_n is free in every
  // cycle. The reset state is one such start.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // Internal points that both compute alike, proved one at a time. A run proves the point of its
  // STAGE in every cycle in which the registers agree, taking the points before it as given, and the
  // last run proves the outputs and registers with every point given. Induction over the cycles
  // then joins the runs into one proof.
  localparam int STAGE = `STAGE;
  localparam int POINTS = 7;

  logic [3:0][1:0] payload_equal;
  logic            registers_equal;
  logic [POINTS:0] point;

  always_comb begin
    registers_equal = u_design.bus_valid_q == u_reference.bus_valid_q
                      && u_design.bus_slice_q == u_reference.bus_slice_q
                      && u_design.bus_replay_q == u_reference.bus_replay_q
                      && u_design.slice_busy_q == u_reference.slice_busy_q
                      && u_design.slice_replay_q == u_reference.slice_replay_q
                      && u_design.slice_cluster_q == u_reference.slice_cluster_q
                      && u_design.slice_lane_q == u_reference.slice_lane_q
                      && u_design.rp_req_q == u_reference.rp_req_q
                      && u_design.rp_full_q == u_reference.rp_full_q
                      && u_design.fired_q == u_reference.fired_q
                      && u_design.tie_pointer_q == u_reference.tie_pointer_q
                      && u_design.rp_pointer_q == u_reference.rp_pointer_q
                      && u_design.starve_q == u_reference.starve_q
                      && u_design.service_count_q == u_reference.service_count_q
                      && u_design.fill_turn_q == u_reference.fill_turn_q
                      && u_design.answer_turn_q == u_reference.answer_turn_q
                      && u_design.replay_turn_q == u_reference.replay_turn_q
                      && u_design.service_pointer_q == u_reference.service_pointer_q
                      && u_design.service_pick_q == u_reference.service_pick_q
                      && u_design.service_sent_q == u_reference.service_sent_q;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        if (payload_equal[c][b] == 1'b0) begin
          registers_equal = 1'b0;
        end
      end
    end

    point = '1;
    for (int c = 0; c < 4; c++) begin
      if ((u_reference.nominated[c] & {4{quad_room_one[c]}}) != u_design.offered[c]) begin
        point[0] = 1'b0;
      end
      if (u_reference.quad_first[c] != u_design.load_entry[c][0] || u_reference.quad_second[c] != u_design.load_entry[c][1]) begin
        point[2] = 1'b0;
      end
    end
    point[1] = u_reference.entry_win == u_design.entry_win;
    point[3] = u_reference.load == u_design.load && u_reference.load_slice == u_design.load_slice
               && u_reference.load_replay == u_design.load_replay && u_reference.load_entry == u_design.load_entry;
    point[4] = u_reference.fin_load == u_design.fin_load && u_reference.fin_slice == u_design.fin_slice
               && u_reference.fin_entry == u_design.fin_entry && u_reference.fin_replay == u_design.fin_replay;
    point[5] = u_reference.kept == u_design.kept;
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 2; b++) begin
        if ((u_design.fin_slice[c][b] & (u_design.fin_slice[c][b] - 8'd1)) != 8'b0) begin
          point[6] = 1'b0;
        end
        if (u_design.kept_slice[c][b] != (u_reference.fin_slice[c][b] & {8{u_reference.kept[c][b]}})) begin
          point[7] = 1'b0;
        end
      end
      if ((u_design.service_search[c] & (u_design.service_search[c] - 8'd1)) != 8'b0) begin
        point[6] = 1'b0;
      end
    end
  end

  // The replay turn's slice register is loaded in every cycle from the search that point 6 proves
  // one-hot or zero, so it is taken as such in every state.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      assume ((u_design.service_pick_q[c] & (u_design.service_pick_q[c] - 8'd1)) == 8'b0);
    end
  end

  always_comb begin
    if (!started_q) begin
      assume (registers_equal);
    end
    if (registers_equal) begin
      for (int k = 0; k <= POINTS; k++) begin
        if (k < STAGE) begin
          assume (point[k]);
        end else if (k == STAGE) begin
          assert (point[k]);
        end
      end
    end
  end

  // outputs
  // outputs
  always_comb begin
    if (STAGE > POINTS) begin
      assert (design_claim == reference_claim);
      assert (design_quad_claims == reference_quad_claims);
      assert (design_replay_claims == reference_replay_claims);
      assert (design_slice_claim == reference_slice_claim);
      assert (design_bus_valid == reference_bus_valid);
      assert (design_bus_slice == reference_bus_slice);
      assert (design_bus_payload == reference_bus_payload);
      assert (design_bus_replay == reference_bus_replay);
      assert (design_slice_replay == reference_slice_replay);
      assert (design_slice_cluster == reference_slice_cluster);
      assert (design_slice_lane == reference_slice_lane);
      assert (design_fill_turn == reference_fill_turn);
      assert (design_answer_turn == reference_answer_turn);
    end
  end

  // registers
  always_comb begin
    if (STAGE > POINTS) begin
      assert (u_design.bus_valid_q == u_reference.bus_valid_q);
      assert (u_design.bus_slice_q == u_reference.bus_slice_q);
      assert (u_design.bus_replay_q == u_reference.bus_replay_q);
      assert (u_design.slice_busy_q == u_reference.slice_busy_q);
      assert (u_design.slice_replay_q == u_reference.slice_replay_q);
      assert (u_design.slice_cluster_q == u_reference.slice_cluster_q);
      assert (u_design.slice_lane_q == u_reference.slice_lane_q);
      assert (u_design.rp_req_q == u_reference.rp_req_q);
      assert (u_design.rp_full_q == u_reference.rp_full_q);
      assert (u_design.fired_q == u_reference.fired_q);
      assert (u_design.tie_pointer_q == u_reference.tie_pointer_q);
      assert (u_design.rp_pointer_q == u_reference.rp_pointer_q);
      assert (u_design.starve_q == u_reference.starve_q);
      assert (u_design.service_count_q == u_reference.service_count_q);
      assert (u_design.fill_turn_q == u_reference.fill_turn_q);
      assert (u_design.answer_turn_q == u_reference.answer_turn_q);
      assert (u_design.replay_turn_q == u_reference.replay_turn_q);
      assert (u_design.service_pointer_q == u_reference.service_pointer_q);
      assert (u_design.service_pick_q == u_reference.service_pick_q);
      assert (u_design.service_sent_q == u_reference.service_sent_q);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_bus
    for (genvar b = 0; b < 2; b++) begin : gen_payload
      assign payload_equal[c][b] = u_design.gen_bus[c].gen_payload[b].payload_q == u_reference.gen_bus[c].gen_payload[b].payload_q
                                   && u_design.gen_bus[c].gen_payload[b].age_q == u_reference.gen_bus[c].gen_payload[b].age_q;

      always_comb begin
        if (STAGE > POINTS) begin
          assert (payload_equal[c][b]);
        end
      end
    end
  end

endmodule

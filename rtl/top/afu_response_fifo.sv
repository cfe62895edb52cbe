module afu_response_fifo #(
  parameter int QUAD_DEPTH = 8,
  parameter int REPLAY_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_reset_n,
  input  logic                 test_enable,
  input  logic [7:0][61:0]     answer,
  input  logic [7:0][3:0]      replay_keep,
  input  logic [1:0][7:0]      lane_select,
  input  logic [1:0][4:0]      lane_age,
  input  logic                 lane_replay,
  input  logic [1:0]           lane_valid,
  input  logic [1:0]           quad_release,
  input  logic                 replay_release,
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [111:0]         rsp_data,
  input  logic [1:0]           quad_claims,
  input  logic                 replay_claims,
  input  logic                 answer_turn,
  output logic                 quad_room_one,
  output logic                 quad_room_two,
  output logic                 replay_room,
  output logic                 answer_backlog
);

  localparam int QUAD_BITS = $clog2(QUAD_DEPTH + 1);
  localparam int REPLAY_BITS = $clog2(REPLAY_DEPTH + 1);

  // the answers of this cycle's two claims, picked by registers
  logic [1:0][61:0] lane_data;
  logic [1:0]       new_quad;
  logic             new_replay;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lane_data[l] = '0;
      for (int s = 0; s < 8; s++) begin
        if (lane_select[l][s]) begin
          lane_data[l] = lane_data[l] | answer[s];
        end
      end
    end
  end

  logic [3:0]  replay_flags;
  logic [61:0] replay_data;

  always_comb begin
    replay_flags = '0;
    for (int s = 0; s < 8; s++) begin
      if (lane_select[1][s]) begin
        replay_flags = replay_flags | replay_keep[s];
      end
    end
  end

  assign new_quad = {lane_valid[1] && !lane_replay, lane_valid[0]};
  assign new_replay = lane_valid[1] && lane_replay;
  assign replay_data = {replay_flags, lane_data[1][57:0]};

  // Answers of quads wait in slots and leave oldest first. An age counts the cycles by which the
  // answer is later than an unhindered hit and stops at 31, which is 37 cycles after the transfer, so
  // older answers rank as equal and keep the order in which they arrived. The order of the waiting
  // answers is kept in registers (older_q[k][j] when slot k holds the older one), so that only a
  // newly written answer is compared, and only with the others.
  logic [QUAD_DEPTH-1:0]                 slot_valid_q;
  logic [QUAD_DEPTH-1:0][4:0]            slot_age_q;
  logic [QUAD_DEPTH-1:0][61:0]           slot_data;
  logic [QUAD_DEPTH-1:0][QUAD_DEPTH-1:0] older_q;
  logic [QUAD_DEPTH-1:0][4:0]            slot_age;
  logic [QUAD_DEPTH-1:0]                 slot_oldest;

  always_comb begin
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      slot_age[k] = slot_age_q[k];
      slot_oldest[k] = slot_valid_q[k];
      for (int j = 0; j < QUAD_DEPTH; j++) begin
        if (j != k && slot_valid_q[j] && !older_q[k][j]) begin
          slot_oldest[k] = 1'b0;
        end
      end
    end
  end

  logic        stored;
  logic [4:0]  stored_age;
  logic [61:0] stored_data;

  always_comb begin
    stored_age = '0;
    stored_data = '0;
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      if (slot_oldest[k]) begin
        stored_age = stored_age | slot_age[k];
        stored_data = stored_data | slot_data[k];
      end
    end
  end

  assign stored = |slot_valid_q;

  // the oldest of the stored answer and the two new ones goes on
  logic first_over_stored;
  logic second_over_stored;
  logic first_over_second;
  logic take_first;
  logic take_second;
  logic take_stored;
  logic quad_ready;

  assign first_over_stored = lane_age[0] > stored_age;
  assign second_over_stored = lane_age[1] > stored_age;
  assign first_over_second = lane_age[0] > lane_age[1];
  assign take_first = new_quad[0] && (!stored || first_over_stored) && (!new_quad[1] || first_over_second);
  assign take_second = new_quad[1] && (!stored || second_over_stored) && (!new_quad[0] || !first_over_second);
  assign take_stored = stored && !take_first && !take_second;
  assign quad_ready = stored || |new_quad;

  // Answers of replays wait in a ring and leave when no answer of a quad is waiting, and ahead of
  // the quads' answers in the answer turn, so that a port that has a quad's answer in every cycle
  // still sends its replays. An answer turn in which the port registers had no room is held until
  // they have, since a port that is not ready at the turn's phase would otherwise never send one.
  // Every replay answer passes the ring, which keeps the flags that come from its addresses off the
  // path to the head register.
  logic [REPLAY_DEPTH-1:0]       replay_write_q;
  logic [REPLAY_DEPTH-1:0]       replay_read_q;
  logic [REPLAY_BITS-1:0]        replay_count_q;
  logic [REPLAY_DEPTH-1:0][61:0] replay_store;
  logic [61:0]                   replay_oldest;
  logic                          replay_stored;
  logic                          replay_ready;
  logic                          replay_first;
  logic                          replay_due_q;

  for (genvar k = 0; k < REPLAY_DEPTH; k++) begin : gen_replay
    logic        entry_clock;
    logic [61:0] entry_q;

    afu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (new_replay && replay_write_q[k]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= replay_data;
    end

    assign replay_store[k] = entry_q;
  end

  always_comb begin
    replay_oldest = '0;
    for (int k = 0; k < REPLAY_DEPTH; k++) begin
      if (replay_read_q[k]) begin
        replay_oldest = replay_oldest | replay_store[k];
      end
    end
  end

  assign replay_stored = replay_count_q != '0;
  assign replay_ready = replay_stored;
  assign replay_first = (answer_turn || replay_due_q) && replay_stored;

  logic [61:0] next_answer;

  always_comb begin
    if (replay_first) begin
      next_answer = replay_oldest;
    end else if (take_first) begin
      next_answer = lane_data[0];
    end else if (take_second) begin
      next_answer = lane_data[1];
    end else if (stored) begin
      next_answer = stored_data;
    end else begin
      next_answer = replay_oldest;
    end
  end

  // Two port registers sit beside the pins: the head, which drives the port, and a spare behind
  // it. rsp_ready acts only there, and the slots send an answer while the pair has room, counted
  // from a register of the transfers, so that rsp_ready never reaches the slots in its own cycle.
  logic port_room_q;
  logic port_spare_q;
  logic taken_q;
  logic send;
  logic quad_pop;
  logic replay_pop;

  assign send = (port_room_q || taken_q) && (quad_ready || replay_ready);
  assign quad_pop = send && quad_ready && !replay_first;
  assign replay_pop = send && replay_ready && (!quad_ready || replay_first);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_room_q <= 1'b1;
      port_spare_q <= 1'b1;
    end else begin
      case ({send, taken_q})
        2'b10: begin
          port_room_q <= port_spare_q;
          port_spare_q <= 1'b0;
        end
        2'b01: begin
          port_room_q <= 1'b1;
          port_spare_q <= port_room_q;
        end
        default: begin
        end
      endcase
    end
  end

  logic         head_valid_q;
  logic         spare_valid_q;
  logic [61:0]  spare_data_q;
  logic [111:0] head_data_q;
  logic         head_clock;
  logic         spare_clock;
  logic         head_load;
  logic         head_free;
  logic [61:0]  head_source;
  logic [111:0] unpacked;

  assign head_load = spare_valid_q || send;
  assign head_free = !head_valid_q || rsp_ready;
  assign head_source = spare_valid_q ? spare_data_q : next_answer;

  always_comb begin
    unpacked[15:0] = head_source[15:0];
    for (int p = 0; p < 4; p++) begin
      if (head_source[58 + p]) begin
        unpacked[16 + 24*p +: 24] = {head_source[28 +: 6], head_source[22 +: 6], head_source[34 + 6*p + 3 +: 3],
                                     head_source[16 +: 6], head_source[34 + 6*p +: 3]};
      end else begin
        unpacked[16 + 24*p +: 24] = '0;
      end
    end
  end

  // rsp_ready only picks hold or load in the head's registers, and the head's clock gate sees
  // whether an answer is there to load. A clock gate samples its enable ahead of its own branch of
  // the tree, earlier than the mean register arrival that the port's input delay counts from.
  afu_clock_gate u_head_clock_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_enable),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_free) begin
      head_data_q <= unpacked;
    end
  end

  afu_clock_gate u_spare_clock_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(test_enable),
    .gated_clk  (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data_q <= next_answer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid_q <= 1'b0;
      taken_q <= 1'b0;
      replay_due_q <= 1'b0;
    end else begin
      taken_q <= head_valid_q && rsp_ready;
      replay_due_q <= replay_first && !replay_pop;
      if (head_free) begin
        spare_valid_q <= spare_valid_q && send;
      end else if (send) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  // The head's valid drives rsp_valid and also clears at once when rst_n falls, so that no answer is
  // offered while the clk domain is in reset. It has no scan flop, and test_mode hands rst_n to it.
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      head_valid_q <= 1'b0;
    end else if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= head_load;
    end
  end

  assign rsp_valid = head_valid_q;
  assign rsp_data = head_data_q;

  // slot writes: a new answer that does not go on takes the first free slot, the second new one
  // the next
  logic [QUAD_DEPTH-1:0] free_first;
  logic [QUAD_DEPTH-1:0] free_rest;
  logic [QUAD_DEPTH-1:0] free_second;
  logic                  keep_first;
  logic                  keep_second;
  logic [QUAD_DEPTH-1:0] write_first;
  logic [QUAD_DEPTH-1:0] write_second;
  logic [QUAD_DEPTH-1:0] leave;

  assign free_first = ~slot_valid_q & (slot_valid_q + QUAD_DEPTH'(1));
  assign free_rest = ~slot_valid_q & ~free_first;
  assign free_second = free_rest & (~free_rest + QUAD_DEPTH'(1));

  assign keep_first = new_quad[0] && !(quad_pop && take_first);
  assign keep_second = new_quad[1] && !(quad_pop && take_second);
  assign write_first = free_first & {QUAD_DEPTH{keep_first}};
  assign write_second = (keep_first ? free_second : free_first) & {QUAD_DEPTH{keep_second}};
  assign leave = slot_oldest & {QUAD_DEPTH{quad_pop && take_stored}};

  for (genvar k = 0; k < QUAD_DEPTH; k++) begin : gen_slot
    logic        slot_clock;
    logic [61:0] data_q;

    afu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (write_first[k] || write_second[k]),
      .test_enable(test_enable),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data_q <= write_first[k] ? lane_data[0] : lane_data[1];
    end

    assign slot_data[k] = data_q;
  end

  // order of a new answer against the answers that stay, and between the two new ones
  logic [1:0][QUAD_DEPTH-1:0] lane_older;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int j = 0; j < QUAD_DEPTH; j++) begin
        lane_older[l][j] = lane_age[l] > slot_age[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      if (write_first[k]) begin
        slot_age_q[k] <= (lane_age[0] == 5'd31) ? 5'd31 : lane_age[0] + 5'd1;
      end else if (write_second[k]) begin
        slot_age_q[k] <= (lane_age[1] == 5'd31) ? 5'd31 : lane_age[1] + 5'd1;
      end else if (slot_age_q[k] != 5'd31) begin
        slot_age_q[k] <= slot_age_q[k] + 5'd1;
      end
      for (int j = 0; j < QUAD_DEPTH; j++) begin
        if (write_first[k] && write_second[j]) begin
          older_q[k][j] <= first_over_second;
        end else if (write_second[k] && write_first[j]) begin
          older_q[k][j] <= !first_over_second;
        end else if (write_first[k]) begin
          older_q[k][j] <= lane_older[0][j];
        end else if (write_second[k]) begin
          older_q[k][j] <= lane_older[1][j];
        end else if (write_first[j]) begin
          older_q[k][j] <= !lane_older[0][k];
        end else if (write_second[j]) begin
          older_q[k][j] <= !lane_older[1][k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      replay_write_q <= REPLAY_DEPTH'(1);
      replay_read_q <= REPLAY_DEPTH'(1);
      replay_count_q <= '0;
    end else begin
      slot_valid_q <= (slot_valid_q & ~leave) | write_first | write_second;
      if (new_replay) begin
        replay_write_q <= {replay_write_q[REPLAY_DEPTH-2:0], replay_write_q[REPLAY_DEPTH-1]};
      end
      if (replay_pop) begin
        replay_read_q <= {replay_read_q[REPLAY_DEPTH-2:0], replay_read_q[REPLAY_DEPTH-1]};
      end
      replay_count_q <= replay_count_q + REPLAY_BITS'(new_replay) - REPLAY_BITS'(replay_pop);
    end
  end

  // Room for every answer in flight is taken at the claim and given back when the answer leaves
  // its slot for the head, or at the miss. Those returns come from registers, and the claims of
  // this cycle pick one of three precomputed counts late.
  logic [QUAD_BITS-1:0]   quad_credits_q;
  logic [REPLAY_BITS-1:0] replay_credits_q;
  logic                   quad_pop_q;
  logic                   replay_pop_q;
  logic [1:0]             quad_release_q;
  logic                   replay_release_q;
  logic [QUAD_BITS:0]     quad_base;
  logic [REPLAY_BITS:0]   replay_base;
  logic                   quad_room_one_q;
  logic                   quad_room_two_q;
  logic                   replay_room_q;

  assign quad_base = (QUAD_BITS + 1)'(quad_credits_q) + (QUAD_BITS + 1)'(quad_pop_q) + (QUAD_BITS + 1)'(quad_release_q);
  assign replay_base = (REPLAY_BITS + 1)'(replay_credits_q) + (REPLAY_BITS + 1)'(replay_pop_q)
                       + (REPLAY_BITS + 1)'(replay_release_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_pop_q <= 1'b0;
      replay_pop_q <= 1'b0;
      quad_release_q <= '0;
      replay_release_q <= 1'b0;
      quad_credits_q <= QUAD_BITS'(QUAD_DEPTH);
      replay_credits_q <= REPLAY_BITS'(REPLAY_DEPTH);
      quad_room_one_q <= 1'b1;
      quad_room_two_q <= 1'b1;
      replay_room_q <= 1'b1;
    end else begin
      quad_pop_q <= quad_pop;
      replay_pop_q <= replay_pop;
      quad_release_q <= quad_release;
      replay_release_q <= replay_release;
      case (quad_claims)
        2'd0: begin
          quad_credits_q <= QUAD_BITS'(quad_base);
          quad_room_one_q <= quad_base >= (QUAD_BITS + 1)'(1);
          quad_room_two_q <= quad_base >= (QUAD_BITS + 1)'(2);
        end
        2'd1: begin
          quad_credits_q <= QUAD_BITS'(quad_base - (QUAD_BITS + 1)'(1));
          quad_room_one_q <= quad_base >= (QUAD_BITS + 1)'(2);
          quad_room_two_q <= quad_base >= (QUAD_BITS + 1)'(3);
        end
        default: begin
          quad_credits_q <= QUAD_BITS'(quad_base - (QUAD_BITS + 1)'(2));
          quad_room_one_q <= quad_base >= (QUAD_BITS + 1)'(3);
          quad_room_two_q <= quad_base >= (QUAD_BITS + 1)'(4);
        end
      endcase
      if (replay_claims) begin
        replay_credits_q <= REPLAY_BITS'(replay_base - (REPLAY_BITS + 1)'(1));
        replay_room_q <= replay_base >= (REPLAY_BITS + 1)'(2);
      end else begin
        replay_credits_q <= REPLAY_BITS'(replay_base);
        replay_room_q <= replay_base >= (REPLAY_BITS + 1)'(1);
      end
    end
  end

  // every slot reserved and both port registers full, which only a spell of rsp_ready low leaves
  assign answer_backlog = quad_credits_q == '0 && head_valid_q && spare_valid_q;

  assign quad_room_one = quad_room_one_q;
  assign quad_room_two = quad_room_two_q;
  assign replay_room = replay_room_q;

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      assert (!afu_top.rst_n || ((write_first & slot_valid_q) == '0));
      assert (!afu_top.rst_n || ((write_second & slot_valid_q) == '0));
      assert (!afu_top.rst_n || (!keep_second || !keep_first || free_second != '0));
      assert (!afu_top.rst_n || (!keep_first || free_first != '0));
      assert (!afu_top.rst_n || (!stored || (slot_oldest != 0 && (slot_oldest & (slot_oldest - 1)) == 0)));
      assert (!afu_top.rst_n || (32'(replay_count_q) + 32'(new_replay) <= REPLAY_DEPTH + 32'(replay_pop)));
      assert (!afu_top.rst_n || (32'(quad_claims) <= 32'(quad_credits_q)));
      assert (!afu_top.rst_n || (!replay_claims || replay_credits_q != '0));
    end
  end

endmodule

module afu_response_fifo #(
  parameter int QUAD_DEPTH = 8,
  parameter int REPLAY_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [7:0][61:0] answer,
  input  logic [7:0]       quad_first,
  input  logic [7:0]       quad_second,
  input  logic [7:0][3:0]  claim_stamp,
  input  logic [3:0]       now,
  input  logic [7:0]       replay_select,
  input  logic [1:0]       quad_valid,
  input  logic             replay_valid,
  input  logic [1:0]       quad_release,
  input  logic             replay_release,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [111:0]     rsp_data,
  input  logic [1:0]       quad_claims,
  input  logic             replay_claims,
  output logic             quad_room_one,
  output logic             quad_room_two,
  output logic             replay_room,
  output logic [4:0]       quad_owed,
  output logic [4:0]       quad_backlog
);

  localparam int QUAD_BITS = $clog2(QUAD_DEPTH + 1);
  localparam int REPLAY_BITS = $clog2(REPLAY_DEPTH + 1);

  // Answers of quads wait in slots and leave oldest first, by the cycle in which their quad was
  // taken, so that a quad that waited for its slice is not also queued behind younger ones.
  // Answers of replays wait in a ring and leave only when no answer of a quad is waiting. A replay
  // has no latency bound, so a burst of replays never delays a hit.
  logic [111:0]           head_data_q;
  logic [REPLAY_DEPTH-1:0] replay_write_q;
  logic [REPLAY_DEPTH-1:0] replay_read_q;
  logic [REPLAY_BITS-1:0] replay_count_q;

  // the two quad claims of the cycle are selected by registers, and out_valid only says which of
  // them gave an answer
  logic [61:0] claim_data [2];
  logic [3:0]  claim_taken [2];
  logic [3:0]  claim_age [2];
  logic [61:0] replay_data;

  always_comb begin
    claim_data[0] = '0;
    claim_data[1] = '0;
    claim_taken[0] = '0;
    claim_taken[1] = '0;
    replay_data = '0;
    for (int s = 0; s < 8; s++) begin
      if (quad_first[s]) begin
        claim_data[0] = claim_data[0] | answer[s];
        claim_taken[0] = claim_taken[0] | claim_stamp[s];
      end
      if (quad_second[s]) begin
        claim_data[1] = claim_data[1] | answer[s];
        claim_taken[1] = claim_taken[1] | claim_stamp[s];
      end
      if (replay_select[s]) begin
        replay_data = replay_data | answer[s];
      end
    end
    claim_age[0] = now - claim_taken[0];
    claim_age[1] = now - claim_taken[1];
  end

  // slots
  logic [QUAD_DEPTH-1:0]       slot_valid_q;
  logic [QUAD_DEPTH-1:0][3:0]  slot_stamp_q;
  logic [QUAD_DEPTH-1:0][61:0] slot_data;
  logic [QUAD_DEPTH-1:0][3:0]  slot_age;

  always_comb begin
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      slot_age[k] = now - slot_stamp_q[k];
    end
  end

  // oldest waiting slot, lowest index among equals
  logic [QUAD_DEPTH-1:0] slot_oldest;
  logic                  stored;
  logic [3:0]            stored_age;
  logic [61:0]           stored_data;

  always_comb begin
    stored_age = '0;
    stored_data = '0;
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      slot_oldest[k] = slot_valid_q[k];
      for (int j = 0; j < QUAD_DEPTH; j++) begin
        if (j != k && slot_valid_q[j]) begin
          if (slot_age[j] > slot_age[k] || (slot_age[j] == slot_age[k] && j < k)) begin
            slot_oldest[k] = 1'b0;
          end
        end
      end
      if (slot_oldest[k]) begin
        stored_age = stored_age | slot_age[k];
        stored_data = stored_data | slot_data[k];
      end
    end
  end

  assign stored = |slot_valid_q;

  // the oldest of the stored answer and the two new ones is ranked from registers, and the late
  // out_valid only picks among the ranked choices
  logic first_over_stored;
  logic second_over_stored;
  logic first_over_second;
  logic take_first;
  logic take_second;
  logic take_stored;
  logic quad_ready;

  assign first_over_stored = claim_age[0] > stored_age;
  assign second_over_stored = claim_age[1] > stored_age;
  assign first_over_second = claim_age[0] >= claim_age[1];
  assign take_first = quad_valid[0] && (!stored || first_over_stored) && (!quad_valid[1] || first_over_second);
  assign take_second = quad_valid[1] && (!stored || second_over_stored) && (!quad_valid[0] || !first_over_second);
  assign take_stored = stored && !take_first && !take_second;
  assign quad_ready = stored || |quad_valid;

  // the first and second free slots, for the new answers that stay
  logic [QUAD_DEPTH-1:0] free_first;
  logic [QUAD_DEPTH-1:0] free_second;
  logic [QUAD_DEPTH-1:0] free_rest;

  assign free_first = ~slot_valid_q & (slot_valid_q + QUAD_DEPTH'(1));
  assign free_rest = ~slot_valid_q & ~free_first;
  assign free_second = free_rest & (~free_rest + QUAD_DEPTH'(1));

  logic [REPLAY_DEPTH-1:0][61:0] replay_store;

  for (genvar k = 0; k < REPLAY_DEPTH; k++) begin : gen_replay
    logic        entry_clock;
    logic [61:0] entry_q;

    afu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (replay_valid && replay_write_q[k]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_q <= replay_data;
    end

    assign replay_store[k] = entry_q;
  end

  // the next answer for the port: the oldest answer of a quad, else the oldest of a replay. A
  // replay that goes straight on is also written to its ring and passed over there.
  logic [61:0] replay_oldest;
  logic        replay_stored;
  logic        replay_ready;
  logic [61:0] next_answer;

  always_comb begin
    replay_oldest = '0;
    for (int k = 0; k < REPLAY_DEPTH; k++) begin
      if (replay_read_q[k]) begin
        replay_oldest = replay_oldest | replay_store[k];
      end
    end
  end

  assign replay_stored = replay_count_q != '0;
  assign replay_ready = replay_stored || replay_valid;

  always_comb begin
    if (take_first) begin
      next_answer = claim_data[0];
    end else if (take_second) begin
      next_answer = claim_data[1];
    end else if (stored) begin
      next_answer = stored_data;
    end else if (replay_stored) begin
      next_answer = replay_oldest;
    end else begin
      next_answer = replay_data;
    end
  end

  // Two port registers sit beside the pins: the head, which drives the port, and a spare behind
  // it. rsp_ready acts only there, and the rings send an answer while the pair has room, counted
  // from a register of the transfers, so that rsp_ready never reaches the rings in its own cycle.
  logic        port_room_q;
  logic        port_spare_q;
  logic        taken_q;
  logic        send;
  logic        quad_pop;
  logic        replay_pop;

  assign send = (port_room_q || taken_q) && (quad_ready || replay_ready);
  assign quad_pop = send && quad_ready;
  assign replay_pop = send && !quad_ready && replay_ready;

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
  logic         head_clock;
  logic         spare_clock;
  logic         head_free;
  logic [61:0]  head_source;
  logic [111:0] unpacked;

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

  afu_clock_gate u_head_clock_gate (
    .clk        (clk),
    .enable     (head_free && (spare_valid_q || send)),
    .test_enable(test_enable),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data_q <= unpacked;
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
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      taken_q <= head_valid_q && rsp_ready;
      if (head_free) begin
        head_valid_q <= spare_valid_q || send;
        spare_valid_q <= spare_valid_q && send;
      end else if (send) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  // slot writes: a new answer that does not go on takes the first free slot, the second new one
  // the next
  logic                  keep_first;
  logic                  keep_second;
  logic [QUAD_DEPTH-1:0] write_first;
  logic [QUAD_DEPTH-1:0] write_second;
  logic [QUAD_DEPTH-1:0] leave;

  assign keep_first = quad_valid[0] && !(quad_pop && take_first);
  assign keep_second = quad_valid[1] && !(quad_pop && take_second);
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
      data_q <= write_first[k] ? claim_data[0] : claim_data[1];
    end

    assign slot_data[k] = data_q;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      if (write_first[k]) begin
        slot_stamp_q[k] <= claim_taken[0];
      end else if (write_second[k]) begin
        slot_stamp_q[k] <= claim_taken[1];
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
      if (replay_valid) begin
        replay_write_q <= {replay_write_q[REPLAY_DEPTH-2:0], replay_write_q[REPLAY_DEPTH-1]};
      end
      if (replay_pop) begin
        replay_read_q <= {replay_read_q[REPLAY_DEPTH-2:0], replay_read_q[REPLAY_DEPTH-1]};
      end
      replay_count_q <= replay_count_q + REPLAY_BITS'(replay_valid) - REPLAY_BITS'(replay_pop);
    end
  end

  logic [QUAD_BITS-1:0] slot_count;

  always_comb begin
    slot_count = '0;
    for (int k = 0; k < QUAD_DEPTH; k++) begin
      slot_count = slot_count + QUAD_BITS'(slot_valid_q[k]);
    end
  end

  assign rsp_valid = head_valid_q;
  assign rsp_data = head_data_q;

  // Room for every answer in flight is taken at the claim and given back when the answer leaves
  // its ring for the head, or at the miss. Those returns come from registers, and the claims of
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

  assign quad_room_one = quad_room_one_q;
  assign quad_room_two = quad_room_two_q;
  assign replay_room = replay_room_q;
  assign quad_owed = 5'(QUAD_DEPTH) - 5'(quad_credits_q) + 5'(head_valid_q) + 5'(spare_valid_q);
  assign quad_backlog = 5'(slot_count) + 5'(head_valid_q) + 5'(spare_valid_q);

  always_comb begin
    if (rst_n) begin
      assert ((write_first & slot_valid_q) == '0);
      assert ((write_second & slot_valid_q) == '0);
      assert (!keep_second || !keep_first || free_second != '0);
      assert (!keep_first || free_first != '0);
      assert (32'(replay_count_q) + 32'(replay_valid) <= REPLAY_DEPTH + 32'(replay_pop));
      assert (32'(quad_claims) <= 32'(quad_credits_q));
      assert (!replay_claims || replay_credits_q != '0);
    end
  end

endmodule

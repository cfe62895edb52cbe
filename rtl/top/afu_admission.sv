module afu_admission
  import afu_pkg::*;
#(
  parameter int QUEUE_LIMIT = 5,
  parameter int DEPTH_LIMIT = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_reset_n,
  input  logic                 closed,
  input  logic [3:0]           req_valid,
  input  logic [3:0][3:0]      entry_valid,
  input  logic [3:0][3:0][2:0] entry_slice,
  input  logic [3:0][7:0]      answered,
  input  logic [3:0]           answer_backlog,
  output logic [3:0]           req_ready,
  output logic [3:0]           port_ready
);

  localparam int HELD_BITS = $clog2(CLUSTER_CAP + 1);
  localparam int TOTAL_BITS = $clog2(PMT_ENTRIES + 1);

  logic [3:0] ready_q;
  logic [3:0] arrived_q;

  // Window room for a quad at the next edge, with a transfer at this edge taken as certain. The
  // claims of this cycle are left out, because they come late from the allocator. The slot that a
  // claim frees is offered one cycle later, which also keeps a burst for one slice shorter.
  logic [3:0][2:0] window_count;
  logic [3:0]      window_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window_count[c] = 3'(ready_q[c]);
      for (int i = 0; i < 4; i++) begin
        window_count[c] = window_count[c] + 3'(entry_valid[c][i]);
      end
      window_ok[c] = window_count[c] <= 3'd3;
    end
  end

  // Quads of each cluster in each slice, from the port register to the answer, and of all clusters
  // in each slice. The quad in the port register is counted in its own slice from the slice register
  // beside it, and a quad that may transfer at this edge in every slice. Answers come from the
  // slices late, so they leave the counts one cycle later through a register.
  logic [3:0][7:0][HELD_BITS-1:0] held_q;
  logic [7:0][TOTAL_BITS-1:0]     total_q;
  logic [3:0][7:0]                answered_q;
  logic [3:0][7:0]                entering;
  logic [7:0][2:0]                entering_count;
  logic [7:0]                     answer_count;
  logic [2:0]                     possible;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      entering_count[s] = '0;
      answer_count[s] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        entering[c][s] = arrived_q[c] && entry_slice[c][3] == 3'(s);
        entering_count[s] = entering_count[s] + 3'(entering[c][s]);
        answer_count[s] = answer_count[s] | answered_q[c][s];
      end
    end
    possible = 3'(ready_q[0]) + 3'(ready_q[1]) + 3'(ready_q[2]) + 3'(ready_q[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      total_q <= '0;
      answered_q <= '0;
    end else begin
      answered_q <= answered;
      for (int s = 0; s < 8; s++) begin
        for (int c = 0; c < 4; c++) begin
          held_q[c][s] <= held_q[c][s] + HELD_BITS'(entering[c][s]) - HELD_BITS'(answered_q[c][s]);
        end
        total_q[s] <= total_q[s] + TOTAL_BITS'(entering_count[s]) - TOTAL_BITS'(answer_count[s]);
      end
    end
  end

  // A cluster holds at most CLUSTER_CAP quads in a slice, and all clusters together no more than the
  // slice's pending-miss entries. The room left in the fullest slice, after the quads known and
  // those that may transfer at this edge, says how many ports may open for the next edge.
  logic [3:0] cap_ok;
  logic       room_one;
  logic       room_four;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cap_ok[c] = 1'b1;
    end
    room_one = 1'b1;
    room_four = 1'b1;
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 4; c++) begin
        if (32'(held_q[c][s]) + 32'(entering[c][s]) + 32'(ready_q[c]) > CLUSTER_CAP - 1) begin
          cap_ok[c] = 1'b0;
        end
      end
      if (32'(total_q[s]) + 32'(entering_count[s]) + 32'(possible) > PMT_ENTRIES - 1) begin
        room_one = 1'b0;
      end
      if (32'(total_q[s]) + 32'(entering_count[s]) + 32'(possible) > PMT_ENTRIES - 4) begin
        room_four = 1'b0;
      end
    end
  end

  // Every port that qualifies opens while four more quads fit in the fullest slice. With less room
  // one port opens, in a rotating order among those that offered a quad in the last cycle, so that an
  // idle port does not hold the room and the table can still be filled exactly.
  logic [1:0] turn_q;
  logic [3:0] offered_q;
  logic [3:0] qualified;
  logic [3:0] contending;
  logic [3:0] opened;

  assign contending = qualified & offered_q;

  logic [3:0] chosen;
  logic [1:0] next_turn;

  always_comb begin
    chosen = '0;
    for (int k = 3; k >= 0; k--) begin
      if (contending[2'(k) + turn_q]) begin
        chosen = '0;
        chosen[2'(k) + turn_q] = 1'b1;
      end
    end
    next_turn = {chosen[1] | chosen[2], chosen[0] | chosen[2]};
    opened = '0;
    if (room_four) begin
      opened = qualified;
    end else if (room_one) begin
      opened = chosen;
    end
  end

  // the turn moves past the port opened, so that entries freed at a steady period reach the waiting
  // ports in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
      offered_q <= '0;
    end else begin
      if (room_one && !room_four && contending != '0) begin
        turn_q <= next_turn;
      end
      offered_q <= req_valid;
    end
  end

  // A cluster whose last two quads went to one slice is taken to send its next two there too. It
  // waits while those, with the window quads of every cluster for that slice, would stand more
  // than QUEUE_LIMIT deep, so that a run of quads for one slice cannot outgrow the latency bound.
  logic [3:0][2:0] last_slice_q;
  logic [3:0]      repeating_q;
  logic [3:0][4:0] queue;
  logic [3:0]      queue_ok;

  // The guess lapses after 15 cycles closed by it, so that quads that cannot leave a window, such
  // as those of a cluster that holds rsp_ready low, never close another port for good.
  logic [3:0][3:0] waited_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice_q <= '0;
      repeating_q <= '0;
      waited_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (arrived_q[c]) begin
          last_slice_q[c] <= entry_slice[c][3];
          repeating_q[c] <= entry_slice[c][3] == last_slice_q[c];
        end else if (waited_q[c] == 4'd15) begin
          repeating_q[c] <= 1'b0;
        end
        if (queue_ok[c] || arrived_q[c]) begin
          waited_q[c] <= '0;
        end else if (waited_q[c] != 4'd15) begin
          waited_q[c] <= waited_q[c] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      queue[c] = '0;
      for (int d = 0; d < 4; d++) begin
        for (int i = 0; i < 4; i++) begin
          queue[c] = queue[c] + 5'(entry_valid[d][i] && entry_slice[d][i] == last_slice_q[c]);
        end
        if (repeating_q[d] && last_slice_q[d] == last_slice_q[c]) begin
          queue[c] = queue[c] + 5'(ready_q[d]) + 5'd1;
        end
      end
      queue_ok[c] = !repeating_q[c] || 32'(queue[c]) <= QUEUE_LIMIT;
    end
  end

  // every port waits while some slice has more than DEPTH_LIMIT quads waiting in the windows
  logic [7:0][4:0] depth;
  logic            depth_ok;

  always_comb begin
    depth_ok = 1'b1;
    for (int s = 0; s < 8; s++) begin
      depth[s] = '0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 4; i++) begin
          depth[s] = depth[s] + 5'(entry_valid[c][i] && entry_slice[c][i] == 3'(s));
        end
      end
      if (32'(depth[s]) > DEPTH_LIMIT) begin
        depth_ok = 1'b0;
      end
    end
  end

  // A new quad's answer leaves after those of the older quads of its port. With the response fifo's
  // slots all reserved and both registers beside the pins full, up to 13 answers and window quads
  // stand ahead of it, more than the port can send within the hit bound, so the port waits.
  assign qualified = window_ok & ~answer_backlog & cap_ok & queue_ok & {4{depth_ok && !closed}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      arrived_q <= '0;
    end else begin
      ready_q <= opened;
      arrived_q <= req_valid & ready_q;
    end
  end

  assign req_ready = ready_q;

  // The pins take a copy of ready_q that also clears at once when rst_n falls, so that no quad
  // transfers while the clk domain is in reset. It has no scan flop, so the logic inside reads
  // ready_q, which differs from it only while the reset is asserted.
  logic [3:0] ready_port_q;

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      ready_port_q <= '0;
    end else if (!rst_n) begin
      ready_port_q <= '0;
    end else begin
      ready_port_q <= opened;
    end
  end

  assign port_ready = ready_port_q;

  logic [7:0][TOTAL_BITS+1:0] total_check;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      total_check[s] = '0;
      for (int c = 0; c < 4; c++) begin
        total_check[s] = total_check[s] + (TOTAL_BITS + 2)'(held_q[c][s]);
      end
    end
  end

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert (!afu_top.rst_n || (total_check[s] == (TOTAL_BITS + 2)'(total_q[s])));
        assert (!afu_top.rst_n || (32'(total_q[s]) <= PMT_ENTRIES));
        for (int c = 0; c < 4; c++) begin
          assert (!afu_top.rst_n || (32'(held_q[c][s]) <= CLUSTER_CAP));
          assert (!afu_top.rst_n || (held_q[c][s] != '0 || !answered_q[c][s]));
        end
      end
    end
  end

endmodule

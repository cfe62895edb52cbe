module afu_admission
  import afu_pkg::*;
#(
  parameter int WAIT_LIMIT = 5,
  parameter int SPREAD_LIMIT = 10,
  parameter int LOAD_LIMIT = 10,
  parameter int BACKLOG_DRAIN = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 closed,
  input  logic [3:0]           req_valid,
  input  logic [3:0][3:0]      entry_valid,
  input  logic [3:0][3:0][2:0] entry_slice,
  input  logic [3:0][1:0]      quad_claims,
  input  logic [7:0]           quad_slice_claim,
  input  logic [7:0]           ready_seen,
  input  logic [7:0]           slot_taken,
  input  logic [7:0]           replay_waiting,
  input  logic [3:0][4:0]      quad_backlog,
  input  logic [3:0][4:0]      quad_owed,
  input  logic [3:0][7:0]      answered,
  output logic [3:0]           req_ready
);

  localparam int COUNT_BITS = $clog2(CLUSTER_CAP + 1);

  logic [3:0] ready_q;
  logic [3:0] arrived_q;

  // window room for a quad at the next edge, taking a transfer at this edge as certain. the
  // claims of this cycle come late, so they pick one of three finished compares
  logic [3:0][2:0] window_count;
  logic [3:0]      window_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window_count[c] = 3'(ready_q[c]);
      for (int i = 0; i < 4; i++) begin
        window_count[c] = window_count[c] + 3'(entry_valid[c][i]);
      end
      case (quad_claims[c])
        2'd0:    window_ok[c] = window_count[c] <= 3'd3;
        2'd1:    window_ok[c] = window_count[c] <= 3'd4;
        default: window_ok[c] = window_count[c] <= 3'd5;
      endcase
    end
  end

  // answers of quads that the port owes ahead of a new quad: the fifo, claims in flight and the
  // window, with a transfer at this edge taken as certain
  logic [3:0][4:0] load;
  logic [3:0]      load_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      load[c] = quad_owed[c];
      for (int i = 0; i < 4; i++) begin
        load[c] = load[c] + 5'(entry_valid[c][i]);
      end
      load_ok[c] = 32'(load[c]) + 32'(ready_q[c]) < LOAD_LIMIT;
    end
  end

  // quads of each cluster inside each slice, from the window to the answer. The slice of a quad
  // comes from the hash behind the port register, so it is registered and counted one cycle after
  // the quad's own cycle. Until then the quad, and one that may transfer at this edge, could be in
  // any slice. The count after this edge already leaves out an answer of this cycle.
  logic [3:0][7:0][COUNT_BITS-1:0] held_q;
  logic [3:0][7:0][COUNT_BITS-1:0] held_next;
  logic [3:0][7:0]                 entering;
  logic [3:0]                      counted_q;
  logic [3:0][2:0]                 arrival_slice_q;
  logic [3:0]                      cap_ok;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      arrival_slice_q[c] <= entry_slice[c][3];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cap_ok[c] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        entering[c][s] = counted_q[c] && arrival_slice_q[c] == 3'(s);
        held_next[c][s] = held_q[c][s] + COUNT_BITS'(entering[c][s]) - COUNT_BITS'(answered[c][s]);
        if (32'(held_next[c][s]) + 32'(arrived_q[c]) + 32'(ready_q[c]) > CLUSTER_CAP - 1) begin
          cap_ok[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= held_next;
    end
  end

  // the slice of a quad transferred at an edge is counted two cycles later. a cluster whose
  // last two quads went to one slice is taken to send the quads of this edge and the next there too,
  // any other cluster's are taken as spread over the slices. The guess lapses after 63 cycles in
  // which a cluster could have sent a quad and did not, so that a stale guess for an idle cluster
  // never closes a port for good.
  logic [3:0][2:0] last_slice_q;
  logic [3:0][2:0] previous_slice_q;
  logic [3:0][5:0] recent_q;
  logic [3:0][2:0] predicted;
  logic [3:0]      repeating;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      predicted[c] = counted_q[c] ? arrival_slice_q[c] : last_slice_q[c];
      repeating[c] = counted_q[c] ? arrival_slice_q[c] == last_slice_q[c]
                                  : last_slice_q[c] == previous_slice_q[c] && recent_q[c] != 6'd0;
    end
  end

  // the guesses steer req_ready, so they start from a known value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice_q <= '0;
      previous_slice_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (counted_q[c]) begin
          last_slice_q[c] <= arrival_slice_q[c];
          previous_slice_q[c] <= last_slice_q[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_q <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (arrived_q[c]) begin
          recent_q[c] <= 6'd63;
        end else if (recent_q[c] != 6'd0 && ready_q[c]) begin
          recent_q[c] <= recent_q[c] - 6'd1;
        end
      end
    end
  end

  // quads ahead of a new quad in each slice: the window quads left after this cycle's claims, a
  // slot lost to in_ready low or to a replay, both seen through a register, and the predicted
  // quads of this edge and the next
  logic [7:0][4:0] queue;
  logic [7:0][3:0] arriving;
  logic [3:0][7:0] following;
  logic [2:0]      spread;

  always_comb begin
    spread = 3'(ready_q[0]) + 3'(ready_q[1]) + 3'(ready_q[2]) + 3'(ready_q[3]);
    for (int s = 0; s < 8; s++) begin
      queue[s] = 5'(!ready_seen[s]) + 5'(replay_waiting[s]) + 5'(slot_taken[s]);
      arriving[s] = '0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 4; i++) begin
          if (entry_valid[c][i] && entry_slice[c][i] == 3'(s)) begin
            queue[s] = queue[s] + 5'd1;
          end
        end
        if (repeating[c] && predicted[c] == 3'(s)) begin
          arriving[s] = arriving[s] + 4'(ready_q[c]) + 4'd1;
        end
      end
      for (int c = 0; c < 4; c++) begin
        following[c][s] = repeating[c] && predicted[c] == 3'(s);
      end
    end
  end

  // answers of quads queued in the cluster's fifo. some of them leave before a quad admitted now
  // can be claimed, so the slice wait check counts only the rest. a quad claimed for a slice in
  // this cycle leaves that slice's queue, which picks one of two finished checks late
  logic [3:0][4:0] backlog;
  logic [3:0][4:0] backlog_left;
  logic [3:0][7:0] slice_ok;
  logic [3:0][7:0] slice_ok_claimed;
  logic [3:0]      wait_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      backlog[c] = quad_backlog[c];
      backlog_left[c] = (32'(backlog[c]) > BACKLOG_DRAIN) ? backlog[c] - 5'(BACKLOG_DRAIN) : 5'd0;
      for (int s = 0; s < 8; s++) begin
        int ahead;
        int spread_load;
        ahead = 32'(queue[s]) + 32'(arriving[s]) - 32'(following[c][s]) + 32'(backlog_left[c]);
        spread_load = 32'(queue[s]) + 32'(spread) + 32'(backlog[c]);
        slice_ok[c][s] = ahead <= WAIT_LIMIT && spread_load <= SPREAD_LIMIT;
        slice_ok_claimed[c][s] = ahead <= WAIT_LIMIT + 1 && spread_load <= SPREAD_LIMIT + 1;
      end
      wait_ok[c] = &((slice_ok[c] & ~quad_slice_claim) | (slice_ok_claimed[c] & quad_slice_claim));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      arrived_q <= '0;
      counted_q <= '0;
    end else begin
      counted_q <= arrived_q;
      ready_q <= window_ok & cap_ok & wait_ok & load_ok & {4{!closed}};
      arrived_q <= req_valid & ready_q;
    end
  end

  assign req_ready = ready_q;

  always_comb begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 8; s++) begin
          assert (32'(held_q[c][s]) <= CLUSTER_CAP);
          assert (held_q[c][s] != '0 || !answered[c][s]);
        end
      end
    end
  end

endmodule

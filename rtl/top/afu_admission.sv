module afu_admission
  import afu_pkg::*;
#(
  parameter int WAIT_LIMIT = 6,
  parameter int SPREAD_LIMIT = 11,
  parameter int LOAD_LIMIT = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 closed,
  input  logic [3:0]           req_valid,
  input  logic [3:0][3:0]      entry_valid,
  input  logic [3:0][3:0][2:0] entry_slice,
  input  logic [3:0][3:0]      claim,
  input  logic [7:0]           in_ready,
  input  logic [7:0]           slot_taken,
  input  logic [7:0][3:0]      rp_req,
  input  logic [3:0][3:0]      fifo_occupancy,
  input  logic [3:0][3:0]      owed,
  output logic [3:0][4:0]      load,
  input  logic [3:0][7:0]      answered,
  output logic [3:0]           req_ready
);

  localparam int COUNT_BITS = $clog2(CLUSTER_CAP + 1);

  logic [3:0] ready_q;
  logic [3:0] arrived_q;

  // window room for a quad at the next edge, taking a transfer at this edge as certain
  logic [3:0][2:0] window_after;
  logic [3:0]      window_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      window_after[c] = 3'(ready_q[c]);
      for (int i = 0; i < 4; i++) begin
        if (entry_valid[c][i] && !claim[c][i]) begin
          window_after[c] = window_after[c] + 3'd1;
        end
      end
      window_ok[c] = window_after[c] <= 3'd3;
    end
  end

  // answers that the port owes ahead of a new quad: the fifo, claims in flight and the window. a
  // replay or a quad can join it before the new quad leaves the window, so the limit keeps a margin.
  // req_valid arrives late, so it only picks between two finished compares
  logic [3:0] load_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      load[c] = 5'(owed[c]);
      for (int i = 0; i < 4; i++) begin
        load[c] = load[c] + 5'(entry_valid[c][i]);
      end
      if (ready_q[c] && req_valid[c]) begin
        load_ok[c] = 32'(load[c]) < LOAD_LIMIT - 1;
      end else begin
        load_ok[c] = 32'(load[c]) < LOAD_LIMIT;
      end
    end
  end

  // quads of each cluster inside each slice, from the window to the answer. the count after this
  // edge already leaves out an answer of this cycle, and a quad that may transfer at this edge could
  // go to any slice
  logic [3:0][7:0][COUNT_BITS-1:0] held_q;
  logic [3:0][7:0][COUNT_BITS-1:0] held_next;
  logic [3:0][7:0]                 entering;
  logic [3:0]                      cap_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      cap_ok[c] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        entering[c][s] = arrived_q[c] && entry_valid[c][3] && entry_slice[c][3] == 3'(s);
        held_next[c][s] = held_q[c][s] + COUNT_BITS'(entering[c][s]) - COUNT_BITS'(answered[c][s]);
        if (32'(held_next[c][s]) + 32'(ready_q[c]) > CLUSTER_CAP - 1) begin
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

  // the slice of a quad transferred at this edge is known only in the next cycle. a cluster whose
  // last two quads went to one slice is taken to send the quads of this edge and the next there too,
  // any other cluster's are taken as spread over the slices
  logic [3:0][2:0] last_slice_q;
  logic [3:0][2:0] previous_slice_q;
  logic [3:0][2:0] predicted;
  logic [3:0]      repeating;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      predicted[c] = arrived_q[c] ? entry_slice[c][3] : last_slice_q[c];
      repeating[c] = arrived_q[c] ? entry_slice[c][3] == last_slice_q[c] : last_slice_q[c] == previous_slice_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (arrived_q[c]) begin
        last_slice_q[c] <= entry_slice[c][3];
        previous_slice_q[c] <= last_slice_q[c];
      end
    end
  end

  // quads ahead of a new quad in each slice: the window quads left after this cycle's claims, a
  // slot lost to in_ready low or to a replay, and the predicted quads of this edge and the next
  logic [7:0][4:0] queue;
  logic [7:0][3:0] arriving;
  logic [3:0][7:0] following;
  logic [2:0]      spread;

  always_comb begin
    spread = 3'(ready_q[0]) + 3'(ready_q[1]) + 3'(ready_q[2]) + 3'(ready_q[3]);
    for (int s = 0; s < 8; s++) begin
      queue[s] = 5'(!in_ready[s]) + 5'(|rp_req[s]) + 5'(slot_taken[s]);
      arriving[s] = '0;
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 4; i++) begin
          if (entry_valid[c][i] && !claim[c][i] && entry_slice[c][i] == 3'(s)) begin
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

  // answers queued in the cluster's fifo. two of them leave before a quad admitted now can be
  // claimed, so the slice wait check counts only the rest
  logic [3:0][4:0] backlog;
  logic [3:0][4:0] backlog_left;
  logic [3:0]      wait_ok;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      backlog[c] = 5'(fifo_occupancy[c]);
      backlog_left[c] = (backlog[c] > 5'd2) ? backlog[c] - 5'd2 : 5'd0;
      wait_ok[c] = 1'b1;
      for (int s = 0; s < 8; s++) begin
        if (32'(queue[s]) + 32'(arriving[s]) - 32'(following[c][s]) + 32'(backlog_left[c]) > WAIT_LIMIT) begin
          wait_ok[c] = 1'b0;
        end
        if (32'(queue[s]) + 32'(spread) + 32'(backlog[c]) > SPREAD_LIMIT) begin
          wait_ok[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      arrived_q <= '0;
    end else begin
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

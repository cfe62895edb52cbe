module afu_walker
  import afu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [PMT_ENTRIES-1:0]           entry_replaying,
  input  logic [PMT_ENTRIES-1:0]           entry_failed,
  input  logic [PMT_ENTRIES-1:0][3:0]      entry_nonempty,
  input  logic [PMT_ENTRIES-1:0][3:0][6:0] entry_head,

  input  logic [3:0]                       queue_vacant,
  input  logic [3:0]                       queue_spare,

  output logic                             read_enable,
  output logic [6:0]                       read_addr,
  input  logic [63:0]                      read_data,

  output logic [3:0]                       push,
  output logic [58:0]                      push_data,

  output logic                             walk_write,
  output logic [ENTRY_BITS-1:0]            walk_entry,
  output logic [1:0]                       walk_cluster,
  output logic [6:0]                       walk_head,
  output logic                             walk_nonempty,
  output logic                             count_inc,
  output logic [ENTRY_BITS-1:0]            count_inc_entry,
  output logic                             word_read,
  output logic [6:0]                       word_read_addr,
  output logic                             idle
);

  logic                  launch_valid;
  logic [6:0]            launch_addr;
  logic                  chain_valid;
  logic [6:0]            chain_addr;
  logic [ENTRY_BITS-1:0] walk_entry_q;
  logic [PMT_ENTRIES-1:0] walk_first_q;
  logic [1:0]            walk_cluster_q;
  logic                  walk_failed;
  logic                  launch_from_head;
  logic [3:0]            launch_cluster;
  logic                  writeback_valid;
  logic [6:0]            writeback_head;
  logic                  writeback_nonempty;

  logic [1:0]            priority_cluster;

  // candidate lists, one set per cluster, entries above the cluster's last walk first
  logic [3:0][PMT_ENTRIES-1:0]  candidate;
  logic [3:0][PMT_ENTRIES-1:0]  candidate_after;
  logic [3:0][PMT_ENTRIES-1:0]  candidate_first;
  logic [3:0][PMT_ENTRIES-1:0]  candidate_first_after;
  logic [3:0][PMT_ENTRIES-1:0]  candidate_first_any;
  logic [3:0][ENTRY_BITS-1:0]   candidate_entry;
  logic [3:0]                   candidate_found;
  logic [3:0]                   candidate_found_after;

  for (genvar c = 0; c < 4; c++) begin : g_cluster
    for (genvar i = 0; i < PMT_ENTRIES; i++) begin : g_entry
      assign candidate[c][i] = (entry_replaying[i] || entry_failed[i]) && entry_nonempty[i][c];
    end

    afu_first_one #(
      .WIDTH(PMT_ENTRIES)
    ) u_first (
      .request(candidate[c]),
      .onehot (candidate_first_any[c]),
      .found  (candidate_found[c])
    );

    afu_first_one #(
      .WIDTH(PMT_ENTRIES)
    ) u_first_after (
      .request(candidate[c] & candidate_after[c]),
      .onehot (candidate_first_after[c]),
      .found  (candidate_found_after[c])
    );

    assign candidate_first[c] = candidate_found_after[c] ? candidate_first_after[c] : candidate_first_any[c];

    afu_onehot_index #(
      .WIDTH     (PMT_ENTRIES),
      .INDEX_BITS(ENTRY_BITS)
    ) u_index (
      .onehot(candidate_first[c]),
      .index (candidate_entry[c])
    );
  end

  // round-robin over clusters whose queue has room
  logic                  walker_free;
  logic [3:0]            eligible;
  logic                  pick_valid;
  logic [1:0]            pick_cluster;
  logic                  pick;

  assign walker_free = !launch_valid && !chain_valid && !writeback_valid;
  assign eligible = candidate_found & queue_spare;

  always_comb begin
    pick_valid = 1'b0;
    pick_cluster = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(priority_cluster + 2'(k))]) begin
        pick_valid = 1'b1;
        pick_cluster = 2'(priority_cluster + 2'(k));
      end
    end
  end

  assign pick = walker_free && pick_valid;

  // The head and failed flag of the picked entry are read from the registered pick in the
  // launch cycle, to keep the head select off the pick path. Neither changes in between,
  // because only the walker writes the list of an entry that replays. The head select takes
  // its own one-hot copy of the cluster, which keeps its load off walk_cluster_q.
  logic [6:0] launch_head;
  logic [6:0] launch_target;

  always_comb begin
    launch_head = '0;
    walk_failed = 1'b0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      for (int c = 0; c < 4; c++) begin
        launch_head = launch_head | ({7{walk_first_q[i] && launch_cluster[c]}} & entry_head[i][c]);
      end
      walk_failed = walk_failed | (walk_first_q[i] & entry_failed[i]);
    end
  end

  assign launch_target = launch_from_head ? launch_head : launch_addr;

  // read chain
  logic       word_last;
  logic [6:0] word_link;
  logic       launch_read;
  logic       launch_release;
  logic       chain_continue;
  logic       chain_hold;
  logic       chain_end;

  assign word_last = read_data[61];
  assign word_link = read_data[60:54];

  // Room is judged from the queue's own flops, as if the grant of this cycle had not
  // happened. A chain goes on only into an empty queue and otherwise waits a cycle.
  assign launch_read = launch_valid && queue_spare[walk_cluster_q];
  assign launch_release = launch_valid && !queue_spare[walk_cluster_q];
  assign chain_continue = chain_valid && !word_last && queue_vacant[walk_cluster_q];
  assign chain_hold = chain_valid && !word_last && !queue_vacant[walk_cluster_q];
  assign chain_end = chain_valid && word_last;

  assign read_enable = launch_read || chain_continue;
  assign read_addr = chain_valid ? word_link : launch_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_valid <= 1'b0;
      chain_valid <= 1'b0;
      writeback_valid <= 1'b0;
      priority_cluster <= 2'd0;
    end else begin
      launch_valid <= pick || chain_hold;
      chain_valid <= launch_read || chain_continue;
      writeback_valid <= launch_release || chain_end;
      if (pick) begin
        priority_cluster <= pick_cluster + 2'd1;
      end
    end
  end

  // The start moves in the launch cycle, from the registered pick. The walker is busy then,
  // so no pick sees the old start.
  logic [PMT_ENTRIES-1:0] walk_above;

  always_comb begin
    walk_above = walk_first_q << 1;
    for (int s = 1; s < PMT_ENTRIES; s = s * 2) begin
      walk_above = walk_above | (walk_above << s);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst_n) begin
        candidate_after[c] <= '0;
      end else if (launch_valid && launch_from_head && launch_cluster[c]) begin
        candidate_after[c] <= walk_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      walk_entry_q <= candidate_entry[pick_cluster];
      walk_first_q <= candidate_first[pick_cluster];
      walk_cluster_q <= pick_cluster;
      launch_cluster <= 4'b0001 << pick_cluster;
    end
    if (pick) begin
      launch_from_head <= 1'b1;
    end else if (chain_hold) begin
      launch_from_head <= 1'b0;
      launch_addr <= word_link;
    end
    if (read_enable) begin
      chain_addr <= read_addr;
    end
    if (launch_release || chain_end) begin
      writeback_head <= launch_target;
      writeback_nonempty <= launch_release;
    end
  end

  // each word read goes to its cluster's replay queue
  assign push = chain_valid ? (4'b0001 << walk_cluster_q) : 4'b0000;
  assign push_data = {read_data[51:0], walk_failed, walk_entry_q};

  assign count_inc = chain_valid;
  assign count_inc_entry = walk_entry_q;
  assign word_read = chain_valid;
  assign word_read_addr = chain_addr;

  // the rest of the list goes back to the entry a cycle after the walk stops
  assign walk_write = writeback_valid;
  assign walk_entry = walk_entry_q;
  assign walk_cluster = walk_cluster_q;
  assign walk_head = writeback_head;
  assign walk_nonempty = writeback_nonempty;

  assign idle = walker_free;

  always_ff @(posedge clk) begin
    if (rst_n && chain_valid) begin
      assert (read_data[53:52] == walk_cluster_q);
      assert (read_data[63:62] == 2'b00);
      assert (queue_spare[walk_cluster_q]);
    end
  end

endmodule

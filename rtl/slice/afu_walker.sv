module afu_walker
  import afu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [PMT_ENTRIES-1:0]           entry_replaying,
  input  logic [PMT_ENTRIES-1:0]           entry_failed,
  input  logic [PMT_ENTRIES-1:0][3:0]      entry_nonempty,
  input  logic [PMT_ENTRIES-1:0][3:0][6:0] entry_head,

  input  logic [3:0][1:0]                  queue_count,
  input  logic [3:0]                       rp_gnt,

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

  logic                  start_valid;
  logic [ENTRY_BITS-1:0] start_entry;
  logic [1:0]            start_cluster;
  logic [6:0]            start_head;
  logic                  start_failed;

  logic                  chain_valid;
  logic [ENTRY_BITS-1:0] chain_entry;
  logic [1:0]            chain_cluster;
  logic [6:0]            chain_addr;
  logic                  chain_failed;

  logic [1:0]            priority_cluster;

  // candidate lists, one set per cluster
  logic [3:0][PMT_ENTRIES-1:0]  candidate;
  logic [3:0][PMT_ENTRIES-1:0]  candidate_first;
  logic [3:0][ENTRY_BITS-1:0]   candidate_entry;
  logic [3:0]                   candidate_found;
  logic [3:0]                   room;

  for (genvar c = 0; c < 4; c++) begin : g_cluster
    assign room[c] = queue_count[c] != 2'd2;

    for (genvar i = 0; i < PMT_ENTRIES; i++) begin : g_entry
      assign candidate[c][i] = (entry_replaying[i] || entry_failed[i]) && entry_nonempty[i][c];
    end

    afu_first_one #(
      .WIDTH(PMT_ENTRIES)
    ) u_first (
      .request(candidate[c]),
      .onehot (candidate_first[c]),
      .found  (candidate_found[c])
    );

    afu_onehot_index #(
      .WIDTH     (PMT_ENTRIES),
      .INDEX_BITS(ENTRY_BITS)
    ) u_index (
      .onehot(candidate_first[c]),
      .index (candidate_entry[c])
    );
  end

  // round-robin over clusters whose queue has room
  logic [3:0]            eligible;
  logic                  pick_valid;
  logic [1:0]            pick_cluster;
  logic [6:0]            pick_head;
  logic                  pick_failed;

  assign eligible = candidate_found & room;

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

  always_comb begin
    pick_head = '0;
    pick_failed = 1'b0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      pick_head = pick_head | ({7{candidate_first[pick_cluster][i]}} & entry_head[i][pick_cluster]);
      pick_failed = pick_failed | (candidate_first[pick_cluster][i] & entry_failed[i]);
    end
  end

  // read chain
  logic       word_last;
  logic [6:0] word_link;
  logic       chain_room;
  logic       chain_continue;

  assign word_last = read_data[61];
  assign word_link = read_data[60:54];
  assign chain_room = queue_count[chain_cluster] == 2'd0 || (queue_count[chain_cluster] == 2'd1 && rp_gnt[chain_cluster]);
  assign chain_continue = chain_valid && !word_last && chain_room;

  assign read_enable = start_valid || chain_continue;
  assign read_addr = start_valid ? start_head : word_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      chain_valid <= 1'b0;
      priority_cluster <= 2'd0;
    end else begin
      start_valid <= !start_valid && !chain_valid && pick_valid;
      if (!start_valid && !chain_valid && pick_valid) begin
        priority_cluster <= pick_cluster + 2'd1;
      end
      if (start_valid) begin
        chain_valid <= 1'b1;
      end else if (chain_valid && !chain_continue) begin
        chain_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!start_valid && !chain_valid && pick_valid) begin
      start_entry <= candidate_entry[pick_cluster];
      start_cluster <= pick_cluster;
      start_head <= pick_head;
      start_failed <= pick_failed;
    end
    if (start_valid) begin
      chain_entry <= start_entry;
      chain_cluster <= start_cluster;
      chain_failed <= start_failed;
      chain_addr <= start_head;
    end else if (chain_continue) begin
      chain_addr <= word_link;
    end
  end

  // each word read goes to its cluster's replay queue
  assign push = chain_valid ? (4'b0001 << chain_cluster) : 4'b0000;
  assign push_data = {read_data[51:0], chain_failed, chain_entry};

  assign count_inc = chain_valid;
  assign count_inc_entry = chain_entry;
  assign word_read = chain_valid;
  assign word_read_addr = chain_addr;

  // the list head goes back to the entry when the chain stops
  assign walk_write = chain_valid && !chain_continue;
  assign walk_entry = chain_entry;
  assign walk_cluster = chain_cluster;
  assign walk_head = word_link;
  assign walk_nonempty = !word_last;

  assign idle = !start_valid && !chain_valid;

  always_ff @(posedge clk) begin
    if (rst_n && chain_valid) begin
      assert (read_data[53:52] == chain_cluster);
      assert (read_data[63:62] == 2'b00);
      assert (room[chain_cluster] || rp_gnt[chain_cluster]);
    end
  end

endmodule

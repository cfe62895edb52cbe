module afu_pmt
  import afu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // stage 4
  input  logic [PMT_ENTRIES-1:0]               alloc,
  input  logic [PMT_ENTRIES-1:0]               touch,
  input  logic [19:0]                          alloc_key,
  input  logic [7:0]                           alloc_set,
  input  logic [1:0]                           alloc_victim,
  input  logic [19:0]                          alloc_epoch,
  input  logic [3:0]                           alloc_rate,
  input  logic                                 alloc_resident,
  input  logic [5:0]                           alloc_ppage,
  input  logic [PMT_ENTRIES-1:0]               merge,
  input  logic [3:0]                           merge_rate,
  input  logic [3:0]                           push_select,
  input  logic [6:0]                           push_word,
  input  logic [PMT_ENTRIES-1:0]               fill_done,
  input  logic [PMT_ENTRIES-1:0]               answer_done,

  // stage 1
  input  logic                                 schedule,
  output logic                                 any_filled,
  output logic [ENTRY_BITS-1:0]                filled_entry,
  output logic [PMT_ENTRIES-1:0]               filled_select,
  input  logic                                 retry_done,
  input  logic [ENTRY_BITS-1:0]                retry_entry,
  input  logic [PMT_ENTRIES-1:0]               read_select,
  output logic [19:0]                          read_key,
  output logic [7:0]                           read_set,
  output logic [1:0]                           read_victim,
  output logic [19:0]                          read_epoch,
  output logic [3:0]                           read_wanted,
  output logic [3:0]                           read_filled_rate,
  output logic [5:0]                           read_ppage,

  // stage 3
  input  logic [7:0]                           query_set,
  output logic [3:0]                           pending_ways,

  // walker
  input  logic                                 walk_write,
  input  logic [ENTRY_BITS-1:0]                walk_entry,
  input  logic [1:0]                           walk_cluster,
  input  logic [6:0]                           walk_head,
  input  logic                                 walk_nonempty,
  input  logic                                 count_inc,
  input  logic [ENTRY_BITS-1:0]                count_inc_entry,

  // completion and shading request
  input  logic                                 completion_enable,
  input  logic                                 sh_cpl_valid,
  input  logic [28:0]                          sh_cpl_data,
  output logic                                 dropped,
  output logic                                 sh_req_valid,
  input  logic                                 sh_req_ready,
  output logic [56:0]                          sh_req_data,

  // entry state for the resolve and the walker
  output logic [PMT_ENTRIES-1:0]               entry_free,
  output logic [PMT_ENTRIES-1:0]               entry_retiring,
  output logic [PMT_ENTRIES-1:0]               entry_pending,
  output logic [PMT_ENTRIES-1:0]               entry_replaying,
  output logic [PMT_ENTRIES-1:0]               entry_failed,
  output logic [PMT_ENTRIES-1:0][19:0]         entry_key,
  output logic [PMT_ENTRIES-1:0][3:0]          entry_filled_rate,
  output logic [PMT_ENTRIES-1:0][5:0]          entry_ppage,
  output logic [PMT_ENTRIES-1:0][3:0][6:0]     entry_head,
  output logic [PMT_ENTRIES-1:0][3:0]          entry_nonempty
);

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] UNSENT    = 3'd1;
  localparam logic [2:0] SENT      = 3'd2;
  localparam logic [2:0] FILLED    = 3'd3;
  localparam logic [2:0] FILLING   = 3'd4;
  localparam logic [2:0] REPLAYING = 3'd5;
  localparam logic [2:0] FAILED    = 3'd6;

  logic [PMT_ENTRIES-1:0][2:0]  entry_state;
  logic [PMT_ENTRIES-1:0][7:0]  entry_set;
  logic [PMT_ENTRIES-1:0][1:0]  entry_victim;
  logic [PMT_ENTRIES-1:0][19:0] entry_epoch;
  logic [PMT_ENTRIES-1:0][3:0]  entry_rate;
  logic [PMT_ENTRIES-1:0]       entry_resident;
  logic [PMT_ENTRIES-1:0][3:0]  entry_wanted;
  logic [PMT_ENTRIES-1:0]       entry_unsent;
  logic [PMT_ENTRIES-1:0]       entry_sent;
  logic [PMT_ENTRIES-1:0]       entry_filled;

  logic [PMT_ENTRIES-1:0]       send;
  logic [PMT_ENTRIES-1:0]       complete_fill;
  logic [PMT_ENTRIES-1:0]       complete_fail;
  logic [PMT_ENTRIES-1:0]       scheduled;
  logic [PMT_ENTRIES-1:0]       walk_select;
  logic [PMT_ENTRIES-1:0]       inc_select;
  logic [PMT_ENTRIES-1:0]       dec_select;

  logic                         cpl_valid;
  logic [28:6]                  cpl_data;

  // entries
  for (genvar i = 0; i < PMT_ENTRIES; i++) begin : g_entry
    afu_pmt_entry u_entry (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .alloc         (alloc[i]),
      .touch         (touch[i]),
      .alloc_key     (alloc_key),
      .alloc_set     (alloc_set),
      .alloc_victim  (alloc_victim),
      .alloc_epoch   (alloc_epoch),
      .alloc_rate    (alloc_rate),
      .alloc_resident(alloc_resident),
      .alloc_ppage   (alloc_ppage),
      .merge         (merge[i]),
      .merge_rate    (merge_rate),
      .push_select   (push_select),
      .push_word     (push_word),
      .send          (send[i]),
      .complete_fill (complete_fill[i]),
      .complete_fail (complete_fail[i]),
      .complete_rate (cpl_data[26:23]),
      .schedule      (scheduled[i]),
      .fill_done     (fill_done[i]),
      .walk_write    (walk_select[i]),
      .walk_cluster  (walk_cluster),
      .walk_head     (walk_head),
      .walk_nonempty (walk_nonempty),
      .count_inc     (inc_select[i]),
      .count_dec     (dec_select[i]),
      .state         (entry_state[i]),
      .retiring      (entry_retiring[i]),
      .key           (entry_key[i]),
      .set           (entry_set[i]),
      .victim        (entry_victim[i]),
      .epoch         (entry_epoch[i]),
      .rate          (entry_rate[i]),
      .resident      (entry_resident[i]),
      .ppage         (entry_ppage[i]),
      .wanted        (entry_wanted[i]),
      .filled_rate   (entry_filled_rate[i]),
      .head          (entry_head[i]),
      .nonempty      (entry_nonempty[i])
    );

    assign entry_free[i] = entry_state[i] == FREE;
    assign entry_unsent[i] = entry_state[i] == UNSENT;
    assign entry_sent[i] = entry_state[i] == SENT;
    assign entry_filled[i] = entry_state[i] == FILLED;
    assign entry_pending[i] = entry_state[i] == UNSENT || entry_state[i] == SENT
                              || entry_state[i] == FILLED || entry_state[i] == FILLING;
    assign entry_replaying[i] = entry_state[i] == REPLAYING;
    assign entry_failed[i] = entry_state[i] == FAILED;

    assign walk_select[i] = walk_write && walk_entry == ENTRY_BITS'(i);
    assign inc_select[i] = count_inc && count_inc_entry == ENTRY_BITS'(i);
    assign dec_select[i] = answer_done[i] || (retry_done && retry_entry == ENTRY_BITS'(i));
  end

  // stage 1 read port
  always_comb begin
    read_key = '0;
    read_set = '0;
    read_victim = '0;
    read_epoch = '0;
    read_wanted = '0;
    read_filled_rate = '0;
    read_ppage = '0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      read_key = read_key | ({20{read_select[i]}} & entry_key[i]);
      read_set = read_set | ({8{read_select[i]}} & entry_set[i]);
      read_victim = read_victim | ({2{read_select[i]}} & entry_victim[i]);
      read_epoch = read_epoch | ({20{read_select[i]}} & entry_epoch[i]);
      read_wanted = read_wanted | ({4{read_select[i]}} & entry_wanted[i]);
      read_filled_rate = read_filled_rate | ({4{read_select[i]}} & entry_filled_rate[i]);
      read_ppage = read_ppage | ({6{read_select[i]}} & entry_ppage[i]);
    end
  end

  // ways that pending entries of the queried set will fill
  always_comb begin
    pending_ways = '0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      if (entry_pending[i] && entry_set[i] == query_set) begin
        pending_ways[entry_victim[i]] = 1'b1;
      end
    end
  end

  // Tag fill bubbles, entries above the last one filled first. The pick is registered and held
  // until its bubble takes it, so that the search stays off the path into the entry states.
  logic [PMT_ENTRIES-1:0] filled_after;
  logic [PMT_ENTRIES-1:0] filled_above;
  logic [PMT_ENTRIES-1:0] filled_request;
  logic [PMT_ENTRIES-1:0] filled_start;
  logic [PMT_ENTRIES-1:0] filled_first_after;
  logic [PMT_ENTRIES-1:0] filled_first_any;
  logic [PMT_ENTRIES-1:0] filled_next;
  logic                   filled_found_after;
  logic                   filled_found;
  logic [PMT_ENTRIES-1:0] filled_pick;

  always_comb begin
    filled_above = filled_pick << 1;
    for (int s = 1; s < PMT_ENTRIES; s = s * 2) begin
      filled_above = filled_above | (filled_above << s);
    end
  end

  assign filled_request = entry_filled & ~(schedule ? filled_pick : '0);
  assign filled_start = schedule ? filled_above : filled_after;

  afu_first_one #(
    .WIDTH(PMT_ENTRIES)
  ) u_first_filled (
    .request(filled_request),
    .onehot (filled_first_any),
    .found  (filled_found)
  );

  afu_first_one #(
    .WIDTH(PMT_ENTRIES)
  ) u_first_filled_after (
    .request(filled_request & filled_start),
    .onehot (filled_first_after),
    .found  (filled_found_after)
  );

  assign filled_next = filled_found_after ? filled_first_after : filled_first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_filled <= 1'b0;
      filled_after <= '0;
    end else begin
      if (!any_filled || schedule) begin
        any_filled <= filled_found;
      end
      if (schedule) begin
        filled_after <= filled_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!any_filled || schedule) begin
      filled_pick <= filled_next;
    end
  end

  afu_onehot_index #(
    .WIDTH     (PMT_ENTRIES),
    .INDEX_BITS(ENTRY_BITS)
  ) u_filled_index (
    .onehot(filled_pick),
    .index (filled_entry)
  );

  assign scheduled = schedule ? filled_pick : '0;
  assign filled_select = filled_pick;

  // completion check
  logic [PMT_ENTRIES-1:0] cpl_select;
  logic                   cpl_sent;
  logic [7:0]             cpl_entry_set;
  logic [8:0]             cpl_entry_tag;
  logic                   cpl_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= sh_cpl_valid && completion_enable;
    end
  end

  // The completion is loaded in every cycle and read only in the cycle after, and its entry
  // number is decoded on the way in to keep the decoder off the path into the entries.
  always_ff @(posedge clk) begin
    cpl_data <= sh_cpl_data[28:6];
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      cpl_select[i] <= sh_cpl_data[5:0] == 6'(i);
    end
  end

  always_comb begin
    cpl_sent = 1'b0;
    cpl_entry_set = '0;
    cpl_entry_tag = '0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      cpl_sent = cpl_sent | (cpl_select[i] & entry_sent[i]);
      cpl_entry_set = cpl_entry_set | ({8{cpl_select[i]}} & entry_set[i]);
      cpl_entry_tag = cpl_entry_tag | ({9{cpl_select[i]}} & entry_key[i][19:11]);
    end
  end

  // each entry checks its state itself, so that only the key check is common to all entries
  logic cpl_key_equal;

  assign cpl_key_equal = cpl_valid && cpl_entry_set == cpl_data[13:6] && cpl_entry_tag == cpl_data[22:14];
  assign cpl_taken = cpl_key_equal && cpl_sent;
  assign complete_fill = (cpl_key_equal && cpl_data[28:27] == 2'd0) ? (cpl_select & entry_sent) : '0;
  assign complete_fail = (cpl_key_equal && cpl_data[28:27] != 2'd0) ? (cpl_select & entry_sent) : '0;
  assign dropped = cpl_valid && !cpl_taken;

  // Shading request, entries above the last one sent first. The pick is registered and held
  // until the staging register takes it, so that the search stays off the path into the entry
  // states.
  logic [PMT_ENTRIES-1:0] unsent_after;
  logic [PMT_ENTRIES-1:0] unsent_above;
  logic [PMT_ENTRIES-1:0] unsent_request;
  logic [PMT_ENTRIES-1:0] unsent_start;
  logic [PMT_ENTRIES-1:0] unsent_first_after;
  logic [PMT_ENTRIES-1:0] unsent_first_any;
  logic [PMT_ENTRIES-1:0] unsent_next;
  logic                   unsent_found_after;
  logic                   unsent_found;
  logic [PMT_ENTRIES-1:0] unsent_pick;
  logic                   any_unsent;
  logic [ENTRY_BITS-1:0]  unsent_entry;
  logic                   stage_load;
  logic                   staged_valid;
  logic [56:0]            staged_data;
  logic                   request_move;
  logic [50:0]            request_fields;

  always_comb begin
    unsent_above = unsent_pick << 1;
    for (int s = 1; s < PMT_ENTRIES; s = s * 2) begin
      unsent_above = unsent_above | (unsent_above << s);
    end
  end

  assign unsent_request = entry_unsent & ~(stage_load ? unsent_pick : '0);
  assign unsent_start = stage_load ? unsent_above : unsent_after;

  afu_first_one #(
    .WIDTH(PMT_ENTRIES)
  ) u_first_unsent (
    .request(unsent_request),
    .onehot (unsent_first_any),
    .found  (unsent_found)
  );

  afu_first_one #(
    .WIDTH(PMT_ENTRIES)
  ) u_first_unsent_after (
    .request(unsent_request & unsent_start),
    .onehot (unsent_first_after),
    .found  (unsent_found_after)
  );

  assign unsent_next = unsent_found_after ? unsent_first_after : unsent_first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_unsent <= 1'b0;
      unsent_after <= '0;
    end else begin
      if (!any_unsent || stage_load) begin
        any_unsent <= unsent_found;
      end
      if (stage_load) begin
        unsent_after <= unsent_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!any_unsent || stage_load) begin
      unsent_pick <= unsent_next;
    end
  end

  afu_onehot_index #(
    .WIDTH     (PMT_ENTRIES),
    .INDEX_BITS(ENTRY_BITS)
  ) u_unsent_index (
    .onehot(unsent_pick),
    .index (unsent_entry)
  );

  // An entry is sent into a staging register while that is empty, so that sh_req_ready
  // only moves the staged request to the port and never reaches the entries.
  assign stage_load = any_unsent && !staged_valid;
  assign send = stage_load ? unsent_pick : '0;
  assign request_move = staged_valid && (!sh_req_valid || sh_req_ready);

  always_comb begin
    request_fields = '0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      request_fields = request_fields
                       | ({51{unsent_pick[i]}} & {entry_epoch[i], entry_resident[i], entry_ppage[i],
                                                   entry_rate[i], entry_key[i]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      sh_req_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        staged_valid <= 1'b1;
      end else if (request_move) begin
        staged_valid <= 1'b0;
      end
      if (request_move) begin
        sh_req_valid <= 1'b1;
      end else if (sh_req_ready) begin
        sh_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_data <= {request_fields, unsent_entry};
    end
  end

  // sh_req_ready arrives late, so it gates the clock of the port register instead of
  // reaching every data flop through a select
  logic request_clk;

  afu_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_move),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    sh_req_data <= staged_data;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (any_unsent) begin
        assert ((unsent_pick & entry_unsent) == unsent_pick && unsent_pick != '0);
      end
      if (any_filled) begin
        assert ((filled_pick & entry_filled) == filled_pick && filled_pick != '0);
      end
      assert ((answer_done & (retry_done ? (PMT_ENTRIES'(1) << retry_entry) : '0)) == '0);
      if (retry_done) begin
        assert ((entry_failed & (PMT_ENTRIES'(1) << retry_entry)) != '0);
      end
    end
  end

endmodule

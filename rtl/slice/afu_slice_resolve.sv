module afu_slice_resolve
  import afu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // compare register
  input  logic                             s3_quad,
  input  logic                             s3_replay,
  input  logic                             s3_retry,
  input  logic                             s3_fill,
  input  logic [1:0]                       s3_cluster,
  input  logic [3:0]                       s3_push_select,
  input  logic [15:0]                      s3_id,
  input  logic [19:0]                      s3_key,
  input  logic [7:0]                       s3_set,
  input  logic [35:0]                      s3_pixel,
  input  logic [3:0]                       s3_way_hit,
  input  logic [3:0][3:0]                  s3_way_rate,
  input  logic                             s3_resident,
  input  logic [5:0]                       s3_ppage,
  input  logic [3:0]                       s3_request_rate,
  input  logic [3:0]                       s3_finest,
  input  logic [1:0]                       s3_victim,
  input  logic [3:0][3:0][2:0]             s3_col_offset,
  input  logic [3:0][3:0][2:0]             s3_row_offset,
  input  logic [ENTRY_BITS-1:0]            s3_entry,
  input  logic [3:0]                       s3_replay_rate,
  input  logic [5:0]                       s3_replay_ppage,
  input  logic [6:0]                       s3_word,
  input  logic                             s2_lookup,
  input  logic [19:0]                      s2_key,
  input  logic [19:0]                      epoch,

  // entry state
  input  logic [PMT_ENTRIES-1:0]           entry_free,
  input  logic [PMT_ENTRIES-1:0]           entry_retiring,
  input  logic [PMT_ENTRIES-1:0]           entry_pending,
  input  logic [PMT_ENTRIES-1:0]           entry_replaying,
  input  logic [PMT_ENTRIES-1:0][19:0]     entry_key,
  input  logic [PMT_ENTRIES-1:0][3:0]      entry_filled_rate,
  input  logic [PMT_ENTRIES-1:0][5:0]      entry_ppage,
  input  logic [PMT_ENTRIES-1:0][3:0][6:0] entry_head,
  input  logic [PMT_ENTRIES-1:0][3:0]      entry_nonempty,

  // entry updates
  output logic [PMT_ENTRIES-1:0]           alloc,
  output logic [PMT_ENTRIES-1:0]           touch,
  output logic [19:0]                      alloc_key,
  output logic [7:0]                       alloc_set,
  output logic [1:0]                       alloc_victim,
  output logic [19:0]                      alloc_epoch,
  output logic [3:0]                       alloc_rate,
  output logic                             alloc_resident,
  output logic [5:0]                       alloc_ppage,
  output logic [PMT_ENTRIES-1:0]           merge,
  output logic [3:0]                       merge_rate,
  output logic [3:0]                       push_select,
  output logic [6:0]                       push_word,
  output logic [PMT_ENTRIES-1:0]           fill_done,
  output logic [PMT_ENTRIES-1:0]           answer_done,

  // miss list
  output logic                             word_release,
  output logic [6:0]                       word_release_addr,
  output logic                             miss_write,
  output logic [6:0]                       miss_write_addr,
  output logic [63:0]                      miss_write_data,

  // answer
  output logic                             out_valid,
  output logic                             out_miss,
  output logic [1:0]                       out_cluster,
  output logic [111:0]                     out_data,
  output logic                             idle
);

  // entry decode of the compare register
  logic [PMT_ENTRIES-1:0] entry_select;

  for (genvar i = 0; i < PMT_ENTRIES; i++) begin : g_select
    assign entry_select[i] = s3_entry == ENTRY_BITS'(i);
  end

  // key match against every live entry
  logic [PMT_ENTRIES-1:0] key_equal;
  logic [PMT_ENTRIES-1:0] match_pending;
  logic [PMT_ENTRIES-1:0] match_replaying;
  logic                   any_pending;
  logic                   any_replaying;
  logic                   lookup;
  logic                   hit;
  logic                   do_merge;
  logic                   do_alloc;
  logic                   answer_entry;
  logic                   answer;

  for (genvar i = 0; i < PMT_ENTRIES; i++) begin : g_match
    assign match_pending[i] = key_equal[i] && entry_pending[i];
    assign match_replaying[i] = key_equal[i] && entry_replaying[i];
  end

  assign any_pending = |match_pending;
  assign any_replaying = |match_replaying;
  assign lookup = s3_quad || s3_retry;
  assign hit = |s3_way_hit && s3_resident;

  // an entry that holds the key overrides the tag compare
  assign do_merge = lookup && any_pending;
  assign answer_entry = lookup && !any_pending && any_replaying;
  assign do_alloc = lookup && !any_pending && !any_replaying && !hit;
  assign answer = s3_replay || answer_entry || (lookup && !any_pending && !any_replaying && hit);

  // Both free-entry candidates are formed a cycle early, and the allocation of the
  // cycle before chooses between them. This keeps the priority encoder out of the loop.
  logic [PMT_ENTRIES-1:0] lowest_free;
  logic [PMT_ENTRIES-1:0] second_free;
  logic                   lowest_found;
  logic                   second_found;
  logic                   allocated_last;
  logic [PMT_ENTRIES-1:0] free_pick;
  logic                   free_pick_found;
  logic [PMT_ENTRIES-1:0] free_next;
  logic [PMT_ENTRIES-1:0] lowest_next;
  logic [PMT_ENTRIES-1:0] second_next;
  logic                   lowest_next_found;
  logic                   second_next_found;

  assign free_pick = allocated_last ? second_free : lowest_free;
  assign free_pick_found = allocated_last ? second_found : lowest_found;
  assign free_next = entry_free | entry_retiring;

  afu_first_one #(
    .WIDTH(PMT_ENTRIES)
  ) u_lowest_free (
    .request(free_next),
    .onehot (lowest_next),
    .found  (lowest_next_found)
  );

  afu_first_one #(
    .WIDTH(PMT_ENTRIES)
  ) u_second_free (
    .request(free_next & ~free_pick),
    .onehot (second_next),
    .found  (second_next_found)
  );

  // the candidates are recomputed every cycle from the entry states, so they take no reset
  always_ff @(posedge clk) begin
    lowest_free <= lowest_next;
    second_free <= second_next;
    lowest_found <= lowest_next_found;
    second_found <= second_next_found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_last <= 1'b0;
    end else begin
      allocated_last <= do_alloc;
    end
  end

  // The key compare is made in the cycle before, against the key that each entry holds
  // after this edge. Only a touched free entry loads a key, and it loads the key of stage 4.
  logic                   key_reload_equal;
  logic [PMT_ENTRIES-1:0] key_equal_next;
  logic                   key_clk;

  assign key_reload_equal = s2_key == s3_key;

  for (genvar i = 0; i < PMT_ENTRIES; i++) begin : g_key_equal
    assign key_equal_next[i] = (lookup && free_pick[i]) ? key_reload_equal : entry_key[i] == s2_key;
  end

  afu_clock_gate u_key_gate (
    .clk        (clk),
    .enable     (s2_lookup),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_equal <= key_equal_next;
  end

  // entry updates
  assign alloc = do_alloc ? free_pick : '0;
  assign touch = lookup ? (free_pick | match_pending) : '0;
  assign alloc_key = s3_key;
  assign alloc_set = s3_set;
  assign alloc_victim = s3_victim;
  assign alloc_epoch = epoch;
  assign alloc_rate = s3_request_rate;
  assign alloc_resident = s3_resident;
  assign alloc_ppage = s3_ppage;
  assign merge = do_merge ? match_pending : '0;
  assign merge_rate = s3_finest;
  assign push_select = s3_push_select;
  assign push_word = s3_word;
  assign fill_done = s3_fill ? entry_select : '0;
  assign answer_done = s3_replay ? entry_select : '0;

  // new requester word, linked to the old head of its cluster's list
  logic [6:0] link;
  logic       link_valid;

  always_comb begin
    link = '0;
    link_valid = 1'b0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      link = link | ({7{match_pending[i]}} & entry_head[i][s3_cluster]);
      link_valid = link_valid | (match_pending[i] & entry_nonempty[i][s3_cluster]);
    end
  end

  assign word_release = lookup && !do_merge && !do_alloc;
  assign word_release_addr = s3_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_write <= 1'b0;
    end else begin
      miss_write <= do_merge || do_alloc;
    end
  end

  // loaded every cycle, because miss_write alone decides the macro write
  always_ff @(posedge clk) begin
    miss_write_addr <= s3_word;
    miss_write_data <= {2'b00, !(do_merge && link_valid), link, s3_cluster, s3_pixel, s3_id};
  end

  // answer rate and physical page
  logic [3:0] hit_rate;
  logic [3:0] entry_rate;
  logic [5:0] entry_page;
  logic [3:0] answer_rate;
  logic [5:0] answer_ppage;

  always_comb begin
    hit_rate = '0;
    for (int w = 0; w < 4; w++) begin
      hit_rate = hit_rate | ({4{s3_way_hit[w]}} & s3_way_rate[w]);
    end
    entry_rate = '0;
    entry_page = '0;
    for (int i = 0; i < PMT_ENTRIES; i++) begin
      entry_rate = entry_rate | ({4{match_replaying[i]}} & entry_filled_rate[i]);
      entry_page = entry_page | ({6{match_replaying[i]}} & entry_ppage[i]);
    end
  end

  always_comb begin
    if (s3_replay) begin
      answer_rate = s3_replay_rate;
      answer_ppage = s3_replay_ppage;
    end else if (any_replaying) begin
      answer_rate = entry_rate;
      answer_ppage = entry_page;
    end else begin
      answer_rate = hit_rate;
      answer_ppage = s3_ppage;
    end
  end

  // texel addresses
  logic [5:0]   tile_x;
  logic [5:0]   tile_y;
  logic [111:0] answer_data;

  for (genvar b = 0; b < 6; b++) begin : g_tile
    assign tile_x[b] = s3_key[2*b];
    assign tile_y[b] = s3_key[2*b + 1];
  end

  assign answer_data[15:0] = s3_id;

  for (genvar p = 0; p < 4; p++) begin : g_address
    logic [2:0] column;
    logic [2:0] row;
    assign column = s3_col_offset[p][answer_rate[1:0]];
    assign row = s3_row_offset[p][answer_rate[3:2]];
    assign answer_data[16 + 24*p +: 24] = s3_pixel[9*p] ? {answer_ppage, tile_y, row, tile_x, column} : 24'd0;
  end

  // output register
  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_miss <= 1'b0;
    end else begin
      out_valid <= answer;
      out_miss <= do_merge || do_alloc;
    end
  end

  afu_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (lookup || s3_replay),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_cluster <= s3_cluster;
    out_data <= answer_data;
  end

  assign idle = !out_valid && !out_miss && !miss_write;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (((match_pending | match_replaying) & ((match_pending | match_replaying) - PMT_ENTRIES'(1))) == '0);
      if (do_alloc) begin
        assert (free_pick_found);
        assert ((free_pick & entry_free) == free_pick);
      end
      if (s3_fill) begin
        assert (!lookup && !s3_replay);
      end
      if (lookup) begin
        assert (s3_push_select == 4'b0001 << s3_cluster);
        assert ((free_pick & entry_free) == free_pick);
        for (int i = 0; i < PMT_ENTRIES; i++) begin
          if (!entry_free[i]) begin
            assert (key_equal[i] == (entry_key[i] == s3_key));
          end
        end
      end
    end
  end

endmodule

module afu_slice_lookup
  import afu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // claims
  input  logic                        in_valid,
  input  logic [1:0]                  in_cluster,
  input  logic [19:0]                 in_key,
  input  logic [7:0]                  in_set,
  input  logic [15:0]                 in_id,
  input  logic [51:0]                 in_pixel,
  output logic                        in_ready,
  input  logic                        in_waiting,
  input  logic [3:0]                  rp_gnt,
  input  logic [3:0][58:0]            replay_popped,
  input  logic [3:0][6:0]             replay_popped_tag,
  input  logic [3:0][PMT_ENTRIES-1:0] replay_popped_select,
  input  logic [3:0]                  queue_vacant,

  // entry read port and fill bubbles
  input  logic                        any_filled,
  input  logic [ENTRY_BITS-1:0]       filled_entry,
  input  logic [PMT_ENTRIES-1:0]      filled_select,
  output logic                        schedule,
  output logic                        retry_done,
  output logic [ENTRY_BITS-1:0]       retry_entry,
  output logic [PMT_ENTRIES-1:0]      read_select,
  input  logic [19:0]                 read_key,
  input  logic [7:0]                  read_set,
  input  logic [1:0]                  read_victim,
  input  logic [19:0]                 read_epoch,
  input  logic [3:0]                  read_wanted,
  input  logic [3:0]                  read_filled_rate,
  input  logic [5:0]                  read_ppage,

  // configuration
  input  logic [19:0]                 epoch,
  input  logic                        page_request,
  input  logic                        page_write,
  input  logic [7:0]                  page_addr,
  input  logic [31:0]                 page_wdata,
  output logic                        page_taken,
  output logic                        page_done,
  output logic [31:0]                 page_rdata,
  input  logic                        clear_busy,
  input  logic                        clear_active,
  input  logic                        clear_page,
  input  logic [7:0]                  clear_addr,
  output logic                        pipe_empty,

  // miss-list word reservation
  output logic                        word_reserve,
  input  logic [6:0]                  free_word,
  input  logic                        free_word_found,

  // macros
  output logic [3:0]                  tag_enable,
  output logic [3:0]                  tag_write,
  output logic [7:0]                  tag_addr,
  output logic [33:0]                 tag_wdata,
  input  logic [3:0][33:0]            tag_rdata,
  output logic                        page_enable,
  output logic                        page_macro_write,
  output logic [7:0]                  page_macro_addr,
  output logic [31:0]                 page_macro_wdata,
  input  logic [31:0]                 page_macro_rdata,

  // compare register
  output logic                        s3_quad,
  output logic                        s3_replay,
  output logic                        s3_retry,
  output logic                        s3_fill,
  output logic [1:0]                  s3_cluster,
  output logic [3:0]                  s3_push_select,
  output logic [15:0]                 s3_id,
  output logic [19:0]                 s3_key,
  output logic [7:0]                  s3_set,
  output logic [35:0]                 s3_pixel,
  output logic [3:0]                  s3_way_hit,
  output logic [3:0][3:0]             s3_way_rate,
  output logic                        s3_resident,
  output logic [5:0]                  s3_ppage,
  output logic [3:0]                  s3_request_rate,
  output logic [3:0]                  s3_finest,
  output logic [1:0]                  s3_victim,
  output logic [3:0][3:0][2:0]        s3_col_offset,
  output logic [3:0][3:0][2:0]        s3_row_offset,
  output logic [ENTRY_BITS-1:0]       s3_entry,
  output logic [3:0]                  s3_replay_rate,
  output logic [5:0]                  s3_replay_ppage,
  output logic [6:0]                  s3_word,
  output logic                        s2_lookup,
  output logic [19:0]                 s2_key,
  output logic [7:0]                  s2_set,
  input  logic [3:0]                  pending_ways
);

  // stage 1 register
  logic                  s1_quad;
  logic [3:0]            s1_grant;
  logic                  s1_fill;
  logic                  s1_page;
  logic [1:0]            s1_quad_cluster;
  logic [15:0]           s1_id;
  logic [19:0]           s1_key;
  logic [7:0]            s1_set;
  logic [51:0]           s1_quad_pixel;
  logic [ENTRY_BITS-1:0] s1_fill_entry;
  logic [PMT_ENTRIES-1:0] s1_fill_select;

  // stage 1 claim, decoded
  logic                  s1_replay;
  logic                  s1_retry;
  logic [1:0]            s1_cluster;
  logic [51:0]           s1_pixel;
  logic [ENTRY_BITS-1:0] s1_entry;

  // stage 2 register
  logic                  s2_quad;
  logic                  s2_replay;
  logic                  s2_retry;
  logic                  s2_fill;
  logic                  s2_page;
  logic [1:0]            s2_cluster;
  logic [15:0]           s2_id;
  logic [35:0]           s2_pixel;
  logic [3:0]            s2_finest;
  logic [ENTRY_BITS-1:0] s2_entry;
  logic [3:0]            s2_replay_rate;
  logic [5:0]            s2_replay_ppage;

  logic                  bubble_slot;
  logic                  bubble_page;

  // bubble schedule, never two in a row
  logic want_page;
  logic want_fill;
  logic bubble_next;

  // the top lowers in_waiting where no claim of the next edge can meet a fill, and in its fill turns
  assign want_page = page_request && !clear_busy;
  assign want_fill = any_filled && !clear_active && !in_waiting;
  assign bubble_next = !bubble_slot && (want_page || want_fill);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bubble_slot <= 1'b0;
      bubble_page <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      bubble_slot <= bubble_next;
      bubble_page <= want_page;
      in_ready <= !bubble_next && !clear_busy;
    end
  end

  assign page_taken = bubble_slot && bubble_page;
  assign schedule = bubble_slot && !bubble_page;

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_quad <= 1'b0;
      s1_grant <= 4'd0;
      s1_fill <= 1'b0;
      s1_page <= 1'b0;
    end else begin
      s1_quad <= in_valid;
      s1_grant <= rp_gnt;
      s1_fill <= bubble_slot && !bubble_page;
      s1_page <= bubble_slot && bubble_page;
    end
  end

  // The quad fields are loaded in every cycle, because in_valid arrives too late to enable
  // them. They are read only in the cycle after a quad is taken.
  always_ff @(posedge clk) begin
    s1_quad_cluster <= in_cluster;
    s1_id <= in_id;
    s1_key <= in_key;
    s1_set <= in_set;
    s1_quad_pixel <= in_pixel;
  end

  always_ff @(posedge clk) begin
    s1_fill_entry <= bubble_slot ? filled_entry : '0;
    s1_fill_select <= bubble_slot ? filled_select : '0;
  end

  // granted replay, read from its queue slot in the cycle after the grant
  logic [1:0]  replay_cluster;
  logic [58:0] replay_word;
  logic [6:0]  replay_tag;
  logic [PMT_ENTRIES-1:0] replay_select;
  logic        s1_grant_any;
  logic [51:0] replay_pixel;

  always_comb begin
    replay_cluster = 2'd0;
    replay_word = '0;
    replay_tag = '0;
    replay_select = '0;
    for (int c = 0; c < 4; c++) begin
      if (s1_grant[c]) begin
        replay_cluster = 2'(c);
      end
      replay_word = replay_word | ({59{s1_grant[c]}} & replay_popped[c]);
      replay_tag = replay_tag | ({7{s1_grant[c]}} & replay_popped_tag[c]);
      replay_select = replay_select | ({PMT_ENTRIES{s1_grant[c]}} & replay_popped_select[c]);
    end
  end

  assign s1_grant_any = |s1_grant;
  assign s1_replay = s1_grant_any && !replay_tag[6];
  assign s1_retry = s1_grant_any && replay_tag[6];

  // a requester keeps valid, u and v, the rate fields read as zero
  for (genvar p = 0; p < 4; p++) begin : g_replay_pixel
    assign replay_pixel[13*p +: 13] = {replay_word[23 + 9*p + 1 +: 8], 4'd0, replay_word[23 + 9*p]};
  end

  assign s1_cluster = s1_quad ? s1_quad_cluster : replay_cluster;
  assign s1_pixel = s1_quad ? s1_quad_pixel : replay_pixel;
  assign s1_entry = replay_tag[ENTRY_BITS-1:0] | s1_fill_entry;

  assign read_select = replay_select | s1_fill_select;
  assign retry_done = s1_retry;
  assign retry_entry = s1_entry;

  // a retried requester looks up its failed entry's key
  logic        s1_lookup;
  logic [19:0] lookup_key;
  logic [7:0]  lookup_set;
  logic [3:0]  quad_finest;
  logic [3:0]  finest;

  assign s1_lookup = s1_quad || s1_retry;
  assign lookup_key = s1_quad ? s1_key : read_key;
  assign lookup_set = s1_quad ? s1_set : read_set;

  // finest requested rate per axis, 3 when no pixel is valid
  always_comb begin
    quad_finest = 4'hf;
    for (int p = 0; p < 4; p++) begin
      if (s1_quad_pixel[13*p]) begin
        if (s1_quad_pixel[13*p + 1 +: 2] < quad_finest[1:0]) begin
          quad_finest[1:0] = s1_quad_pixel[13*p + 1 +: 2];
        end
        if (s1_quad_pixel[13*p + 3 +: 2] < quad_finest[3:2]) begin
          quad_finest[3:2] = s1_quad_pixel[13*p + 3 +: 2];
        end
      end
    end
  end

  assign finest = s1_retry ? read_wanted : quad_finest;

  // macro access, one user per cycle
  always_comb begin
    tag_enable = 4'd0;
    tag_write = 4'd0;
    tag_addr = lookup_set;
    tag_wdata = {read_epoch, read_filled_rate, read_key[19:11], 1'b1};
    if (clear_active) begin
      tag_enable = 4'hf;
      tag_write = 4'hf;
      tag_addr = clear_addr;
      tag_wdata = '0;
    end else if (s1_fill) begin
      tag_enable = 4'b0001 << read_victim;
      tag_write = 4'b0001 << read_victim;
      tag_addr = read_set;
    end else if (s1_lookup) begin
      tag_enable = 4'hf;
    end
  end

  always_comb begin
    page_enable = 1'b0;
    page_macro_write = 1'b0;
    page_macro_addr = lookup_key[19:12];
    page_macro_wdata = page_wdata;
    if (clear_active && clear_page) begin
      page_enable = 1'b1;
      page_macro_write = 1'b1;
      page_macro_addr = clear_addr;
      page_macro_wdata = '0;
    end else if (s1_page) begin
      page_enable = 1'b1;
      page_macro_write = page_write;
      page_macro_addr = page_addr;
    end else if (s1_fill) begin
      page_enable = 1'b1;
      page_macro_addr = read_key[19:12];
    end else if (s1_lookup) begin
      page_enable = 1'b1;
    end
  end

  // stage 2
  logic s2_clk;
  logic s1_any;

  assign s1_any = s1_quad || s1_grant_any || s1_fill || s1_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_quad <= 1'b0;
      s2_replay <= 1'b0;
      s2_retry <= 1'b0;
      s2_fill <= 1'b0;
      s2_page <= 1'b0;
    end else begin
      s2_quad <= s1_quad;
      s2_replay <= s1_replay;
      s2_retry <= s1_retry;
      s2_fill <= s1_fill;
      s2_page <= s1_page;
    end
  end

  afu_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_any),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_cluster <= s1_cluster;
    s2_id <= s1_quad ? s1_id : replay_word[22:7];
    s2_key <= lookup_key;
    s2_set <= lookup_set;
    for (int p = 0; p < 4; p++) begin
      s2_pixel[9*p +: 9] <= {s1_pixel[13*p + 5 +: 8], s1_pixel[13*p]};
    end
    s2_finest <= finest;
    s2_entry <= s1_entry;
    s2_replay_rate <= read_filled_rate;
    s2_replay_ppage <= read_ppage;
  end

  // tag compare
  logic [3:0]      way_valid;
  logic [3:0]      way_tag_equal;
  logic [3:0]      way_current;
  logic [3:0]      way_hit;
  logic [3:0]      way_stale;
  logic [3:0][3:0] way_rate;
  logic [1:0]      victim;
  logic [7:0]      lfsr;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_valid[w] = tag_rdata[w][0];
    assign way_tag_equal[w] = way_valid[w] && tag_rdata[w][9:1] == s2_key[19:11];
    assign way_current[w] = tag_rdata[w][33:14] == epoch;
    assign way_hit[w] = way_tag_equal[w] && way_current[w];
    assign way_stale[w] = !way_valid[w] || !way_current[w];
    assign way_rate[w] = tag_rdata[w][13:10];
  end

  // Victim way. The ways that pending entries of the set will fill come from the entry states
  // of this cycle, which miss only the allocation that stage 4 makes now, so the way of a quad
  // in stage 4 that missed its tags in the same set is left out too. The key's way of the
  // current epoch is kept even when another entry will fill it, because two current copies of
  // one key could both hit.
  logic       ahead_miss;
  logic [3:0] taken_ways;
  logic [3:0] key_ways;
  logic [3:0] old_ways;
  logic [3:0] free_ways;
  logic [3:0] open_ways;
  logic [3:0] open_rotated;

  assign ahead_miss = (s3_quad || s3_retry) && !(|s3_way_hit && s3_resident) && s3_set == s2_set;
  assign taken_ways = pending_ways | (ahead_miss ? (4'b0001 << s3_victim) : 4'b0000);
  assign key_ways = way_tag_equal & way_current;
  assign old_ways = way_tag_equal & ~way_current & ~taken_ways;
  assign free_ways = way_stale & ~taken_ways;
  assign open_ways = ~taken_ways;
  assign open_rotated = 4'({open_ways, open_ways} >> lfsr[1:0]);

  always_comb begin
    victim = lfsr[1:0];
    for (int w = 3; w >= 0; w--) begin
      if (open_rotated[w]) begin
        victim = 2'(w) + lfsr[1:0];
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        victim = 2'(w);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (old_ways[w]) begin
        victim = 2'(w);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (key_ways[w]) begin
        victim = 2'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 8'h01;
    end else begin
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    end
  end

  // page word
  logic       resident;
  logic [3:0] page_rate;
  logic [5:0] ppage;
  logic [3:0] request_rate;

  assign resident = page_macro_rdata[0];
  assign page_rate = page_macro_rdata[4:1];
  assign ppage = page_macro_rdata[10:5];
  assign request_rate[1:0] = (page_rate[1:0] < s2_finest[1:0]) ? page_rate[1:0] : s2_finest[1:0];
  assign request_rate[3:2] = (page_rate[3:2] < s2_finest[3:2]) ? page_rate[3:2] : s2_finest[3:2];

  assign page_done = s2_page;
  assign page_rdata = page_macro_rdata;

  // texel offsets at every rate
  logic [3:0][3:0][2:0] col_offset;
  logic [3:0][3:0][2:0] row_offset;

  for (genvar p = 0; p < 4; p++) begin : g_offset
    afu_texel_offset u_col (
      .position(s2_pixel[9*p + 1 +: 4]),
      .offset  (col_offset[p])
    );

    afu_texel_offset u_row (
      .position(s2_pixel[9*p + 5 +: 4]),
      .offset  (row_offset[p])
    );
  end

  // stage 3
  logic s2_any;
  logic s3_clk;

  assign s2_lookup = s2_quad || s2_retry;
  assign s2_any = s2_quad || s2_replay || s2_retry || s2_fill;
  assign word_reserve = s2_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_quad <= 1'b0;
      s3_replay <= 1'b0;
      s3_retry <= 1'b0;
      s3_fill <= 1'b0;
    end else begin
      s3_quad <= s2_quad;
      s3_replay <= s2_replay;
      s3_retry <= s2_retry;
      s3_fill <= s2_fill;
    end
  end

  afu_clock_gate u_s3_gate (
    .clk        (clk),
    .enable     (s2_any),
    .test_enable(scan_en),
    .gated_clk  (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_cluster <= s2_cluster;
    s3_push_select <= 4'b0001 << s2_cluster;
    s3_id <= s2_id;
    s3_key <= s2_key;
    s3_set <= s2_set;
    s3_pixel <= s2_pixel;
    s3_way_hit <= way_hit;
    s3_way_rate <= way_rate;
    s3_resident <= resident;
    s3_ppage <= ppage;
    s3_request_rate <= request_rate;
    s3_finest <= s2_finest;
    s3_victim <= victim;
    s3_col_offset <= col_offset;
    s3_row_offset <= row_offset;
    s3_entry <= s2_entry;
    s3_replay_rate <= s2_replay_rate;
    s3_replay_ppage <= s2_replay_ppage;
    s3_word <= free_word;
  end

  assign pipe_empty = !bubble_slot && !s1_any && !s2_any && !s2_page
                      && !s3_quad && !s3_replay && !s3_retry && !s3_fill;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (in_valid || |rp_gnt) begin
        assert (in_ready);
      end
      assert (!(in_valid && |rp_gnt));
      assert ((rp_gnt & (rp_gnt - 4'd1)) == 4'd0);
      assert ((rp_gnt & queue_vacant) == 4'd0);
      if (s1_grant_any) begin
        assert (replay_tag == replay_word[6:0]);
      end
      if (s1_grant_any || s1_fill) begin
        assert (read_select == (PMT_ENTRIES'(1) << s1_entry));
      end
      assert (!(clear_active && s1_any));
      if (s2_lookup) begin
        assert ((way_hit & (way_hit - 4'd1)) == 4'd0);
        assert (free_word_found);
      end
    end
  end

endmodule

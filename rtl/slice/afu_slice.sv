module afu_slice
  import afu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic [1:0]   in_cluster,
  input  logic [19:0]  in_key,
  input  logic [7:0]   in_set,
  input  logic [15:0]  in_id,
  input  logic [51:0]  in_pixel,
  output logic         in_ready,
  input  logic         in_waiting,

  output logic [3:0]   rp_req,
  output logic [3:0]   rp_full,
  input  logic [3:0]   rp_gnt,

  output logic         out_valid,
  output logic         out_miss,
  output logic [1:0]   out_cluster,
  output logic [111:0] out_data,

  output logic         sh_req_valid,
  input  logic         sh_req_ready,
  output logic [56:0]  sh_req_data,
  input  logic         sh_cpl_valid,
  input  logic [28:0]  sh_cpl_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_idle,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // The reset is registered once more at the slice edge, because from the port it reaches
  // every control flop of the slice in what is left of the cycle.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // entry state
  logic [PMT_ENTRIES-1:0]           entry_free;
  logic [PMT_ENTRIES-1:0]           entry_retiring;
  logic [PMT_ENTRIES-1:0]           entry_pending;
  logic [PMT_ENTRIES-1:0]           entry_replaying;
  logic [PMT_ENTRIES-1:0]           entry_failed;
  logic [PMT_ENTRIES-1:0][19:0]     entry_key;
  logic [PMT_ENTRIES-1:0][3:0]      entry_filled_rate;
  logic [PMT_ENTRIES-1:0][5:0]      entry_ppage;
  logic [PMT_ENTRIES-1:0][3:0][6:0] entry_head;
  logic [PMT_ENTRIES-1:0][3:0]      entry_nonempty;

  // stage 4 to entries
  logic [PMT_ENTRIES-1:0] alloc;
  logic [PMT_ENTRIES-1:0] touch;
  logic [19:0]            alloc_key;
  logic [7:0]             alloc_set;
  logic [1:0]             alloc_victim;
  logic [19:0]            alloc_epoch;
  logic [3:0]             alloc_rate;
  logic                   alloc_resident;
  logic [5:0]             alloc_ppage;
  logic [PMT_ENTRIES-1:0] merge;
  logic [3:0]             merge_rate;
  logic [3:0]             push_select;
  logic [6:0]             push_word;
  logic [PMT_ENTRIES-1:0] fill_done;
  logic [PMT_ENTRIES-1:0] answer_done;

  // stage 1 to entries
  logic                  schedule;
  logic                  any_filled;
  logic [ENTRY_BITS-1:0] filled_entry;
  logic                  retry_done;
  logic [ENTRY_BITS-1:0] retry_entry;
  logic [PMT_ENTRIES-1:0] read_select;
  logic [PMT_ENTRIES-1:0] filled_select;
  logic [19:0]           read_key;
  logic [7:0]            read_set;
  logic [1:0]            read_victim;
  logic [19:0]           read_epoch;
  logic [3:0]            read_wanted;
  logic [3:0]            read_filled_rate;
  logic [5:0]            read_ppage;

  // walker
  logic                  walk_write;
  logic [ENTRY_BITS-1:0] walk_entry;
  logic [1:0]            walk_cluster;
  logic [6:0]            walk_head;
  logic                  walk_nonempty;
  logic                  count_inc;
  logic [ENTRY_BITS-1:0] count_inc_entry;
  logic                  word_read;
  logic [6:0]            word_read_addr;
  logic                  walker_idle;
  logic [3:0]            push;
  logic [58:0]           push_data;
  logic [3:0][58:0]      replay_popped;
  logic [3:0][6:0]       replay_popped_tag;
  logic [3:0][PMT_ENTRIES-1:0] replay_popped_select;
  logic [3:0]            queue_vacant;
  logic [3:0]            queue_spare;

  // miss list
  logic                  miss_read_enable;
  logic [6:0]            miss_read_addr;
  logic [63:0]           miss_read_data;
  logic                  miss_write;
  logic [6:0]            miss_write_addr;
  logic [63:0]           miss_write_data;
  logic                  word_reserve;
  logic [6:0]            free_word;
  logic                  free_word_found;
  logic                  word_release;
  logic [6:0]            word_release_addr;

  // configuration
  logic [19:0]           epoch;
  logic                  page_request;
  logic                  page_write;
  logic [7:0]            page_addr;
  logic [31:0]           page_wdata;
  logic                  page_taken;
  logic                  page_done;
  logic [31:0]           page_rdata;
  logic                  pipe_empty;
  logic                  clear_busy;
  logic                  clear_active;
  logic                  clear_page;
  logic [7:0]            clear_addr;
  logic                  dropped;
  logic                  resolve_idle;
  logic                  slice_idle;

  // macros
  logic [3:0]            tag_enable;
  logic [3:0]            tag_write;
  logic [7:0]            tag_addr;
  logic [33:0]           tag_wdata;
  logic [3:0][33:0]      tag_rdata;
  logic                  page_enable;
  logic                  page_macro_write;
  logic [7:0]            page_macro_addr;
  logic [31:0]           page_macro_wdata;
  logic [31:0]           page_macro_rdata;

  // compare register
  logic                  s3_quad;
  logic                  s3_replay;
  logic                  s3_retry;
  logic                  s3_fill;
  logic [1:0]            s3_cluster;
  logic [3:0]            s3_push_select;
  logic [15:0]           s3_id;
  logic [19:0]           s3_key;
  logic [7:0]            s3_set;
  logic [35:0]           s3_pixel;
  logic [3:0]            s3_way_hit;
  logic [3:0][3:0]       s3_way_rate;
  logic                  s3_resident;
  logic [5:0]            s3_ppage;
  logic [3:0]            s3_request_rate;
  logic [3:0]            s3_finest;
  logic [1:0]            s3_victim;
  logic [3:0][3:0][2:0]  s3_col_offset;
  logic [3:0][3:0][2:0]  s3_row_offset;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic [3:0]            s3_replay_rate;
  logic [5:0]            s3_replay_ppage;
  logic [6:0]            s3_word;
  logic                  s2_lookup;
  logic [19:0]           s2_key;
  logic [7:0]            s2_set;
  logic [3:0]            pending_ways;

  afu_slice_lookup u_lookup (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_cluster      (in_cluster),
    .in_key          (in_key),
    .in_set          (in_set),
    .in_id           (in_id),
    .in_pixel        (in_pixel),
    .in_ready        (in_ready),
    .in_waiting      (in_waiting),
    .rp_gnt          (rp_gnt),
    .replay_popped   (replay_popped),
    .replay_popped_tag(replay_popped_tag),
    .replay_popped_select(replay_popped_select),
    .queue_vacant    (queue_vacant),
    .any_filled      (any_filled),
    .filled_entry    (filled_entry),
    .filled_select   (filled_select),
    .schedule        (schedule),
    .retry_done     (retry_done),
    .retry_entry    (retry_entry),
    .read_select     (read_select),
    .read_key        (read_key),
    .read_set        (read_set),
    .read_victim     (read_victim),
    .read_epoch      (read_epoch),
    .read_wanted     (read_wanted),
    .read_filled_rate(read_filled_rate),
    .read_ppage      (read_ppage),
    .epoch           (epoch),
    .page_request    (page_request),
    .page_write      (page_write),
    .page_addr       (page_addr),
    .page_wdata      (page_wdata),
    .page_taken      (page_taken),
    .page_done       (page_done),
    .page_rdata      (page_rdata),
    .clear_busy      (clear_busy),
    .clear_active    (clear_active),
    .clear_page      (clear_page),
    .clear_addr      (clear_addr),
    .pipe_empty      (pipe_empty),
    .word_reserve    (word_reserve),
    .free_word       (free_word),
    .free_word_found (free_word_found),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .page_enable     (page_enable),
    .page_macro_write(page_macro_write),
    .page_macro_addr (page_macro_addr),
    .page_macro_wdata(page_macro_wdata),
    .page_macro_rdata(page_macro_rdata),
    .s3_quad         (s3_quad),
    .s3_replay       (s3_replay),
    .s3_retry       (s3_retry),
    .s3_fill         (s3_fill),
    .s3_cluster      (s3_cluster),
    .s3_push_select  (s3_push_select),
    .s3_id           (s3_id),
    .s3_key          (s3_key),
    .s3_set          (s3_set),
    .s3_pixel        (s3_pixel),
    .s3_way_hit      (s3_way_hit),
    .s3_way_rate     (s3_way_rate),
    .s3_resident     (s3_resident),
    .s3_ppage        (s3_ppage),
    .s3_request_rate (s3_request_rate),
    .s3_finest       (s3_finest),
    .s3_victim       (s3_victim),
    .s3_col_offset   (s3_col_offset),
    .s3_row_offset   (s3_row_offset),
    .s3_entry        (s3_entry),
    .s3_replay_rate  (s3_replay_rate),
    .s3_replay_ppage (s3_replay_ppage),
    .s3_word         (s3_word),
    .s2_lookup       (s2_lookup),
    .s2_key          (s2_key),
    .s2_set          (s2_set),
    .pending_ways    (pending_ways)
  );

  afu_slice_resolve u_resolve (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .s3_quad          (s3_quad),
    .s3_replay        (s3_replay),
    .s3_retry        (s3_retry),
    .s3_fill          (s3_fill),
    .s3_cluster       (s3_cluster),
    .s3_push_select   (s3_push_select),
    .s3_id            (s3_id),
    .s3_key           (s3_key),
    .s3_set           (s3_set),
    .s3_pixel         (s3_pixel),
    .s3_way_hit       (s3_way_hit),
    .s3_way_rate      (s3_way_rate),
    .s3_resident      (s3_resident),
    .s3_ppage         (s3_ppage),
    .s3_request_rate  (s3_request_rate),
    .s3_finest        (s3_finest),
    .s3_victim        (s3_victim),
    .s3_col_offset    (s3_col_offset),
    .s3_row_offset    (s3_row_offset),
    .s3_entry         (s3_entry),
    .s3_replay_rate   (s3_replay_rate),
    .s3_replay_ppage  (s3_replay_ppage),
    .s3_word          (s3_word),
    .s2_lookup        (s2_lookup),
    .s2_key           (s2_key),
    .epoch            (epoch),
    .entry_free       (entry_free),
    .entry_retiring   (entry_retiring),
    .entry_pending    (entry_pending),
    .entry_replaying  (entry_replaying),
    .entry_key        (entry_key),
    .entry_filled_rate(entry_filled_rate),
    .entry_ppage      (entry_ppage),
    .entry_head       (entry_head),
    .entry_nonempty   (entry_nonempty),
    .alloc            (alloc),
    .touch            (touch),
    .alloc_key        (alloc_key),
    .alloc_set        (alloc_set),
    .alloc_victim     (alloc_victim),
    .alloc_epoch      (alloc_epoch),
    .alloc_rate       (alloc_rate),
    .alloc_resident   (alloc_resident),
    .alloc_ppage      (alloc_ppage),
    .merge            (merge),
    .merge_rate       (merge_rate),
    .push_select      (push_select),
    .push_word        (push_word),
    .fill_done        (fill_done),
    .answer_done      (answer_done),
    .word_release     (word_release),
    .word_release_addr(word_release_addr),
    .miss_write       (miss_write),
    .miss_write_addr  (miss_write_addr),
    .miss_write_data  (miss_write_data),
    .out_valid        (out_valid),
    .out_miss         (out_miss),
    .out_cluster      (out_cluster),
    .out_data         (out_data),
    .idle             (resolve_idle)
  );

  afu_pmt u_pmt (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .alloc            (alloc),
    .touch            (touch),
    .alloc_key        (alloc_key),
    .alloc_set        (alloc_set),
    .alloc_victim     (alloc_victim),
    .alloc_epoch      (alloc_epoch),
    .alloc_rate       (alloc_rate),
    .alloc_resident   (alloc_resident),
    .alloc_ppage      (alloc_ppage),
    .merge            (merge),
    .merge_rate       (merge_rate),
    .push_select      (push_select),
    .push_word        (push_word),
    .fill_done        (fill_done),
    .answer_done      (answer_done),
    .schedule         (schedule),
    .any_filled       (any_filled),
    .filled_entry     (filled_entry),
    .filled_select    (filled_select),
    .retry_done      (retry_done),
    .retry_entry     (retry_entry),
    .read_select      (read_select),
    .read_key         (read_key),
    .read_set         (read_set),
    .read_victim      (read_victim),
    .read_epoch       (read_epoch),
    .read_wanted      (read_wanted),
    .read_filled_rate (read_filled_rate),
    .read_ppage       (read_ppage),
    .query_set        (s2_set),
    .pending_ways     (pending_ways),
    .walk_write       (walk_write),
    .walk_entry       (walk_entry),
    .walk_cluster     (walk_cluster),
    .walk_head        (walk_head),
    .walk_nonempty    (walk_nonempty),
    .count_inc        (count_inc),
    .count_inc_entry  (count_inc_entry),
    .completion_enable(!(clear_active && clear_page)),
    .sh_cpl_valid     (sh_cpl_valid),
    .sh_cpl_data      (sh_cpl_data),
    .dropped          (dropped),
    .sh_req_valid     (sh_req_valid),
    .sh_req_ready     (sh_req_ready),
    .sh_req_data      (sh_req_data),
    .entry_free       (entry_free),
    .entry_retiring   (entry_retiring),
    .entry_pending    (entry_pending),
    .entry_replaying  (entry_replaying),
    .entry_failed     (entry_failed),
    .entry_key        (entry_key),
    .entry_filled_rate(entry_filled_rate),
    .entry_ppage      (entry_ppage),
    .entry_head       (entry_head),
    .entry_nonempty   (entry_nonempty)
  );

  afu_walker u_walker (
    .clk            (clk),
    .rst_n          (reset_n),
    .entry_replaying(entry_replaying),
    .entry_failed   (entry_failed),
    .entry_nonempty (entry_nonempty),
    .entry_head     (entry_head),
    .queue_vacant   (queue_vacant),
    .queue_spare    (queue_spare),
    .read_enable    (miss_read_enable),
    .read_addr      (miss_read_addr),
    .read_data      (miss_read_data),
    .push           (push),
    .push_data      (push_data),
    .walk_write     (walk_write),
    .walk_entry     (walk_entry),
    .walk_cluster   (walk_cluster),
    .walk_head      (walk_head),
    .walk_nonempty  (walk_nonempty),
    .count_inc      (count_inc),
    .count_inc_entry(count_inc_entry),
    .word_read      (word_read),
    .word_read_addr (word_read_addr),
    .idle           (walker_idle)
  );

  for (genvar c = 0; c < 4; c++) begin : g_queue
    afu_replay_queue #(
      .ENTRIES(PMT_ENTRIES)
    ) u_queue (
      .clk          (clk),
      .rst_n        (reset_n),
      .scan_en      (scan_en),
      .push         (push[c]),
      .push_data    (push_data),
      .pop          (rp_gnt[c]),
      .nonempty     (rp_req[c]),
      .full         (rp_full[c]),
      .vacant       (queue_vacant[c]),
      .spare        (queue_spare[c]),
      .popped_tag   (replay_popped_tag[c]),
      .popped_select(replay_popped_select[c]),
      .popped       (replay_popped[c])
    );
  end

  afu_word_map u_word_map (
    .clk            (clk),
    .rst_n          (reset_n),
    .reserve        (word_reserve),
    .free_word      (free_word),
    .free_word_found(free_word_found),
    .release_valid  (word_release),
    .release_word   (word_release_addr),
    .read_valid     (word_read),
    .read_word      (word_read_addr)
  );

  assign slice_idle = pipe_empty && resolve_idle && walker_idle && &queue_vacant && &entry_free;

  afu_slice_config u_config (
    .clk          (clk),
    .rst_n        (reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata),
    .cfg_idle     (cfg_idle),
    .page_request (page_request),
    .page_write   (page_write),
    .page_addr    (page_addr),
    .page_wdata   (page_wdata),
    .page_taken   (page_taken),
    .page_done    (page_done),
    .page_rdata   (page_rdata),
    .pipe_empty   (pipe_empty),
    .clear_busy   (clear_busy),
    .clear_active (clear_active),
    .clear_page   (clear_page),
    .clear_addr   (clear_addr),
    .epoch        (epoch),
    .dropped_event(dropped),
    .slice_idle   (slice_idle)
  );

  // macros
  for (genvar w = 0; w < 4; w++) begin : g_tag
    afu_tag_ram u_tag_ram (
      .clk   (clk),
      .enable(tag_enable[w]),
      .write (tag_write[w]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );
  end

  afu_page_ram u_page_ram (
    .clk   (clk),
    .enable(page_enable),
    .write (page_macro_write),
    .addr  (page_macro_addr),
    .wdata (page_macro_wdata),
    .rdata (page_macro_rdata)
  );

  afu_miss_ram u_miss_ram (
    .clk         (clk),
    .read_enable (miss_read_enable),
    .read_addr   (miss_read_addr),
    .read_data   (miss_read_data),
    .write_enable(miss_write),
    .write_addr  (miss_write_addr),
    .write_data  (miss_write_data)
  );

endmodule

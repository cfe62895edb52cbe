module afu_pmt_entry (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             alloc,
  input  logic             touch,
  input  logic [19:0]      alloc_key,
  input  logic [7:0]       alloc_set,
  input  logic [1:0]       alloc_victim,
  input  logic [19:0]      alloc_epoch,
  input  logic [3:0]       alloc_rate,
  input  logic             alloc_resident,
  input  logic [5:0]       alloc_ppage,

  input  logic             merge,
  input  logic [3:0]       merge_rate,
  input  logic [3:0]       push_select,
  input  logic [6:0]       push_word,

  input  logic             send,
  input  logic             complete_fill,
  input  logic             complete_fail,
  input  logic [3:0]       complete_rate,
  input  logic             schedule,
  input  logic             fill_done,

  input  logic             walk_write,
  input  logic [1:0]       walk_cluster,
  input  logic [6:0]       walk_head,
  input  logic             walk_nonempty,
  input  logic             count_inc,
  input  logic             count_dec,

  output logic [2:0]       state,
  output logic             retiring,
  output logic [19:0]      key,
  output logic [7:0]       set,
  output logic [1:0]       victim,
  output logic [19:0]      epoch,
  output logic [3:0]       rate,
  output logic             resident,
  output logic [5:0]       ppage,
  output logic [3:0]       wanted,
  output logic [3:0]       filled_rate,
  output logic [3:0][6:0]  head,
  output logic [3:0]       nonempty
);

  localparam logic [2:0] FREE      = 3'd0;
  localparam logic [2:0] UNSENT    = 3'd1;
  localparam logic [2:0] SENT      = 3'd2;
  localparam logic [2:0] FILLED    = 3'd3;
  localparam logic [2:0] FILLING   = 3'd4;
  localparam logic [2:0] REPLAYING = 3'd5;
  localparam logic [2:0] FAILED    = 3'd6;

  logic [3:0] count;
  logic       alloc_clk;
  logic       page_clk;
  logic       update_clk;
  logic       fresh;
  logic       merging;

  // A lookup touches the free entry that it could allocate and the entry that it merges
  // into. Only the state waits for the allocation itself, so that the wide fields are
  // loaded from the early touch, which on a free entry does no harm.
  assign fresh = touch && state == FREE;
  assign merging = touch && state != FREE;
  assign retiring = (state == REPLAYING || state == FAILED) && nonempty == 4'd0 && count == 4'd0;

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= FREE;
    end else begin
      case (state)
        FREE:      if (alloc) state <= UNSENT;
        UNSENT:    if (send) state <= SENT;
        SENT:      if (complete_fill) state <= FILLED;
                   else if (complete_fail) state <= FAILED;
        FILLED:    if (schedule) state <= FILLING;
        FILLING:   if (fill_done) state <= REPLAYING;
        REPLAYING: if (retiring) state <= FREE;
        FAILED:    if (retiring) state <= FREE;
        default:   state <= FREE;
      endcase
    end
  end

  // list flags and replays in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nonempty <= 4'd0;
      count <= 4'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (fresh) begin
          nonempty[c] <= push_select[c];
        end else if (merging && push_select[c]) begin
          nonempty[c] <= 1'b1;
        end else if (walk_write && walk_cluster == 2'(c)) begin
          nonempty[c] <= walk_nonempty;
        end
      end
      count <= count + 4'(count_inc) - 4'(count_dec);
    end
  end

  // fields written at allocation
  afu_clock_gate u_alloc_gate (
    .clk        (clk),
    .enable     (fresh),
    .test_enable(scan_en),
    .gated_clk  (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    key <= alloc_key;
    set <= alloc_set;
    victim <= alloc_victim;
    epoch <= alloc_epoch;
    rate <= alloc_rate;
    resident <= alloc_resident;
  end

  // a miss on a page that was not resident takes the page word re-read at its fill
  afu_clock_gate u_page_gate (
    .clk        (clk),
    .enable     (fresh || (fill_done && !resident)),
    .test_enable(scan_en),
    .gated_clk  (page_clk)
  );

  always_ff @(posedge page_clk) begin
    ppage <= alloc_ppage;
  end

  // fields updated over the entry's life
  afu_clock_gate u_update_gate (
    .clk        (clk),
    .enable     (touch || walk_write || complete_fill),
    .test_enable(scan_en),
    .gated_clk  (update_clk)
  );

  always_ff @(posedge update_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (touch && push_select[c]) begin
        head[c] <= push_word;
      end else if (walk_write && walk_cluster == 2'(c)) begin
        head[c] <= walk_head;
      end
    end

    if (fresh) begin
      wanted <= alloc_rate;
    end else if (merging) begin
      wanted[1:0] <= (merge_rate[1:0] < wanted[1:0]) ? merge_rate[1:0] : wanted[1:0];
      wanted[3:2] <= (merge_rate[3:2] < wanted[3:2]) ? merge_rate[3:2] : wanted[3:2];
    end

    if (complete_fill) begin
      filled_rate <= complete_rate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (alloc) begin
        assert (state == FREE);
        assert (touch);
      end
      assert (merge == merging);
      if (merge) begin
        assert (state == UNSENT || state == SENT || state == FILLED || state == FILLING);
      end
      if (walk_write) begin
        assert (state == REPLAYING || state == FAILED);
      end
      if (fill_done) begin
        assert (state == FILLING);
      end
      if (schedule) begin
        assert (state == FILLED);
      end
      assert (!(count_dec && !count_inc && count == 4'd0));
      assert (!(count_inc && !count_dec && count == 4'd15));
    end
  end

endmodule

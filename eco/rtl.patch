--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -207,12 +207,33 @@
 frame epoch of the shading. A quad **hits** when one way of its set has
 ``valid`` high, an equal tag and an epoch equal to the current ``EPOCH``, the
 page word has ``resident`` high, and no pending-miss entry holds the key (see
-below). A hit is answered from the way's stored rate and the page word's
-``ppage``.
+below). While ``RATE_CHECK`` is set, the way's stored rate must also be at least
+as fine as the quad's finest requested rate. A hit is answered from the way's
+stored rate and the page word's ``ppage``.
 
 The **finest requested rate** of a quad is, per axis, the smallest ``rate``
 among its valid pixels, or 3 when no pixel is valid.
 
+Rate check
+~~~~~~~~~~
+
+A stored rate is **at least as fine** as a requested rate when its ``rate_x``
+is lower than or equal to the requested ``rate_x`` and its ``rate_y`` is lower
+than or equal to the requested ``rate_y``. The axes are compared separately, so
+a stored rate of 1 by 3 is not at least as fine as a requested 2 by 2. While
+``RATE_CHECK`` is clear, which is its reset value, the stored rate takes no part
+in the lookup, as in revision A.
+
+While ``RATE_CHECK`` is set, a way that has ``valid`` high, an equal tag and the
+current epoch, in a resident page, but holds a rate that is coarser on either
+axis, is a **rate miss**. A rate miss is a miss like any other. When no entry
+holds the key, the quad allocates an entry, and its shading request asks for
+the requested rate below, so that the tile is shaded again at the finer rate.
+The fill then writes the way that already holds the key, with the completion's
+rate, in place of the coarser copy. Until its tag is filled, every quad
+of the key merges into it, including a coarse quad that the old copy would
+have served.
+
 Texel address
 ~~~~~~~~~~~~~
 
@@ -242,6 +263,14 @@
 it is answered at once, because a list that the walker may be reading is
 never extended.
 
+While ``RATE_CHECK`` is set, an entry answers no quad once its tag is filled,
+because its rate may be coarser than the quad asks. A quad whose key is in such
+an entry and in no pending one is looked up in the tags as if no entry held the
+key. It hits the way that the entry filled when that way is fine enough for it,
+and otherwise allocates a second entry for the key. Later quads of the key
+merge into the newer entry, while the older one sends its requesters back
+through lookup.
+
 Quads for one key always reach the same slice, and that slice serves them one
 at a time in the order in which it takes them. A quad sees every entry that
 was allocated, merged into, filled or retired by the quads and completions
@@ -252,8 +281,10 @@
 finer of the page word's rate and the allocating quad's finest requested rate.
 Each merge lowers the entry's **wanted rate** (which starts equal to the
 requested rate) to the finer of itself and the merging quad's finest requested
-rate. Revision A uses the wanted rate only for the rate of a replay sent
-through lookup.
+rate, so that a quad merging into an entry pending at a coarser rate raises
+what the entry must deliver. The wanted rate is the finest requested rate of
+every requester that is looked up again (see the wanted-rate re-request
+below).
 
 Shading request and completion
 ------------------------------
@@ -371,6 +402,28 @@
 requester can always allocate.
 Any other entry retires in the cycle in which its last replay leaves stage 4.
 
+While ``RATE_CHECK`` is set, a completion with status 0 fills the tag as above,
+but the entry's requesters are not replayed, because the miss list does not
+keep the rate that each of them asked for. Each requester is looked up again as
+a new quad, with the entry's wanted rate as its finest requested rate, as after
+a failed completion. When the completion's rate is at least as fine as the
+wanted rate, the requester hits the way that the fill has just written and is
+answered from it. Otherwise it rate-misses, which is the **wanted-rate
+re-request**, and it allocates an entry whose request asks for the wanted rate
+or finer, or merges into a pending entry of the key. A quad that merged into an
+entry pending at a coarser rate is therefore shaded again at its own rate. The
+entry takes no merge once its tag is filled, and it is free no later than the
+cycle in which its last requester reaches stage 4 again.
+
+A requester that is looked up again can miss the way that its entry filled if
+another key's fill has taken that way in between. It is then shaded again like
+any other miss.
+
+While ``RATE_CHECK`` is set, the scheduler must shade every request at its
+requested rate or finer on both axes. A completion that is coarser than its
+request sends every requester of the entry back through lookup once more, and
+a scheduler that always shades coarser leaves them unanswered.
+
 Software must not change the ``ppage`` of a resident page until the next
 epoch change or clear, because tags already filled in that page would then be
 answered in the new page.
@@ -405,7 +458,8 @@
 A replay is answered from its entry's filled rate and physical page, with the
 requester's own ``u``, ``v`` and pixel ``valid`` bits, not from a tag compare
 or a new page read, so that neither a later eviction nor a page-table write in
-flight changes its answer.
+flight changes its answer. While ``RATE_CHECK`` is set there are no replays,
+and every requester is looked up again instead.
 
 The walker serves the clusters round-robin, passing over a cluster whose replay
 queue is full. For each cluster it walks the first entry with requesters of that
@@ -446,8 +500,9 @@
      - ``CONTROL``
      - read/write
      - bit 0 ``CLEAR``: writing 1 starts a tag clear, reads 1 until it ends.
-       Bit 1 is reserved for the rate check of revision B and reads 0 in
-       revision A. Other bits read 0.
+       Bit 1 ``RATE_CHECK``: 1 makes a hit need a stored rate at least as fine
+       as the quad asks. A read returns the value in force. Other bits read 0.
+       Revision A has no rate check, and its bit 1 reads 0.
    * - 0x004
      - ``EPOCH``
      - read/write
@@ -455,8 +510,8 @@
    * - 0x008
      - ``STATUS``
      - read
-     - bit 0: a clear or an epoch change is in progress. Bits 7:4: credits
-       held.
+     - bit 0: a clear, an epoch change or a change of ``RATE_CHECK`` is in
+       progress. Bits 7:4: credits held.
    * - 0x020 + 4s
      - ``DROPPED[s]``
      - read
@@ -475,13 +530,18 @@
 Every access takes at least five ``pclk`` cycles, because it is carried into the
 ``clk`` domain by a four-phase handshake with held data.
 
-A write to ``EPOCH`` or a 1 to ``CLEAR`` completes on APB without waiting. The
-unit then stops accepting quads (every ``q<c>_req_ready`` low), waits until no
-quad, replay or pending-miss entry is left in any slice or issue window, and
-only then applies the new epoch or clears ``valid`` in all 256 sets of every
-way (256 cycles). Quads are accepted again after that. A second write before
-the first one takes effect replaces its value. So a quad of a new frame never
-merges with a miss of an older frame, and a clear never races a fill.
+A write to ``EPOCH``, a 1 to ``CLEAR`` or a write that changes ``RATE_CHECK``
+completes on APB without waiting. The unit then stops accepting quads (every
+``q<c>_req_ready`` low), waits until no quad, replay or pending-miss entry is
+left in any slice or issue window, and only then applies the new epoch or
+``RATE_CHECK``, or clears ``valid`` in all 256 sets of every way (256 cycles).
+Quads are accepted again after that. A second write before the first one takes
+effect replaces its value. So a quad of a new frame never merges with a miss of
+an older frame, a clear never races a fill, and ``RATE_CHECK`` never changes
+while a quad, replay or entry is in the unit. Every write to ``CONTROL`` sets
+``RATE_CHECK`` from its bit 1, so a write that starts a clear must carry the
+bit that is wanted afterwards. A write that leaves ``RATE_CHECK`` unchanged and
+starts no clear has no effect.
 
 A page-table write and a lookup of the same page meet in an order that is
 free: a quad accepted before the APB access completes may see the old or the
@@ -817,7 +877,9 @@
    * - ``cfg_addr[8:0]``, ``cfg_wdata[31:0]``
      - in
      - Bit 8 set: page word ``cfg_addr[7:0]``. Otherwise 0 ``CONTROL``,
-       1 ``EPOCH``, 2 ``DROPPED``
+       1 ``EPOCH``, 2 ``DROPPED``. A write to ``CONTROL`` sets the slice's
+       ``RATE_CHECK`` from bit 1 and starts a tag clear when bit 0 is 1. The
+       top makes it only at the end of a drain
    * - ``cfg_done``, ``cfg_rdata[31:0]``
      - out
      - The access has ended, with its read data
--- a/rtl/slice/afu_pmt.sv
+++ b/rtl/slice/afu_pmt.sv
@@ -450,7 +450,7 @@
       end
       assert ((answer_done & (retry_done ? (PMT_ENTRIES'(1) << retry_entry) : '0)) == '0);
       if (retry_done) begin
-        assert ((entry_failed & (PMT_ENTRIES'(1) << retry_entry)) != '0);
+        assert (((entry_failed | entry_replaying) & (PMT_ENTRIES'(1) << retry_entry)) != '0);
       end
     end
   end
--- a/rtl/slice/afu_slice.sv
+++ b/rtl/slice/afu_slice.sv
@@ -134,6 +134,7 @@
 
   // configuration
   logic [19:0]           epoch;
+  logic                  rate_check;
   logic                  page_request;
   logic                  page_write;
   logic [7:0]            page_addr;
@@ -274,7 +275,8 @@
     .s2_lookup       (s2_lookup),
     .s2_key          (s2_key),
     .s2_set          (s2_set),
-    .pending_ways    (pending_ways)
+    .pending_ways    (pending_ways),
+    .rate_check      (rate_check)
   );
 
   afu_slice_resolve u_resolve (
@@ -307,6 +309,7 @@
     .s2_lookup        (s2_lookup),
     .s2_key           (s2_key),
     .epoch            (epoch),
+    .rate_check       (rate_check),
     .entry_free       (entry_free),
     .entry_retiring   (entry_retiring),
     .entry_pending    (entry_pending),
@@ -411,6 +414,7 @@
     .entry_failed   (entry_failed),
     .entry_nonempty (entry_nonempty),
     .entry_head     (entry_head),
+    .rate_check     (rate_check),
     .queue_vacant   (queue_vacant),
     .queue_spare    (queue_spare),
     .read_enable    (miss_read_enable),
@@ -487,6 +491,7 @@
     .clear_page   (clear_page),
     .clear_addr   (clear_addr),
     .epoch        (epoch),
+    .rate_check   (rate_check),
     .dropped_event(dropped),
     .slice_idle   (slice_idle)
   );
--- a/rtl/slice/afu_slice_config.sv
+++ b/rtl/slice/afu_slice_config.sv
@@ -25,6 +25,7 @@
   output logic [7:0]  clear_addr,
 
   output logic [19:0] epoch,
+  output logic        rate_check,
   input  logic        dropped_event,
   input  logic        slice_idle
 );
@@ -106,6 +107,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rate_check <= 1'b0;
+    end else if (register_access && access_write && access_addr[7:0] == 8'd0) begin
+      rate_check <= access_wdata[1];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dropped <= 16'd0;
--- a/rtl/slice/afu_slice_lookup.sv
+++ b/rtl/slice/afu_slice_lookup.sv
@@ -38,6 +38,7 @@
 
   // configuration
   input  logic [19:0]                 epoch,
+  input  logic                        rate_check,
   input  logic                        page_request,
   input  logic                        page_write,
   input  logic [7:0]                  page_addr,
@@ -348,6 +349,7 @@
   logic [3:0]      way_tag_equal;
   logic [3:0]      way_current;
   logic [3:0]      way_hit;
+  logic [3:0]      way_fine;
   logic [3:0]      way_stale;
   logic [3:0][3:0] way_rate;
   logic [1:0]      victim;
@@ -357,7 +359,8 @@
     assign way_valid[w] = tag_rdata[w][0];
     assign way_tag_equal[w] = way_valid[w] && tag_rdata[w][9:1] == s2_key[19:11];
     assign way_current[w] = tag_rdata[w][33:14] == epoch;
-    assign way_hit[w] = way_tag_equal[w] && way_current[w];
+    assign way_fine[w] = tag_rdata[w][11:10] <= s2_finest[1:0] && tag_rdata[w][13:12] <= s2_finest[3:2];
+    assign way_hit[w] = way_tag_equal[w] && way_current[w] && (way_fine[w] || !rate_check);
     assign way_stale[w] = !way_valid[w] || !way_current[w];
     assign way_rate[w] = tag_rdata[w][13:10];
   end
--- a/rtl/slice/afu_slice_resolve.sv
+++ b/rtl/slice/afu_slice_resolve.sv
@@ -32,6 +32,7 @@
   input  logic                             s2_lookup,
   input  logic [19:0]                      s2_key,
   input  logic [19:0]                      epoch,
+  input  logic                             rate_check,
 
   // entry state
   input  logic [PMT_ENTRIES-1:0]           entry_free,
@@ -89,6 +90,7 @@
   logic [PMT_ENTRIES-1:0] match_replaying;
   logic                   any_pending;
   logic                   any_replaying;
+  logic                   entry_answers;
   logic                   lookup;
   logic                   hit;
   logic                   do_merge;
@@ -106,11 +108,14 @@
   assign lookup = s3_quad || s3_retry;
   assign hit = |s3_way_hit && s3_resident;
 
-  // an entry that holds the key overrides the tag compare
+  // An entry that holds the key overrides the tag compare. With the rate check on, an entry
+  // whose tag is filled answers nothing, because its rate may be coarser than the quad asks, and
+  // the tags decide instead, so a key can then be in a replaying entry and a pending one.
+  assign entry_answers = any_replaying && !rate_check;
   assign do_merge = lookup && any_pending;
-  assign answer_entry = lookup && !any_pending && any_replaying;
-  assign do_alloc = lookup && !any_pending && !any_replaying && !hit;
-  assign answer = s3_replay || answer_entry || (lookup && !any_pending && !any_replaying && hit);
+  assign answer_entry = lookup && !any_pending && entry_answers;
+  assign do_alloc = lookup && !any_pending && !entry_answers && !hit;
+  assign answer = s3_replay || answer_entry || (lookup && !any_pending && !entry_answers && hit);
 
   // Both free-entry candidates are formed a cycle early, and the allocation of the
   // cycle before chooses between them. This keeps the priority encoder out of the loop.
@@ -257,7 +262,7 @@
     if (s3_replay) begin
       answer_rate = s3_replay_rate;
       answer_ppage = s3_replay_ppage;
-    end else if (any_replaying) begin
+    end else if (entry_answers) begin
       answer_rate = entry_rate;
       answer_ppage = entry_page;
     end else begin
@@ -315,7 +320,11 @@
 
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      assert (((match_pending | match_replaying) & ((match_pending | match_replaying) - PMT_ENTRIES'(1))) == '0);
+      if (rate_check) begin
+        assert ((match_pending & (match_pending - PMT_ENTRIES'(1))) == '0);
+      end else begin
+        assert (((match_pending | match_replaying) & ((match_pending | match_replaying) - PMT_ENTRIES'(1))) == '0);
+      end
       if (do_alloc) begin
         assert (free_pick_found);
         assert ((free_pick & entry_free) == free_pick);
--- a/rtl/slice/afu_walker.sv
+++ b/rtl/slice/afu_walker.sv
@@ -8,6 +8,7 @@
   input  logic [PMT_ENTRIES-1:0]           entry_failed,
   input  logic [PMT_ENTRIES-1:0][3:0]      entry_nonempty,
   input  logic [PMT_ENTRIES-1:0][3:0][6:0] entry_head,
+  input  logic                             rate_check,
 
   input  logic [3:0]                       queue_vacant,
   input  logic [3:0]                       queue_spare,
@@ -214,9 +215,11 @@
     end
   end
 
-  // each word read goes to its cluster's replay queue
+  // Each word read goes to its cluster's replay queue. With the rate check on, every requester
+  // is looked up again at its entry's wanted rate, as after a failed completion, because the
+  // miss list does not keep the rate that each one asked for.
   assign push = chain_valid ? (4'b0001 << walk_cluster_q) : 4'b0000;
-  assign push_data = {read_data[51:0], walk_failed, walk_entry_q};
+  assign push_data = {read_data[51:0], walk_failed || rate_check, walk_entry_q};
 
   assign count_inc = chain_valid;
   assign count_inc_entry = walk_entry_q;
--- a/rtl/top/afu_top_regs.sv
+++ b/rtl/top/afu_top_regs.sv
@@ -24,16 +24,20 @@
   localparam logic [8:0] CFG_EPOCH = 9'd1;
   localparam logic [8:0] CFG_DROPPED = 9'd2;
 
+  // Bit numbers of the one-hot state, in the order that synthesis chose for revision A.
+  // CONTROL_WRITE has a flop of its own and holds all six bits low.
   typedef enum logic [2:0] {
     IDLE,
-    APB_CONFIG,
-    DRAIN,
-    EPOCH_WRITE,
     CLEAR_WRITE,
-    CLEAR_WAIT
+    DRAIN,
+    APB_CONFIG,
+    CLEAR_WAIT,
+    EPOCH_WRITE
   } state_t;
 
-  state_t state_q;
+  logic [5:0]  state_q;
+  logic [5:0]  state_next;
+  logic        control_write_q;
 
   logic [19:0] epoch_q;
   logic [19:0] epoch_pending_q;
@@ -41,6 +45,9 @@
   logic        epoch_change_q;
   logic        clear_pending_q;
   logic        clear_active_q;
+  logic        rate_check_q;
+  logic        rate_pending_q;
+  logic        control_change_q;
   logic        access_pending_q;
   logic [7:0]  target_q;
   logic [7:0]  done_seen_q;
@@ -66,27 +73,79 @@
   // an access waits out the clear after reset, which also writes the page words. register accesses
   // are served during a commanded clear, so that CONTROL reads 1 then
   logic needs_bus;
+  logic access_held;
 
   assign needs_bus = is_page || (is_dropped && !access_write);
-  assign serve = access_pending_q && !starting
-                 && (state_q == IDLE || state_q == DRAIN || (state_q == CLEAR_WAIT && !needs_bus));
+  assign access_held = access_pending_q && !starting;
+  assign serve = access_held && (state_q[IDLE] || state_q[DRAIN] || (state_q[CLEAR_WAIT] && !needs_bus));
   assign config_done = (done_seen_q | cfg_done) == target_q;
 
   // the drain counts empty windows and idle slices from its own start, over several cycles,
   // because a claim of the last cycle reaches cfg_idle only through the slice and the spine
   // registers
   logic quiet;
+  logic drained;
+  logic drain_start;
+  logic to_control;
 
   assign quiet = windows_empty && &cfg_idle;
   assign settled = settle_q == 5'd16;
 
+  // drain of a rate check change
+  assign drained = state_q[DRAIN] && !access_held && quiet_q == 3'd4 && !epoch_change_q;
+  assign drain_start = state_q[IDLE] && !access_held && control_change_q;
+  assign to_control = drained && !clear_pending_q;
+
+  // The next state repeats the terms of revision A's netlist one for one, because revision B's
+  // layout is proved equal to this RTL register by register. The IDLE and DRAIN terms are
+  // therefore also held off by the APB_CONFIG and EPOCH_WRITE bits.
+  logic config_or_epoch;
+
+  assign config_or_epoch = state_q[APB_CONFIG] || state_q[EPOCH_WRITE];
+
+  always_comb begin
+    state_next[IDLE] = !rst_n
+                       || (!drain_start
+                           && ((state_q[IDLE] && !config_or_epoch
+                                && (serve ? !needs_bus : !(epoch_change_q || clear_pending_q)))
+                               || (config_or_epoch && config_done)
+                               || (state_q[CLEAR_WAIT] && quiet_q == 3'd4)))
+                       || (control_write_q && config_done);
+    state_next[CLEAR_WRITE] = rst_n && !to_control
+                              && ((state_q[CLEAR_WRITE] && !config_done)
+                                  || (state_q[DRAIN] && !config_or_epoch && !serve && quiet_q == 3'd4
+                                      && !epoch_change_q));
+    state_next[DRAIN] = rst_n
+                        && (drain_start
+                            || (!config_or_epoch
+                                && ((state_q[IDLE] && !serve && (epoch_change_q || clear_pending_q))
+                                    || (state_q[DRAIN] && (serve ? !needs_bus : quiet_q != 3'd4)))));
+    state_next[APB_CONFIG] = rst_n
+                             && ((!config_or_epoch && (state_q[IDLE] || state_q[DRAIN]) && serve && needs_bus)
+                                 || (state_q[APB_CONFIG] && !config_done));
+    state_next[CLEAR_WAIT] = rst_n
+                             && ((state_q[CLEAR_WRITE] && config_done)
+                                 || (state_q[CLEAR_WAIT] && quiet_q != 3'd4));
+    state_next[EPOCH_WRITE] = rst_n
+                              && ((state_q[DRAIN] && !config_or_epoch && !serve && quiet_q == 3'd4
+                                   && epoch_change_q)
+                                  || (state_q[EPOCH_WRITE] && !config_done));
+  end
+
+  always_ff @(posedge clk) begin
+    state_q <= state_next;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state_q <= IDLE;
       epoch_q <= '0;
       epoch_change_q <= 1'b0;
       clear_pending_q <= 1'b0;
       clear_active_q <= 1'b0;
+      rate_check_q <= 1'b0;
+      rate_pending_q <= 1'b0;
+      control_change_q <= 1'b0;
+      control_write_q <= 1'b0;
       access_pending_q <= 1'b0;
       access_done <= 1'b0;
       cfg_valid <= '0;
@@ -128,22 +187,21 @@
         clear_pending_q <= 1'b1;
       end
 
-      case (state_q)
-        IDLE, DRAIN: begin
+      // unique keeps the case parallel, as revision A's recoded case was
+      unique case (1'b1)
+        state_q[IDLE], state_q[DRAIN]: begin
           if (serve) begin
             access_pending_q <= 1'b0;
             if (needs_bus) begin
               cfg_valid <= is_page && access_write ? 8'hff : (is_page ? 8'h01 : 8'h01 << access_address[2:0]);
               target_q <= is_page && access_write ? 8'hff : (is_page ? 8'h01 : 8'h01 << access_address[2:0]);
               done_seen_q <= '0;
-              state_q <= APB_CONFIG;
             end else begin
               access_done <= 1'b1;
             end
-          end else if (state_q == IDLE) begin
-            if (epoch_change_q || clear_pending_q) begin
+          end else if (state_q[IDLE]) begin
+            if (epoch_change_q || clear_pending_q || control_change_q) begin
               quiet_q <= '0;
-              state_q <= DRAIN;
             end
           end else if (quiet_q == 3'd4) begin
             cfg_valid <= 8'hff;
@@ -151,54 +209,57 @@
             done_seen_q <= '0;
             if (epoch_change_q) begin
               epoch_change_q <= 1'b0;
-              state_q <= EPOCH_WRITE;
-            end else begin
+            end else if (clear_pending_q) begin
               clear_pending_q <= 1'b0;
               clear_active_q <= 1'b1;
-              state_q <= CLEAR_WRITE;
             end
           end
         end
-        APB_CONFIG: begin
+        state_q[APB_CONFIG]: begin
           if (config_done) begin
             access_done <= 1'b1;
-            state_q <= IDLE;
           end
         end
-        EPOCH_WRITE: begin
+        state_q[EPOCH_WRITE]: begin
           if (config_done) begin
             epoch_q <= epoch_issue_q;
-            state_q <= IDLE;
           end
         end
-        CLEAR_WRITE: begin
+        state_q[CLEAR_WRITE]: begin
           quiet_q <= '0;
-          if (config_done) begin
-            state_q <= CLEAR_WAIT;
-          end
         end
-        CLEAR_WAIT: begin
+        state_q[CLEAR_WAIT]: begin
           if (serve) begin
             access_pending_q <= 1'b0;
             access_done <= 1'b1;
           end
           if (quiet_q == 3'd4) begin
             clear_active_q <= 1'b0;
-            state_q <= IDLE;
           end
         end
         default: begin
-          state_q <= IDLE;
+          // CONTROL_WRITE
         end
       endcase
+
+      // The rate check changes only in a drained unit, like the epoch. control_change_q and
+      // rate_check_q take plain logic rather than an enable, so that synthesis gives them the names
+      // of the layout's flops.
+      if (serve && access_write && is_control) begin
+        rate_pending_q <= access_wdata[1];
+      end
+      control_change_q <= (serve && access_write && is_control && access_wdata[1] != rate_pending_q)
+                          || (control_change_q && !drained);
+      rate_check_q <= (drained && rate_pending_q) || (!drained && rate_check_q);
+      control_write_q <= to_control || (control_write_q && !config_done);
     end
   end
 
   // register reads
   logic closed_by_drain;
 
-  assign closed_by_drain = epoch_change_q || clear_pending_q || state_q == DRAIN || state_q == EPOCH_WRITE
-                           || state_q == CLEAR_WRITE || state_q == CLEAR_WAIT;
+  assign closed_by_drain = epoch_change_q || clear_pending_q || control_change_q || state_q[DRAIN]
+                           || state_q[EPOCH_WRITE] || state_q[CLEAR_WRITE] || state_q[CLEAR_WAIT] || control_write_q;
   assign closed = closed_by_drain || starting;
 
   logic [31:0] read_value;
@@ -225,15 +286,20 @@
       cfg_addr <= is_page ? {1'b1, access_address[7:0]} : CFG_DROPPED;
       cfg_wdata <= access_wdata;
       access_rdata <= read_value;
-    end else if (state_q == DRAIN && quiet_q == 3'd4) begin
+    end else if (state_q[DRAIN] && quiet_q == 3'd4) begin
       cfg_write <= 1'b1;
       cfg_addr <= epoch_change_q ? CFG_EPOCH : CFG_CONTROL;
-      cfg_wdata <= epoch_change_q ? {12'b0, epoch_pending_q} : 32'd1;
+      cfg_wdata <= epoch_change_q ? {12'b0, epoch_pending_q} : {30'd0, rate_pending_q, clear_pending_q};
       epoch_issue_q <= epoch_pending_q;
     end
-    if (state_q == APB_CONFIG && |cfg_done && target_q != 8'hff) begin
+    if (state_q[APB_CONFIG] && |cfg_done && target_q != 8'hff) begin
       access_rdata <= cfg_rdata;
     end
+
+    // CONTROL bit 1 reads the rate check in force
+    if (serve && is_control) begin
+      access_rdata[1] <= rate_check_q;
+    end
   end
 
   // Every check also waits for the reset pin, because the synchronized reset starts at random in

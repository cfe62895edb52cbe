diff -ruN a/model/afu_model_pkg.sv b/model/afu_model_pkg.sv
--- a/model/afu_model_pkg.sv
+++ b/model/afu_model_pkg.sv
@@ -202,6 +202,11 @@
     return finer;
   endfunction
 
+  // a stored rate serves a requested one when it is as fine or finer on both axes
+  function automatic bit rate_fits(input rate_t stored, input rate_t asked);
+    return stored.x <= asked.x && stored.y <= asked.y;
+  endfunction
+
   // page word
 
   function automatic logic page_resident(input logic [31:0] word);
@@ -396,6 +401,76 @@
     endfunction
   endclass
 
+  // RATE_CHECK in force for quads taken at a given cycle. A change waits for a drained unit, so every quad
+  // keeps the value in force when it was taken. A quad taken while the CONTROL write is in progress may
+  // have either value (-1).
+  class rate_check_history;
+    int     old_value[$];
+    int     new_value[$];
+    longint started[$];
+    longint ended[$];
+
+    function int current();
+      return (new_value.size() == 0) ? 0 : new_value[$];
+    endfunction
+
+    function void write_started(bit value, longint now);
+      old_value.push_back(current());
+      new_value.push_back(int'(value));
+      started.push_back(now);
+      ended.push_back(-1);
+    endfunction
+
+    function void write_ended(longint now);
+      if (ended.size() > 0 && ended[$] < 0) begin
+        ended[$] = now;
+      end
+    endfunction
+
+    // refused with pslverr: never took effect
+    function void write_refused();
+      if (ended.size() > 0 && ended[$] < 0) begin
+        void'(old_value.pop_back());
+        void'(new_value.pop_back());
+        void'(started.pop_back());
+        void'(ended.pop_back());
+      end
+    endfunction
+
+    // abandoned by presetn: either value until the next write
+    function void write_abandoned(longint now);
+      if (ended.size() > 0 && ended[$] < 0) begin
+        ended[$] = now;
+        if (new_value[$] != old_value[$]) begin
+          new_value[$] = -1;
+        end
+      end
+    endfunction
+
+    function void main_reset(longint now);
+      write_ended(now);
+      old_value.push_back(current());
+      new_value.push_back(0);
+      started.push_back(now);
+      ended.push_back(now);
+    endfunction
+
+    function int at(longint when);
+      int value;
+      value = 0;
+      foreach (started[i]) begin
+        if (ended[i] >= 0 && when > ended[i]) begin
+          value = new_value[i];
+        end else if (when >= started[i]) begin
+          return (old_value[i] == new_value[i]) ? old_value[i] : -1;
+        end else begin
+          break;
+        end
+      end
+      return value;
+    endfunction
+  endclass
+
   // one taken completion with status 0, and the requesters that can still join its entry
   class fill_event;
     longint sent;
@@ -431,6 +506,7 @@
     fill_event joined[$];
     bit joined_live_entry;
     bit shading_seen;
+    int rate_check;
 
     function new(int cluster, logic [127:0] data, longint accepted, int generation);
       this.cluster = cluster;
@@ -440,6 +516,7 @@
       this.generation = generation;
       this.joined_live_entry = 1'b0;
       this.shading_seen = 1'b0;
+      this.rate_check = 0;
     endfunction
   endclass
 
@@ -510,6 +587,7 @@
   class afu_reference;
     key_history keys[logic [19:0]];
     page_history pages[PAGES];
+    rate_check_history rate_checks;
     int generation;
     // keys shaded in the current generation, per slice and set
     int set_keys[logic [10:0]][logic [19:0]];
@@ -524,6 +602,7 @@
 
     function new();
       generation = 0;
+      rate_checks = new();
       foreach (pages[p]) begin
         pages[p] = new();
       end
@@ -580,6 +659,7 @@
       end
       place_alloc.delete();
       place_done.delete();
+      rate_checks.main_reset(now);
       new_generation();
     endfunction
 
@@ -587,6 +667,7 @@
       key_history state;
       fill_event latest;
       state = key_state(quad.key);
+      quad.rate_check = rate_checks.at(quad.accepted);
       latest = state.latest_fill(quad.generation, quad.accepted);
       if (latest != null && latest.retired < 0) begin
         latest.requesters++;
@@ -649,6 +730,22 @@
       return 1'b1;
     endfunction
 
+    // with RATE_CHECK set, a shaded key misses for a lookup that asks finer than the shading on either axis;
+    // asked holds, one bit per rate_t value, the rates that the key's open quads under the rate check carry
+    function bit rate_may_miss(logic [19:0] key, longint now, logic [15:0] asked);
+      fill_event latest;
+      latest = key_state(key).latest_fill(generation, now);
+      if (latest == null) begin
+        return 1'b1;
+      end
+      for (int r = 0; r < 16; r++) begin
+        if (asked[r] && !rate_fits(latest.rate, rate_t'(4'(r)))) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
     function string set_text(logic [19:0] key);
       logic [10:0] place;
       string text;
@@ -688,6 +785,11 @@
         fill_event fill;
         fill = candidates[i];
 
+        // under the rate check no answer is coarser than the quad asks
+        if (quad.rate_check == 1 && !rate_fits(fill.rate, finest_rate(quad.data))) begin
+          continue;
+        end
+
         // answered from the entry while it lives
         if (fill.retired < 0 || fill.retired >= quad.accepted) begin
           add_unique(allowed, response_data(quad.data, fill.rate, fill.ppage));
diff -ruN a/tb/afu_top_tb.sv b/tb/afu_top_tb.sv
--- a/tb/afu_top_tb.sv
+++ b/tb/afu_top_tb.sv
@@ -246,6 +246,19 @@
   // software keeps a resident page's ppage until an epoch change or clear is in force
   int page_lock[int];
 
+  // rate check: answers that a step expects exactly, the last rate asked for each key, and a
+  // completion rate that a step forces once
+  logic [111:0] expected_answer [CLUSTERS][logic [15:0]];
+  rate_t request_rate[logic [19:0]];
+  rate_t forced_rate[logic [19:0]];
+
+  // Under the rate check an entry takes merges until its tag is filled, after the completion, and then sends
+  // every requester back through lookup with its wanted rate. The requested rate of such a completion and the
+  // cycle until which a quad may still merge are kept for each key.
+  localparam int FILL_MERGE_CYCLES = 100;
+  rate_t fill_requested[logic [19:0]];
+  longint fill_merge_until[logic [19:0]];
+
   // reset tracking
   bit closed = 1'b1;
   longint rst_rise_cycle = 0;
@@ -406,6 +419,9 @@
     model.quad_accepted(quad);
     open_quads[cluster][id] = quad;
     lookup_rates[cluster][id] = 16'b1 << finest_rate(data);
+    if (fill_merge_until.exists(quad.key) && cycle <= fill_merge_until[quad.key]) begin
+      entry_failed(model.key_state(quad.key), fill_requested[quad.key]);
+    end
     accepted_count[cluster]++;
     accepted_total++;
     last_progress = cycle;
@@ -548,6 +564,7 @@
       frame_answer = cycle;
     end
 
+    check_expected_answer(cluster, id, data);
     answer_cycle[quad.key] = cycle;
     model.quad_answered(quad, cycle);
     open_quads[cluster].delete(id);
@@ -612,7 +629,7 @@
     if (state.open.size() == 0) begin
       report_error($sformatf("shading request for key %05h, which no open quad asks for", request.key));
     end
-    if (model.must_hit(request.key, cycle)) begin
+    if (model.must_hit(request.key, cycle) && !model.rate_may_miss(request.key, cycle, checked_rates(state))) begin
       report_error($sformatf("shading request for key %05h, which is shaded in this frame, filled in its set:%s",
                              request.key, model.set_text(request.key)));
     end
@@ -680,6 +697,7 @@
     end
     request_slice[request.key] = request.slice;
     request_cycle[request.key] = cycle;
+    request_rate[request.key] = request.rate;
 
     job = new(request, cycle, cycle + $urandom_range(latency_min, latency_max), generation);
     job.hold = hold_new_jobs;
@@ -720,6 +738,11 @@
       logic [5:0] ppage;
       ppage = job.request.resident ? job.request.ppage : page_ppage(model.pages[key[19:12]].current());
       model.key_filled(key, job.generation, '{x: data[27:26], y: data[29:28]}, ppage, cycle);
+      if (model.rate_checks.at(job.sent) != 0) begin
+        fill_requested[key] = job.request.rate;
+        fill_merge_until[key] = cycle + FILL_MERGE_CYCLES;
+        entry_failed(state, job.request.rate);
+      end
     end else begin
       entry_failed(state, job.request.rate);
     end
@@ -789,8 +812,8 @@
         job = jobs[i];
         jobs.delete(i);
         sh_cpl_valid <= 1'b1;
-        sh_cpl_data <= make_completion(job.request.slice, job.request.entry, job.request.key,
-                                       shaded_rate(job.request.key, job.request.rate), job.status);
+        sh_cpl_data <= make_completion(job.request.slice, job.request.entry, job.request.key, completion_rate(job),
+                                       job.status);
         cpl_job <= job;
         return;
       end
@@ -818,6 +841,47 @@
     end
   endfunction
 
+  // While RATE_CHECK may be set the scheduler must shade at the requested rate or finer, so the policy above
+  // keeps the requested x there. A change of RATE_CHECK waits for the unit to drain, so the value that the
+  // key's open quads were taken under still holds after a write that clears it. A rate forced by a step is
+  // sent once.
+  function rate_t completion_rate(shade_job job);
+    rate_t rate;
+    if (forced_rate.exists(job.request.key)) begin
+      rate = forced_rate[job.request.key];
+      forced_rate.delete(job.request.key);
+      return rate;
+    end
+    rate = shaded_rate(job.request.key, job.request.rate);
+    if ((model.rate_checks.at(job.sent) != 0 || checked_rates(model.key_state(job.request.key)) != 0)
+        && rate.x > job.request.rate.x) begin
+      rate.x = job.request.rate.x;
+    end
+    return rate;
+  endfunction
+
+  // rates carried by the key's open quads that may be under the rate check, one bit per rate_t value
+  function logic [15:0] checked_rates(key_history state);
+    logic [15:0] rates;
+    rates = '0;
+    foreach (state.open[i]) begin
+      if (state.open[i].rate_check != 0) begin
+        rates |= lookup_rates[state.open[i].cluster][quad_id(state.open[i].data)];
+      end
+    end
+    return rates;
+  endfunction
+
+  function void check_expected_answer(int cluster, logic [15:0] id, logic [111:0] data);
+    if (expected_answer[cluster].exists(id)) begin
+      if (data != expected_answer[cluster][id]) begin
+        report_error($sformatf("cluster %0d id %04h: response %028h, the rate check expects %028h", cluster, id, data,
+                               expected_answer[cluster][id]));
+      end
+      expected_answer[cluster].delete(id);
+    end
+  endfunction
+
   // cycle monitor and drivers
 
   always @(posedge clk) begin
@@ -1120,6 +1184,7 @@
                               output logic [31:0] rdata, output bit slverr, output bit abandoned);
       int waits;
       bit page_write;
+      bit control_write;
       int page;
       while (apb_busy) begin
         @(posedge pclk);
@@ -1133,12 +1198,16 @@
       rdata = '0;
       page_write = write && address[11:10] == 2'b01;
       page = int'(address[9:2]);
+      control_write = write && address[11:2] == 10'd0;
 
       apb_psel_next = 1'b1;
       apb_penable_next = 1'b0;
       apb_pwrite_next = write;
       apb_paddr_next = address;
       apb_pwdata_next = wdata;
+      if (control_write) begin
+        model.rate_checks.write_started(wdata[1], cycle);
+      end
       if (page_write) begin
         model.pages[page].write_started(wdata, cycle);
         if (page_resident(wdata) && page_lock.exists(page) && page_lock[page] != int'(page_ppage(wdata))) begin
@@ -1160,6 +1229,9 @@
       end
       if (!presetn) begin
         abandoned = 1'b1;
+        if (control_write) begin
+          model.rate_checks.write_abandoned(cycle);
+        end
         if (page_write && page_resident(wdata)) begin
           page_lock[page] = int'(page_ppage(wdata));
         end
@@ -1168,6 +1240,11 @@
         trace($sformatf("apb %s %03h data %08h read %08h pslverr %0d", write ? "write" : "read", address, wdata,
                         apb_prdata, apb_pslverr));
         slverr = apb_pslverr;
+        if (control_write && !slverr) begin
+          model.rate_checks.write_ended(cycle);
+        end else if (control_write) begin
+          model.rate_checks.write_refused();
+        end
         if (page_write && !slverr) begin
           model.pages[page].write_ended(cycle);
           if (page_resident(wdata)) begin
@@ -1220,7 +1297,7 @@
     endtask
 
     task start_clear();
-      apb_write(12'h000, 32'h1);
+      apb_write(12'h000, {30'h0, model.rate_checks.current() == 1, 1'b1});
       model.new_generation();
       generation_epoch[model.generation] = epoch_value;
     endtask
@@ -2657,6 +2734,10 @@
       apb_write(12'h417, 32'h0123_4567);
       apb_expect(12'h414, 32'h0123_4567, "PAGE[5] written with paddr[1:0] set");
       apb_write(12'h000, 32'hffff_fffe);
+      settle_unit();
+      apb_expect(12'h000, 32'h2, "CONTROL");
+      apb_write(12'h000, 32'h0);
+      settle_unit();
       apb_expect(12'h000, 32'h0, "CONTROL");
       apb_write(12'h00c, 32'hffff_ffff);
       apb_expect(12'h00c, 32'h0, "unmapped 0x00c");
@@ -4585,6 +4666,242 @@
       flood_slice(2, 8, 3, 36, 1000);
     endtask
 
+
+    // rate check
+
+    // wait until no epoch change, clear or change of RATE_CHECK is in progress
+    task settle_unit();
+      logic [31:0] status;
+      int polls;
+      polls = 0;
+      do begin
+        apb_read(12'h008, status);
+        polls++;
+      end while (status[0] && polls < 200);
+      if (status[0]) begin
+        report_error("STATUS bit 0 still high after 200 reads");
+      end
+    endtask
+
+    task set_rate_check(input bit on);
+      apb_write(12'h000, {30'h0, on, 1'b0});
+      settle_unit();
+      apb_expect(12'h000, {30'h0, on, 1'b0}, "CONTROL after a write of RATE_CHECK");
+    endtask
+
+    // unshaded keys of page 8 (rate 3/3, ppage 5), each alone in its set, which the scheduler shades at the
+    // requested rate (key bits 0 and 5 clear)
+    function void pick_plain_keys(int count, ref logic [19:0] keys[$]);
+      for (int n = 0; n < 4096 && count > 0; n++) begin
+        logic [19:0] key;
+        logic [10:0] place;
+        key = {8'd8, 12'(n)};
+        place = {slice_of(key), set_of(key)};
+        if (!key[0] && !key[5] && !set_used.exists(place) && !request_count.exists(key)) begin
+          set_used[place] = 1'b1;
+          keys.push_back(key);
+          count--;
+        end
+      end
+      if (count > 0) begin
+        report_error($sformatf("bench: %0d plain keys short", count));
+      end
+    endfunction
+
+    // a quad asking the given rate, whose answer must be exactly that at the answered rate
+    function void send_expect(int cluster, logic [19:0] key, rate_t asked, rate_t answered);
+      logic [127:0] quad;
+      quad = build_quad(cluster, key, asked);
+      expected_answer[cluster][quad_id(quad)] = response_data(quad, answered,
+                                                              page_ppage(model.pages[key[19:12]].current()));
+      send_queue[cluster].push_back(quad);
+    endfunction
+
+    task wait_expected(input int cluster, input int limit);
+      longint start;
+      start = cycle;
+      while (expected_answer[cluster].num() > 0 && cycle - start < limit) begin
+        @(posedge clk);
+      end
+      if (expected_answer[cluster].num() > 0) begin
+        report_error($sformatf("cluster %0d: %0d expected answers missing after %0d cycles", cluster,
+                               expected_answer[cluster].num(), limit));
+      end
+    endtask
+
+    function void expect_requests(logic [19:0] key, int count, rate_t rate, string what);
+      int seen;
+      seen = request_count.exists(key) ? request_count[key] : 0;
+      if (seen != count) begin
+        report_error($sformatf("%s: key %05h got %0d shading requests, expected %0d", what, key, seen, count));
+      end else if (count > 0 && request_rate[key] != rate) begin
+        report_error($sformatf("%s: key %05h asked rate %s, expected %s", what, key, rate_text(request_rate[key]),
+                               rate_text(rate)));
+      end
+    endfunction
+
+    task run_rates();
+      logic [19:0] keys[$];
+      logic [19:0] pool[$];
+      latency_min = 20;
+      latency_max = 30;
+      fail_percent = 0;
+      set_ready(READY_ALWAYS, 100);
+      for (int c = 0; c < CLUSTERS; c++) begin
+        offer_percent[c] = 100;
+      end
+      wait_open();
+
+      // start from empty tags with the check clear
+      set_rate_check(1'b0);
+      start_clear();
+      settle_epoch();
+      map_default_pages();
+      pick_plain_keys(8, keys);
+
+      // check clear: a fine quad on a coarse tile is answered at the tile's rate, as in revision A
+      send_expect(0, keys[0], '{x: 2'd2, y: 2'd2}, '{x: 2'd2, y: 2'd2});
+      drain(3000);
+      send_expect(1, keys[0], '{x: 2'd0, y: 2'd0}, '{x: 2'd2, y: 2'd2});
+      drain(3000);
+      expect_requests(keys[0], 1, '{x: 2'd2, y: 2'd2}, "fine quad on a coarse tile, check clear");
+
+      // check set: the coarse tile is shaded again at the finer rate, on each axis alone
+      set_rate_check(1'b1);
+      send_expect(2, keys[0], '{x: 2'd0, y: 2'd0}, '{x: 2'd0, y: 2'd0});
+      drain(3000);
+      expect_requests(keys[0], 2, '{x: 2'd0, y: 2'd0}, "fine quad on a coarse tile");
+      send_expect(0, keys[1], '{x: 2'd3, y: 2'd2}, '{x: 2'd3, y: 2'd2});
+      drain(3000);
+      send_expect(1, keys[1], '{x: 2'd2, y: 2'd2}, '{x: 2'd2, y: 2'd2});
+      drain(3000);
+      expect_requests(keys[1], 2, '{x: 2'd2, y: 2'd2}, "quad finer along x");
+      send_expect(2, keys[1], '{x: 2'd2, y: 2'd1}, '{x: 2'd2, y: 2'd1});
+      drain(3000);
+      expect_requests(keys[1], 3, '{x: 2'd2, y: 2'd1}, "quad finer along y");
+
+      // equal and finer stored rates hit
+      send_expect(3, keys[1], '{x: 2'd2, y: 2'd1}, '{x: 2'd2, y: 2'd1});
+      send_expect(0, keys[1], '{x: 2'd3, y: 2'd1}, '{x: 2'd2, y: 2'd1});
+      send_expect(1, keys[1], '{x: 2'd2, y: 2'd3}, '{x: 2'd2, y: 2'd1});
+      send_expect(2, keys[1], '{x: 2'd3, y: 2'd3}, '{x: 2'd2, y: 2'd1});
+      send_expect(3, keys[0], '{x: 2'd1, y: 2'd2}, '{x: 2'd0, y: 2'd0});
+      drain(3000);
+      expect_requests(keys[1], 3, '{x: 2'd2, y: 2'd1}, "quads as fine or coarser than the tile");
+      expect_requests(keys[0], 2, '{x: 2'd0, y: 2'd0}, "quad coarser than the tile");
+
+      // finer quads merge into a coarse miss, and the coarse fill sends all three requesters back at 0/1
+      hold_new_jobs = 1'b1;
+      send_expect(0, keys[2], '{x: 2'd3, y: 2'd3}, '{x: 2'd0, y: 2'd1});
+      wait_request(keys[2], 1, 2000);
+      wait_cycles(4);
+      send_expect(1, keys[2], '{x: 2'd0, y: 2'd2}, '{x: 2'd0, y: 2'd1});
+      send_expect(2, keys[2], '{x: 2'd2, y: 2'd1}, '{x: 2'd0, y: 2'd1});
+      wait_queues_empty();
+      wait_cycles(30);
+      expect_requests(keys[2], 1, '{x: 2'd3, y: 2'd3}, "finer quads merging into a pending miss");
+      hold_new_jobs = 1'b0;
+      complete_now(keys[2], 2'd0);
+      wait_request(keys[2], 2, 2000);
+      drain(3000);
+      expect_requests(keys[2], 2, '{x: 2'd0, y: 2'd1}, "wanted-rate re-request");
+
+      // a coarser quad merging changes nothing
+      hold_new_jobs = 1'b1;
+      send_expect(0, keys[3], '{x: 2'd1, y: 2'd1}, '{x: 2'd1, y: 2'd1});
+      wait_request(keys[3], 1, 2000);
+      wait_cycles(4);
+      send_expect(1, keys[3], '{x: 2'd2, y: 2'd2}, '{x: 2'd1, y: 2'd1});
+      send_expect(2, keys[3], '{x: 2'd1, y: 2'd1}, '{x: 2'd1, y: 2'd1});
+      wait_queues_empty();
+      wait_cycles(30);
+      release_jobs();
+      drain(3000);
+      expect_requests(keys[3], 1, '{x: 2'd1, y: 2'd1}, "coarser quads merging into a pending miss");
+
+      // a completion coarser than its request sends the requester back once more
+      hold_new_jobs = 1'b1;
+      send_expect(3, keys[4], '{x: 2'd1, y: 2'd1}, '{x: 2'd1, y: 2'd1});
+      wait_request(keys[4], 1, 2000);
+      forced_rate[keys[4]] = '{x: 2'd2, y: 2'd1};
+      hold_new_jobs = 1'b0;
+      complete_now(keys[4], 2'd0);
+      wait_request(keys[4], 2, 2000);
+      drain(3000);
+      expect_requests(keys[4], 2, '{x: 2'd1, y: 2'd1}, "completion coarser than its request");
+
+      // A fine quad meets an entry whose tag is filled at a coarser rate, while cluster 2 holds that entry's
+      // requesters back, and takes a second entry for the key. Cluster 2's quads may see either fill.
+      hold_new_jobs = 1'b1;
+      send_expect(0, keys[7], '{x: 2'd3, y: 2'd3}, '{x: 2'd3, y: 2'd3});
+      wait_request(keys[7], 1, 2000);
+      for (int n = 0; n < PMT_ENTRIES / CLUSTERS; n++) begin
+        send_quad(2, keys[7], '{x: 2'd3, y: 2'd3});
+      end
+      wait_queues_empty();
+      wait_cycles(30);
+      ready_mode[2] = READY_LOW;
+      hold_new_jobs = 1'b0;
+      complete_now(keys[7], 2'd0);
+      wait_cycles(60);
+      send_expect(3, keys[7], '{x: 2'd1, y: 2'd0}, '{x: 2'd1, y: 2'd0});
+      wait_expected(3, 2000);
+      expect_requests(keys[7], 2, '{x: 2'd1, y: 2'd0}, "fine quad meeting a filled coarse entry");
+      ready_mode[2] = READY_ALWAYS;
+      drain(3000);
+
+      // the check stays set through a clear, and a main reset clears it
+      start_clear();
+      settle_unit();
+      apb_expect(12'h000, 32'h2, "CONTROL after a clear with RATE_CHECK set");
+      send_expect(0, keys[5], '{x: 2'd3, y: 2'd3}, '{x: 2'd3, y: 2'd3});
+      drain(3000);
+      send_expect(1, keys[5], '{x: 2'd1, y: 2'd1}, '{x: 2'd1, y: 2'd1});
+      drain(3000);
+      expect_requests(keys[5], 2, '{x: 2'd1, y: 2'd1}, "fine quad on a coarse tile after a clear");
+      #(clk_period * 0.4);
+      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+      wait_open();
+      map_default_pages();
+      apb_expect(12'h000, 32'h0, "CONTROL after rst_n with RATE_CHECK set");
+      send_expect(2, keys[6], '{x: 2'd3, y: 2'd3}, '{x: 2'd3, y: 2'd3});
+      drain(3000);
+      send_expect(3, keys[6], '{x: 2'd0, y: 2'd0}, '{x: 2'd3, y: 2'd3});
+      drain(3000);
+      expect_requests(keys[6], 1, '{x: 2'd3, y: 2'd3}, "fine quad on a coarse tile after rst_n");
+
+      // the check set and cleared while every cluster sends quads of mixed rates to a small pool of tiles
+      for (int i = 0; i < 32; i++) begin
+        pool.push_back(atlas_key(40 + i % 8, 60 + i / 8));
+      end
+      feeding = 1'b1;
+      fork
+        begin
+          while (feeding) begin
+            for (int c = 0; c < CLUSTERS; c++) begin
+              if (send_queue[c].size() < 2) begin
+                send_quad(c, pool[$urandom_range(0, pool.size() - 1)],
+                          '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
+              end
+            end
+            @(posedge clk);
+          end
+        end
+      join_none
+      for (int change = 0; change < 4; change++) begin
+        wait_cycles(120);
+        set_rate_check(change % 2 == 0);
+      end
+      feeding = 1'b0;
+      drain(10000);
+
+      // with the check set again, the finest quad on every tile of the pool is answered at 0/0
+      set_rate_check(1'b1);
+      foreach (pool[i]) begin
+        send_expect(i % CLUSTERS, pool[i], '{x: 2'd0, y: 2'd0}, '{x: 2'd0, y: 2'd0});
+      end
+      drain(5000);
+    endtask
   endclass
 
   bench_steps steps = new();
@@ -4606,6 +4923,7 @@
 
   initial begin
     int seed;
+    int rate_check_start;
     model = new();
     generation_epoch[0] = '0;
     for (int c = 0; c < CLUSTERS; c++) begin
@@ -4657,6 +4975,12 @@
     main_reset_released();
     reset_seen = 1'b1;
 
+    // +rate_check=1 runs the test with RATE_CHECK set from its start
+    if ($value$plusargs("rate_check=%d", rate_check_start) && rate_check_start != 0) begin
+      steps.wait_open();
+      steps.set_rate_check(1'b1);
+    end
+
     // a run may name several tests, separated by commas, which run in turn
     begin
       string tests[$];
@@ -4694,12 +5018,18 @@
           "second_quad": steps.run_second_quad();
           "set_misses": steps.run_set_misses();
           "busy_slice": steps.run_busy_slice();
+          "rates": steps.run_rates();
           default: begin
             report_error($sformatf("unknown test %s", tests[t]));
           end
         endcase
       end
     end
+
+    // +rates adds the rate check's steps after the test
+    if (test_name != "rates" && $test$plusargs("rates")) begin
+      steps.run_rates();
+    end
     steps.finish_run();
   end
 

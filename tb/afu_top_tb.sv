`timescale 1ns / 1ps

module afu_top_tb;
  import afu_model_pkg::*;

  localparam real PCLK_PERIOD = 10.0;
  localparam real RESET_MIN_NS = 40.0;

  // a miss may wait for its slice as long as a hit, and its request leaves through three registers
  // (slice, arbiter, port) where a hit's answer passes one
  localparam int REQUEST_LIMIT = HIT_BOUND + 3;

  // a quad queued by the bench is driven at the next edge, and a port that offers alone with little room left is
  // opened in the second cycle of its valid
  localparam int TURN_LIMIT = 4;

  localparam int LONE_MINIMUM = 200;

  // quads that one cluster may hold in a slice before its port closes
  localparam int CLUSTER_CAP = 3 * PMT_ENTRIES / 8;

  // longest spell of rsp_ready low in the answer order check, see run_answer_order
  int order_spell = 200;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_PHASE} ready_mode_t;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real clk_period = 1.111;
  longint cycle = 0;
  longint pcycle = 0;

  // quad ports
  logic [CLUSTERS-1:0] req_valid = '0;
  logic [CLUSTERS-1:0] req_ready;
  logic [127:0] req_data [CLUSTERS];
  logic [CLUSTERS-1:0] rsp_valid;
  logic [CLUSTERS-1:0] rsp_ready = '1;
  logic [111:0] rsp_data [CLUSTERS];

  // shading ports
  logic sh_req_valid;
  logic [63:0] sh_req_data;
  logic sh_req_credit = 1'b0;
  logic sh_cpl_valid = 1'b0;
  logic [31:0] sh_cpl_data = '0;

  // apb
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  // the steps class sets these and a module process drives the pins, because Verilator does not
  // re-evaluate continuous assignments after a write from a class method to a module variable
  logic apb_psel_next = 1'b0;
  logic apb_penable_next = 1'b0;
  logic apb_pwrite_next = 1'b0;
  logic [11:0] apb_paddr_next = '0;
  logic [31:0] apb_pwdata_next = '0;

  always @(apb_psel_next, apb_penable_next, apb_pwrite_next, apb_paddr_next, apb_pwdata_next) begin
    apb_psel <= apb_psel_next;
    apb_penable <= apb_penable_next;
    apb_pwrite <= apb_pwrite_next;
    apb_paddr <= apb_paddr_next;
    apb_pwdata <= apb_pwdata_next;
  end
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [35:0] scan_out;

  afu_top dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .q0_req_valid (req_valid[0]),
    .q0_req_ready (req_ready[0]),
    .q0_req_data  (req_data[0]),
    .q0_rsp_valid (rsp_valid[0]),
    .q0_rsp_ready (rsp_ready[0]),
    .q0_rsp_data  (rsp_data[0]),
    .q1_req_valid (req_valid[1]),
    .q1_req_ready (req_ready[1]),
    .q1_req_data  (req_data[1]),
    .q1_rsp_valid (rsp_valid[1]),
    .q1_rsp_ready (rsp_ready[1]),
    .q1_rsp_data  (rsp_data[1]),
    .q2_req_valid (req_valid[2]),
    .q2_req_ready (req_ready[2]),
    .q2_req_data  (req_data[2]),
    .q2_rsp_valid (rsp_valid[2]),
    .q2_rsp_ready (rsp_ready[2]),
    .q2_rsp_data  (rsp_data[2]),
    .q3_req_valid (req_valid[3]),
    .q3_req_ready (req_ready[3]),
    .q3_req_data  (req_data[3]),
    .q3_rsp_valid (rsp_valid[3]),
    .q3_rsp_ready (rsp_ready[3]),
    .q3_rsp_data  (rsp_data[3]),
    .sh_req_valid (sh_req_valid),
    .sh_req_data  (sh_req_data),
    .sh_req_credit(sh_req_credit),
    .sh_cpl_valid (sh_cpl_valid),
    .sh_cpl_data  (sh_cpl_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (36'b0),
    .scan_out     (scan_out)
  );

  // scheduler jobs, one per shading request
  class shade_job;
    shade_request_t request;
    longint sent;
    longint due;
    int generation;
    bit hold;
    logic [1:0] status;

    function new(shade_request_t request, longint sent, longint due, int generation);
      this.request = request;
      this.sent = sent;
      this.due = due;
      this.generation = generation;
      this.hold = 1'b0;
      this.status = 2'd0;
    endfunction
  endclass

  // run state
  string test_name;
  int errors = 0;
  int max_errors = 20;
  longint cycle_limit = 200000;
  longint last_progress = 0;
  bit finishing = 1'b0;

  afu_reference model;
  int generation_epoch[int];
  logic [19:0] epoch_value = '0;

  // cluster drivers
  logic [127:0] send_queue [CLUSTERS][$];
  int offer_percent [CLUSTERS];
  logic [15:0] next_id [CLUSTERS];
  quad_record open_quads [CLUSTERS][logic [15:0]];

  // rates that an open quad may carry into a lookup, one bit per rate_t value: its own finest rate, and after a
  // failed completion of an entry it may belong to, that entry's wanted rate
  logic [15:0] lookup_rates [CLUSTERS][logic [15:0]];
  int accepted_count [CLUSTERS];
  int answered_count [CLUSTERS];
  longint accepted_total = 0;

  // response monitors
  ready_mode_t ready_mode [CLUSTERS];
  int ready_percent [CLUSTERS];

  // READY_PHASE holds rsp_ready low at the edges ready_phase + n * ready_period, counted as the service turns are
  int ready_period [CLUSTERS];
  int ready_phase [CLUSTERS];
  longint rsp_valid_since [CLUSTERS];
  longint last_ready_low [CLUSTERS];
  bit rsp_pending [CLUSTERS];
  logic [111:0] rsp_last [CLUSTERS];
  int max_hit_cycles = 0;
  int min_hit_cycles = 1000;
  int hits_over_limit = 0;

  // first answer to a quad of the frame in progress
  longint frame_first = -1;
  longint frame_answer = -1;

  // answers of one port that must leave in the order of their quads
  bit order_check [CLUSTERS];
  longint order_last [CLUSTERS];
  logic [15:0] order_last_id [CLUSTERS];
  int order_answers = 0;
  int order_latency = 0;
  longint trace_from = -1;
  longint trace_to = -1;
  int hits_measured = 0;

  // hits sent by the lone_hits step while nothing can hold them, which must take exactly HIT_UNHINDERED cycles
  bit lone_ids [CLUSTERS][logic [15:0]];
  int lone_checked = 0;
  int lone_slow = 0;
  longint last_transfer = 0;

  // hits of one slice sent together by the fill_hits step, with the cycle of each transfer and first rsp_valid
  bit burst_ids [CLUSTERS][logic [15:0]];
  longint burst_accepted[$];
  longint burst_answered[$];

  // first cycle of rsp_valid of the quads that a step times itself, -1 until answered
  longint timed_valid [CLUSTERS][logic [15:0]];

  // scheduler
  shade_job jobs[$];
  shade_job cpl_job = null;
  logic [1:0] cpl_inject_drop = '0;
  logic [31:0] inject_queue[$];
  longint credit_due[$];
  longint credit_pause_until = 0;
  int unit_credits = 0;
  longint credit_from = 0;
  int credits_after_reset = MAX_CREDITS;
  int latency_min = 20;
  int latency_max = 40;
  int credit_delay_max = 4;

  // credits kept back by the scheduler while a step wants the unit to hold fewer
  int credit_limit = MAX_CREDITS;
  int credits_withheld = 0;
  int fail_percent = 0;
  bit hold_new_jobs = 1'b0;
  int requests_seen = 0;
  int requests_by_slice [SLICES];
  int request_count[logic [19:0]];
  longint request_cycle[logic [19:0]];
  longint completion_cycle[logic [19:0]];
  longint answer_cycle[logic [19:0]];
  int dropped_expected [SLICES];
  logic [31:0] page_plan [PAGES];
  int map_queue[$];
  logic [2:0] request_slice[logic [19:0]];
  logic [31:0] ignored_queue[$];
  bit set_used[logic [10:0]];

  // software keeps a resident page's ppage until an epoch change or clear is in force
  int page_lock[int];

  // reset tracking
  bit closed = 1'b1;
  longint rst_rise_cycle = 0;
  longint opened_at = 0;
  bit reset_seen = 1'b0;
  bit apb_busy = 1'b0;
  int request_delays[$];

  // clocks

  // the high phase is rounded down to the picosecond so that the period stays exact
  initial begin
    real high;
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  // The slices' rst_n comes from the top's reset synchronizer, whose flops start at random, so the
  // design's checks are held off until the first reset has reached every slice.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  initial begin
    #0.37;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // error reporting

  function bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  function void trace(string message);
    if (tracing()) begin
      $display("trace %0d: %s", cycle, message);
    end
  endfunction

  function void report_error(string message);
    errors++;
    if (errors <= max_errors) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function string rate_text(rate_t rate);
    return $sformatf("%0d/%0d", rate.x, rate.y);
  endfunction

  // scheduler policy: the rate depends only on the key and the requested rate
  function rate_t shaded_rate(logic [19:0] key, rate_t requested);
    rate_t rate;
    rate = requested;
    if (key[0] && rate.x < 3) begin
      rate.x = rate.x + 1;
    end
    if (key[5] && rate.y > 0) begin
      rate.y = rate.y - 1;
    end
    return rate;
  endfunction

  // quads

  function logic [127:0] build_quad(int cluster, logic [19:0] key, rate_t rate);
    logic [22:0] pixels [4];
    int exact;
    exact = $urandom_range(0, 3);
    for (int i = 0; i < 4; i++) begin
      rate_t pixel_rate;
      logic valid;
      pixel_rate = rate;
      valid = (i == exact) || ($urandom_range(0, 9) != 0);
      if (i != exact && $urandom_range(0, 2) == 0 && pixel_rate.x < 3) begin
        pixel_rate.x = pixel_rate.x + 1;
      end
      if (i != exact && $urandom_range(0, 2) == 0 && pixel_rate.y < 3) begin
        pixel_rate.y = pixel_rate.y + 1;
      end
      pixels[i] = make_pixel(valid, pixel_rate, 9'($urandom), 9'($urandom));
    end
    next_id[cluster] = next_id[cluster] + 1;
    return make_quad(next_id[cluster], key[19:12], key_tile_x(key), key_tile_y(key), pixels[0], pixels[1],
                     pixels[2], pixels[3]);
  endfunction

  function void send_quad(int cluster, logic [19:0] key, rate_t rate);
    send_queue[cluster].push_back(build_quad(cluster, key, rate));
  endfunction

  // a rate that depends only on the key, for traffic whose requested rate must be fixed
  function rate_t key_rate(logic [19:0] key);
    return '{x: 2'(key[3:2] % 3), y: 2'(key[7:6] % 3)};
  endfunction

  function int queued_quads();
    int total;
    total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      total += send_queue[c].size() + int'(req_valid[c]);
    end
    return total;
  endfunction

  function int open_count();
    int total;
    total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      total += open_quads[c].num();
    end
    return total;
  endfunction

  // request side

  function void quad_accepted(int cluster, logic [127:0] data);
    quad_record quad;
    logic [15:0] id;
    id = quad_id(data);
    if (tracing()) begin
      trace($sformatf("accept c%0d id %04h key %05h slice %0d finest %s", cluster, id, quad_key(data),
                      slice_of(quad_key(data)), rate_text(finest_rate(data))));
    end
    if (!rst_n || closed) begin
      report_error($sformatf("cluster %0d quad %04h accepted while the unit is in reset or clearing", cluster, id));
    end
    foreach (jobs[i]) begin
      if (jobs[i].generation < model.generation) begin
        report_error($sformatf("cluster %0d quad %04h accepted during the drain, request of key %05h still out",
                               cluster, id, jobs[i].request.key));
        break;
      end
    end
    if (open_quads[cluster].exists(id)) begin
      report_error($sformatf("bench reused id %04h on cluster %0d", id, cluster));
    end
    quad = new(cluster, data, cycle, model.generation);
    model.quad_accepted(quad);
    open_quads[cluster][id] = quad;
    lookup_rates[cluster][id] = 16'b1 << finest_rate(data);
    accepted_count[cluster]++;
    accepted_total++;
    last_progress = cycle;
    last_transfer = cycle;
  endfunction

  // response side

  // a fill turn that holds the claim, a replay turn that takes its slot, or an answer turn that sends a
  // replay's answer first adds one cycle to a hit that waits for nothing else
  function bit turn_at(longint edge_cycle, int first_edge);
    longint edge_number;
    edge_number = edge_cycle - rst_rise_cycle;
    return edge_number >= first_edge && (edge_number - first_edge) % SERVICE_PERIOD == 0;
  endfunction

  function bit met_turn(longint accepted);
    return turn_at(accepted + 1, FILL_TURN_EDGE) || turn_at(accepted + 1, REPLAY_TURN_EDGE)
           || turn_at(accepted + HIT_UNHINDERED, ANSWER_TURN_EDGE);
  endfunction

  // turns that end at the edges from first to last, each of which may hold an answer for one cycle
  function int turns_between(longint first, longint last);
    int count;
    count = 0;
    for (longint edge_cycle = first; edge_cycle <= last; edge_cycle++) begin
      if (turn_at(edge_cycle, FILL_TURN_EDGE) || turn_at(edge_cycle, REPLAY_TURN_EDGE)
          || turn_at(edge_cycle, ANSWER_TURN_EDGE)) begin
        count++;
      end
    end
    return count;
  endfunction

  function void response_taken(int cluster, logic [111:0] data, longint first_valid);
    quad_record quad;
    logic [15:0] id;
    logic [111:0] allowed[$];
    bit match;
    string expected;
    id = data[15:0];
    last_progress = cycle;
    if (tracing()) begin
      trace($sformatf("answer c%0d id %04h valid since %0d", cluster, id, first_valid));
    end
    if (!open_quads[cluster].exists(id)) begin
      string where;
      where = "";
      for (int c = 0; c < CLUSTERS; c++) begin
        if (c != cluster && open_quads[c].exists(id)) begin
          where = $sformatf(", an open quad of cluster %0d has it", c);
        end
      end
      report_error($sformatf("cluster %0d response for id %04h, which is not open%s", cluster, id, where));
      return;
    end
    quad = open_quads[cluster][id];
    model.allowed_responses(quad, cycle, last_ready_low[cluster] >= quad.accepted, allowed);
    match = 1'b0;
    expected = "";
    foreach (allowed[i]) begin
      if (allowed[i] == data) begin
        match = 1'b1;
      end
      expected = {expected, $sformatf(" %028h", allowed[i])};
    end
    if (!match) begin
      string where;
      where = $sformatf("cluster %0d id %04h key %05h (slice %0d set %02h) accepted at %0d", cluster, id, quad.key,
                        slice_of(quad.key), set_of(quad.key), quad.accepted);
      report_error($sformatf("%s: response %028h, expected one of:%s", where, data,
                             (allowed.size() == 0) ? " none yet" : expected));
    end

    if (lone_ids[cluster].exists(id)) begin
      int latency;
      latency = int'(first_valid - 1 - quad.accepted);
      lone_ids[cluster].delete(id);
      lone_checked++;
      if (quad.shading_seen || quad.joined_live_entry) begin
        report_error($sformatf("bench: lone quad %04h of key %05h was not a hit", id, quad.key));
      end else if (latency != HIT_UNHINDERED && !(latency == HIT_UNHINDERED + 1 && met_turn(quad.accepted))) begin
        lone_slow++;
        report_error($sformatf("cluster %0d id %04h key %05h slice %0d: lone hit took %0d cycles (accepted at %0d)",
                               cluster, id, quad.key, slice_of(quad.key), latency, quad.accepted));
      end
    end

    if (timed_valid[cluster].exists(id)) begin
      timed_valid[cluster][id] = first_valid;
    end

    if (burst_ids[cluster].exists(id)) begin
      burst_ids[cluster].delete(id);
      if (quad.shading_seen || quad.joined_live_entry) begin
        report_error($sformatf("bench: burst quad %04h of key %05h was not a hit", id, quad.key));
      end
      burst_accepted.push_back(quad.accepted);
      burst_answered.push_back(first_valid);
    end

    // a hit: no shading of its key between request and response
    if (!quad.shading_seen && !quad.joined_live_entry && last_ready_low[cluster] < quad.accepted) begin
      int latency;
      latency = int'(first_valid - 1 - quad.accepted);
      hits_measured++;
      if (latency > max_hit_cycles) begin
        max_hit_cycles = latency;
      end
      if (latency < min_hit_cycles) begin
        min_hit_cycles = latency;
      end
      if (latency < HIT_UNHINDERED) begin
        report_error($sformatf("cluster %0d id %04h: hit answered after %0d cycles, faster than the pipeline allows",
                               cluster, id, latency));
      end
      if (latency > HIT_LIMIT) begin
        hits_over_limit++;
      end
      if (latency > HIT_BOUND) begin
        report_error($sformatf("cluster %0d id %04h key %05h: hit took %0d cycles (accepted at %0d), bound %0d",
                               cluster, id, quad.key, latency, quad.accepted, HIT_BOUND));
      end
    end

    if (order_check[cluster] && !quad.shading_seen && !quad.joined_live_entry) begin
      if (quad.accepted < order_last[cluster]) begin
        report_error($sformatf("cluster %0d id %04h accepted at %0d answered after id %04h accepted at %0d", cluster,
                               id, quad.accepted, order_last_id[cluster], order_last[cluster]));
      end
      order_last[cluster] = quad.accepted;
      order_last_id[cluster] = id;
      order_answers++;
      if (first_valid - quad.accepted > order_latency) begin
        order_latency = int'(first_valid - quad.accepted);
      end
    end

    if (frame_first >= 0 && frame_answer < 0 && quad.accepted >= frame_first) begin
      frame_answer = cycle;
    end

    answer_cycle[quad.key] = cycle;
    model.quad_answered(quad, cycle);
    open_quads[cluster].delete(id);
    lookup_rates[cluster].delete(id);
    answered_count[cluster]++;
  endfunction

  function void mark_shading(logic [19:0] key);
    key_history state;
    state = model.key_state(key);
    foreach (state.open[i]) begin
      state.open[i].shading_seen = 1'b1;
    end
  endfunction

  // shading request checks

  function void request_taken(logic [63:0] data);
    shade_request_t request;
    key_history state;
    shade_job job;
    longint earliest;
    logic [31:0] words[$];
    bit rate_ok;
    bit page_ok;
    bit epoch_ok;
    logic [15:0] allowed_rates;
    int generation;

    request = unpack_request(data);
    requests_seen++;
    requests_by_slice[request.slice]++;
    if (tracing()) begin
      trace($sformatf("request key %05h slice %0d entry %0d epoch %05h", request.key, request.slice, request.entry,
                      request.epoch));
    end
    last_progress = cycle;
    if (!rst_n || closed) begin
      report_error($sformatf("shading request %016h while the unit is in reset or clearing", data));
      return;
    end
    if (unit_credits == 0) begin
      report_error($sformatf("shading request %016h sent without a credit", data));
    end else begin
      unit_credits--;
    end
    if (request.reserved != 0) begin
      report_error($sformatf("shading request %016h: reserved bits set", data));
    end
    if (request.slice != slice_of(request.key)) begin
      report_error($sformatf("shading request for key %05h names slice %0d, the hash gives %0d", request.key,
                             request.slice, slice_of(request.key)));
    end
    if (request.entry >= PMT_ENTRIES) begin
      report_error($sformatf("shading request for key %05h names entry %0d", request.key, request.entry));
    end

    state = model.key_state(request.key);
    if (state.requested) begin
      report_error($sformatf("second shading request for key %05h while one is out", request.key));
    end
    if (state.open.size() == 0) begin
      report_error($sformatf("shading request for key %05h, which no open quad asks for", request.key));
    end
    if (model.must_hit(request.key, cycle)) begin
      report_error($sformatf("shading request for key %05h, which is shaded in this frame, filled in its set:%s",
                             request.key, model.set_text(request.key)));
    end

    // rate, page and epoch must come from an open quad of the key and the page words it can see
    earliest = cycle;
    epoch_ok = 1'b0;
    generation = model.generation;
    foreach (state.open[i]) begin
      if (state.open[i].accepted < earliest) begin
        earliest = state.open[i].accepted;
      end
      if (generation_epoch[state.open[i].generation] == request.epoch
          && (!epoch_ok || state.open[i].generation > generation)) begin
        epoch_ok = 1'b1;
        generation = state.open[i].generation;
      end
    end
    model.pages[request.key[19:12]].seen_between(earliest, cycle, words);
    allowed_rates = '0;
    page_ok = 1'b0;
    foreach (words[w]) begin
      // the allocating quad is one open quad, with its own finest rate or a wanted rate that it carries
      foreach (state.open[i]) begin
        logic [15:0] carried;
        carried = lookup_rates[state.open[i].cluster][quad_id(state.open[i].data)];
        for (int r = 0; r < 16; r++) begin
          if (carried[r]) begin
            allowed_rates[4'(finer_rate(page_rate(words[w]), rate_t'(4'(r))))] = 1'b1;
          end
        end
      end
      if (request.resident == page_resident(words[w]) && (!request.resident || request.ppage == page_ppage(words[w])))
      begin
        page_ok = 1'b1;
      end
    end
    rate_ok = allowed_rates[4'(request.rate)];
    if (state.open.size() != 0 && !rate_ok) begin
      string text;
      text = "";
      for (int r = 0; r < 16; r++) begin
        if (allowed_rates[r]) begin
          text = {text, " ", rate_text(rate_t'(4'(r)))};
        end
      end
      report_error($sformatf("shading request for key %05h asks rate %s, the page and the open quads allow%s",
                             request.key, rate_text(request.rate), text));
    end
    if (!page_ok) begin
      report_error($sformatf("shading request for key %05h has resident %0d ppage %0d, page word is %08h",
                             request.key, request.resident, request.ppage, words[$]));
    end
    if (state.open.size() != 0 && !epoch_ok) begin
      report_error($sformatf("shading request for key %05h carries epoch %05h", request.key, request.epoch));
    end

    state.request_sent(cycle);
    model.request_in_place(request.key, earliest);
    mark_shading(request.key);
    if (request_count.exists(request.key)) begin
      request_count[request.key]++;
    end else begin
      request_count[request.key] = 1;
    end
    request_slice[request.key] = request.slice;
    request_cycle[request.key] = cycle;

    job = new(request, cycle, cycle + $urandom_range(latency_min, latency_max), generation);
    job.hold = hold_new_jobs;
    if ($urandom_range(1, 100) <= fail_percent) begin
      job.status = 2'($urandom_range(1, 3));
    end
    jobs.push_back(job);
    if (!request.resident) begin
      map_queue.push_back(int'(request.key[19:12]));
    end
    if (unit_credits + credit_due.size() + int'(sh_req_credit) < credit_limit) begin
      credit_due.push_back(cycle + $urandom_range(1, credit_delay_max));
    end else begin
      credits_withheld++;
    end
  endfunction

  function void completion_taken(logic [31:0] data, shade_job job, logic [1:0] drop);
    logic [19:0] key;
    key_history state;
    key = completion_key(data);
    last_progress = cycle;
    if (tracing()) begin
      trace($sformatf("completion key %05h slice %0d entry %0d status %0d", key, data[2:0], data[8:3], data[31:30]));
    end
    if (job == null) begin
      if (drop != 0) begin
        dropped_expected[data[2:0]]++;
      end
      return;
    end
    completion_cycle[key] = cycle;
    state = model.key_state(key);
    state.request_closed(cycle, data[31:30] != 2'd0);
    model.request_done_in_place(key, cycle);
    mark_shading(key);
    if (data[31:30] == 2'd0) begin
      logic [5:0] ppage;
      ppage = job.request.resident ? job.request.ppage : page_ppage(model.pages[key[19:12]].current());
      model.key_filled(key, job.generation, '{x: data[27:26], y: data[29:28]}, ppage, cycle);
    end else begin
      entry_failed(state, job.request.rate);
    end
  endfunction

  // the failed entry's wanted rate is its requested rate lowered by some of the open quads that merged into it,
  // per axis by one quad, and every requester of the entry carries it into its next lookup
  function void entry_failed(key_history state, rate_t requested);
    logic [15:0] merged;
    logic [15:0] wanted;
    // 3/3 stands for no merge on that axis
    merged = 16'h8000;
    foreach (state.open[i]) begin
      if (state.open[i].accepted <= cycle) begin
        merged |= lookup_rates[state.open[i].cluster][quad_id(state.open[i].data)];
      end
    end
    wanted = '0;
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        if (merged[a] && merged[b]) begin
          rate_t from_x;
          rate_t from_y;
          from_x = rate_t'(4'(a));
          from_y = rate_t'(4'(b));
          wanted[4'(finer_rate(requested, '{x: from_x.x, y: from_y.y}))] = 1'b1;
        end
      end
    end
    foreach (state.open[i]) begin
      if (state.open[i].accepted <= cycle) begin
        lookup_rates[state.open[i].cluster][quad_id(state.open[i].data)] |= wanted;
      end
    end
  endfunction

  // completion choice: injected completions first, then the oldest due job whose page is mapped
  function bit page_ready(shade_job job);
    logic [31:0] word;
    if (job.request.resident) begin
      return 1'b1;
    end
    word = model.pages[job.request.key[19:12]].current();
    return page_resident(word) && map_queue.size() == 0 && !apb_busy;
  endfunction

  function void drive_completion();
    sh_cpl_valid <= 1'b0;
    cpl_job <= null;
    cpl_inject_drop <= '0;
    if (!rst_n || closed) begin
      if (rst_n && ignored_queue.size() > 0 && cycle > rst_rise_cycle + 100) begin
        sh_cpl_valid <= 1'b1;
        sh_cpl_data <= ignored_queue.pop_front();
      end
      return;
    end
    if (inject_queue.size() > 0) begin
      sh_cpl_valid <= 1'b1;
      sh_cpl_data <= inject_queue.pop_front();
      cpl_inject_drop <= 2'd1;
      return;
    end
    foreach (jobs[i]) begin
      if (!jobs[i].hold && jobs[i].due <= cycle && page_ready(jobs[i])) begin
        shade_job job;
        job = jobs[i];
        jobs.delete(i);
        sh_cpl_valid <= 1'b1;
        sh_cpl_data <= make_completion(job.request.slice, job.request.entry, job.request.key,
                                       shaded_rate(job.request.key, job.request.rate), job.status);
        cpl_job <= job;
        return;
      end
    end
  endfunction

  function void drive_credit();
    int pick;
    sh_req_credit <= 1'b0;
    if (!rst_n) begin
      return;
    end
    if (cycle < credit_pause_until) begin
      return;
    end
    pick = -1;
    foreach (credit_due[i]) begin
      if (credit_due[i] <= cycle && (pick < 0 || credit_due[i] < credit_due[pick])) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      credit_due.delete(pick);
      sh_req_credit <= 1'b1;
    end
  endfunction

  // cycle monitor and drivers

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (reset_seen) begin
      if ($isunknown({req_ready, rsp_valid, sh_req_valid})) begin
        report_error($sformatf("unknown control output: req_ready %b rsp_valid %b sh_req_valid %b", req_ready,
                               rsp_valid, sh_req_valid));
      end
    end

    cycle_checks();
  end

  function void cycle_checks();
    // Reset and clear rules. Flops start from the simulator's start state, and a reset net that is low
    // from the start gives their asynchronous resets no edge to act on before the first clock edge, so
    // the rules apply from the second edge after power-up, and 1 ps after every later fall.
    if ((!rst_n || closed) && cycle > 1) begin
      if (req_ready != 0 && !rst_n) begin
        report_error("req_ready high during rst_n");
      end
      if (rsp_valid != 0) begin
        report_error("rsp_valid high during reset or tag clear");
      end
      if (sh_req_valid) begin
        report_error("sh_req_valid high during reset or tag clear");
      end
      if (rst_n && closed) begin
        if (req_ready != 0) begin
          closed = 1'b0;
          opened_at = cycle;
          trace($sformatf("req_ready high %0d cycles after rst_n rose", cycle - rst_rise_cycle));
        end else if (cycle - rst_rise_cycle == CLEAR_LIMIT + 1) begin
          report_error($sformatf("req_ready still low %0d cycles after rst_n rose", CLEAR_LIMIT));
        end
      end
    end

    // request ports
    for (int c = 0; c < CLUSTERS; c++) begin
      if (req_valid[c] && req_ready[c]) begin
        quad_accepted(c, req_data[c]);
      end
    end

    // response ports
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!rsp_ready[c]) begin
        last_ready_low[c] = cycle;
      end
      if (rsp_pending[c]) begin
        if (!rsp_valid[c]) begin
          report_error($sformatf("cluster %0d rsp_valid fell before the transfer", c));
        end else if (rsp_data[c] != rsp_last[c]) begin
          report_error($sformatf("cluster %0d rsp_data changed before the transfer", c));
        end
      end
      rsp_pending[c] = 1'b0;
      if (rsp_valid[c] && rst_n) begin
        if (rsp_valid_since[c] < 0) begin
          rsp_valid_since[c] = cycle;
        end
        if (rsp_ready[c]) begin
          response_taken(c, rsp_data[c], rsp_valid_since[c]);
          rsp_valid_since[c] = -1;
        end else begin
          rsp_pending[c] = 1'b1;
          rsp_last[c] = rsp_data[c];
        end
      end
    end

    // shading ports
    if (sh_req_valid && rst_n) begin
      request_taken(sh_req_data);
    end
    if (sh_req_credit && rst_n && cycle >= credit_from) begin
      if (unit_credits < MAX_CREDITS) begin
        unit_credits++;
      end
    end
    if (sh_cpl_valid && rst_n && !closed) begin
      completion_taken(sh_cpl_data, cpl_job, cpl_inject_drop);
    end

    // watchdog
    if (cycle > cycle_limit) begin
      report_error($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_now();
    end
    if (open_count() > 0 && cycle - last_progress > 20000) begin
      report_error("watchdog: no transfer on any port for 20000 cycles with quads open");
      finish_now();
    end
    if (errors >= max_errors) begin
      finish_now();
    end

    drive_outputs();
  endfunction

  function void drive_outputs();
    for (int c = 0; c < CLUSTERS; c++) begin
      bit valid_next;
      valid_next = req_valid[c] && !req_ready[c];
      if (!valid_next && send_queue[c].size() > 0 && $urandom_range(1, 100) <= offer_percent[c]) begin
        req_data[c] <= send_queue[c].pop_front();
        valid_next = 1'b1;
      end
      req_valid[c] <= valid_next;
      case (ready_mode[c])
        READY_ALWAYS: rsp_ready[c] <= 1'b1;
        READY_RANDOM: rsp_ready[c] <= ($urandom_range(1, 100) <= ready_percent[c]);
        READY_PHASE: rsp_ready[c] <= (cycle + 1 - rst_rise_cycle - ready_phase[c]) % ready_period[c] != 0;
        default: rsp_ready[c] <= 1'b0;
      endcase
    end
    drive_credit();
    drive_completion();
  endfunction

  function void finish_now();
    if (!finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // apb master

  always @(posedge pclk) begin
    if (presetn && reset_seen && $isunknown({apb_pready, apb_pslverr})) begin
      report_error("unknown apb_pready or apb_pslverr");
    end
    if (!presetn && (apb_pready || apb_pslverr) && pcycle > 0) begin
      report_error($sformatf("apb_pready %b apb_pslverr %b during presetn", apb_pready, apb_pslverr));
    end
  end

  // Both resets are asserted asynchronously, so the control outputs are sampled 1 ps after each fall as
  // well as at the edges, and one that rises while its reset is low fails at once.
  always @(negedge rst_n) begin
    if (reset_seen) begin
      #(0.001);
      if (!rst_n && {req_ready, rsp_valid, sh_req_valid} !== '0) begin
        report_error($sformatf("req_ready %b rsp_valid %b sh_req_valid %b 1 ps after rst_n fell", req_ready,
                               rsp_valid, sh_req_valid));
      end
    end
  end

  always @(req_ready, rsp_valid, sh_req_valid) begin
    if (reset_seen && !rst_n && {req_ready, rsp_valid, sh_req_valid} !== '0) begin
      report_error($sformatf("req_ready %b rsp_valid %b sh_req_valid %b while rst_n is low", req_ready, rsp_valid,
                             sh_req_valid));
    end
  end

  always @(negedge presetn) begin
    if (reset_seen) begin
      #(0.001);
      if (!presetn && {apb_pready, apb_pslverr} !== '0) begin
        report_error($sformatf("apb_pready %b apb_pslverr %b 1 ps after presetn fell", apb_pready, apb_pslverr));
      end
    end
  end

  always @(apb_pready, apb_pslverr) begin
    if (reset_seen && !presetn && {apb_pready, apb_pslverr} !== '0) begin
      report_error($sformatf("apb_pready %b apb_pslverr %b while presetn is low", apb_pready, apb_pslverr));
    end
  end

  // register writes with effect on the scoreboard

  // resets

  function void main_reset_effects();
    foreach (open_quads[c]) begin
      open_quads[c].delete();
      lookup_rates[c].delete();
    end
    model.main_reset(cycle);
    generation_epoch[model.generation] = '0;
    epoch_value = '0;
    jobs.delete();
    credit_due.delete();
    inject_queue.delete();
    map_queue.delete();
    unit_credits = 0;
    credits_withheld = 0;
    page_lock.delete();
    closed = 1'b1;
    foreach (dropped_expected[s]) begin
      dropped_expected[s] = 0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      rsp_valid_since[c] = -1;
      rsp_pending[c] = 1'b0;
    end
  endfunction

  function void main_reset_released();
    rst_rise_cycle = cycle;
    credit_from = cycle + CREDIT_HOLDOFF + 1;
    for (int i = 0; i < credits_after_reset; i++) begin
      credit_due.push_back(cycle + CREDIT_HOLDOFF + 2 + i);
    end
  endfunction

  // atlas coordinate of the 2x2 page square to key
  function logic [19:0] atlas_key(int x, int y);
    int page;
    page = 8 + (y / 64) * 16 + (x / 64);
    return lookup_key(8'(page), 6'(x % 64), 6'(y % 64));
  endfunction

  // helpers for the runs

  function logic [19:0] find_key(logic [7:0] page, int slice, int skip);
    int found;
    found = 0;
    for (int t = 0; t < 4096; t++) begin
      logic [19:0] key;
      key = {page, 12'(t)};
      if (slice < 0 || int'(slice_of(key)) == slice) begin
        if (found == skip) begin
          return key;
        end
        found++;
      end
    end
    return '0;
  endfunction

  function shade_job job_of(logic [19:0] key);
    foreach (jobs[i]) begin
      if (jobs[i].request.key == key) begin
        return jobs[i];
      end
    end
    return null;
  endfunction

  function void release_jobs();
    hold_new_jobs = 1'b0;
    foreach (jobs[i]) begin
      jobs[i].hold = 1'b0;
    end
  endfunction

  function void set_ready(ready_mode_t mode, int percent);
    for (int c = 0; c < CLUSTERS; c++) begin
      ready_mode[c] = mode;
      ready_percent[c] = percent;
    end
  endfunction

  // workload: foveated frames around a moving gaze point

  // merge storm, a hit on a pending key, fill against lookup, failed completions

  // all clusters on one slice, and the block cover of the hash

  // one cluster holds rsp_ready low while the others keep going

  // page residency and remapping

  // main reset mid-miss with a stale completion, credits, each reset alone in traffic

  // resets at their minimum length in each pclk cycle of an APB write

  // epoch change with misses pending, clear, dropped completions, register read-back

  // random traffic with evictions, failures, page writes, frames and a clear


  // timed steps live in a class, so that Verilator keeps one copy of each instead of inlining it
  class bench_steps;

    // shared with forked processes
    bit feeding;
    bit pulsing;
    bit writing;
    bit done;
    bit writer_running;
    int page_writes;
    int hot_slice;
    int hot_share;
    longint access_end;
    logic [31:0] write_rdata;
    bit write_slverr;
    bit write_abandoned;
    int clear_delays[$] = '{0, 1, 2, 3, 4, 6, 12, 20, 26};

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit abandoned);
      int waits;
      bit page_write;
      int page;
      while (apb_busy) begin
        @(posedge pclk);
      end
      apb_busy = 1'b1;

      // drive and sample at the falling edge, so that no rising edge races the bench
      @(negedge pclk);
      abandoned = 1'b0;
      slverr = 1'b0;
      rdata = '0;
      page_write = write && address[11:10] == 2'b01;
      page = int'(address[9:2]);

      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = address;
      apb_pwdata_next = wdata;
      if (page_write) begin
        model.pages[page].write_started(wdata, cycle);
        if (page_resident(wdata) && page_lock.exists(page) && page_lock[page] != int'(page_ppage(wdata))) begin
          report_error($sformatf("bench: PAGE[%0d] ppage %0d changed to %0d within an epoch", page, page_lock[page],
                                 page_ppage(wdata)));
        end
      end
      @(negedge pclk);
      if (presetn) begin
        apb_penable_next = 1'b1;
        waits = 0;
        do begin
          @(negedge pclk);
          waits++;
        end while (presetn && !apb_pready && waits < 2000);
        if (waits >= 2000) begin
          report_error($sformatf("apb access to %03h never completed", address));
        end
      end
      if (!presetn) begin
        abandoned = 1'b1;
        if (page_write && page_resident(wdata)) begin
          page_lock[page] = int'(page_ppage(wdata));
        end
      end else begin
        rdata = apb_prdata;
        trace($sformatf("apb %s %03h data %08h read %08h pslverr %0d", write ? "write" : "read", address, wdata,
                        apb_prdata, apb_pslverr));
        slverr = apb_pslverr;
        if (page_write && !slverr) begin
          model.pages[page].write_ended(cycle);
          if (page_resident(wdata)) begin
            page_lock[page] = int'(page_ppage(wdata));
          end
        end else if (page_write) begin
          model.pages[page].write_refused(wdata);
        end
      end
      if (presetn) begin
        @(negedge pclk);
      end
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      apb_busy = 1'b0;
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] wdata);
      logic [31:0] rdata;
      bit slverr;
      bit abandoned;
      apb_access(1'b1, address, wdata, rdata, slverr, abandoned);
      if (slverr || abandoned) begin
        report_error($sformatf("apb write %03h: pslverr %0d abandoned %0d", address, slverr, abandoned));
      end
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] rdata);
      bit slverr;
      bit abandoned;
      apb_access(1'b0, address, '0, rdata, slverr, abandoned);
      if (slverr || abandoned) begin
        report_error($sformatf("apb read %03h: pslverr %0d abandoned %0d", address, slverr, abandoned));
      end
    endtask

    task apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] rdata;
      apb_read(address, rdata);
      if (rdata !== expected) begin
        report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, rdata, expected));
      end
    endtask

    task write_epoch(input logic [19:0] value);
      apb_write(12'h004, {12'h0, value});
      model.new_generation();
      generation_epoch[model.generation] = value;
      epoch_value = value;
    endtask

    task start_clear();
      apb_write(12'h000, 32'h1);
      model.new_generation();
      generation_epoch[model.generation] = epoch_value;
    endtask

    // wait until no epoch change or clear is in progress, after which a ppage may change
    task settle_epoch();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        apb_read(12'h008, status);
        polls++;
      end while (status[0] && polls < 200);
      if (status[0]) begin
        report_error("STATUS bit 0 still high after 200 reads");
      end
      page_lock.delete();
    endtask

    // unshaded keys of one slice on the resident pages 8 and 24, each alone in its set
    function void pick_keys(int slice, int count, ref logic [19:0] keys[$]);
      for (int n = 0; n < 8192 && count > 0; n++) begin
        logic [19:0] key;
        logic [10:0] place;
        key = {(n < 4096) ? 8'd8 : 8'd24, 12'(n)};
        place = {slice_of(key), set_of(key)};
        if (int'(slice_of(key)) == slice && !set_used.exists(place) && !request_count.exists(key)) begin
          set_used[place] = 1'b1;
          keys.push_back(key);
          count--;
        end
      end
      if (count > 0) begin
        report_error($sformatf("bench: %0d keys short in slice %0d", count, slice));
      end
    endfunction

    task map_page(input int page, input logic [31:0] word);
      page_plan[page] = word;
      apb_write(12'h400 + 12'(page * 4), word);
    endtask

    // both, rst_n alone or presetn alone, low for the given time
    task pulse_resets(input bit main, input bit apb, input real low_ns);
      if (main) begin
        rst_n = 1'b0;
        main_reset_effects();
      end
      if (apb) begin
        presetn = 1'b0;
      end
      #(low_ns);
      if (main) begin
        rst_n = 1'b1;
        main_reset_released();
      end
      if (apb) begin
        presetn = 1'b1;
      end
    endtask

    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    task wait_open();
      wait_cycles(1);
      while (closed) begin
        @(posedge clk);
      end
    endtask

    // wait until every queued quad was sent and every open quad answered
    task drain(input int limit);
      longint start;
      start = cycle;
      while ((queued_quads() > 0 || open_count() > 0) && cycle - start < limit) begin
        @(posedge clk);
      end
      if (queued_quads() > 0 || open_count() > 0) begin
        report_error($sformatf("drain: %0d quads queued and %0d open after %0d cycles", queued_quads(), open_count(),
                               limit));
        for (int c = 0; c < CLUSTERS; c++) begin
          logic [15:0] id;
          if (open_quads[c].first(id)) begin
            do begin
              if (errors < max_errors) begin
                report_error($sformatf("cluster %0d id %04h key %05h accepted at %0d never answered", c, id,
                                       open_quads[c][id].key, open_quads[c][id].accepted));
              end
            end while (open_quads[c].next(id));
          end
        end
        finish_now();
      end
    endtask

    task wait_scheduler_idle(input int limit);
      longint start;
      start = cycle;
      while ((jobs.size() > 0 || credit_due.size() > 0) && cycle - start < limit) begin
        @(posedge clk);
      end
      wait_cycles(4);
    endtask

    task check_credits(input string what);
      logic [31:0] status;
      wait_scheduler_idle(20000);
      apb_read(12'h008, status);
      if (int'(status[7:4]) != unit_credits) begin
        report_error($sformatf("%s: STATUS reports %0d credits, the unit was given %0d", what, status[7:4],
                               unit_credits));
      end
    endtask

    task check_dropped(input string what);
      for (int s = 0; s < SLICES; s++) begin
        apb_expect(12'h020 + 12'(4 * s), (dropped_expected[s] > 16'hffff) ? 32'h0000_ffff : 32'(dropped_expected[s]),
                   $sformatf("%s DROPPED[%0d]", what, s));
      end
    endtask

    task finish_run();
      drain(60000);
      wait_cycles(20);
      check_credits("end of run");
      wait_cycles(20);
      if (open_count() != 0) begin
        report_error("quads open at the end");
      end
      $display("run %s: %0d quads accepted, %0d shading requests, %0d cycles", test_name, accepted_total, requests_seen,
               cycle);
      if (hits_measured > 0) begin
        $display("%0d hits timed, from %0d to %0d cycles, %0d over %0d", hits_measured, min_hit_cycles, max_hit_cycles,
                 hits_over_limit, HIT_LIMIT);
      end else begin
        $display("no hits timed");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      end
      finishing = 1'b1;
      $finish;
    endtask

    // page set used by most runs: four pages, resident, mixed rates
    task map_default_pages();
      map_page(8, make_page_word(1'b1, '{x: 2'd3, y: 2'd3}, 6'd5, 21'h1a2b3));
      map_page(9, make_page_word(1'b1, '{x: 2'd1, y: 2'd3}, 6'd17, 21'h00042));
      map_page(24, make_page_word(1'b1, '{x: 2'd3, y: 2'd2}, 6'd40, 21'h1fffff));
      map_page(25, make_page_word(1'b1, '{x: 2'd2, y: 2'd2}, 6'd63, 21'h0));
    endtask

    task wait_request(input logic [19:0] key, input int count, input int limit);
      longint start;
      start = cycle;
      while ((!request_count.exists(key) || request_count[key] < count) && cycle - start < limit) begin
        @(posedge clk);
      end
      if (!request_count.exists(key) || request_count[key] < count) begin
        report_error($sformatf("no shading request %0d for key %05h within %0d cycles", count, key, limit));
      end
    endtask

    task wait_queues_empty();
      while (queued_quads() > 0) begin
        @(posedge clk);
      end
      wait_cycles(2);
    endtask

    task run_workload();
      int frames;
      int radius;
      int gaze_x;
      int gaze_y;
      longint window_cycles;
      longint window_quads;
      longint answer_wait;
      logic [19:0] warm_tiles[$];
      rate_t warm_rates[$];
      int warm_counts[$];
      frames = 4;
      radius = 9;
      if ($value$plusargs("frames=%d", frames)) begin
      end
      latency_min = 24;
      latency_max = 48;
      gaze_x = 58;
      gaze_y = 67;
      window_cycles = 0;
      window_quads = 0;
      answer_wait = 0;
      wait_open();
      map_default_pages();

      for (int f = 0; f < frames; f++) begin
        logic [19:0] tiles[$];
        rate_t rates[$];
        int counts[$];
        int frame_quads;
        int deal[$];
        int dealt;
        int touches[longint];
        longint slot;
        longint base;
        longint first;

        if (f > 0) begin
          write_epoch(20'(f));
        end

        // tiles inside the foveal radius, spatial order, finer near the gaze
        for (int y = gaze_y - radius; y <= gaze_y + radius; y++) begin
          for (int x = gaze_x - radius; x <= gaze_x + radius; x++) begin
            int d2;
            d2 = (x - gaze_x) * (x - gaze_x) + (y - gaze_y) * (y - gaze_y);
            if (d2 <= radius * radius && x >= 0 && y >= 0 && x < 128 && y < 128) begin
              rate_t rate;
              if (d2 < 9) begin
                rate = '{x: 2'd0, y: 2'd0};
              end else if (d2 < 36) begin
                rate = '{x: 2'd1, y: 2'd1};
              end else begin
                rate = '{x: 2'd2, y: 2'd1};
              end
              tiles.push_back(atlas_key(x, y));
              rates.push_back(rate);
              counts.push_back($urandom_range(14, 18));
            end
          end
        end

        // a new tile starts every sixteen quads and is revisited every 64 quads, so that one quad
        // in sixteen meets an unshaded tile as at a frame start, and most revisits find it shaded
        touches.delete();
        for (int t = 0; t < tiles.size(); t++) begin
          for (int n = 0; n < counts[t]; n++) begin
            touches[(longint'(t) * 16 + longint'(n) * 64) * 1024 + t] = t;
          end
        end
        frame_quads = 0;
        dealt = 0;
        if (touches.first(slot)) begin
          do begin
            if (dealt % 4 == 0) begin
              deal = '{0, 1, 2, 3};
              deal.shuffle();
            end
            send_quad(deal[dealt % 4], tiles[touches[slot]], rates[touches[slot]]);
            dealt++;
            frame_quads++;
          end while (touches.next(slot));
        end

        base = accepted_total;
        while (accepted_total == base) begin
          @(posedge clk);
        end
        first = cycle;
        frame_first = first;
        frame_answer = -1;
        while (accepted_total < base + frame_quads) begin
          @(posedge clk);
        end
        window_cycles += cycle - first + 1;
        window_quads += frame_quads;
        while (frame_answer < 0) begin
          @(posedge clk);
        end
        if (frame_answer - first > answer_wait) begin
          answer_wait = frame_answer - first;
        end
        $display("frame %0d: %0d tiles, %0d quads in %0d cycles, first answer after %0d cycles", f, tiles.size(),
                 frame_quads, cycle - first + 1, frame_answer - first);
        frame_first = -1;
        warm_tiles = tiles;
        warm_rates = rates;
        warm_counts = counts;
        wait_cycles(2);

        gaze_x += $urandom_range(0, 6) - 3;
        gaze_y += $urandom_range(0, 6) - 3;
      end
      drain(20000);
      $display("FIGURE frame_quads_per_kcycle %0d", (window_quads * 1000) / window_cycles);
      $display("FIGURE first_answer_cycles %0d", answer_wait);
      $display("frames: longest hit %0d cycles", max_hit_cycles);

      run_peak(warm_tiles, warm_rates, warm_counts);
      $display("FIGURE max_hit_cycles %0d", max_hit_cycles);
    endtask

    // The last frame's tiles are resident and current, so every quad hits. Every port offers a quad in
    // every cycle with rsp_ready high, each quad a tile drawn with the frame's own weights, and the
    // quads taken in peak_cycles cycles after a warm-up of 200 are counted.
    task run_peak(ref logic [19:0] tiles[$], ref rate_t rates[$], ref int counts[$]);
      int deck[$];
      int peak_cycles;
      int requests_before;
      int idle_ports;
      int refused[CLUSTERS];
      int slice_quads[SLICES];
      longint base;
      longint start;
      longint quads;
      longint span;
      string text;
      peak_cycles = 20000;
      if ($value$plusargs("peak_cycles=%d", peak_cycles)) begin
      end
      if (tiles.size() == 0) begin
        report_error("peak: no tiles were shaded by the frames");
        return;
      end
      set_ready(READY_ALWAYS, 100);

      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            for (int c = 0; c < CLUSTERS; c++) begin
              while (send_queue[c].size() < 2) begin
                int t;
                if (deck.size() == 0) begin
                  foreach (tiles[i]) begin
                    for (int n = 0; n < counts[i]; n++) begin
                      deck.push_back(i);
                    end
                  end
                  deck.shuffle();
                end
                t = deck.pop_front();
                send_quad(c, tiles[t], rates[t]);
              end
            end
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(200);

      // measured window
      foreach (refused[c]) begin
        refused[c] = 0;
      end
      foreach (slice_quads[s]) begin
        slice_quads[s] = 0;
      end
      idle_ports = 0;
      requests_before = requests_seen;
      base = accepted_total;
      start = cycle;
      repeat (peak_cycles) begin
        @(posedge clk);
        for (int c = 0; c < CLUSTERS; c++) begin
          if (!req_valid[c]) begin
            idle_ports++;
          end else if (!req_ready[c]) begin
            refused[c]++;
          end else begin
            slice_quads[slice_of(quad_key(req_data[c]))]++;
          end
        end
      end
      feeding = 1'b0;
      quads = accepted_total - base;
      span = cycle - start;
      text = "";
      foreach (refused[c]) begin
        text = {text, $sformatf(" %0d", refused[c])};
      end
      text = {text, ", quads per slice"};
      foreach (slice_quads[s]) begin
        text = {text, $sformatf(" %0d", slice_quads[s])};
      end
      $display("peak: %0d quads in %0d cycles from cycle %0d, refused port cycles%s", quads, span, start, text);
      if (idle_ports != 0) begin
        report_error($sformatf("peak: ports offered no quad in %0d port cycles", idle_ports));
      end
      if (requests_seen != requests_before) begin
        report_error($sformatf("peak: %0d shading requests on warm tiles", requests_seen - requests_before));
      end
      drain(5000);
      $display("FIGURE quads_per_kcycle %0d", (quads * 1000) / span);
    endtask

    task run_merge();
      logic [19:0] storm[$];
      logic [19:0] key;
      shade_job job;
      rate_t wanted;
      latency_min = 80;
      latency_max = 120;
      wait_open();
      map_default_pages();

      // every cluster sends the same unshaded tiles back to back
      for (int t = 0; t < 24; t++) begin
        storm.push_back(atlas_key(64 + (t % 6), 10 + t / 6));
      end
      for (int round = 0; round < 3; round++) begin
        for (int t = 0; t < storm.size(); t++) begin
          for (int c = 0; c < CLUSTERS; c++) begin
            rate_t rate;
            rate = '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))};
            send_quad(c, storm[t], rate);
          end
        end
      end
      drain(20000);
      foreach (storm[t]) begin
        if (!request_count.exists(storm[t]) || request_count[storm[t]] != 1) begin
          report_error($sformatf("merge storm: key %05h got %0d shading requests, expected 1", storm[t],
                                 request_count.exists(storm[t]) ? request_count[storm[t]] : 0));
        end
      end

      // a key with a valid tag whose page goes non-resident: its hits must merge into the pending entry
      key = storm[0];
      page_plan[9] = make_page_word(1'b1, '{x: 2'd0, y: 2'd0}, 6'd17, 21'h5);
      apb_write(12'h400 + 12'(9 * 4), make_page_word(1'b0, '{x: 2'd0, y: 2'd0}, 6'd17, 21'h5));
      hold_new_jobs = 1'b1;
      send_quad(0, key, '{x: 2'd3, y: 2'd3});
      wait_request(key, 2, 2000);
      while (map_queue.size() > 0 || apb_busy) begin
        @(posedge clk);
      end
      wait_cycles(4);
      for (int c = 0; c < CLUSTERS; c++) begin
        send_quad(c, key, '{x: 2'd3, y: 2'd3});
        send_quad(c, key, '{x: 2'd3, y: 2'd3});
      end
      wait_queues_empty();
      wait_cycles(60);
      for (int c = 0; c < CLUSTERS; c++) begin
        if (open_quads[c].num() == 0) begin
          report_error($sformatf("cluster %0d: a quad of pending key %05h was answered before its completion", c, key));
        end
      end
      release_jobs();
      drain(5000);

      // completions that meet lookups of their own key
      for (int offset = 0; offset < 12; offset++) begin
        key = atlas_key(70 + offset, 20 + offset);
        hold_new_jobs = 1'b1;
        send_quad(offset % 4, key, key_rate(key));
        wait_request(key, 1, 2000);
        job = job_of(key);
        wait_cycles(10);
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int i = 0; i < 4; i++) begin
            send_quad(c, key, key_rate(key));
          end
        end
        wait_cycles(offset);
        if (job != null) begin
          job.hold = 1'b0;
          job.due = cycle;
        end
        hold_new_jobs = 1'b0;
        drain(5000);
      end

      // failed completions: each requester is looked up again with the entry's wanted rate
      for (int status = 1; status < 4; status++) begin
        key = atlas_key(30 + status, 40);
        hold_new_jobs = 1'b1;
        send_quad(0, key, '{x: 2'd2, y: 2'd1});
        wait_request(key, 1, 2000);
        wait_cycles(4);
        send_quad(1, key, '{x: 2'd1, y: 2'd2});
        send_quad(2, key, '{x: 2'd3, y: 2'd0});
        send_quad(3, key, '{x: 2'd3, y: 2'd3});
        wait_queues_empty();
        wait_cycles(30);
        wanted = '{x: 2'd1, y: 2'd0};
        wanted = finer_rate(wanted, page_rate(model.pages[key[19:12]].current()));
        job = job_of(key);
        if (job != null) begin
          job.status = 2'(status);
          job.hold = 1'b0;
          job.due = cycle;
        end
        wait_request(key, 2, 2000);
        job = job_of(key);
        if (job != null && job.request.rate != wanted) begin
          report_error($sformatf("key %05h: request after a failed completion asks %s, wanted rate is %s", key,
                                 rate_text(job.request.rate), rate_text(wanted)));
        end
        release_jobs();
        drain(5000);
      end
    endtask

    task run_one_slice();
      logic [19:0] keys[$];
      int faults;
      logic [7:0] seen;
      faults = block_cover_faults();
      if (faults != 0) begin
        report_error($sformatf("model: %0d aligned 4x2 or 2x4 blocks miss a slice", faults));
      end
      faults = key_recovery_faults();
      if (faults != 0) begin
        report_error($sformatf("model: %0d keys not recovered from slice, set and tag", faults));
      end
      latency_min = 20;
      latency_max = 30;
      wait_open();
      map_default_pages();

      // shade 24 tiles of slice 3, then hit them from every cluster at once
      for (int i = 0; i < 24; i++) begin
        keys.push_back(find_key(8'(8 + 16 * (i % 2)), 3, i));
      end
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], key_rate(keys[i]));
      end
      drain(5000);
      for (int round = 0; round < 150; round++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          int pick;
          pick = $urandom_range(0, keys.size() - 1);
          send_quad(c, keys[pick], key_rate(keys[pick]));
        end
      end
      drain(20000);
      foreach (keys[i]) begin
        if (request_count[keys[i]] != 1) begin
          report_error($sformatf("key %05h of slice 3 was requested %0d times", keys[i], request_count[keys[i]]));
        end
      end

      // one 4x2 and one 2x4 block of unshaded tiles: their requests name all eight slices
      for (int shape = 0; shape < 2; shape++) begin
        logic [19:0] block[$];
        int width;
        int height;
        width = (shape == 0) ? 4 : 2;
        height = (shape == 0) ? 2 : 4;
        for (int dy = 0; dy < height; dy++) begin
          for (int dx = 0; dx < width; dx++) begin
            block.push_back(atlas_key(80 + dx, 36 + 4 * shape + dy));
          end
        end
        foreach (block[i]) begin
          send_quad(i % 4, block[i], key_rate(block[i]));
        end
        seen = '0;
        foreach (block[i]) begin
          wait_request(block[i], 1, 2000);
        end
        foreach (block[i]) begin
          seen[request_slice[block[i]]] = 1'b1;
        end
        drain(5000);
        if (seen != 8'hff) begin
          report_error($sformatf("a %0dx%0d block reached slices %08b only", width, height, seen));
        end
      end
      run_deep_slices();
    endtask

    // every slice: all four ways of a set, long lists of one cluster, and merges up to the high entries
    task run_deep_slices();
      logic [19:0] ways[$];
      logic [19:0] lists[$];
      logic [19:0] held[$];
      int share;
      ready_mode_t saved;
      share = PMT_ENTRIES / CLUSTERS;

      // four keys of one fresh set per slice, filled one at a time, then hit from every cluster
      for (int s = 0; s < SLICES; s++) begin
        int set;
        set = 255;
        while (set > 0 && (set_used.exists({3'(s), 8'(set)}) || model.set_keys.exists({3'(s), 8'(set)}))) begin
          set--;
        end
        set_used[{3'(s), 8'(set)}] = 1'b1;
        for (int t = 0; t < 4; t++) begin
          ways.push_back(key_from(3'(s), 8'(set), 9'(16 + t)));
        end
      end
      for (int t = 0; t < 4; t++) begin
        for (int s = 0; s < SLICES; s++) begin
          send_quad((s + t) % CLUSTERS, ways[4 * s + t], key_rate(ways[4 * s + t]));
        end
        drain(5000);
      end
      for (int round = 0; round < 2; round++) begin
        foreach (ways[i]) begin
          send_quad((i + round) % CLUSTERS, ways[i], key_rate(ways[i]));
        end
      end
      drain(10000);
      foreach (ways[i]) begin
        if (!request_count.exists(ways[i]) || request_count[ways[i]] != 1) begin
          report_error($sformatf("key %05h, one of four in its set, got %0d shading requests", ways[i],
                                 request_count.exists(ways[i]) ? request_count[ways[i]] : 0));
        end
      end

      // one key per slice with every cluster at its cap on it, replayed while cluster 2 stalls
      for (int s = 0; s < SLICES; s++) begin
        lists.delete();
        pick_keys(s, 1, lists);
        hold_new_jobs = 1'b1;
        for (int n = 0; n < share; n++) begin
          for (int c = 0; c < CLUSTERS; c++) begin
            send_quad(c, lists[0], '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
          end
        end
        wait_queues_empty();
        wait_cycles(30);
        saved = ready_mode[2];
        ready_mode[2] = READY_LOW;
        release_jobs();
        wait_cycles(120);
        ready_mode[2] = saved;
        drain(5000);
      end

      // held single misses below, then pairs of quads of one cluster merging into the entries above them
      for (int s = 0; s < SLICES; s++) begin
        for (int level = 0; level < 3; level++) begin
          logic [19:0] singles[$];
          logic [19:0] doubles[$];
          int filler;
          int pairs;
          filler = (level == 0) ? 0 : ((level == 1) ? share / 2 : 3 * share / 4);
          pairs = (share - filler) / 2;
          singles.delete();
          doubles.delete();
          pick_keys(s, filler * CLUSTERS, singles);
          pick_keys(s, pairs * CLUSTERS, doubles);
          hold_new_jobs = 1'b1;
          foreach (singles[i]) begin
            send_quad(i % CLUSTERS, singles[i], key_rate(singles[i]));
          end
          foreach (singles[i]) begin
            wait_request(singles[i], 1, 2000);
          end
          foreach (doubles[i]) begin
            send_quad(i % CLUSTERS, doubles[i], key_rate(doubles[i]));
            send_quad(i % CLUSTERS, doubles[i], '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
          end
          wait_queues_empty();
          wait_cycles(30);
          release_jobs();
          drain(5000);
        end

        // the table full of held misses, allocated in turn; after two answers per cluster each cluster merges
        // a finer quad into its own misses among the highest entries, whose completions then fail
        held.delete();
        pick_keys(s, PMT_ENTRIES, held);
        hold_new_jobs = 1'b1;
        foreach (held[i]) begin
          send_quad(i % CLUSTERS, held[i], '{x: 2'd3, y: 2'd3});
          wait_request(held[i], 1, 2000);
        end
        for (int i = 0; i < 2 * CLUSTERS; i++) begin
          complete_now(held[i], 2'd0);
        end
        wait_cycles(60);
        for (int c = 0; c < CLUSTERS; c++) begin
          send_quad(c, held[PMT_ENTRIES - 2 * CLUSTERS + c], '{x: 2'd0, y: 2'd1});
          send_quad(c, held[PMT_ENTRIES - CLUSTERS + c], '{x: 2'd1, y: 2'd0});
        end
        wait_queues_empty();
        wait_cycles(30);
        for (int i = PMT_ENTRIES - 2 * CLUSTERS; i < PMT_ENTRIES; i++) begin
          complete_now(held[i], 2'd1);
        end
        for (int i = PMT_ENTRIES - 2 * CLUSTERS; i < PMT_ENTRIES; i++) begin
          shade_job job;
          rate_t wanted;
          wanted = (i < PMT_ENTRIES - CLUSTERS) ? '{x: 2'd0, y: 2'd1} : '{x: 2'd1, y: 2'd0};
          wanted = finer_rate(wanted, page_rate(model.pages[held[i][19:12]].current()));
          wait_request(held[i], 2, 2000);
          job = job_of(held[i]);
          if (job != null && job.request.rate != wanted) begin
            report_error($sformatf("key %05h: request after a failed completion asks %s, the merged quad wants %s",
                                   held[i], rate_text(job.request.rate), rate_text(wanted)));
          end
        end
        release_jobs();
        drain(5000);
      end

      // credits held back while more misses of one slice wait than the unit holds credits
      for (int s = 0; s < SLICES; s++) begin
        logic [19:0] waiting[$];
        waiting.delete();
        pick_keys(s, 20, waiting);
        credit_pause_until = cycle + 120;
        foreach (waiting[i]) begin
          send_quad(i % CLUSTERS, waiting[i], key_rate(waiting[i]));
        end
        drain(5000);
      end
    endtask

    task run_stall();
      int stalled;
      int earlier[CLUSTERS];
      stalled = 1;
      latency_min = 20;
      latency_max = 60;
      wait_open();
      map_default_pages();
      set_ready(READY_RANDOM, 90);
      ready_mode[stalled] = READY_LOW;

      feeding = 1'b1;
      fork
        begin
          int base;
          base = 0;
          while (feeding) begin
            for (int c = 0; c < CLUSTERS; c++) begin
              while (send_queue[c].size() < 4) begin
                logic [19:0] key;
                key = atlas_key(40 + (base + $urandom_range(0, 47)) % 48, 50 + ((base / 48) % 30));
                send_quad(c, key, key_rate(key));
              end
            end
            @(posedge clk);
            if (cycle % 16 == 0) begin
              base++;
            end
          end
        end
      join_none

      for (int window = 0; window < 6; window++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          earlier[c] = answered_count[c];
        end
        wait_cycles(1000);
        for (int c = 0; c < CLUSTERS; c++) begin
          if (c != stalled && answered_count[c] - earlier[c] < 300) begin
            report_error($sformatf("cluster %0d got only %0d answers in 1000 cycles while cluster %0d stalls", c,
                                   answered_count[c] - earlier[c], stalled));
          end
        end
      end
      if (answered_count[stalled] != 0) begin
        report_error("the stalled cluster transferred a response");
      end

      // the stalled port opens for good with its fifo and window full, and the hits it takes from then on are timed
      ready_mode[stalled] = READY_ALWAYS;
      wait_cycles(400);
      ready_mode[stalled] = READY_RANDOM;
      ready_percent[stalled] = 50;
      wait_cycles(500);
      feeding = 1'b0;
      drain(20000);
      set_ready(READY_ALWAYS, 100);
      run_completion_hold();
    endtask

    // each key misses on its own cluster, and its request is held as soon as it is seen
    task place_misses(ref logic [19:0] keys[$], input int clusters[$]);
      longint start;
      int placed;
      foreach (keys[i]) begin
        send_quad(clusters[i], keys[i], key_rate(keys[i]));
      end
      start = cycle;
      placed = 0;
      while (placed < keys.size() && cycle - start < 1000) begin
        @(posedge clk);
        placed = 0;
        foreach (keys[i]) begin
          shade_job job;
          job = job_of(keys[i]);
          if (job != null) begin
            job.hold = 1'b1;
            placed++;
          end
        end
      end
      if (placed < keys.size()) begin
        report_error($sformatf("bench: %0d of %0d misses sent no shading request", keys.size() - placed, keys.size()));
      end
    endtask

    // the held requests complete together, and the cycles from each completion to its answer are returned
    task complete_misses(ref logic [19:0] keys[$], ref int delays[$]);
      longint start;
      bit waiting;
      foreach (keys[i]) begin
        complete_now(keys[i], 2'd0);
      end
      start = cycle;
      waiting = 1'b1;
      while (waiting && cycle - start < 1000) begin
        @(posedge clk);
        waiting = 1'b0;
        foreach (keys[i]) begin
          if (!answer_cycle.exists(keys[i])) begin
            waiting = 1'b1;
          end
        end
      end
      delays.delete();
      foreach (keys[i]) begin
        if (completion_cycle.exists(keys[i]) && answer_cycle.exists(keys[i])) begin
          delays.push_back(int'(answer_cycle[keys[i]] - completion_cycle[keys[i]]));
        end else begin
          delays.push_back(-1);
        end
      end
    endtask

    // A completion waits only while its own slice has quads in an issue window. One cluster at a time keeps its
    // window filled with hits for one slice, its rsp_ready high for one cycle in four so that a quad moves up each
    // time, while misses of the three slices whose numbers differ from it in one bit complete on the other
    // clusters. Their answers must come as soon as with every window empty
    task run_completion_hold();
      for (int stalled = 0; stalled < CLUSTERS; stalled++) begin
        int crowded;
        int missing[$];
        logic [19:0] hits[$];
        logic [19:0] quiet_keys[$];
        logic [19:0] held_keys[$];
        int quiet[$];
        int held[$];
        crowded = (3 * stalled + 2) % SLICES;
        missing.delete();
        for (int c = 1; c < CLUSTERS; c++) begin
          missing.push_back((stalled + c) % CLUSTERS);
        end
        hits.delete();
        quiet_keys.delete();
        held_keys.delete();
        pick_keys(crowded, 4, hits);
        for (int b = 0; b < 3; b++) begin
          pick_keys(crowded ^ (1 << b), 1, quiet_keys);
          pick_keys(crowded ^ (1 << b), 1, held_keys);
        end
        foreach (hits[i]) begin
          send_quad(stalled, hits[i], key_rate(hits[i]));
        end
        drain(2000);

        place_misses(quiet_keys, missing);
        complete_misses(quiet_keys, quiet);
        drain(2000);

        place_misses(held_keys, missing);
        ready_mode[stalled] = READY_LOW;
        for (int n = 0; n < 40; n++) begin
          send_quad(stalled, hits[n % 4], key_rate(hits[n % 4]));
        end
        wait_cycles(30);
        pulsing = 1'b1;
        fork
          begin
            while (pulsing) begin
              wait_cycles(3);
              ready_mode[stalled] = READY_ALWAYS;
              wait_cycles(1);
              ready_mode[stalled] = READY_LOW;
            end
          end
        join_none
        wait_cycles(8);
        complete_misses(held_keys, held);
        pulsing = 1'b0;
        wait_cycles(5);
        ready_mode[stalled] = READY_ALWAYS;
        $display("cluster %0d waiting on slice %0d: answers %p cycles after their completions, %p with the windows empty",
                 stalled, crowded, held, quiet);
        foreach (held[i]) begin
          if (held[i] < 0 || quiet[i] < 0 || held[i] > quiet[i]) begin
            report_error($sformatf("key %05h of slice %0d answered %0d cycles after its completion while cluster %0d waits on slice %0d, %0d with the windows empty",
                                   held_keys[i], slice_of(held_keys[i]), held[i], stalled, crowded, quiet[i]));
          end
        end
        drain(2000);
      end
    endtask

    // Every port sends bursts of hits to its own two slices, alternating between them, with its rsp_ready low for
    // the first cycles of each burst. A cluster's quads for idle slices are claimed oldest first, so their answers
    // reach the store in order and must leave in order. Spells of 1 to 24 cycles come twice, in cycles of either
    // parity, and longer ones grow by a quarter up to order_spell. Spells of 18 cycles and more bring the last
    // window quads to the store 16 cycles or more after their transfer
    task run_answer_order();
      logic [19:0] shaded[$];
      int spells[$];
      int spell;
      shaded.delete();
      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 4, shaded);
      end
      foreach (shaded[i]) begin
        send_quad(i % CLUSTERS, shaded[i], key_rate(shaded[i]));
      end
      drain(5000);

      spells.delete();
      for (spell = 1; spell <= 24 && spell <= order_spell; spell++) begin
        spells.push_back(spell);
        spells.push_back(spell);
      end
      while (spell < order_spell) begin
        spells.push_back(spell);
        spell += spell / 4;
      end
      if (order_spell > 24) begin
        spells.push_back(order_spell);
      end

      for (int c = 0; c < CLUSTERS; c++) begin
        order_check[c] = 1'b1;
        order_last[c] = 0;
      end
      foreach (spells[episode]) begin
        wait_cycles(episode % 2);
        for (int c = 0; c < CLUSTERS; c++) begin
          ready_mode[c] = READY_LOW;
          for (int n = 0; n < 20; n++) begin
            logic [19:0] key;
            key = shaded[4 * (2 * c + n % 2) + $urandom_range(0, 3)];
            send_quad(c, key, key_rate(key));
          end
        end
        wait_cycles(spells[episode]);
        set_ready(READY_ALWAYS, 100);
        drain(2000);
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        order_check[c] = 1'b0;
      end
      $display("%0d answers checked for order over %0d spells of up to %0d cycles, the slowest after %0d cycles",
               order_answers, CLUSTERS * spells.size(), spells[$], order_latency);
    endtask

    task run_answer_order_alone();
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);
      run_answer_order();
    endtask

    task run_pages();
      logic [19:0] keys[$];
      latency_min = 20;
      latency_max = 40;
      wait_open();
      map_default_pages();

      // a page made non-resident, its tiles refilled at a new rate and page
      for (int i = 0; i < 16; i++) begin
        keys.push_back(atlas_key(i % 8, 64 + i / 8));
      end
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], '{x: 2'd3, y: 2'd3});
      end
      drain(5000);
      page_plan[24] = make_page_word(1'b1, '{x: 2'd0, y: 2'd1}, 6'd40, 21'h7);
      apb_write(12'h400 + 12'(24 * 4), make_page_word(1'b0, '{x: 2'd0, y: 2'd1}, 6'd40, 21'h7));
      foreach (keys[i]) begin
        for (int n = 0; n < 3; n++) begin
          send_quad((i + n) % 4, keys[i], '{x: 2'd3, y: 2'd3});
        end
      end
      drain(10000);
      foreach (keys[i]) begin
        if (request_count[keys[i]] != 2) begin
          report_error($sformatf("key %05h: %0d requests after the refill, expected 2", keys[i], request_count[keys[i]]));
        end
        send_quad(i % 4, keys[i], '{x: 2'd3, y: 2'd3});
      end
      drain(5000);

      // a page rewritten while its misses are pending, with its ppage kept as software must
      keys.delete();
      for (int i = 0; i < 8; i++) begin
        keys.push_back(atlas_key(64 + 20 + i, 64 + 3));
      end
      hold_new_jobs = 1'b1;
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], key_rate(keys[i]));
      end
      foreach (keys[i]) begin
        wait_request(keys[i], 1, 2000);
      end
      map_page(25, make_page_word(1'b1, '{x: 2'd1, y: 2'd2}, 6'd63, 21'h11));
      foreach (keys[i]) begin
        for (int n = 0; n < 3; n++) begin
          send_quad((i + n + 1) % 4, keys[i], key_rate(keys[i]));
        end
      end
      wait_queues_empty();
      wait_cycles(20);
      release_jobs();
      drain(5000);
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], key_rate(keys[i]));
      end
      drain(5000);

      // a page never mapped, mapped by software before the completion
      page_plan[40] = make_page_word(1'b1, '{x: 2'd1, y: 2'd1}, 6'd12, 21'h3);
      for (int i = 0; i < 8; i++) begin
        send_quad(i % 4, lookup_key(8'd40, 6'(i), 6'd9), '{x: 2'd3, y: 2'd3});
      end
      drain(5000);
      for (int i = 0; i < 8; i++) begin
        send_quad(i % 4, lookup_key(8'd40, 6'(i), 6'd9), '{x: 2'd3, y: 2'd3});
      end
      drain(5000);

      // page writes meeting lookups of the same page, where either word may be seen
      writing = 1'b1;
      fork
        begin
          int flip;
          flip = 0;
          while (writing) begin
            flip++;
            map_page(9, make_page_word(1'b1, '{x: 2'(flip % 2), y: 2'd3}, 6'd17, 21'(flip)));
          end
        end
      join_none
      for (int n = 0; n < 600; n++) begin
        logic [19:0] key;
        key = atlas_key(64 + $urandom_range(0, 15), $urandom_range(0, 7));
        send_quad(n % 4, key, key_rate(key));
      end
      drain(10000);
      writing = 1'b0;
      wait_cycles(200);
    endtask

    // the scheduler model sends no stale completion for a key that an entry waits for
    function void send_stale(shade_job job, logic [1:0] status);
      if (model.key_state(job.request.key).requested) begin
        return;
      end
      inject_queue.push_back(make_completion(job.request.slice, job.request.entry, job.request.key, job.request.rate,
                                             status));
    endfunction

    task run_resets();
      shade_job stale[$];
      logic [19:0] key;
      logic [19:0] fresh;
      shade_job job;
      shade_job old;
      logic [31:0] rdata;
      bit slverr;
      bit abandoned;
      latency_min = 20;
      latency_max = 40;
      wait_open();
      map_default_pages();

      // misses held at the scheduler, then rst_n alone
      hold_new_jobs = 1'b1;
      for (int i = 0; i < 24; i++) begin
        key = atlas_key(10 + i, 90);
        send_quad(i % 4, key, key_rate(key));
      end
      wait_queues_empty();
      while (jobs.size() < 12) begin
        @(posedge clk);
      end
      foreach (jobs[i]) begin
        stale.push_back(jobs[i]);
      end
      old = stale[0];

      // the first quad after the reset misses in the slice of a stale request
      fresh = '0;
      for (int t = 0; t < 4096; t++) begin
        logic [19:0] candidate;
        candidate = {8'd9, 12'(t)};
        if (slice_of(candidate) == old.request.slice && request_count.exists(candidate) == 0) begin
          fresh = candidate;
          break;
        end
      end
      #(clk_period * 0.3);
      fork
        pulse_resets(1'b1, 1'b0, 100.0);
      join_none
      ignored_queue.push_back(make_completion(stale[1].request.slice, stale[1].request.entry, stale[1].request.key,
                                              stale[1].request.rate, 2'd0));
      wait_cycles(3);
      send_queue[0].push_back(build_quad(0, fresh, key_rate(fresh)));
      while (closed) begin
        @(posedge clk);
      end
      wait_cycles(2);
      if (open_quads[0].num() != 1 || model.key_state(fresh).open.size() != 1
          || model.key_state(fresh).open[0].accepted != opened_at) begin
        report_error("the quad offered through the reset was not taken in the first ready cycle");
      end
      wait_request(fresh, 1, 2000);
      job = job_of(fresh);
      foreach (stale[i]) begin
        if (job != null && stale[i].request.entry == job.request.entry && stale[i].request.slice == job.request.slice) begin
          old = stale[i];
        end
      end
      if (ignored_queue.size() != 0) begin
        report_error("bench: the completion meant for the clear was not sent");
      end
      send_stale(old, 2'd0);
      wait_cycles(80);
      if (open_quads[0].num() != 1) begin
        report_error($sformatf("key %05h was answered after a stale completion of key %05h (slice %0d entry %0d)",
                               fresh, old.request.key, old.request.slice, old.request.entry));
      end
      foreach (stale[i]) begin
        if (stale[i] != old) begin
          send_stale(stale[i], 2'(i % 4));
        end
      end
      wait_cycles(40);
      if (open_quads[0].num() != 1) begin
        report_error($sformatf("key %05h was answered after stale completions of other keys", fresh));
      end
      release_jobs();
      drain(5000);
      check_dropped("after a stale completion");
      check_credits("after rst_n");

      // credits: pulses before the holdoff are ignored, more than fifteen are lost
      credits_after_reset = 20;
      #(clk_period * 0.6);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      for (int i = 1; i < 6; i++) begin
        credit_due.push_back(cycle + i);
      end
      wait_open();
      check_credits("20 credits returned after rst_n");
      credits_after_reset = MAX_CREDITS;
      map_default_pages();

      // presetn alone in mid-traffic, with an access in the first pclk cycle after it
      for (int i = 0; i < 200; i++) begin
        key = atlas_key($urandom_range(0, 127), $urandom_range(60, 67));
        send_quad(i % 4, key, key_rate(key));
      end
      wait_cycles(100);
      fork
        begin
          apb_access(1'b0, 12'h004, '0, rdata, slverr, abandoned);
        end
      join_none
      @(posedge pclk);
      #(PCLK_PERIOD * 0.43);
      pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
      apb_access(1'b0, 12'h004, '0, rdata, slverr, abandoned);
      if (abandoned || slverr || rdata != {12'h0, epoch_value}) begin
        report_error($sformatf("first access after presetn: EPOCH %08h pslverr %0d abandoned %0d", rdata, slverr,
                               abandoned));
      end
      drain(10000);

      // rst_n alone in mid-traffic, with accesses made while the clk domain is in reset
      for (int i = 0; i < 400; i++) begin
        key = atlas_key($urandom_range(0, 127), $urandom_range(60, 67));
        send_quad(i % 4, key, key_rate(key));
      end
      wait_cycles(150);
      #(clk_period * 0.17);
      fork
        pulse_resets(1'b1, 1'b0, 800.0);
      join_none
      #(200.0);
      apb_access(1'b1, 12'h004, 32'h55, rdata, slverr, abandoned);
      if (!slverr) begin
        report_error("EPOCH write during rst_n completed without pslverr");
      end
      apb_access(1'b1, 12'h720, 32'hffff_ffff, rdata, slverr, abandoned);
      if (!slverr) begin
        report_error("PAGE write during rst_n completed without pslverr");
      end
      apb_access(1'b0, 12'h008, '0, rdata, slverr, abandoned);
      if (!slverr) begin
        report_error("STATUS read during rst_n completed without pslverr");
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        send_queue[c].delete();
      end
      wait_open();
      wait_cycles(300);
      apb_expect(12'h004, 32'h0, "EPOCH after an access in reset");
      apb_expect(12'h720, 32'h0, "PAGE[200] after an access in reset");
      apb_expect(12'h000, 32'h0, "CONTROL after rst_n");
      map_default_pages();
      for (int i = 0; i < 100; i++) begin
        key = atlas_key($urandom_range(0, 127), $urandom_range(60, 67));
        send_quad(i % 4, key, key_rate(key));
      end
      drain(10000);

      // Each pass: rst_n falls while every port offers quads, in another clk phase. A PAGE write started during
      // the tag and page clear is held until the clear ends, then takes effect.
      foreach (clear_delays[k]) begin
        int page;
        logic [31:0] word;
        logic [31:0] expected;
        page = 100 + 19 * k;
        word = make_page_word(1'b1, '{x: 2'(k % 4), y: 2'd1}, 6'(7 * k + 3), 21'(k + 1));
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int i = 0; i < 16; i++) begin
            key = atlas_key($urandom_range(0, 127), $urandom_range(60, 67));
            send_quad(c, key, key_rate(key));
          end
        end
        wait_cycles(4 + k % 8);
        #(clk_period * (0.05 + 0.11 * (k % 8)));
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        for (int c = 0; c < CLUSTERS; c++) begin
          send_queue[c].delete();
        end
        repeat (clear_delays[k]) @(posedge pclk);
        apb_access(1'b1, 12'h400 + 12'(page * 4), word, rdata, slverr, abandoned);
        expected = word;
        if (slverr || abandoned) begin
          expected = '0;
          if (clear_delays[k] >= 4) begin
            report_error($sformatf("PAGE write started %0d pclk cycles after rst_n rose: pslverr %0d abandoned %0d",
                                   clear_delays[k], slverr, abandoned));
          end
        end else if (cycle - rst_rise_cycle < 256) begin
          report_error($sformatf("PAGE write started %0d pclk cycles after rst_n rose ended %0d cycles after it, inside the clear",
                                 clear_delays[k], cycle - rst_rise_cycle));
        end
        $display("PAGE write %0d pclk cycles after rst_n rose: pslverr %0d, ended %0d cycles after the release",
                 clear_delays[k], slverr, cycle - rst_rise_cycle);
        wait_open();
        apb_expect(12'h400 + 12'(page * 4), expected, $sformatf("PAGE[%0d] written %0d pclk cycles after rst_n rose",
                                                                page, clear_delays[k]));
        if (!slverr && !abandoned) begin
          for (int i = 0; i < 8; i++) begin
            send_quad(i % 4, lookup_key(8'(page), 6'(i), 6'(k)), '{x: 2'd3, y: 2'd3});
          end
        end
        drain(5000);
      end
    endtask

    task run_reset_pulses();
      logic [31:0] rdata;
      logic [31:0] prior;
      logic [31:0] after;
      bit slverr;
      bit abandoned;
      logic [19:0] key;
      latency_min = 10;
      latency_max = 30;
      wait_open();
      map_default_pages();

      for (int kind = 0; kind < 3; kind++) begin
        for (int phase = 0; phase < 7; phase++) begin
          bit main;
          bit apb;
          longint assert_pcycle;
          main = (kind != 0);
          apb = (kind != 1);
          prior = model.pages[9].current();
          after = prior ^ 32'h0000_0002 ^ {21'(phase + 8 * kind + 1), 11'h0};

          for (int i = 0; i < 60; i++) begin
            key = atlas_key(64 + $urandom_range(0, 31), $urandom_range(0, 3));
            send_quad(i % 4, key, key_rate(key));
          end
          wait_cycles(20);
          @(posedge pclk);
          done = 1'b0;
          fork
            begin
              apb_access(1'b1, 12'h424, after, write_rdata, write_slverr, write_abandoned);
              access_end = pcycle;
              done = 1'b1;
            end
          join_none
          repeat (phase) @(posedge pclk);
          #(1.3 + 0.9 * phase);
          assert_pcycle = pcycle;
          pulse_resets(main, apb, RESET_MIN_NS);
          if (apb) begin
            // the first pclk cycle after presetn: read the page back
            apb_access(1'b0, 12'h424, '0, rdata, slverr, abandoned);
            if (main) begin
              wait_open();
            end else if (slverr || abandoned || (rdata != prior && rdata != after)) begin
              report_error($sformatf("presetn in cycle %0d of a PAGE write: reads %08h (old %08h, new %08h) pslverr %0d",
                                     phase, rdata, prior, after, slverr));
            end else begin
              model.pages[9].write_resolved(rdata, cycle);
            end
          end else begin
            while (!done) begin
              @(posedge pclk);
            end
            if (!write_slverr && access_end > assert_pcycle + 3) begin
              report_error($sformatf("rst_n in cycle %0d of a PAGE write: access ended without pslverr", phase));
            end
            wait_open();
          end
          if (main) begin
            while (!done) begin
              @(posedge pclk);
            end
            wait_cycles(2);
            apb_expect(12'h424, 32'h0, $sformatf("PAGE[9] after rst_n in cycle %0d", phase));
            apb_expect(12'h004, 32'h0, "EPOCH after rst_n");

            // the traffic of this run uses page 9 alone
            map_page(9, make_page_word(1'b1, '{x: 2'd1, y: 2'd3}, 6'd17, 21'h00042));
          end
          for (int i = 0; i < 16; i++) begin
            key = atlas_key(64 + $urandom_range(0, 31), $urandom_range(0, 3));
            send_quad(i % 4, key, key_rate(key));
          end
          drain(10000);
        end
      end
    endtask

    task run_frames();
      logic [19:0] keys[$];
      logic [31:0] rdata;
      shade_job job;
      latency_min = 20;
      latency_max = 40;
      wait_open();
      map_default_pages();

      // misses held while the epoch changes twice
      for (int i = 0; i < 32; i++) begin
        keys.push_back(atlas_key(64 + i % 8, 60 + i / 8));
      end
      hold_new_jobs = 1'b1;
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], key_rate(keys[i]));
      end
      wait_queues_empty();
      wait_cycles(30);
      write_epoch(20'h00001);
      foreach (keys[i]) begin
        send_quad((i + 1) % 4, keys[i], key_rate(keys[i]));
      end
      apb_expect(12'h004, 32'h0, "EPOCH during the drain");
      apb_read(12'h008, rdata);
      if (!rdata[0]) begin
        report_error("STATUS bit 0 low while an epoch change waits for pending misses");
      end
      write_epoch(20'h00abc);
      wait_cycles(200);
      release_jobs();
      drain(10000);
      apb_expect(12'h004, 32'h00abc, "EPOCH after the drain");
      apb_read(12'h008, rdata);
      if (rdata[0]) begin
        report_error("STATUS bit 0 high after the epoch change");
      end
      foreach (keys[i]) begin
        if (request_count[keys[i]] != 2) begin
          report_error($sformatf("key %05h: %0d requests over two frames, expected 2", keys[i], request_count[keys[i]]));
        end
      end

      // clear: every shaded tile misses again
      start_clear();
      apb_expect(12'h000, 32'h1, "CONTROL during the clear");
      for (int poll = 0; poll < 20; poll++) begin
        apb_read(12'h000, rdata);
        if (rdata == 0) begin
          break;
        end
      end
      if (rdata != 0) begin
        report_error("CONTROL.CLEAR never returned to 0");
      end
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], key_rate(keys[i]));
      end
      drain(10000);
      foreach (keys[i]) begin
        if (request_count[keys[i]] != 3) begin
          report_error($sformatf("key %05h: %0d requests after the clear, expected 3", keys[i], request_count[keys[i]]));
        end
      end

      // completions that must be dropped and counted
      hold_new_jobs = 1'b1;
      keys[0] = atlas_key(100, 100);
      send_quad(0, keys[0], key_rate(keys[0]));
      wait_request(keys[0], 1, 2000);
      job = job_of(keys[0]);
      if (job == null) begin
        report_error("frames: no pending request to drop completions against");
        return;
      end
      inject_queue.push_back(make_completion(job.request.slice, job.request.entry, keys[0] ^ 20'h00800, '0, 2'd0));
      inject_queue.push_back(make_completion(job.request.slice ^ 3'd5, job.request.entry, keys[0], '0, 2'd0));
      inject_queue.push_back(make_completion(3'd6, 6'd32, keys[0], '0, 2'd0));
      inject_queue.push_back(make_completion(3'd1, 6'd63, keys[0], '0, 2'd0));
      wait_cycles(40);
      if (open_quads[0].num() != 1) begin
        report_error("a dropped completion answered a pending quad");
      end
      release_jobs();
      drain(5000);
      inject_queue.push_back(make_completion(job.request.slice, job.request.entry, keys[0], '0, 2'd0));
      for (int s = 0; s < SLICES; s++) begin
        inject_queue.push_back(make_completion(3'(s), 6'(s), keys[s], '0, 2'd1));
      end
      wait_cycles(40);
      check_dropped("dropped completions");

      // register read-back
      map_page(100, 32'hdead_beef);
      apb_expect(12'h590, 32'hdead_beef, "PAGE[100]");
      apb_write(12'h417, 32'h0123_4567);
      apb_expect(12'h414, 32'h0123_4567, "PAGE[5] written with paddr[1:0] set");
      apb_write(12'h000, 32'hffff_fffe);
      apb_expect(12'h000, 32'h0, "CONTROL");
      apb_write(12'h00c, 32'hffff_ffff);
      apb_expect(12'h00c, 32'h0, "unmapped 0x00c");
      apb_write(12'h040, 32'hffff_ffff);
      apb_expect(12'h040, 32'h0, "unmapped 0x040");
      apb_write(12'h3fc, 32'hffff_ffff);
      apb_expect(12'h3fc, 32'h0, "unmapped 0x3fc");
      apb_write(12'h020, 32'hffff_ffff);
      check_dropped("after a write to DROPPED");
      write_epoch(20'hfffff);
      apb_write(12'h004, 32'hffff_ffff);
      apb_expect(12'h004, 32'h000f_ffff, "EPOCH");
      foreach (keys[i]) begin
        send_quad(i % 4, keys[i], key_rate(keys[i]));
      end
      drain(5000);
    endtask

    task run_random();
      logic [19:0] pool[$];
      logic [19:0] crowded[$];
      latency_min = 10;
      latency_max = 150;
      fail_percent = 4;
      wait_open();
      map_default_pages();
      for (int c = 0; c < CLUSTERS; c++) begin
        ready_mode[c] = READY_RANDOM;
        ready_percent[c] = (c == 2) ? 30 : 75;
        offer_percent[c] = 80;
      end

      // twelve keys of one set, so that ways are evicted
      for (int p = 8; p < 14; p++) begin
        for (int t = 0; t < 4096; t++) begin
          logic [19:0] key;
          key = {8'(p), 12'(t)};
          if (slice_of(key) == 2 && set_of(key) == 8'h41) begin
            crowded.push_back(key);
          end
        end
      end
      for (int i = 0; i < 48; i++) begin
        pool.push_back(atlas_key($urandom_range(0, 127), $urandom_range(0, 127)));
      end

      for (int phase = 0; phase < 6; phase++) begin
        for (int n = 0; n < 600; n++) begin
          logic [19:0] key;
          key = ($urandom_range(0, 3) == 0) ? crowded[$urandom_range(0, crowded.size() - 1)]
                                            : pool[$urandom_range(0, pool.size() - 1)];
          send_quad($urandom_range(0, 3), key, '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
        end
        wait_queues_empty();
        case (phase)
          1: begin
            write_epoch(20'(phase * 7));
            settle_epoch();
            map_page(9, make_page_word(1'b1, '{x: 2'd0, y: 2'd2}, 6'd19, 21'h9));
          end
          3: start_clear();
          4: write_epoch(20'(phase * 7));
          default: begin
          end
        endcase
        pool[$urandom_range(0, pool.size() - 1)] = atlas_key($urandom_range(0, 127), $urandom_range(0, 127));
      end
      drain(30000);
    endtask

    // every cluster takes its share of one slice's pending-miss table, with its requests held
    task fill_table(input int slice, ref logic [19:0] keys[$]);
      int share;
      share = PMT_ENTRIES / CLUSTERS;
      keys.delete();
      pick_keys(slice, PMT_ENTRIES, keys);
      hold_new_jobs = 1'b1;
      foreach (keys[i]) begin
        send_quad(i / share, keys[i], '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
      end
      foreach (keys[i]) begin
        wait_request(keys[i], 1, 3000);
      end
      wait_cycles(8);
      for (int n = 0; n < 16; n++) begin
        if (req_ready != 0) begin
          report_error($sformatf("req_ready %b while every cluster holds %0d quads in slice %0d", req_ready, share,
                                 slice));
          break;
        end
        @(posedge clk);
      end
    endtask

    task complete_now(input logic [19:0] key, input logic [1:0] status);
      shade_job job;
      job = job_of(key);
      if (job == null) begin
        report_error($sformatf("bench: no held request of key %05h", key));
        return;
      end
      job.status = status;
      job.hold = 1'b0;
      job.due = cycle;
    endtask

    // a miss admitted when its cluster's replays leave must find an entry at once
    task check_request_time(input logic [19:0] key, input string what);
      key_history state;
      longint delay;
      state = model.key_state(key);
      wait_request(key, 1, 1000);
      if (state.open.size() == 0 || !request_cycle.exists(key)) begin
        report_error($sformatf("%s: key %05h has no open quad or no request", what, key));
        return;
      end
      delay = request_cycle[key] - state.open[0].accepted;
      request_delays.push_back(int'(delay));
      if (delay > REQUEST_LIMIT) begin
        report_error($sformatf("%s: key %05h accepted at %0d sent its shading request after %0d cycles", what, key,
                               state.open[0].accepted, delay));
      end
    endtask

    task run_full_table();
      logic [19:0] hits[$];
      logic [19:0] held[$];
      logic [19:0] fresh[$];
      logic [19:0] failed[$];
      rate_t first_rate[logic [19:0]];
      int share;
      int slice;
      share = PMT_ENTRIES / CLUSTERS;
      latency_min = 20;
      latency_max = 30;
      wait_open();
      map_default_pages();

      for (int round = 0; round < 4; round++) begin
        slice = (round * 3 + 5) % SLICES;
        hits.delete();
        pick_keys(slice, 2 * CLUSTERS, hits);
        foreach (hits[i]) begin
          send_quad(i % CLUSTERS, hits[i], key_rate(hits[i]));
        end
        drain(5000);
        fill_table(slice, held);
        foreach (held[i]) begin
          shade_job job;
          job = job_of(held[i]);
          if (job != null) begin
            first_rate[held[i]] = job.request.rate;
          end
        end

        case (round)
          0, 3: begin
            // failed completions with the table full: the requesters must allocate again
            failed.delete();
            hold_new_jobs = 1'b0;
            foreach (held[i]) begin
              if (round == 3 || i < share || i % share < 2) begin
                complete_now(held[i], 2'(1 + i % 3));
                failed.push_back(held[i]);
              end
            end
            foreach (failed[i]) begin
              shade_job job;
              wait_request(failed[i], 2, 3000);
              job = job_of(failed[i]);
              if (job != null && first_rate.exists(failed[i]) && job.request.rate != first_rate[failed[i]]) begin
                report_error($sformatf("key %05h: request after a failed completion asks %s, the first asked %s",
                                       failed[i], rate_text(job.request.rate), rate_text(first_rate[failed[i]])));
              end
            end
          end
          1: begin
            // one cluster at a time: three entries complete, then a miss and two hits of the same slice
            for (int c = 0; c < CLUSTERS; c++) begin
              fresh.delete();
              pick_keys(slice, 1, fresh);
              send_quad(c, fresh[0], key_rate(fresh[0]));
              send_quad(c, hits[2 * c], key_rate(hits[2 * c]));
              send_quad(c, hits[2 * c + 1], key_rate(hits[2 * c + 1]));
              for (int k = 0; k < 3; k++) begin
                complete_now(held[c * share + k], 2'd0);
              end
              check_request_time(fresh[0], $sformatf("cluster %0d at its cap", c));
              wait_cycles(30);
            end
          end
          default: begin
            // every cluster at once: two entries each complete, each cluster then sends a miss and a hit
            fresh.delete();
            pick_keys(slice, CLUSTERS, fresh);
            for (int c = 0; c < CLUSTERS; c++) begin
              send_quad(c, fresh[c], key_rate(fresh[c]));
              send_quad(c, hits[c], key_rate(hits[c]));
            end
            for (int c = 0; c < CLUSTERS; c++) begin
              for (int k = 0; k < 2; k++) begin
                complete_now(held[c * share + k], 2'd0);
              end
            end
            foreach (fresh[c]) begin
              wait_request(fresh[c], 1, 1000);
            end
            wait_cycles(10);
            hold_new_jobs = 1'b0;
            foreach (held[i]) begin
              if (i % share >= 2) begin
                complete_now(held[i], 2'(1 + i % 3));
              end
            end
          end
        endcase
        release_jobs();
        drain(10000);
        foreach (held[i]) begin
          if (request_count[held[i]] > 2) begin
            report_error($sformatf("key %05h: %0d shading requests", held[i], request_count[held[i]]));
          end
        end
      end
      if (request_delays.size() > 0) begin
        $display("misses at the cap sent their requests after %0d to %0d cycles", request_delays.min()[0],
                 request_delays.max()[0]);
      end
      run_wanted_rates();
      run_turns();
      wrap_walks(2, 2);
      wrap_walks(0, 1);
    endtask

    // The other clusters hold the lower 24 entries of the slice and the cluster the top eight. Its entries then
    // complete one at a time from the highest down, so that every walk after the first finds no entry of the
    // cluster above the last one walked and wraps to the lowest.
    task wrap_walks(input int slice, input int cluster);
      logic [19:0] lower[$];
      logic [19:0] upper[$];
      int entry[logic [19:0]];
      latency_min = 20;
      latency_max = 30;
      hold_new_jobs = 1'b1;
      pick_keys(slice, PMT_ENTRIES - 8, lower);
      foreach (lower[i]) begin
        send_quad((cluster + 1 + i % 3) % CLUSTERS, lower[i], key_rate(lower[i]));
      end
      foreach (lower[i]) begin
        wait_request(lower[i], 1, 3000);
      end
      pick_keys(slice, 8, upper);
      foreach (upper[i]) begin
        send_quad(cluster, upper[i], key_rate(upper[i]));
      end
      foreach (upper[i]) begin
        shade_job job;
        wait_request(upper[i], 1, 3000);
        job = job_of(upper[i]);
        entry[upper[i]] = (job == null) ? -1 : int'(job.request.entry);
      end

      upper.sort() with (entry[item]);
      upper.reverse();
      foreach (upper[i]) begin
        longint start;
        start = cycle;
        complete_now(upper[i], 2'd0);
        while (!(answer_cycle.exists(upper[i]) && answer_cycle[upper[i]] >= start) && cycle - start < 200) begin
          @(posedge clk);
        end
        if (!(answer_cycle.exists(upper[i]) && answer_cycle[upper[i]] >= start)) begin
          report_error($sformatf("cluster %0d key %05h in entry %0d of slice %0d, completed alone, not answered within 200 cycles",
                                 cluster, upper[i], entry[upper[i]], slice));
        end
      end
      release_jobs();
      drain(5000);
    endtask

    // with one to three quads of room left in a slice, a port that offers a quad alone is opened in the second
    // cycle of its valid, in every position of the rotating turn, whichever port it is and whichever slice the quad
    // is for
    task run_turns();
      for (int late = 0; late < CLUSTERS; late++) begin
        logic [19:0] keys[$];
        logic [19:0] elsewhere[$];
        int slice;
        int delays[$];
        slice = (2 * late + 1) % SLICES;
        keys.delete();
        elsewhere.delete();
        delays.delete();
        pick_keys(slice, PMT_ENTRIES, keys);
        for (int s = 0; s < SLICES; s++) begin
          if (s != slice) begin
            pick_keys(s, 1, elsewhere);
          end
        end
        foreach (elsewhere[i]) begin
          send_quad(late, elsewhere[i], key_rate(elsewhere[i]));
        end
        drain(2000);

        // the other three clusters leave three quads of room in the slice
        hold_new_jobs = 1'b1;
        for (int i = 0; i < PMT_ENTRIES - 3; i++) begin
          send_quad((late + 1 + i % 3) % CLUSTERS, keys[i], key_rate(keys[i]));
        end
        for (int i = 0; i < PMT_ENTRIES - 3; i++) begin
          wait_request(keys[i], 1, 3000);
        end
        wait_cycles(8);

        // hits of other slices leave the room as it is, then three misses use it up
        for (int n = 0; n < 8 + 3; n++) begin
          longint offered;
          int earlier;
          logic [19:0] key;
          key = (n < 8) ? elsewhere[n % elsewhere.size()] : keys[PMT_ENTRIES - 11 + n];
          wait_cycles(2 + n % 4);
          earlier = accepted_count[late];
          send_quad(late, key, key_rate(key));
          offered = cycle;
          while (accepted_count[late] == earlier && cycle - offered < 40) begin
            @(posedge clk);
          end
          delays.push_back(int'(cycle - offered));
          if (cycle - offered > TURN_LIMIT) begin
            report_error($sformatf("cluster %0d, offering alone with little room in slice %0d, taken %0d cycles after its quad was queued",
                                   late, slice, cycle - offered));
          end
        end
        $display("cluster %0d alone with little room in slice %0d: taken after %p cycles", late, slice, delays);
        release_jobs();
        drain(5000);
      end
    endtask

    // each slice fails one group of eight entries after merges from the three other clusters, so that every entry
    // holds a list of each cluster while it waits. the rates make an odd wanted rate fall in slices 0 to 3 and stand
    // against a coarser merge in slices 4 to 7
    task run_wanted_rates();
      for (int s = 0; s < SLICES; s++) begin
        logic [19:0] held[$];
        logic [19:0] by_entry[int];
        int owner[int];
        int need[CLUSTERS];
        int first;
        rate_t asked;
        rate_t merged;
        first = 8 * (s % 4);
        asked = (s < 4) ? '{x: 2'd3, y: 2'd3} : '{x: 2'd1, y: 2'd1};
        merged = (s < 4) ? '{x: 2'd2, y: 2'd2} : '{x: 2'd0, y: 2'd3};

        // the table full of held misses, allocated one at a time
        held.delete();
        by_entry.delete();
        owner.delete();
        pick_keys(s, PMT_ENTRIES, held);
        hold_new_jobs = 1'b1;
        foreach (held[i]) begin
          shade_job job;
          send_quad(i % CLUSTERS, held[i], asked);
          wait_request(held[i], 1, 2000);
          job = job_of(held[i]);
          if (job != null) begin
            by_entry[int'(job.request.entry)] = held[i];
            owner[int'(job.request.entry)] = i % CLUSTERS;
          end
        end
        if (by_entry.num() != PMT_ENTRIES) begin
          report_error($sformatf("slice %0d: %0d held misses took %0d distinct entries", s, PMT_ENTRIES,
                                 by_entry.num()));
          release_jobs();
          drain(5000);
          continue;
        end

        // each merging cluster first gets answers for as many of its own misses outside the group, six of its eight
        foreach (need[c]) begin
          need[c] = 0;
        end
        for (int e = first; e < first + 8; e++) begin
          for (int k = 1; k < CLUSTERS; k++) begin
            need[(owner[e] + k) % CLUSTERS]++;
          end
        end
        foreach (by_entry[e]) begin
          if ((e < first || e >= first + 8) && need[owner[e]] > 0) begin
            need[owner[e]]--;
            complete_now(by_entry[e], 2'd0);
          end
        end
        wait_cycles(60);
        for (int k = 1; k < CLUSTERS; k++) begin
          for (int e = first; e < first + 8; e++) begin
            send_quad((owner[e] + k) % CLUSTERS, by_entry[e], merged);
          end
        end
        wait_queues_empty();
        wait_cycles(30);
        for (int e = first; e < first + 8; e++) begin
          int waiting;
          waiting = model.key_state(by_entry[e]).open.size();
          if (waiting != CLUSTERS) begin
            report_error($sformatf("slice %0d entry %0d key %05h: %0d of its %0d requesters open before its completion",
                                   s, e, by_entry[e], waiting, CLUSTERS));
          end
        end

        for (int e = first; e < first + 8; e++) begin
          complete_now(by_entry[e], 2'(1 + e % 3));
        end
        for (int e = first; e < first + 8; e++) begin
          shade_job job;
          rate_t wanted;
          wanted = finer_rate(finer_rate(asked, merged), page_rate(model.pages[by_entry[e][19:12]].current()));
          wait_request(by_entry[e], 2, 2000);
          job = job_of(by_entry[e]);
          if (job != null && job.request.rate != wanted) begin
            report_error($sformatf("slice %0d entry %0d key %05h: request after a failure asks %s, wanted rate is %s",
                                   s, e, by_entry[e], rate_text(job.request.rate), rate_text(wanted)));
          end
        end
        release_jobs();
        drain(5000);
      end
    endtask

    // hits spread over the slices, then every cluster at once on one slice, with every port ready
    task run_hot_slice();
      logic [19:0] hot[$];
      logic [19:0] spread[$];
      latency_min = 20;
      latency_max = 30;
      wait_open();
      map_default_pages();
      for (int i = 0; i < 24; i++) begin
        hot.push_back(find_key(8'(8 + 16 * (i % 2)), 3, i));
      end
      for (int i = 0; i < 48; i++) begin
        spread.push_back(find_key(8'(8 + 16 * (i % 2)), i % SLICES, 30 + i));
      end
      foreach (hot[i]) begin
        send_quad(i % CLUSTERS, hot[i], key_rate(hot[i]));
      end
      foreach (spread[i]) begin
        send_quad(i % CLUSTERS, spread[i], key_rate(spread[i]));
      end
      drain(5000);

      for (int burst = 0; burst < 4; burst++) begin
        for (int n = 0; n < 300; n++) begin
          for (int c = 0; c < CLUSTERS; c++) begin
            if (send_queue[c].size() < 4) begin
              logic [19:0] key;
              key = (n < 200) ? spread[$urandom_range(0, spread.size() - 1)] : hot[$urandom_range(0, hot.size() - 1)];
              send_quad(c, key, key_rate(key));
            end
          end
          @(posedge clk);
        end
      end
      drain(20000);
    endtask

    // Port 0 offers a hit of one slice in every cycle, so that a quad for the slice waits at every edge, while
    // other ports send misses of that slice. The tag fill and the replays of each miss must still happen while the
    // stream lasts. FILL_REPLAY_BOUND, from the completion at the pins to the answer, and STREAM_RATE_MIN, port 0's
    // quads per 1000 cycles meanwhile, are the bench's own limits.
    localparam int FILL_REPLAY_BOUND = 1000;
    localparam int STREAM_RATE_MIN = 900;
    localparam int STREAM_CYCLES = 2500;

    task stream_slice(input int slice, input int port, input bit mixed, input logic [19:0] warm[$]);
      logic [19:0] fresh[$];
      logic [19:0] watched[$];
      logic [19:0] late[$];
      int sender[logic [19:0]];
      string measured;
      longint start;
      longint next_miss;
      longint last_port;
      longint span;
      int port_before;
      int port_seen;
      int longest_gap;
      int rate;

      // Admission counts an idle port whose last two quads went to the slice, and port 0 would then alternate
      // with the guess. Ports 1 to 3 therefore send a hit of another slice first.
      for (int c = 1; c < CLUSTERS; c++) begin
        logic [19:0] key;
        key = warm[8 * ((slice + c) % SLICES) + $urandom_range(0, 7)];
        send_quad(c, key, key_rate(key));
      end
      wait_queues_empty();

      pick_keys(slice, mixed ? 8 : 1, fresh);
      start = cycle;
      next_miss = start + $urandom_range(250, 350);
      port_before = accepted_count[0];
      port_seen = port_before;
      last_port = -1;
      longest_gap = 0;
      measured = "";

      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            while (send_queue[0].size() < 2) begin
              logic [19:0] key;
              key = warm[8 * slice + $urandom_range(0, 7)];
              send_quad(0, key, key_rate(key));
            end
            for (int c = 1; c < CLUSTERS; c++) begin
              if (mixed && send_queue[c].size() == 0 && $urandom_range(0, 1) == 1) begin
                logic [19:0] key;
                key = warm[8 * ((slice + $urandom_range(1, SLICES - 1)) % SLICES) + $urandom_range(0, 7)];
                send_quad(c, key, key_rate(key));
              end
            end
            @(posedge clk);
          end
        end
      join_none

      while ((cycle - start < STREAM_CYCLES || watched.size() > 0)
             && cycle - start < STREAM_CYCLES + 2 * FILL_REPLAY_BOUND) begin
        // one miss in a plain draw, one every 200 to 400 cycles in a mixed one, each with its whole bound to run
        if (cycle >= next_miss && fresh.size() > 0) begin
          logic [19:0] key;
          int from;
          key = fresh.pop_front();
          from = mixed ? $urandom_range(1, CLUSTERS - 1) : port;
          send_quad(from, key, key_rate(key));
          sender[key] = from;
          watched.push_back(key);
          next_miss = start + STREAM_CYCLES;
          if (mixed && cycle + 400 + FILL_REPLAY_BOUND < start + STREAM_CYCLES) begin
            next_miss = cycle + $urandom_range(200, 400);
          end
        end
        @(posedge clk);

        if (accepted_count[0] != port_seen) begin
          if (last_port >= 0 && cycle - last_port > longest_gap) begin
            longest_gap = int'(cycle - last_port);
          end
          last_port = cycle;
          port_seen = accepted_count[0];
        end

        for (int i = watched.size() - 1; i >= 0; i--) begin
          logic [19:0] key;
          key = watched[i];
          if (answer_cycle.exists(key) && completion_cycle.exists(key)) begin
            measured = {measured, $sformatf(" %0d", answer_cycle[key] - completion_cycle[key])};
            watched.delete(i);
          end else if (completion_cycle.exists(key) && cycle - completion_cycle[key] > FILL_REPLAY_BOUND) begin
            report_error($sformatf("hit stream on slice %0d: miss of key %05h from port %0d completed at %0d is unanswered %0d cycles later while port 0 streams hits of the slice (FILL_REPLAY_BOUND %0d)",
                                   slice, key, sender[key], completion_cycle[key], cycle - completion_cycle[key],
                                   FILL_REPLAY_BOUND));
            late.push_back(key);
            watched.delete(i);
          end
        end
      end
      feeding = 1'b0;
      foreach (watched[i]) begin
        report_error($sformatf("hit stream on slice %0d: miss of key %05h from port %0d has no completion after %0d cycles",
                               slice, watched[i], sender[watched[i]], cycle - start));
      end

      span = cycle - start;
      rate = int'((accepted_count[0] - port_before) * 1000 / span);
      $display("hit stream on slice %0d%s: port 0 took %0d quads in %0d cycles (%0d per 1000, longest gap %0d), completion to answer:%s",
               slice, mixed ? " among hits of other slices" : $sformatf(", miss from port %0d", port),
               accepted_count[0] - port_before, span, rate, longest_gap, (measured == "") ? " none in time" : measured);
      if (rate < STREAM_RATE_MIN) begin
        report_error($sformatf("hit stream on slice %0d: port 0 took %0d quads per 1000 cycles, at least %0d wanted",
                               slice, rate, STREAM_RATE_MIN));
      end

      drain(10000);
      foreach (late[i]) begin
        $display("hit stream on slice %0d: key %05h answered %0d cycles after its completion, %0d after the stream ended",
                 slice, late[i], answer_cycle[late[i]] - completion_cycle[late[i]], answer_cycle[late[i]] - (start + span));
      end
    endtask

    // Eight keys of every slice are shaded, and each draw streams hits of one slice from port 0. The first draw's
    // miss comes from port 1 and the second's from port 2 or 3. In later draws ports 1 to 3 also send hits of
    // other slices at random, and one of them a miss every 200 to 400 cycles.
    task run_hit_stream();
      logic [19:0] warm[$];
      int draws;
      int seed;

      if ($value$plusargs("stream_seed=%d", seed)) begin
        void'($urandom(seed));
      end
      draws = 3;
      if ($value$plusargs("stream_draws=%d", draws)) begin
      end
      latency_min = 6;
      latency_max = 6;
      credit_delay_max = 2;
      credit_limit = MAX_CREDITS;
      fail_percent = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        offer_percent[c] = 100;
      end
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);

      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 8, warm);
      end
      foreach (warm[i]) begin
        send_quad(i % CLUSTERS, warm[i], key_rate(warm[i]));
      end
      drain(5000);

      for (int d = 0; d < draws; d++) begin
        stream_slice($urandom_range(0, SLICES - 1), (d == 0) ? 1 : $urandom_range(2, 3), d >= 2, warm);
      end
      credit_delay_max = 4;
    endtask

    // One port streams hits of shaded keys while its rsp_ready is low at one phase of the service period, and after
    // PHASE_LEAD cycles and a random part of a period it sends one miss, whose answer must come within
    // FILL_REPLAY_BOUND of its completion while the stream goes on. The phases are every odd edge, the edge before
    // the answer turn, and as a control an edge after it. A phase's first draw is on port 0, the others elsewhere.
    localparam int PHASE_LEAD = 200;

    task phase_stream(input int port, input int period, input int phase, input logic [19:0] warm[$]);
      logic [19:0] fresh[$];
      logic [19:0] key;
      logic [15:0] id;
      string pattern;
      longint start;
      longint transfer;
      bit late;

      pattern = $sformatf("rsp_ready low at edges %0d + %0dn", phase, period);
      pick_keys($urandom_range(0, SLICES - 1), 1, fresh);
      key = fresh[0];
      ready_period[port] = period;
      ready_phase[port] = phase;
      ready_mode[port] = READY_PHASE;

      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            while (send_queue[port].size() < 2) begin
              logic [19:0] hit;
              hit = warm[$urandom_range(0, warm.size() - 1)];
              send_quad(port, hit, key_rate(hit));
            end
            @(posedge clk);
          end
        end
      join_none
      wait_cycles(PHASE_LEAD + $urandom_range(0, SERVICE_PERIOD - 1));

      send_quad(port, key, key_rate(key));
      id = next_id[port];
      start = cycle;
      transfer = -1;
      late = 1'b0;
      while (!answer_cycle.exists(key)) begin
        @(posedge clk);
        if (transfer < 0 && open_quads[port].exists(id)) begin
          transfer = open_quads[port][id].accepted;
        end
        if (completion_cycle.exists(key) && cycle - completion_cycle[key] > FILL_REPLAY_BOUND) begin
          report_error($sformatf("answer phase, %s: miss of key %05h from port %0d completed at %0d is unanswered %0d cycles later while the port streams hits (FILL_REPLAY_BOUND %0d)",
                                 pattern, key, port, completion_cycle[key], cycle - completion_cycle[key],
                                 FILL_REPLAY_BOUND));
          late = 1'b1;
          break;
        end
        if (!completion_cycle.exists(key) && cycle - start > FILL_REPLAY_BOUND) begin
          report_error($sformatf("answer phase, %s: miss of key %05h from port %0d has no completion after %0d cycles",
                                 pattern, key, port, cycle - start));
          late = 1'b1;
          break;
        end
      end
      feeding = 1'b0;
      wait_queues_empty();
      ready_mode[port] = READY_ALWAYS;
      start = cycle;
      drain(10000);

      if (late) begin
        $display("answer phase, %s, port %0d: key %05h slice %0d answered %0d cycles after its completion, %0d after the stream ended",
                 pattern, port, key, slice_of(key), answer_cycle[key] - completion_cycle[key], answer_cycle[key] - start);
      end else begin
        $display("answer phase, %s, port %0d: key %05h slice %0d, %0d cycles from transfer and %0d from completion to answer",
                 pattern, port, key, slice_of(key), answer_cycle[key] - transfer, answer_cycle[key] - completion_cycle[key]);
      end
    endtask

    task run_answer_phase();
      logic [19:0] warm[$];
      int periods[3];
      int phases[3];
      int draws;
      int seed;

      if ($value$plusargs("phase_seed=%d", seed)) begin
        void'($urandom(seed));
      end
      draws = 4;
      if ($value$plusargs("phase_draws=%d", draws)) begin
      end
      periods = '{2, SERVICE_PERIOD, SERVICE_PERIOD};
      phases = '{1, ANSWER_TURN_EDGE - 1, ANSWER_TURN_EDGE - 5};
      latency_min = 6;
      latency_max = 6;
      credit_delay_max = 2;
      credit_limit = MAX_CREDITS;
      fail_percent = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        offer_percent[c] = 100;
      end
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);

      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 8, warm);
      end
      foreach (warm[i]) begin
        send_quad(i % CLUSTERS, warm[i], key_rate(warm[i]));
      end
      drain(5000);

      for (int p = 0; p < 3; p++) begin
        for (int d = 0; d < draws; d++) begin
          phase_stream((d == 0) ? 0 : $urandom_range(1, CLUSTERS - 1), periods[p], phases[p], warm);
        end
      end
      credit_delay_max = 4;
    endtask

    // Eight keys of every slice are shaded, then every port offers a hit in every cycle, part of them for one hot
    // slice. Each round the scheduler holds the requests of new keys of that slice until all of them are out and
    // then completes them one a cycle, so that their tag fills fall among the hits. In every other round page 25,
    // which no key uses, is written again with its own word every 40 to 100 cycles.
    task run_fill_burst();
      logic [19:0] warm[$];
      logic [19:0] fresh[$];
      int in_set[logic [10:0]];
      int rounds;
      int next_tile;
      int held_total;
      int seed;

      // a seed of its own, so that its draws do not depend on the steps before it in a run
      if ($value$plusargs("fill_seed=%d", seed)) begin
        void'($urandom(seed));
      end
      rounds = 24;
      if ($value$plusargs("fill_rounds=%d", rounds)) begin
      end
      latency_min = 20;
      latency_max = 30;
      credit_delay_max = 2;
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);

      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 8, warm);
      end
      foreach (warm[i]) begin
        send_quad(i % CLUSTERS, warm[i], key_rate(warm[i]));
      end
      drain(5000);
      foreach (model.set_keys[place]) begin
        in_set[place] = model.set_keys[place].num();
      end

      hot_slice = $urandom_range(0, SLICES - 1);
      hot_share = 100;
      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            for (int c = 0; c < CLUSTERS; c++) begin
              while (send_queue[c].size() < 2) begin
                int slice;
                logic [19:0] key;
                slice = hot_slice;
                if ($urandom_range(1, 100) > hot_share) begin
                  slice = (hot_slice + $urandom_range(1, SLICES - 1)) % SLICES;
                end
                key = warm[8 * slice + $urandom_range(0, 7)];
                send_quad(c, key, key_rate(key));
              end
            end
            @(posedge clk);
          end
        end
      join_none

      next_tile = 0;
      held_total = 0;
      page_writes = 0;
      for (int round = 0; round < rounds; round++) begin
        longint start;
        int length;
        start = cycle;
        length = $urandom_range(100, 300);
        hot_share = $urandom_range(30, 100);

        writing = round % 2 == 1;
        writer_running = writing;
        if (writing) begin
          fork
            begin
              while (writing) begin
                longint begun;
                int gap;
                begun = cycle;
                gap = $urandom_range(40, 100);
                apb_write(12'h400 + 12'(25 * 4), page_plan[25]);
                page_writes++;
                while (writing && cycle < begun + gap) begin
                  @(posedge clk);
                end
              end
              writer_running = 1'b0;
            end
          join_none
        end

        // new keys of the hot slice, at most four keys a set so that no fill evicts a warm key
        fresh.delete();
        for (int wanted = $urandom_range(8, 24); fresh.size() < wanted && next_tile < 3 * 4096; next_tile++) begin
          logic [19:0] key;
          logic [10:0] place;
          key = {(next_tile < 4096) ? 8'd8 : ((next_tile < 8192) ? 8'd9 : 8'd24), 12'(next_tile)};
          place = {slice_of(key), set_of(key)};
          if (int'(slice_of(key)) == hot_slice && !request_count.exists(key)
              && (!in_set.exists(place) || in_set[place] < 4)) begin
            in_set[place] = in_set.exists(place) ? in_set[place] + 1 : 1;
            fresh.push_back(key);
          end
        end
        if (fresh.size() < 8) begin
          report_error($sformatf("bench: %0d new keys left in slice %0d", fresh.size(), hot_slice));
        end
        held_total += fresh.size();

        hold_new_jobs = 1'b1;
        foreach (fresh[i]) begin
          send_quad(i % CLUSTERS, fresh[i], key_rate(fresh[i]));
        end
        foreach (fresh[i]) begin
          wait_request(fresh[i], 1, 3000);
        end
        hold_new_jobs = 1'b0;
        foreach (fresh[i]) begin
          complete_now(fresh[i], 2'd0);
        end

        while (cycle < start + length || jobs.size() > 0) begin
          @(posedge clk);
        end
        writing = 1'b0;
        while (writer_running) begin
          @(posedge clk);
        end
      end
      feeding = 1'b0;
      drain(20000);
      credit_delay_max = 4;
      $display("fill burst: slice %0d, %0d rounds, %0d held misses, %0d page writes", hot_slice, rounds, held_total,
               page_writes);
    endtask

    // A quad leaves its window at its claim. Every miss of a round has sent its shading request before the lone
    // cluster starts, and that cluster has one hit open at a time, so with every send queue empty and no transfer
    // for the given number of cycles no other quad can be in a window.
    function bit lone_allowed(int cluster, int quiet);
      return queued_quads() == 0 && open_quads[cluster].num() == 0 && rsp_valid[cluster] == 1'b0 && rsp_ready == '1
             && !apb_busy && cycle - last_transfer >= quiet;
    endfunction

    // Eight keys of every slice are shaded. Each round three clusters send new keys of a slice drawn for the
    // round, whose requests the scheduler holds until all are out and then completes one a cycle, or with gaps in
    // every other round. While the fills and replays of that slice run, the fourth cluster sends single hits, most
    // of them for that slice. The lone cluster changes every round.
    task run_lone_hits();
      logic [19:0] warm[$];
      logic [19:0] fresh[$];
      int in_set[logic [10:0]];
      int rounds;
      int next_tile[SLICES];
      int seed;
      int sent;
      int near_fills;

      if ($value$plusargs("lone_seed=%d", seed)) begin
        void'($urandom(seed));
      end
      rounds = 40;
      if ($value$plusargs("lone_rounds=%d", rounds)) begin
      end
      latency_min = 20;
      latency_max = 30;
      credit_delay_max = 2;
      credit_limit = MAX_CREDITS;
      fail_percent = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        offer_percent[c] = 100;
      end
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);

      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 8, warm);
      end
      foreach (warm[i]) begin
        send_quad(i % CLUSTERS, warm[i], key_rate(warm[i]));
      end
      drain(5000);
      foreach (model.set_keys[place]) begin
        in_set[place] = model.set_keys[place].num();
      end

      foreach (next_tile[s]) begin
        next_tile[s] = 0;
      end
      sent = 0;
      near_fills = 0;
      for (int round = 0; round < rounds; round++) begin
        bit releasing;
        int lone;
        int slice;
        lone = round % CLUSTERS;
        slice = $urandom_range(0, SLICES - 1);

        // new keys of the slice, at most four keys a set so that no fill evicts a warm key
        fresh.delete();
        for (int wanted = $urandom_range(8, 20); fresh.size() < wanted && next_tile[slice] < 3 * 4096;
             next_tile[slice]++) begin
          logic [19:0] key;
          logic [10:0] place;
          int tile;
          tile = next_tile[slice];
          key = {(tile < 4096) ? 8'd8 : ((tile < 8192) ? 8'd9 : 8'd24), 12'(tile)};
          place = {slice_of(key), set_of(key)};
          if (int'(slice_of(key)) == slice && !request_count.exists(key)
              && (!in_set.exists(place) || in_set[place] < 4)) begin
            in_set[place] = in_set.exists(place) ? in_set[place] + 1 : 1;
            fresh.push_back(key);
          end
        end
        if (fresh.size() < 8) begin
          report_error($sformatf("bench: %0d new keys left in slice %0d", fresh.size(), slice));
        end

        hold_new_jobs = 1'b1;
        foreach (fresh[i]) begin
          send_quad((lone + 1 + i % 3) % CLUSTERS, fresh[i], key_rate(fresh[i]));
        end
        foreach (fresh[i]) begin
          wait_request(fresh[i], 1, 3000);
        end
        hold_new_jobs = 1'b0;

        releasing = 1'b1;
        fork
          begin
            foreach (fresh[i]) begin
              complete_now(fresh[i], 2'd0);
              wait_cycles((round % 2 == 0) ? 1 : 1 + $urandom_range(1, 3));
            end
            releasing = 1'b0;
          end
        join_none

        // single hits until the last replay of the round is answered
        while (releasing || jobs.size() > 0 || open_count() > open_quads[lone].num()) begin
          if (lone_allowed(lone, 3 + $urandom_range(0, 3))) begin
            logic [127:0] data;
            logic [19:0] key;
            int target;
            target = slice;
            if ($urandom_range(1, 4) == 1) begin
              target = (slice + $urandom_range(1, SLICES - 1)) % SLICES;
            end
            key = warm[8 * target + $urandom_range(0, 7)];
            data = build_quad(lone, key, key_rate(key));
            lone_ids[lone][quad_id(data)] = 1'b1;
            send_queue[lone].push_back(data);
            sent++;
            if (target == slice) begin
              near_fills++;
            end
          end
          @(posedge clk);
        end
        wait_cycles($urandom_range(0, 7));
      end
      drain(20000);
      credit_delay_max = 4;
      $display("lone hits: %0d rounds, %0d sent (%0d for the slice of the round), %0d checked, %0d not of %0d cycles",
               rounds, sent, near_fills, lone_checked, lone_slow, HIT_UNHINDERED);
      if (lone_checked < LONE_MINIMUM) begin
        report_error($sformatf("lone hits: %0d checked, at least %0d wanted", lone_checked, LONE_MINIMUM));
      end
    endtask

    // Cluster 2 sends three hits of the slice in consecutive cycles and the other cluster one hit in the second of
    // them. Once the first hit of cluster 2 has entered, the other cluster comes first in turn, so the last hit of
    // cluster 2 waits behind its own in the second older window entry. The slice must take a waiting quad in every
    // cycle but in a service turn, so the answers leave one a cycle, none earlier than HIT_UNHINDERED cycles after its
    // transfer, and a turn on the way may hold each of them for one cycle.
    task send_burst(input int slice, input int other, ref logic [19:0] keys[$]);
      logic [127:0] data;
      logic [19:0] key;
      longint expected;
      longint start;

      burst_accepted.delete();
      burst_answered.delete();
      for (int n = 0; n < 4; n++) begin
        int cluster;
        cluster = (n == 3) ? other : 2;
        if (n == 3) begin
          @(posedge clk);
        end
        key = keys[4 * slice + n];
        data = build_quad(cluster, key, key_rate(key));
        burst_ids[cluster][quad_id(data)] = 1'b1;
        send_queue[cluster].push_back(data);
      end
      start = cycle;
      while (burst_answered.size() < 4 && cycle - start < 200) begin
        @(posedge clk);
      end
      if (burst_answered.size() < 4) begin
        report_error($sformatf("burst of slice %0d: %0d of 4 hits answered in 200 cycles", slice, burst_answered.size()));
        return;
      end

      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (burst_answered[j] < burst_answered[i]) begin
            longint swap;
            swap = burst_answered[i];
            burst_answered[i] = burst_answered[j];
            burst_answered[j] = swap;
            swap = burst_accepted[i];
            burst_accepted[i] = burst_accepted[j];
            burst_accepted[j] = swap;
          end
        end
      end
      expected = 0;
      for (int i = 0; i < 4; i++) begin
        int slack;
        if (burst_accepted[i] + 1 + HIT_UNHINDERED > expected) begin
          expected = burst_accepted[i] + 1 + HIT_UNHINDERED;
        end
        slack = turns_between(burst_accepted[i] + 1, expected - 1);
        if (burst_answered[i] < expected || burst_answered[i] > expected + slack) begin
          report_error($sformatf("burst of slice %0d: hit accepted at %0d answered from %0d, expected from %0d to %0d",
                                 slice, burst_accepted[i], burst_answered[i], expected, expected + slack));
        end
        expected = burst_answered[i] + 1;
      end
    endtask

    // Two clusters hold rsp_ready low until their replays have filled their answer stores, so that no replay of
    // theirs can be granted, and their held misses of one slice are then completed one a cycle. The slice's tag
    // fills wait for a free slot while the other two clusters send hits of it, which a fill may delay only in a fill turn.
    task run_fill_hits();
      logic [19:0] warm[$];
      logic [19:0] filler[$];
      logic [19:0] fresh[$];
      int stalled[2];
      int lone[2];
      int rounds;
      int turn;
      int sent;
      int checked_before;
      int slow_before;

      rounds = 16;
      if ($value$plusargs("fill_hit_rounds=%d", rounds)) begin
      end
      latency_min = 20;
      latency_max = 30;
      credit_delay_max = 2;
      credit_limit = MAX_CREDITS;
      fail_percent = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        offer_percent[c] = 100;
      end
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);

      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 4, warm);
      end
      foreach (warm[i]) begin
        send_quad(i % CLUSTERS, warm[i], key_rate(warm[i]));
      end
      drain(5000);

      sent = 0;
      checked_before = lone_checked;
      slow_before = lone_slow;
      for (int round = 0; round < rounds; round++) begin
        bit releasing;
        int slice;
        int other;
        slice = round % SLICES;
        other = (slice + 1 + $urandom_range(0, SLICES - 2)) % SLICES;

        // cluster 2 sends hits in every round, with one of clusters 0, 1 and 3
        lone[0] = 2;
        lone[1] = (round % 3 == 2) ? 3 : round % 3;
        stalled[0] = (lone[1] == 0) ? 1 : 0;
        stalled[1] = (lone[1] == 3) ? 1 : 3;
        foreach (stalled[k]) begin
          ready_mode[stalled[k]] = READY_LOW;
        end

        // replays of another slice take every answer slot of the stalled clusters
        filler.delete();
        fresh.delete();
        pick_keys(other, 16, filler);
        pick_keys(slice, 2 * (CLUSTER_CAP - 1), fresh);
        hold_new_jobs = 1'b1;
        foreach (filler[i]) begin
          send_quad(stalled[i % 2], filler[i], key_rate(filler[i]));
        end
        foreach (fresh[i]) begin
          send_quad(stalled[i % 2], fresh[i], key_rate(fresh[i]));
        end
        foreach (filler[i]) begin
          wait_request(filler[i], 1, 3000);
        end
        foreach (fresh[i]) begin
          wait_request(fresh[i], 1, 3000);
        end
        hold_new_jobs = 1'b0;
        foreach (filler[i]) begin
          complete_now(filler[i], 2'd0);
          wait_cycles(1);
        end
        wait_cycles(60);

        releasing = 1'b1;
        fork
          begin
            wait_cycles($urandom_range(0, 6));
            foreach (fresh[i]) begin
              complete_now(fresh[i], 2'd0);
              wait_cycles(1);
            end
            wait_cycles(2 * fresh.size() + 8);
            releasing = 1'b0;
          end
        join_none

        wait_cycles($urandom_range(4, 12));
        send_burst(slice, lone[1], warm);

        // one hit open at a time, with a gap of up to three cycles after each answer
        turn = 0;
        while (releasing) begin
          int cluster;
          cluster = lone[turn % 2];
          if (queued_quads() == 0 && open_quads[lone[0]].num() == 0 && open_quads[lone[1]].num() == 0
              && rsp_valid[cluster] == 1'b0 && cycle - last_transfer >= 3 + $urandom_range(0, 3)) begin
            logic [127:0] data;
            logic [19:0] key;
            key = warm[4 * slice + $urandom_range(0, 3)];
            data = build_quad(cluster, key, key_rate(key));
            lone_ids[cluster][quad_id(data)] = 1'b1;
            send_queue[cluster].push_back(data);
            sent++;
            turn++;
          end
          @(posedge clk);
        end

        set_ready(READY_ALWAYS, 100);
        drain(5000);
      end
      credit_delay_max = 4;
      $display("fill hits: %0d rounds, %0d single hits sent, %0d checked, %0d not of %0d cycles", rounds, sent,
               lone_checked - checked_before, lone_slow - slow_before, HIT_UNHINDERED);
    endtask

    // quads that meet a completion while its entry starts its replays
    task run_races();
      latency_min = 20;
      latency_max = 30;
      wait_open();
      map_default_pages();
      for (int pass = 0; pass < 2; pass++) begin
        for (int offset = -3; offset <= 22; offset++) begin
          logic [19:0] key;
          shade_job job;
          int listed;
          key = atlas_key(20 + offset + 3, 96 + 2 * pass);
          listed = 1 + (offset + 3 + pass) % 3;
          hold_new_jobs = 1'b1;
          for (int c = 0; c < CLUSTERS; c++) begin
            for (int n = 0; n < listed; n++) begin
              send_quad(c, key, '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
            end
          end
          wait_request(key, 1, 2000);
          wait_queues_empty();
          wait_cycles(12);
          hold_new_jobs = 1'b0;
          job = job_of(key);
          if (job == null) begin
            report_error($sformatf("races: no held request of key %05h", key));
            continue;
          end

          // the completion is taken at the edge after due, and a quad queued in cycle T transfers at T + 1
          job.due = cycle + 6;
          job.hold = 1'b0;
          while (cycle < job.due + offset) begin
            @(posedge clk);
          end
          for (int c = 0; c < CLUSTERS; c++) begin
            if (pass == 0 || c % 2 == 0) begin
              send_quad(c, key, '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
              send_quad(c, key, '{x: 2'($urandom_range(0, 3)), y: 2'($urandom_range(0, 3))});
            end
          end
          drain(3000);
          if (request_count[key] != 1) begin
            report_error($sformatf("races: key %05h got %0d shading requests, arrivals %0d cycles from its completion",
                                   key, request_count[key], offset));
          end
        end
      end
    endtask

    // rst_n falls in mid-traffic at phases across the clk period, each time just after an edge at which a port is
    // open. The monitors above sample the ports just after each fall and at every edge while rst_n is low, and
    // the quads taken before the fall are dropped.
    task run_port_resets();
      real phases[$] = '{0.02, 0.2, 0.4, 0.6, 0.8, 0.98};
      logic [19:0] key;
      latency_min = 10;
      latency_max = 30;
      wait_open();
      map_default_pages();

      foreach (phases[k]) begin
        longint start;
        int port;
        port = k % CLUSTERS;
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int i = 0; i < 8; i++) begin
            key = atlas_key($urandom_range(0, 127), $urandom_range(60, 67));
            send_quad(c, key, key_rate(key));
          end
        end
        wait_cycles(2 + k % 3);
        start = cycle;
        do begin
          @(posedge clk);
          #(clk_period * 0.01);
        end while (!(req_valid[port] && req_ready[port]) && cycle - start < 200);
        if (!req_ready[port]) begin
          report_error($sformatf("bench: port %0d never open before the reset", port));
        end
        #(clk_period * (phases[k] - 0.01));
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        for (int c = 0; c < CLUSTERS; c++) begin
          send_queue[c].delete();
        end
        wait_open();
      end
      for (int i = 0; i < 16; i++) begin
        key = atlas_key($urandom_range(0, 127), $urandom_range(60, 67));
        send_quad(i % CLUSTERS, key, key_rate(key));
      end
      drain(5000);
    endtask

    // reads of EPOCH and writes of PAGE[9] while quads flow, with presetn falling inside the completing cycle, 0.3 to
    // 9.7 ns after the pclk edge that raises apb_pready
    task run_apb_resets();
      real offsets[$] = '{0.3, 2.0, 5.4, 9.7};
      logic [19:0] key;
      logic [31:0] rdata;
      logic [31:0] word;
      bit slverr;
      bit abandoned;
      wait_open();
      map_default_pages();
      for (int i = 0; i < 32; i++) begin
        key = atlas_key(64 + $urandom_range(0, 31), $urandom_range(0, 3));
        send_quad(i % CLUSTERS, key, key_rate(key));
      end
      for (int kind = 0; kind < 2; kind++) begin
        foreach (offsets[k]) begin
          bit write;
          logic [11:0] address;
          write = (kind == 1);
          address = write ? 12'h424 : 12'h004;
          word = make_page_word(1'b1, '{x: 2'(k % 4), y: 2'd3}, 6'd17, 21'(k + 1));
          done = 1'b0;
          fork
            begin
              apb_access(write, address, word, write_rdata, write_slverr, write_abandoned);
              done = 1'b1;
            end
          join_none
          @(posedge apb_pready);
          #(offsets[k]);
          pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
          while (!done) begin
            @(posedge pclk);
          end
          if (write_slverr) begin
            report_error($sformatf("access to %03h ended with pslverr around presetn", address));
          end
          if (kind == 0 && !write_abandoned && write_rdata != {12'h0, epoch_value}) begin
            report_error($sformatf("EPOCH read %08h before presetn fell %0.1f ns into its completing cycle",
                                   write_rdata, offsets[k]));
          end
          if (write) begin
            apb_access(1'b0, 12'h424, '0, rdata, slverr, abandoned);
            if (slverr || abandoned || (write_abandoned ? rdata != word && rdata != page_plan[9] : rdata != word)) begin
              report_error($sformatf("PAGE[9] reads %08h after a write of %08h cut by presetn %0.1f ns into its completing cycle",
                                     rdata, word, offsets[k]));
            end else begin
              model.pages[9].write_resolved(rdata, cycle);
              page_plan[9] = rdata;
            end
          end
        end
      end
      drain(5000);
    endtask

    // number of open quads of a cluster in one slice
    function int quads_in_slice(int cluster, int slice);
      int total;
      total = 0;
      foreach (open_quads[cluster][id]) begin
        if (int'(slice_of(open_quads[cluster][id].key)) == slice) begin
          total++;
        end
      end
      return total;
    endfunction

    // A slice full of held misses, with every cluster offering one more new key of it throughout. Completions then
    // free one entry at a time, every period cycles. Among the ports that offered in the cycle before, one is
    // opened in a rotating order, so a port that offers all along and is below its cap is passed over by at most
    // three openings of the other ports.
    task run_low_room();
      int periods[$] = '{12, 8, 16, 9, 10, 11, 13, 7};
      logic [19:0] fresh[$];
      int pages[$] = '{8, 9, 24, 25};
      int passed[CLUSTERS];
      int taken_before[CLUSTERS];
      int order[$];
      int slice;
      int worst;
      latency_min = 20;
      latency_max = 30;
      wait_open();
      map_default_pages();
      slice = 5;
      foreach (pages[p]) begin
        for (int t = 0; t < 4096; t++) begin
          logic [19:0] key;
          key = {8'(pages[p]), 12'(t)};
          if (int'(slice_of(key)) == slice && !request_count.exists(key)) begin
            fresh.push_back(key);
          end
        end
      end

      // the table filled, then each cluster waits with a ninth key
      hold_new_jobs = 1'b1;
      for (int n = 0; n < PMT_ENTRIES / CLUSTERS + 1; n++) begin
        for (int c = 0; c < CLUSTERS; c++) begin
          logic [19:0] key;
          key = fresh.pop_front();
          send_quad(c, key, key_rate(key));
        end
      end
      while (jobs.size() < PMT_ENTRIES && cycle - last_progress < 2000) begin
        @(posedge clk);
      end
      wait_cycles(20);
      if (req_valid != '1 || jobs.size() != PMT_ENTRIES) begin
        report_error($sformatf("low room: %0d requests held and ports %b offering, expected %0d and all", jobs.size(),
                               req_valid, PMT_ENTRIES));
      end

      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            for (int c = 0; c < CLUSTERS; c++) begin
              if (send_queue[c].size() == 0) begin
                logic [19:0] key;
                key = fresh.pop_front();
                send_quad(c, key, key_rate(key));
              end
            end
            @(posedge clk);
          end
        end
      join_none

      pulsing = 1'b1;
      foreach (passed[c]) begin
        passed[c] = 0;
        taken_before[c] = accepted_count[c];
      end
      worst = 0;
      fork
        begin
          bit offered[CLUSTERS];
          while (pulsing) begin
            foreach (offered[c]) begin
              offered[c] = req_valid[c] && quads_in_slice(c, slice) < 3 * PMT_ENTRIES / 8;
            end
            @(posedge clk);
            #(clk_period * 0.01);
            for (int c = 0; c < CLUSTERS; c++) begin
              if (accepted_count[c] != taken_before[c]) begin
                order.push_back(c);
                passed[c] = 0;
                for (int other = 0; other < CLUSTERS; other++) begin
                  if (other != c && offered[other] && accepted_count[other] == taken_before[other]) begin
                    passed[other]++;
                    if (passed[other] > worst) begin
                      worst = passed[other];
                    end
                    if (passed[other] == CLUSTERS) begin
                      report_error($sformatf("low room in slice %0d: cluster %0d, offering all along, passed over by %0d openings in a row (order %p)",
                                             slice, other, passed[other], order));
                    end
                  end
                end
                taken_before[c] = accepted_count[c];
              end
            end
          end
        end
      join_none

      // one entry freed every period cycles, oldest request first
      foreach (periods[p]) begin
        for (int turn = 0; turn < 6; turn++) begin
          foreach (jobs[i]) begin
            if (jobs[i].hold) begin
              jobs[i].hold = 1'b0;
              jobs[i].due = cycle;
              break;
            end
          end
          wait_cycles(periods[p]);
        end
      end
      pulsing = 1'b0;
      feeding = 1'b0;
      wait_cycles(2);
      $display("low room in slice %0d: %0d openings, clusters %p, a waiting port passed over at most %0d times",
               slice, order.size(), order, worst);
      release_jobs();
      drain(5000);
    endtask

    // Port 0 holds rsp_ready low until its store is full, so that its last claims leave room for one more answer at
    // most, and then takes every answer. Ports 1 to 3 then send hits of one slice and of another slice in turn, so
    // that quads older than any new one wait for the first slice, and port 0 sends a hit of that slice and then a hit
    // of a slice that no other quad wants. The second hit is its cluster's second quad, offered while the empty
    // store has room for two more answers, so it takes HIT_UNHINDERED cycles, one more at a turn, and one more when
    // the first hit is answered in the cycle before it. A draw counts as held when the first hit takes at least two
    // cycles more than HIT_UNHINDERED, and SECOND_HELD_MINIMUM draws must be held.
    localparam int SECOND_FILL = 14;
    localparam int SECOND_HELD_MINIMUM = 2;

    task run_second_quad();
      logic [19:0] warm[$];
      int draws;
      int held;
      int seed;

      if ($value$plusargs("second_seed=%d", seed)) begin
        void'($urandom(seed));
      end
      draws = 8;
      if ($value$plusargs("second_draws=%d", draws)) begin
      end
      latency_min = 6;
      latency_max = 6;
      credit_delay_max = 2;
      credit_limit = MAX_CREDITS;
      fail_percent = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        offer_percent[c] = 100;
      end
      wait_open();
      map_default_pages();
      set_ready(READY_ALWAYS, 100);

      for (int s = 0; s < SLICES; s++) begin
        pick_keys(s, 8, warm);
      end
      foreach (warm[i]) begin
        send_quad(i % CLUSTERS, warm[i], key_rate(warm[i]));
      end
      drain(5000);

      held = 0;
      for (int d = 0; d < draws; d++) begin
        logic [127:0] quads[2];
        logic [15:0] ids[2];
        longint accepted[2];
        int latency[2];
        int blocked;
        int other;
        int allowed;

        blocked = $urandom_range(0, SLICES - 1);
        other = (blocked + $urandom_range(1, SLICES - 1)) % SLICES;

        // the store filled, then emptied
        ready_mode[0] = READY_LOW;
        for (int i = 0; i < SECOND_FILL; i++) begin
          logic [19:0] key;
          key = warm[8 * ((blocked + 1 + i) % SLICES) + $urandom_range(0, 7)];
          send_quad(0, key, key_rate(key));
        end
        wait_cycles(60);
        ready_mode[0] = READY_ALWAYS;
        drain(2000);
        wait_cycles($urandom_range(2, 20));

        // quads of ports 1 to 3 wait for the blocked slice
        feeding = 1'b1;
        fork
          begin
            int sent[CLUSTERS];
            sent = '{0, 0, 0, 0};
            while (feeding) begin
              for (int c = 1; c < CLUSTERS; c++) begin
                while (send_queue[c].size() < 2) begin
                  logic [19:0] key;
                  int slice;
                  slice = blocked;
                  if (sent[c] % 2 == 1) begin
                    slice = (blocked + c) % SLICES;
                    if (slice == other) begin
                      slice = (blocked + c + 3) % SLICES;
                    end
                  end
                  key = warm[8 * slice + $urandom_range(0, 7)];
                  send_quad(c, key, key_rate(key));
                  sent[c]++;
                end
              end
              @(posedge clk);
            end
          end
        join_none
        wait_cycles(12 + $urandom_range(0, 15));

        for (int q = 0; q < 2; q++) begin
          logic [19:0] key;
          key = warm[8 * ((q == 0) ? blocked : other) + $urandom_range(0, 7)];
          quads[q] = build_quad(0, key, key_rate(key));
          ids[q] = quad_id(quads[q]);
          timed_valid[0][ids[q]] = -1;
          send_queue[0].push_back(quads[q]);
        end
        accepted = '{-1, -1};
        while (timed_valid[0][ids[0]] < 0 || timed_valid[0][ids[1]] < 0) begin
          @(posedge clk);
          for (int q = 0; q < 2; q++) begin
            if (accepted[q] < 0 && open_quads[0].exists(ids[q])) begin
              accepted[q] = open_quads[0][ids[q]].accepted;
            end
          end
        end
        feeding = 1'b0;

        for (int q = 0; q < 2; q++) begin
          latency[q] = int'(timed_valid[0][ids[q]] - 1 - accepted[q]);
        end
        allowed = HIT_UNHINDERED + int'(met_turn(accepted[1]))
                  + int'(timed_valid[0][ids[0]] == timed_valid[0][ids[1]] - 1);
        if (latency[0] >= HIT_UNHINDERED + 2) begin
          held++;
        end
        $display("second quad %0d: hits of slices %0d and %0d transferred at %0d and %0d took %0d and %0d cycles", d,
                 blocked, other, accepted[0], accepted[1], latency[0], latency[1]);
        if (latency[1] > allowed) begin
          report_error($sformatf("second quad %0d: hit of slice %0d transferred at %0d took %0d cycles, at most %0d allowed, while the older hit of slice %0d took %0d",
                                 d, other, accepted[1], latency[1], allowed, blocked, latency[0]));
        end
        timed_valid[0].delete(ids[0]);
        timed_valid[0].delete(ids[1]);
        drain(2000);
      end
      credit_delay_max = 4;
      if (held < SECOND_HELD_MINIMUM) begin
        report_error($sformatf("bench: second quad held the first hit in %0d draws of %0d, at least %0d wanted", held,
                               draws, SECOND_HELD_MINIMUM));
      end
    endtask

    // Two to four new keys of one slice and set, from different ports 0 to 5 cycles apart, into an empty set, a
    // set of an older epoch or a set that holds two current keys. The set has a free way for each key, so each key
    // is held after its completion and a quad of each hits.
    task run_set_misses();
      logic [8:0] tags[$] = '{9'd16, 9'd48, 9'd17, 9'd49, 9'd18, 9'd50, 9'd19, 9'd51};
      int sets[4][6];
      int slice;
      latency_min = 10;
      latency_max = 40;
      wait_open();
      map_default_pages();

      // a fresh set of its own for every case, in slices taken in turn
      slice = 0;
      for (int variant = 0; variant < 4; variant++) begin
        for (int gap = 0; gap < 6; gap++) begin
          int set;
          slice = (slice + 3) % SLICES;
          set = 255;
          while (set > 0 && (set_used.exists({3'(slice), 8'(set)}) || model.set_keys.exists({3'(slice), 8'(set)}))) begin
            set--;
          end
          set_used[{3'(slice), 8'(set)}] = 1'b1;
          sets[variant][gap] = slice * 256 + set;
        end
      end

      // variant 2: four keys shaded, then a new epoch
      for (int gap = 0; gap < 6; gap++) begin
        for (int t = 0; t < 4; t++) begin
          logic [19:0] key;
          key = key_from(3'(sets[2][gap] / 256), 8'(sets[2][gap] % 256), tags[4 + t]);
          send_quad(t, key, key_rate(key));
        end
      end
      drain(3000);
      write_epoch(epoch_value ^ 20'hfffff);
      settle_epoch();

      // variant 3: two keys shaded in the current epoch
      for (int gap = 0; gap < 6; gap++) begin
        for (int t = 0; t < 2; t++) begin
          logic [19:0] key;
          key = key_from(3'(sets[3][gap] / 256), 8'(sets[3][gap] % 256), tags[6 + t]);
          send_quad(t, key, key_rate(key));
        end
      end
      drain(3000);

      for (int variant = 0; variant < 4; variant++) begin
        for (int gap = 0; gap < 6; gap++) begin
          logic [19:0] keys[$];
          logic [19:0] held[$];
          string where;
          int set;
          slice = sets[variant][gap] / 256;
          set = sets[variant][gap] % 256;
          keys.delete();
          held.delete();
          for (int t = 0; t < ((variant == 1) ? 4 : 2); t++) begin
            keys.push_back(key_from(3'(slice), 8'(set), tags[t]));
          end
          if (variant == 3) begin
            held.push_back(key_from(3'(slice), 8'(set), tags[6]));
            held.push_back(key_from(3'(slice), 8'(set), tags[7]));
          end
          where = (variant == 2) ? "a set of an older epoch" : ((variant == 3) ? "a set holding two keys" : "an empty set");

          foreach (keys[i]) begin
            if (i > 0) begin
              wait_cycles(gap);
            end
            send_quad(i, keys[i], key_rate(keys[i]));
          end
          drain(3000);
          foreach (keys[i]) begin
            send_quad((i + 2) % CLUSTERS, keys[i], key_rate(keys[i]));
          end
          foreach (held[i]) begin
            send_quad(i, held[i], key_rate(held[i]));
          end
          drain(3000);
          foreach (keys[i]) begin
            if (request_count[keys[i]] != 1) begin
              report_error($sformatf("key %05h, one of %0d misses %0d cycles apart into %s (slice %0d set %02h), was shaded %0d times",
                                     keys[i], keys.size(), gap, where, slice, set, request_count[keys[i]]));
            end
          end
          foreach (held[i]) begin
            if (request_count[held[i]] != 1) begin
              report_error($sformatf("key %05h, held in slice %0d set %02h before %0d misses %0d cycles apart, was shaded %0d times",
                                     held[i], slice, set, keys.size(), gap, request_count[held[i]]));
            end
          end
        end
      end

      // Four misses held at once in a set whose four ways hold current keys. The last of them finds one way
      // that no pending entry takes and must choose it, so the four new keys fill four ways.
      for (int round = 0; round < 8; round++) begin
        logic [19:0] shaded[$];
        logic [19:0] fresh[$];
        int set;
        slice = (round * 5) % SLICES;
        set = fresh_set(slice);
        for (int t = 0; t < 4; t++) begin
          shaded.push_back(key_from(3'(slice), 8'(set), tags[4 + t]));
          fresh.push_back(key_from(3'(slice), 8'(set), tags[t]));
        end
        foreach (shaded[i]) begin
          send_quad(i, shaded[i], key_rate(shaded[i]));
        end
        drain(3000);

        hold_new_jobs = 1'b1;
        foreach (fresh[i]) begin
          send_quad((i + 1) % CLUSTERS, fresh[i], key_rate(fresh[i]));
        end
        foreach (fresh[i]) begin
          wait_request(fresh[i], 1, 2000);
        end
        release_jobs();
        drain(3000);

        foreach (fresh[i]) begin
          send_quad((i + 2) % CLUSTERS, fresh[i], key_rate(fresh[i]));
        end
        drain(3000);
        foreach (fresh[i]) begin
          if (request_count[fresh[i]] != 1) begin
            report_error($sformatf("key %05h, one of four misses held in the full slice %0d set %02h, was shaded %0d times",
                                   fresh[i], slice, set, request_count[fresh[i]]));
          end
        end
      end

      // A miss one cycle behind a miss of another set of its slice, each set holding three keys. Each takes the
      // free way of its own set, which is the same way number in both, so no key of either set is evicted.
      for (int round = 0; round < 4; round++) begin
        logic [19:0] keys[$];
        int sets[2];
        slice = (round * 3 + 2) % SLICES;
        sets[0] = fresh_set(slice);
        sets[1] = fresh_set(slice);
        for (int n = 0; n < 2; n++) begin
          for (int t = 0; t < 4; t++) begin
            keys.push_back(key_from(3'(slice), 8'(sets[n]), tags[t]));
          end
        end
        for (int t = 0; t < 3; t++) begin
          send_quad(t, keys[t], key_rate(keys[t]));
          send_quad(t, keys[4 + t], key_rate(keys[4 + t]));
        end
        drain(3000);

        send_quad(3, keys[3], key_rate(keys[3]));
        send_quad(3, keys[7], key_rate(keys[7]));
        drain(3000);

        foreach (keys[i]) begin
          send_quad(i % CLUSTERS, keys[i], key_rate(keys[i]));
        end
        drain(3000);
        foreach (keys[i]) begin
          if (request_count[keys[i]] != 1) begin
            report_error($sformatf("key %05h of slice %0d set %02h, beside a miss in set %02h one cycle apart, was shaded %0d times",
                                   keys[i], slice, sets[i / 4], sets[1 - i / 4], request_count[keys[i]]));
          end
        end
      end
    endtask

    // an unused set of the slice, counted down from the highest
    function int fresh_set(int slice);
      int set;
      set = 255;
      while (set > 0 && (set_used.exists({3'(slice), 8'(set)}) || model.set_keys.exists({3'(slice), 8'(set)}))) begin
        set--;
      end
      set_used[{3'(slice), 8'(set)}] = 1'b1;
      return set;
    endfunction

    // Every port floods one slice with new keys while the scheduler holds few credits or completes quickly. An
    // entry sends its request after at most PMT_ENTRIES - 1 other requests of its slice, and from the transfer of
    // its quad the slice may send one request a cycle for REQUEST_LIMIT cycles besides. The specification gives
    // the replays an order but no time, so an answer must come within a generous 300 cycles of its completion.
    localparam int BUSY_REQUESTS = PMT_ENTRIES - 1 + REQUEST_LIMIT;
    localparam int BUSY_REPLAY = 300;

    task flood_slice(input int slice, input int credits, input int credit_max, input int latency, input int span);
      logic [19:0] fresh[$];
      logic [19:0] watched[$];
      int baseline[logic [19:0]];
      int pages[$] = '{8, 9, 24, 25};
      int most_passed;
      int slowest;
      longint start;
      longint quads;
      credit_limit = credits;
      credit_delay_max = credit_max;
      latency_min = latency;
      latency_max = latency;
      foreach (pages[p]) begin
        for (int t = 0; t < 4096; t++) begin
          logic [19:0] key;
          key = {8'(pages[p]), 12'(t)};
          if (int'(slice_of(key)) == slice && !request_count.exists(key)) begin
            fresh.push_back(key);
          end
        end
      end
      fresh.shuffle();

      feeding = 1'b1;
      fork
        begin
          while (feeding) begin
            for (int c = 0; c < CLUSTERS; c++) begin
              while (send_queue[c].size() < 2 && fresh.size() > 0) begin
                logic [19:0] key;
                key = fresh.pop_front();
                send_quad(c, key, key_rate(key));
                watched.push_back(key);
              end
            end
            @(posedge clk);
          end
        end
      join_none

      most_passed = 0;
      slowest = 0;
      start = cycle;
      quads = accepted_total;
      while (cycle - start < span) begin
        @(posedge clk);
        for (int i = watched.size() - 1; i >= 0; i--) begin
          logic [19:0] key;
          key_history state;
          key = watched[i];
          state = model.key_state(key);
          if (!request_count.exists(key)) begin
            if (state.open.size() > 0 && !baseline.exists(key)) begin
              baseline[key] = requests_by_slice[slice];
            end else if (baseline.exists(key)) begin
              int passed;
              passed = requests_by_slice[slice] - baseline[key];
              if (passed > most_passed) begin
                most_passed = passed;
              end
              if (passed > BUSY_REQUESTS) begin
                report_error($sformatf("busy slice %0d: key %05h accepted at %0d has no shading request after %0d requests of other keys (bound %0d)",
                                       slice, key, state.open[0].accepted, passed, BUSY_REQUESTS));
                watched.delete(i);
              end
            end
          end else if (state.open.size() == 0) begin
            watched.delete(i);
          end else if (completion_cycle.exists(key)) begin
            if (int'(cycle - completion_cycle[key]) > slowest) begin
              slowest = int'(cycle - completion_cycle[key]);
            end
            if (cycle - completion_cycle[key] > BUSY_REPLAY) begin
              report_error($sformatf("busy slice %0d: key %05h completed at %0d has %0d quads unanswered after %0d cycles (generous bound %0d, none specified)",
                                     slice, key, completion_cycle[key], state.open.size(), cycle - completion_cycle[key],
                                     BUSY_REPLAY));
              watched.delete(i);
            end
          end
        end
      end
      feeding = 1'b0;
      $display("busy slice %0d, %0d credits: %0d quads in %0d cycles from %0d, a request waited for at most %0d others, an answer at most %0d cycles after its completion",
               slice, credits, accepted_total - quads, span, start, most_passed, slowest);

      // the credits held back are returned
      credit_limit = MAX_CREDITS;
      credit_delay_max = 4;
      for (int i = 0; i < credits_withheld; i++) begin
        credit_due.push_back(cycle + 1 + i);
      end
      credits_withheld = 0;
      drain(10000);
    endtask

    task run_busy_slice();
      wait_open();
      map_default_pages();
      flood_slice(6, 1, 30, 185, 1500);
      flood_slice(2, 8, 3, 36, 1000);
    endtask

  endclass

  bench_steps steps = new();

  // software: map pages that shading requests found non-resident
  initial begin
    forever begin
      @(posedge pclk);
      if (map_queue.size() > 0 && presetn && rst_n && !closed) begin
        int page;
        page = map_queue[0];
        if (!page_resident(model.pages[page].current())) begin
          steps.apb_write(12'h400 + 12'(page * 4), page_plan[page]);
        end
        void'(map_queue.pop_front());
      end
    end
  end

  initial begin
    int seed;
    model = new();
    generation_epoch[0] = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      offer_percent[c] = 100;
      next_id[c] = 16'(c * 4096);
      ready_mode[c] = READY_ALWAYS;
      ready_percent[c] = 100;
      ready_period[c] = SERVICE_PERIOD;
      ready_phase[c] = 0;
      rsp_valid_since[c] = -1;
      last_ready_low[c] = 0;
      rsp_pending[c] = 1'b0;
      order_check[c] = 1'b0;
      order_last[c] = 0;
      order_last_id[c] = '0;
      req_data[c] = '0;
      accepted_count[c] = 0;
      answered_count[c] = 0;
    end
    foreach (page_plan[p]) begin
      page_plan[p] = make_page_word(1'b1, '{x: 2'd3, y: 2'd3}, 6'(p), 21'(p));
    end
    foreach (dropped_expected[s]) begin
      dropped_expected[s] = 0;
      requests_by_slice[s] = 0;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    if ($value$plusargs("max_errors=%d", max_errors)) begin
    end
    if ($value$plusargs("order_spell=%d", order_spell)) begin
    end
    if ($value$plusargs("trace_from=%d", trace_from)) begin
      trace_to = trace_from + 200;
    end
    if ($value$plusargs("trace_to=%d", trace_to)) begin
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    // both resets at their minimum length from the start state
    main_reset_effects();
    #(RESET_MIN_NS + 0.213);
    rst_n = 1'b1;
    presetn = 1'b1;
    main_reset_released();
    reset_seen = 1'b1;

    // a run may name several tests, separated by commas, which run in turn
    begin
      string tests[$];
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (tests[t]) begin
        case (tests[t])
          "workload": steps.run_workload();
          "merge": steps.run_merge();
          "one_slice": steps.run_one_slice();
          "stall": steps.run_stall();
          "answer_order": steps.run_answer_order_alone();
          "pages": steps.run_pages();
          "resets": steps.run_resets();
          "reset_pulses": steps.run_reset_pulses();
          "frames": steps.run_frames();
          "random": steps.run_random();
          "full_table": steps.run_full_table();
          "races": steps.run_races();
          "hot_slice": steps.run_hot_slice();
          "hit_stream": steps.run_hit_stream();
          "answer_phase": steps.run_answer_phase();
          "fill_burst": steps.run_fill_burst();
          "lone_hits": steps.run_lone_hits();
          "fill_hits": steps.run_fill_hits();
          "port_resets": steps.run_port_resets();
          "apb_resets": steps.run_apb_resets();
          "low_room": steps.run_low_room();
          "second_quad": steps.run_second_quad();
          "set_misses": steps.run_set_misses();
          "busy_slice": steps.run_busy_slice();
          default: begin
            report_error($sformatf("unknown test %s", tests[t]));
          end
        endcase
      end
    end
    steps.finish_run();
  end

endmodule

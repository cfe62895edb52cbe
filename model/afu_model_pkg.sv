package afu_model_pkg;

  localparam int CLUSTERS = 4;
  localparam int SLICES = 8;
  localparam int PAGES = 256;
  localparam int PMT_ENTRIES = 32;
  localparam int MAX_CREDITS = 15;
  localparam int HIT_UNHINDERED = 6;

  // every hit is checked against the design's bound, and the runs count the hits over the limit that
  // max_hit_cycles is judged against
  localparam int HIT_BOUND = 42;
  localparam int HIT_LIMIT = 11;

  // service turns, each ending at an edge counted after rst_n rises (first edge 1), repeating
  localparam int SERVICE_PERIOD = 16;
  localparam int FILL_TURN_EDGE = 20;
  localparam int ANSWER_TURN_EDGE = 10;
  localparam int REPLAY_TURN_EDGE = 12;

  localparam int CLEAR_LIMIT = 270;
  localparam int CREDIT_HOLDOFF = 8;

  // x^11 + x^2 + 1
  localparam logic [11:0] HASH_POLY = 12'b1000_0000_0101;

  typedef struct packed {
    logic [1:0] y;
    logic [1:0] x;
  } rate_t;

  // lookup key and slice hash

  function automatic logic [19:0] lookup_key(input logic [7:0] page, input logic [5:0] tile_x,
                                             input logic [5:0] tile_y);
    logic [19:0] key;
    key[19:12] = page;
    for (int i = 0; i < 6; i++) begin
      key[2*i] = tile_x[i];
      key[2*i+1] = tile_y[i];
    end
    return key;
  endfunction

  function automatic logic [10:0] key_remainder(input logic [19:0] key);
    logic [19:0] r;
    r = key;
    for (int i = 19; i >= 11; i--) begin
      if (r[i]) begin
        r = r ^ (20'(HASH_POLY) << (i - 11));
      end
    end
    return r[10:0];
  endfunction

  function automatic logic [2:0] slice_of(input logic [19:0] key);
    logic [10:0] r;
    r = key_remainder(key);
    return {r[2] ^ r[3], r[1], r[0]};
  endfunction

  function automatic logic [7:0] set_of(input logic [19:0] key);
    logic [10:0] r;
    r = key_remainder(key);
    return r[10:3];
  endfunction

  function automatic logic [8:0] tag_of(input logic [19:0] key);
    return key[19:11];
  endfunction

  function automatic logic [19:0] key_from(input logic [2:0] slice, input logic [7:0] set,
                                           input logic [8:0] tag);
    logic [10:0] r;
    logic [10:0] upper;
    r = {set, slice[2] ^ set[0], slice[1:0]};
    upper = key_remainder({tag, 11'b0});
    return {tag, r ^ upper};
  endfunction

  function automatic logic [5:0] key_tile_x(input logic [19:0] key);
    logic [5:0] t;
    for (int i = 0; i < 6; i++) begin
      t[i] = key[2*i];
    end
    return t;
  endfunction

  function automatic logic [5:0] key_tile_y(input logic [19:0] key);
    logic [5:0] t;
    for (int i = 0; i < 6; i++) begin
      t[i] = key[2*i+1];
    end
    return t;
  endfunction

  // every aligned 4x2 and 2x4 block of one page must reach all eight slices
  function automatic int block_cover_faults();
    int faults;
    faults = 0;

    // one flat loop over page, shape and block keeps the simulator from unrolling it
    for (int n = 0; n < PAGES * 2 * 512; n++) begin
      int page;
      int shape;
      int block;
      int width;
      int bx;
      int by;
      logic [7:0] seen;
      page = n / 1024;
      shape = (n / 512) % 2;
      block = n % 512;
      width = (shape == 0) ? 4 : 2;
      bx = (block % (64 / width)) * width;
      by = (block / (64 / width)) * (8 / width);
      seen = '0;
      for (int i = 0; i < 8; i++) begin
        seen[slice_of(lookup_key(8'(page), 6'(bx + i % width), 6'(by + i / width)))] = 1'b1;
      end
      if (seen != 8'hff) begin
        faults++;
      end
    end
    return faults;
  endfunction

  function automatic int key_recovery_faults();
    int faults;
    faults = 0;
    for (int k = 0; k < (1 << 20); k++) begin
      logic [19:0] key;
      key = 20'(k);
      if (key_from(slice_of(key), set_of(key), tag_of(key)) != key) begin
        faults++;
      end
    end
    return faults;
  endfunction

  // quad request fields

  function automatic logic [15:0] quad_id(input logic [127:0] quad);
    return quad[15:0];
  endfunction

  function automatic logic [7:0] quad_page(input logic [127:0] quad);
    return quad[23:16];
  endfunction

  function automatic logic [5:0] quad_tile_x(input logic [127:0] quad);
    return quad[29:24];
  endfunction

  function automatic logic [5:0] quad_tile_y(input logic [127:0] quad);
    return quad[35:30];
  endfunction

  function automatic logic [22:0] quad_pixel(input logic [127:0] quad, input int i);
    return quad[36 + 23 * i +: 23];
  endfunction

  function automatic logic [19:0] quad_key(input logic [127:0] quad);
    return lookup_key(quad_page(quad), quad_tile_x(quad), quad_tile_y(quad));
  endfunction

  function automatic logic [22:0] make_pixel(input logic valid, input rate_t rate, input logic [8:0] u,
                                             input logic [8:0] v);
    return {v, u, rate.y, rate.x, valid};
  endfunction

  function automatic logic [127:0] make_quad(input logic [15:0] id, input logic [7:0] page,
                                             input logic [5:0] tile_x, input logic [5:0] tile_y,
                                             input logic [22:0] pixel0, input logic [22:0] pixel1,
                                             input logic [22:0] pixel2, input logic [22:0] pixel3);
    return {pixel3, pixel2, pixel1, pixel0, tile_y, tile_x, page, id};
  endfunction

  // per axis the smallest rate among valid pixels, 3 with none valid
  function automatic rate_t finest_rate(input logic [127:0] quad);
    rate_t finest;
    finest = '{x: 2'd3, y: 2'd3};
    for (int i = 0; i < 4; i++) begin
      logic [22:0] pixel;
      pixel = quad_pixel(quad, i);
      if (pixel[0]) begin
        if (pixel[2:1] < finest.x) begin
          finest.x = pixel[2:1];
        end
        if (pixel[4:3] < finest.y) begin
          finest.y = pixel[4:3];
        end
      end
    end
    return finest;
  endfunction

  function automatic rate_t finer_rate(input rate_t a, input rate_t b);
    rate_t finer;
    finer.x = (a.x < b.x) ? a.x : b.x;
    finer.y = (a.y < b.y) ? a.y : b.y;
    return finer;
  endfunction

  // page word

  function automatic logic page_resident(input logic [31:0] word);
    return word[0];
  endfunction

  function automatic rate_t page_rate(input logic [31:0] word);
    return '{x: word[2:1], y: word[4:3]};
  endfunction

  function automatic logic [5:0] page_ppage(input logic [31:0] word);
    return word[10:5];
  endfunction

  function automatic logic [31:0] make_page_word(input logic resident, input rate_t rate,
                                                 input logic [5:0] ppage, input logic [20:0] user);
    return {user, ppage, rate.y, rate.x, resident};
  endfunction

  // texel address

  function automatic logic [8:0] texel_offset(input logic [5:0] tile, input logic [3:0] half_texel,
                                              input logic [1:0] rate);
    int t;
    int last;
    t = (int'(half_texel) - (1 << rate)) >>> (rate + 1);
    last = (8 >> rate) - 1;
    if (t < 0) begin
      t = 0;
    end
    if (t > last) begin
      t = last;
    end
    return 9'(int'(tile) * 8 + t);
  endfunction

  function automatic logic [23:0] texel_address(input logic [22:0] pixel, input logic [5:0] tile_x,
                                                input logic [5:0] tile_y, input rate_t rate,
                                                input logic [5:0] ppage);
    logic [8:0] column;
    logic [8:0] row;
    if (!pixel[0]) begin
      return '0;
    end
    column = texel_offset(tile_x, pixel[13:10], rate.x);
    row = texel_offset(tile_y, pixel[22:19], rate.y);
    return {ppage, row, column};
  endfunction

  function automatic logic [111:0] response_data(input logic [127:0] quad, input rate_t rate,
                                                 input logic [5:0] ppage);
    logic [111:0] data;
    data[15:0] = quad_id(quad);
    for (int i = 0; i < 4; i++) begin
      data[16 + 24 * i +: 24] = texel_address(quad_pixel(quad, i), quad_tile_x(quad), quad_tile_y(quad),
                                              rate, ppage);
    end
    return data;
  endfunction

  // shading request and completion fields

  typedef struct {
    logic [2:0]  slice;
    logic [5:0]  entry;
    logic [19:0] key;
    rate_t       rate;
    logic [5:0]  ppage;
    logic        resident;
    logic [19:0] epoch;
    logic [3:0]  reserved;
  } shade_request_t;

  function automatic shade_request_t unpack_request(input logic [63:0] data);
    shade_request_t request;
    request.slice = data[2:0];
    request.entry = data[8:3];
    request.key = data[28:9];
    request.rate.x = data[30:29];
    request.rate.y = data[32:31];
    request.ppage = data[38:33];
    request.resident = data[39];
    request.epoch = data[59:40];
    request.reserved = data[63:60];
    return request;
  endfunction

  function automatic logic [31:0] make_completion(input logic [2:0] slice, input logic [5:0] entry,
                                                  input logic [19:0] key, input rate_t rate,
                                                  input logic [1:0] status);
    return {status, rate.y, rate.x, tag_of(key), set_of(key), entry, slice};
  endfunction

  function automatic logic [19:0] completion_key(input logic [31:0] data);
    return key_from(data[2:0], data[16:9], data[25:17]);
  endfunction

  // page table as seen by quads: each version may be read from valid_from to valid_until
  class page_version;
    logic [31:0] word;
    longint valid_from;
    longint valid_until;

    function new(logic [31:0] word, longint valid_from);
      this.word = word;
      this.valid_from = valid_from;
      this.valid_until = -1;
    endfunction
  endclass

  class page_history;
    page_version versions[$];

    function new();
      page_version first;
      first = new(32'h0, 0);
      versions.push_back(first);
    endfunction

    function logic [31:0] current();
      return versions[$].word;
    endfunction

    // a write may be seen from its start, the old word until the write completes
    function void write_started(logic [31:0] word, longint now);
      page_version written;
      written = new(word, now);
      versions.push_back(written);
    endfunction

    function void write_ended(longint now);
      if (versions.size() > 1 && versions[$-1].valid_until < 0) begin
        versions[$-1].valid_until = now;
      end
    endfunction

    // a write refused with pslverr never took effect
    function void write_refused(logic [31:0] word);
      for (int i = versions.size() - 1; i > 0; i--) begin
        if (versions[i].word == word && versions[i].valid_until < 0) begin
          versions.delete(i);
          return;
        end
      end
    endfunction

    // an abandoned write leaves either word until software reads it back
    function void write_resolved(logic [31:0] word, longint now);
      page_version last;
      last = versions[$];
      if (versions.size() > 1 && versions[$-1].valid_until < 0) begin
        versions[$-1].valid_until = now;
      end
      if (word != last.word) begin
        page_version read_back;
        last.valid_until = now;
        read_back = new(word, now);
        versions.push_back(read_back);
      end
    endfunction

    // main reset: every page word reads zero afterwards
    function void cleared(longint now);
      page_version cleared_word;
      foreach (versions[i]) begin
        if (versions[i].valid_until < 0 || versions[i].valid_until > now) begin
          versions[i].valid_until = now;
        end
      end
      cleared_word = new(32'h0, now);
      versions.push_back(cleared_word);
    endfunction

    function void seen_between(longint first, longint last, ref logic [31:0] words[$]);
      words.delete();
      foreach (versions[i]) begin
        if (versions[i].valid_from <= last && (versions[i].valid_until < 0 || versions[i].valid_until > first)) begin
          words.push_back(versions[i].word);
        end
      end
    endfunction

    function longint last_nonresident();
      longint latest;
      latest = -1;
      foreach (versions[i]) begin
        if (!page_resident(versions[i].word)) begin
          latest = (versions[i].valid_until < 0) ? 64'sd1 << 60 : versions[i].valid_until;
        end
      end
      return latest;
    endfunction
  endclass

  // one taken completion with status 0, and the requesters that can still join its entry
  class fill_event;
    longint sent;
    int generation;
    rate_t rate;
    logic [5:0] ppage;
    int requesters;
    longint retired;

    function new(longint sent, int generation, rate_t rate, logic [5:0] ppage, int requesters);
      this.sent = sent;
      this.generation = generation;
      this.rate = rate;
      this.ppage = ppage;
      this.requesters = requesters;
      this.retired = (requesters == 0) ? sent : -1;
    endfunction

    function void requester_done(longint now);
      requesters--;
      if (requesters == 0) begin
        retired = now;
      end
    endfunction
  endclass

  class quad_record;
    int cluster;
    logic [127:0] data;
    logic [19:0] key;
    longint accepted;
    int generation;
    fill_event joined[$];
    bit joined_live_entry;
    bit shading_seen;

    function new(int cluster, logic [127:0] data, longint accepted, int generation);
      this.cluster = cluster;
      this.data = data;
      this.key = quad_key(data);
      this.accepted = accepted;
      this.generation = generation;
      this.joined_live_entry = 1'b0;
      this.shading_seen = 1'b0;
    endfunction
  endclass

  class key_history;
    logic [19:0] key;
    quad_record open[$];
    fill_event fills[$];
    bit requested;
    longint pending_from[$];
    longint pending_to[$];
    bit pending_failed[$];

    function new(logic [19:0] key);
      this.key = key;
      this.requested = 1'b0;
    endfunction

    function void request_sent(longint now);
      requested = 1'b1;
      pending_from.push_back(now);
      pending_to.push_back(-1);
      pending_failed.push_back(1'b0);
    endfunction

    function void request_closed(longint now, bit failed);
      requested = 1'b0;
      if (pending_to.size() > 0 && pending_to[$] < 0) begin
        pending_to[$] = now;
        pending_failed[$] = failed;
      end
    endfunction

    // a request was out at this time, so a tag hit must merge instead
    function bit pending_at(longint at);
      foreach (pending_from[i]) begin
        if (pending_from[i] <= at && (pending_to[i] < 0 || pending_to[i] > at)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The entry pending at acceptance failed early enough for the quad to be looked up after it, either because
    // the completion overtook the quad on its way to stage 4 or because the quad was sent back as a requester.
    // A lookup reaches stage 4 at least three cycles before its answer.
    function bit failed_before(longint at, longint answered);
      foreach (pending_from[i]) begin
        if (pending_from[i] <= at && pending_to[i] > at && pending_failed[i] && pending_to[i] + 3 <= answered) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function fill_event latest_fill(int generation, longint at);
      fill_event latest;
      latest = null;
      foreach (fills[i]) begin
        if (fills[i].generation == generation && fills[i].sent <= at) begin
          latest = fills[i];
        end
      end
      return latest;
    endfunction
  endclass

  // outcomes that the specification allows at the pins, from the history of keys and pages
  class afu_reference;
    key_history keys[logic [19:0]];
    page_history pages[PAGES];
    int generation;
    // keys shaded in the current generation, per slice and set
    int set_keys[logic [10:0]][logic [19:0]];

    // A miss shares a way with a pending miss of its set only when all four ways are taken, by pending
    // entries and the quad ahead of it, which needs three other keys pending in the set. Such a set can
    // lose a key. A key counts as pending up to its tag fill, which follows its completion at the pins by
    // at most 68 cycles in the completion queue and two cycles for each of 31 earlier fills.
    longint place_alloc[logic [10:0]][logic [19:0]];
    longint place_done[logic [10:0]][logic [19:0]];
    bit place_shared[logic [10:0]];

    function new();
      generation = 0;
      foreach (pages[p]) begin
        pages[p] = new();
      end
    endfunction

    function key_history key_state(logic [19:0] key);
      if (!keys.exists(key)) begin
        keys[key] = new(key);
      end
      return keys[key];
    endfunction

    function void new_generation();
      generation++;
      set_keys.delete();
      place_shared.delete();
    endfunction

    // the miss was allocated no earlier than its oldest open quad was accepted
    function void request_in_place(logic [19:0] key, longint allocated);
      logic [10:0] place;
      int pending;
      place = {slice_of(key), set_of(key)};
      pending = 0;
      if (place_alloc.exists(place)) begin
        foreach (place_alloc[place][k]) begin
          if (k != key && (place_done[place][k] < 0 || place_done[place][k] + 160 > allocated)) begin
            pending++;
          end
        end
      end
      if (pending >= 3) begin
        place_shared[place] = 1'b1;
      end
      place_alloc[place][key] = allocated;
      place_done[place][key] = -1;
    endfunction

    function void request_done_in_place(logic [19:0] key, longint now);
      logic [10:0] place;
      place = {slice_of(key), set_of(key)};
      if (place_done.exists(place) && place_done[place].exists(key)) begin
        place_done[place][key] = now;
      end
    endfunction

    function void main_reset(longint now);
      foreach (keys[k]) begin
        keys[k].open.delete();
        keys[k].request_closed(now, 1'b0);
      end
      foreach (pages[p]) begin
        pages[p].cleared(now);
      end
      place_alloc.delete();
      place_done.delete();
      new_generation();
    endfunction

    function void quad_accepted(quad_record quad);
      key_history state;
      fill_event latest;
      state = key_state(quad.key);
      latest = state.latest_fill(quad.generation, quad.accepted);
      if (latest != null && latest.retired < 0) begin
        latest.requesters++;
        quad.joined.push_back(latest);
        quad.joined_live_entry = 1'b1;
      end
      state.open.push_back(quad);
    endfunction

    function void quad_answered(quad_record quad, longint now);
      key_history state;
      state = key_state(quad.key);
      foreach (quad.joined[i]) begin
        quad.joined[i].requester_done(now);
      end
      foreach (state.open[i]) begin
        if (state.open[i] == quad) begin
          state.open.delete(i);
          break;
        end
      end
    endfunction

    // status 0: every open quad of the key may be one of the entry's requesters
    function void key_filled(logic [19:0] key, int request_generation, rate_t rate, logic [5:0] ppage,
                             longint now);
      key_history state;
      fill_event fill;
      logic [10:0] place;
      state = key_state(key);
      fill = new(now, request_generation, rate, ppage, state.open.size());
      foreach (state.open[i]) begin
        state.open[i].joined.push_back(fill);
      end
      state.fills.push_back(fill);
      if (request_generation == generation) begin
        place = {slice_of(key), set_of(key)};
        set_keys[place][key] = 1;
      end
    endfunction

    // a key that was filled in this generation, alone with at most three others in its set,
    // on a page that has stayed resident since, cannot miss
    function bit must_hit(logic [19:0] key, longint now);
      key_history state;
      fill_event latest;
      logic [10:0] place;
      state = key_state(key);
      latest = state.latest_fill(generation, now);
      if (latest == null) begin
        return 1'b0;
      end
      place = {slice_of(key), set_of(key)};
      if (set_keys[place].num() > 4 || place_shared.exists(place)) begin
        return 1'b0;
      end
      if (pages[key[19:12]].last_nonresident() >= latest.sent) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function string set_text(logic [19:0] key);
      logic [10:0] place;
      string text;
      place = {slice_of(key), set_of(key)};
      text = "";
      if (set_keys.exists(place)) begin
        foreach (set_keys[place][k]) begin
          text = {text, $sformatf(" %05h", k)};
        end
      end
      return text;
    endfunction

    function void allowed_responses(quad_record quad, longint now, bit window_unbounded, ref logic [111:0] allowed[$]);
      key_history state;
      fill_event candidates[$];
      fill_event prior;
      logic [31:0] words[$];
      state = key_state(quad.key);
      allowed.delete();

      // the fill in force at acceptance, unless a pending entry hides its tag up to the quad's lookup, and every
      // fill until the answer
      prior = state.latest_fill(quad.generation, quad.accepted);
      if (prior != null && (!state.pending_at(quad.accepted) || state.failed_before(quad.accepted, now))) begin
        candidates.push_back(prior);
      end
      foreach (state.fills[i]) begin
        if (state.fills[i].generation == quad.generation && state.fills[i].sent > quad.accepted
            && state.fills[i].sent < now) begin
          candidates.push_back(state.fills[i]);
        end
      end

      pages[quad.key[19:12]].seen_between(quad.accepted, now, words);
      foreach (candidates[i]) begin
        fill_event fill;
        fill = candidates[i];

        // answered from the entry while it lives
        if (fill.retired < 0 || fill.retired >= quad.accepted) begin
          add_unique(allowed, response_data(quad.data, fill.rate, fill.ppage));
        end

        // A quad waits for its lookup no longer than the hit bound while its response port is ready, so a
        // later fill can serve it from the tag and the page word only in that time.
        if (fill != prior && !window_unbounded && fill.sent > quad.accepted + HIT_BOUND + 4) begin
          continue;
        end
        foreach (words[w]) begin
          if (page_resident(words[w])) begin
            add_unique(allowed, response_data(quad.data, fill.rate, page_ppage(words[w])));
          end
        end
      end
    endfunction

    static function void add_unique(ref logic [111:0] list[$], input logic [111:0] value);
      foreach (list[i]) begin
        if (list[i] == value) begin
          return;
        end
      end
      list.push_back(value);
    endfunction
  endclass

endpackage

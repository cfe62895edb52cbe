module afu_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         q0_req_valid,
  output logic         q0_req_ready,
  input  logic [127:0] q0_req_data,
  output logic         q0_rsp_valid,
  input  logic         q0_rsp_ready,
  output logic [111:0] q0_rsp_data,
  input  logic         q1_req_valid,
  output logic         q1_req_ready,
  input  logic [127:0] q1_req_data,
  output logic         q1_rsp_valid,
  input  logic         q1_rsp_ready,
  output logic [111:0] q1_rsp_data,
  input  logic         q2_req_valid,
  output logic         q2_req_ready,
  input  logic [127:0] q2_req_data,
  output logic         q2_rsp_valid,
  input  logic         q2_rsp_ready,
  output logic [111:0] q2_rsp_data,
  input  logic         q3_req_valid,
  output logic         q3_req_ready,
  input  logic [127:0] q3_req_data,
  output logic         q3_rsp_valid,
  input  logic         q3_rsp_ready,
  output logic [111:0] q3_rsp_data,
  output logic         sh_req_valid,
  output logic [63:0]  sh_req_data,
  input  logic         sh_req_credit,
  input  logic         sh_cpl_valid,
  input  logic [31:0]  sh_cpl_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // resets
  logic clk_reset_n;
  logic apb_reset_n;

  afu_reset_sync u_reset_sync_clk (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_reset_n)
  );

  afu_reset_sync u_reset_sync_pclk (
    .clk      (pclk),
    .rst_n_in (presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_reset_n)
  );

  // The slices take the reset two registers down the spine, and the top's own logic one register
  // on, so that the reset tree starts from a flop and not from the synchronizer's test bypass. Only
  // the port registers of the control outputs take clk_reset_n itself, as their asynchronous reset.
  logic       slice_reset_spine_q;
  logic [7:0] slice_reset_n;
  logic       top_reset_n;

  always_ff @(posedge clk) begin
    slice_reset_spine_q <= clk_reset_n;
    slice_reset_n <= {8{slice_reset_spine_q}};
    top_reset_n <= clk_reset_n;
  end

  // cluster ports
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0]        port_ready;
  logic [3:0][127:0] req_data;
  logic [3:0]        rsp_valid;
  logic [3:0]        rsp_ready;
  logic [3:0][111:0] rsp_data;

  assign req_valid[0] = q0_req_valid;
  assign req_data[0] = q0_req_data;
  assign rsp_ready[0] = q0_rsp_ready;
  assign q0_req_ready = port_ready[0];
  assign q0_rsp_valid = rsp_valid[0];
  assign q0_rsp_data = rsp_data[0];

  assign req_valid[1] = q1_req_valid;
  assign req_data[1] = q1_req_data;
  assign rsp_ready[1] = q1_rsp_ready;
  assign q1_req_ready = port_ready[1];
  assign q1_rsp_valid = rsp_valid[1];
  assign q1_rsp_data = rsp_data[1];

  assign req_valid[2] = q2_req_valid;
  assign req_data[2] = q2_req_data;
  assign rsp_ready[2] = q2_rsp_ready;
  assign q2_req_ready = port_ready[2];
  assign q2_rsp_valid = rsp_valid[2];
  assign q2_rsp_data = rsp_data[2];

  assign req_valid[3] = q3_req_valid;
  assign req_data[3] = q3_req_data;
  assign rsp_ready[3] = q3_rsp_ready;
  assign q3_req_ready = port_ready[3];
  assign q3_rsp_valid = rsp_valid[3];
  assign q3_rsp_data = rsp_data[3];

  // slice boundary
  logic [7:0]        in_valid;
  logic [7:0][1:0]   in_cluster;
  logic [7:0][19:0]  in_key;
  logic [7:0][7:0]   in_set;
  logic [7:0][15:0]  in_id;
  logic [7:0][51:0]  in_pixel;
  logic [7:0]        in_ready;
  logic [7:0][3:0]   rp_req;
  logic [7:0][3:0]   rp_full;
  logic [7:0][3:0]   rp_gnt;
  logic [7:0]        out_valid;
  logic [7:0]        out_miss;
  logic [7:0][1:0]   out_cluster;
  logic [7:0][111:0] out_data;
  logic [7:0]        slice_sh_req_valid;
  logic [7:0]        slice_sh_req_ready;
  logic [7:0][56:0]  slice_sh_req_data;
  logic [7:0]        slice_sh_cpl_valid;
  logic [28:0]       slice_sh_cpl_data;
  logic [7:0]        slice_cfg_valid;
  logic              slice_cfg_write;
  logic [8:0]        slice_cfg_addr;
  logic [31:0]       slice_cfg_wdata;
  logic [7:0]        slice_cfg_done;
  logic [7:0][31:0]  slice_cfg_rdata;
  logic [7:0]        slice_cfg_idle;
  logic [7:0][3:0]   slice_scan_out;

  // issue windows
  logic [3:0][3:0]       entry_valid;
  logic [3:0][3:0][2:0]  entry_slice;
  logic [3:0][3:0][4:0]  entry_age;
  logic [3:0][3:0][92:0] entry_payload;
  logic [3:0][3:0]       entry_eligible;
  logic [3:0][3:0][3:0]  entry_older;
  logic [3:0][3:0]       claim;

  for (genvar c = 0; c < 4; c++) begin : gen_window
    afu_issue_window u_window (
      .clk           (clk),
      .rst_n         (top_reset_n),
      .test_enable   (scan_en),
      .req_ready     (req_ready[c]),
      .req_valid     (req_valid[c]),
      .req_data      (req_data[c]),
      .claim         (claim[c]),
      .entry_valid   (entry_valid[c]),
      .entry_slice   (entry_slice[c]),
      .entry_age     (entry_age[c]),
      .entry_payload (entry_payload[c]),
      .entry_eligible(entry_eligible[c]),
      .entry_older   (entry_older[c])
    );
  end

  // allocation of the slices' stage-1 slots onto two claim buses per cluster
  logic [3:0]            quad_room_one;
  logic [3:0]            quad_room_two;
  logic [3:0]            replay_room;
  logic [3:0][1:0]       quad_claims;
  logic [3:0]            replay_claims;
  logic [7:0]            slice_claim;
  logic [7:0]            slice_replay_ready;
  logic [3:0][1:0]       bus_valid;
  logic [3:0][1:0][7:0]  bus_slice;
  logic [3:0][1:0][92:0] bus_payload;
  logic [3:0]            bus_replay;
  logic [7:0]            slice_replay;
  logic [7:0][1:0]       slice_cluster;
  logic [7:0]            slice_lane;
  logic                  fill_turn;
  logic                  answer_turn;

  afu_allocator u_allocator (
    .clk             (clk),
    .rst_n           (top_reset_n),
    .test_enable     (scan_en),
    .entry_eligible  (entry_eligible),
    .entry_slice     (entry_slice),
    .entry_age       (entry_age),
    .entry_older     (entry_older),
    .entry_payload   (entry_payload),
    .quad_room_one   (quad_room_one),
    .quad_room_two   (quad_room_two),
    .replay_room     (replay_room),
    .rp_req          (rp_req),
    .rp_full         (rp_full),
    .in_ready        (in_ready),
    .claim           (claim),
    .quad_claims     (quad_claims),
    .replay_claims   (replay_claims),
    .slice_claim     (slice_claim),
    .slice_replay_ready(slice_replay_ready),
    .bus_valid       (bus_valid),
    .bus_slice       (bus_slice),
    .bus_payload     (bus_payload),
    .bus_replay      (bus_replay),
    .slice_replay    (slice_replay),
    .slice_cluster   (slice_cluster),
    .slice_lane      (slice_lane),
    .fill_turn       (fill_turn),
    .answer_turn     (answer_turn)
  );

  logic [7:0][4:0] slice_age;
  logic [7:0][3:0] slice_pixel_valid;

  // each slice takes one of the eight claim buses, and in_ready only gates the valid and the grant
  for (genvar s = 0; s < 8; s++) begin : gen_slice_input
    logic        quad_here;
    logic [92:0] payload;
    logic [3:0]  grant_here;
    logic [2:0]  unused_slice;

    always_comb begin
      quad_here = 1'b0;
      payload = '0;
      grant_here = '0;
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 2; b++) begin
          if (bus_valid[c][b] && bus_slice[c][b][s]) begin
            if (b == 1 && bus_replay[c]) begin
              grant_here[c] = 1'b1;
            end else begin
              quad_here = 1'b1;
            end
          end
          if (bus_slice[c][b][s]) begin
            payload = payload | bus_payload[c][b];
          end
        end
      end
    end

    afu_key_hash u_key_hash (
      .page  (payload[7:0]),
      .tile_x(payload[13:8]),
      .tile_y(payload[19:14]),
      .key   (in_key[s]),
      .slice (unused_slice),
      .set   (in_set[s])
    );

    assign in_valid[s] = quad_here && in_ready[s];
    assign rp_gnt[s] = grant_here & {4{in_ready[s]}};
    assign in_cluster[s] = slice_cluster[s];
    assign in_id[s] = payload[35:20];
    assign in_pixel[s] = payload[87:36];
    assign slice_age[s] = payload[92:88];
    assign slice_pixel_valid[s] = {payload[75], payload[62], payload[49], payload[36]};
  end

  // answers into the response fifos
  logic [7:0][61:0]     answer;
  logic [7:0][3:0]      replay_keep;
  logic [3:0][1:0][7:0] lane_select;
  logic [3:0][1:0][4:0] lane_age;
  logic [3:0]           lane_replay;
  logic [3:0][1:0]      lane_valid;
  logic [3:0][1:0]      quad_release;
  logic [3:0]           replay_release;
  logic [3:0][7:0]      answered;
  logic [3:0]           answer_backlog;

  afu_answer_router u_answer_router (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .slice_claim   (slice_claim),
    .slice_replay  (slice_replay),
    .slice_cluster (slice_cluster),
    .slice_lane    (slice_lane),
    .slice_age     (slice_age),
    .slice_pixel_valid(slice_pixel_valid),
    .out_valid     (out_valid),
    .out_miss      (out_miss),
    .out_cluster   (out_cluster),
    .out_data      (out_data),
    .answer        (answer),
    .replay_keep   (replay_keep),
    .lane_select   (lane_select),
    .lane_age      (lane_age),
    .lane_replay   (lane_replay),
    .lane_valid    (lane_valid),
    .quad_release  (quad_release),
    .replay_release(replay_release),
    .answered      (answered)
  );

  for (genvar c = 0; c < 4; c++) begin : gen_response
    afu_response_fifo u_fifo (
      .clk           (clk),
      .rst_n         (top_reset_n),
      .port_reset_n  (clk_reset_n),
      .test_enable   (scan_en),
      .answer        (answer),
      .replay_keep   (replay_keep),
      .lane_select   (lane_select[c]),
      .lane_age      (lane_age[c]),
      .lane_replay   (lane_replay[c]),
      .lane_valid    (lane_valid[c]),
      .quad_release  (quad_release[c]),
      .replay_release(replay_release[c]),
      .rsp_valid     (rsp_valid[c]),
      .rsp_ready     (rsp_ready[c]),
      .rsp_data      (rsp_data[c]),
      .quad_claims   (quad_claims[c]),
      .replay_claims (replay_claims[c]),
      .answer_turn   (answer_turn),
      .quad_room_one (quad_room_one[c]),
      .quad_room_two (quad_room_two[c]),
      .replay_room   (replay_room[c]),
      .answer_backlog(answer_backlog[c])
    );
  end

  // admission
  logic closed;
  logic starting;

  afu_admission u_admission (
    .clk        (clk),
    .rst_n      (top_reset_n),
    .port_reset_n(clk_reset_n),
    .closed     (closed),
    .req_valid  (req_valid),
    .entry_valid(entry_valid),
    .entry_slice(entry_slice),
    .answered   (answered),
    .answer_backlog(answer_backlog),
    .req_ready  (req_ready),
    .port_ready (port_ready)
  );

  // shading requests and completions
  logic [3:0] credits;

  afu_shading_arbiter u_shading_arbiter (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .port_reset_n(clk_reset_n),
    .test_enable (scan_en),
    .slice_valid (slice_sh_req_valid),
    .slice_ready (slice_sh_req_ready),
    .slice_data  (slice_sh_req_data),
    .credit      (sh_req_credit),
    .sh_req_valid(sh_req_valid),
    .sh_req_data (sh_req_data),
    .credits     (credits)
  );

  // Slices that may get a claim at the next edge: wanted by a quad in the window of a cluster with
  // room for an answer, or with a replay that can be granted. A slice takes a tag fill in a cycle in
  // which neither holds, so that the fill holds no claim back, and in every fill turn, whose fill
  // holds the claim that meets it on its bus for one cycle. Clusters without room are left out, so
  // that one holding rsp_ready low never stops the fills.
  logic [7:0] slice_waiting;
  logic [7:0] fill_wait;

  assign fill_wait = slice_waiting & ~{8{fill_turn}};

  always_comb begin
    slice_waiting = slice_replay_ready;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 4; i++) begin
        if (entry_valid[c][i] && quad_room_one[c]) begin
          slice_waiting[entry_slice[c][i]] = 1'b1;
        end
      end
    end
  end

  afu_completion_router u_completion_router (
    .clk         (clk),
    .rst_n       (top_reset_n),
    .accept      (!starting),
    .sh_cpl_valid(sh_cpl_valid),
    .sh_cpl_data (sh_cpl_data),
    .slice_valid (slice_sh_cpl_valid),
    .slice_data  (slice_sh_cpl_data)
  );

  // apb bridge
  logic        bridge_request;
  logic        bridge_acknowledge;
  logic        hold_write;
  logic [9:0]  hold_address;
  logic [31:0] hold_wdata;
  logic [31:0] bridge_read_data;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  afu_apb_bridge_p u_apb_bridge_p (
    .pclk        (pclk),
    .presetn     (apb_reset_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_reset_n (clk_reset_n),
    .request     (bridge_request),
    .hold_write  (hold_write),
    .hold_address(hold_address),
    .hold_wdata  (hold_wdata),
    .acknowledge (bridge_acknowledge),
    .read_data   (bridge_read_data)
  );

  afu_apb_bridge_c u_apb_bridge_c (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .request       (bridge_request),
    .apb_reset_n   (apb_reset_n),
    .hold_write    (hold_write),
    .hold_address  (hold_address),
    .hold_wdata    (hold_wdata),
    .acknowledge   (bridge_acknowledge),
    .read_data     (bridge_read_data),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  // registers and the configuration bus, one spine register each way
  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [8:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_done_q;
  logic [31:0]      cfg_rdata_q;
  logic [7:0]       cfg_idle_q;
  logic             windows_empty;

  assign windows_empty = entry_valid == '0 && bus_valid == '0;

  afu_top_regs u_top_regs (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_address(access_address),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .credits       (credits),
    .windows_empty (windows_empty),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done_q),
    .cfg_rdata     (cfg_rdata_q),
    .cfg_idle      (cfg_idle_q),
    .closed        (closed),
    .starting      (starting)
  );

  always_ff @(posedge clk) begin
    if (!top_reset_n) begin
      slice_cfg_valid <= '0;
      cfg_done_q <= '0;
      cfg_idle_q <= '0;
    end else begin
      slice_cfg_valid <= cfg_valid;
      cfg_done_q <= slice_cfg_done;
      cfg_idle_q <= slice_cfg_idle;
    end
  end

  always_ff @(posedge clk) begin
    slice_cfg_write <= cfg_write;
    slice_cfg_addr <= cfg_addr;
    slice_cfg_wdata <= cfg_wdata;
  end

  // only the addressed slice ends a read, so its data is picked by cfg_done
  logic [31:0] cfg_rdata_picked;

  always_comb begin
    cfg_rdata_picked = '0;
    for (int s = 0; s < 8; s++) begin
      if (slice_cfg_done[s]) begin
        cfg_rdata_picked = cfg_rdata_picked | slice_cfg_rdata[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata_q <= cfg_rdata_picked;
  end

  // slices
  afu_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_reset_n[0]),
    .in_valid    (in_valid[0]),
    .in_cluster  (in_cluster[0]),
    .in_key      (in_key[0]),
    .in_set      (in_set[0]),
    .in_id       (in_id[0]),
    .in_pixel    (in_pixel[0]),
    .in_ready    (in_ready[0]),
    .in_waiting  (fill_wait[0]),
    .rp_req      (rp_req[0]),
    .rp_full     (rp_full[0]),
    .rp_gnt      (rp_gnt[0]),
    .out_valid   (out_valid[0]),
    .out_miss    (out_miss[0]),
    .out_cluster (out_cluster[0]),
    .out_data    (out_data[0]),
    .sh_req_valid(slice_sh_req_valid[0]),
    .sh_req_ready(slice_sh_req_ready[0]),
    .sh_req_data (slice_sh_req_data[0]),
    .sh_cpl_valid(slice_sh_cpl_valid[0]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[0]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[0]),
    .cfg_rdata   (slice_cfg_rdata[0]),
    .cfg_idle    (slice_cfg_idle[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (slice_scan_out[0])
  );

  afu_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_reset_n[1]),
    .in_valid    (in_valid[1]),
    .in_cluster  (in_cluster[1]),
    .in_key      (in_key[1]),
    .in_set      (in_set[1]),
    .in_id       (in_id[1]),
    .in_pixel    (in_pixel[1]),
    .in_ready    (in_ready[1]),
    .in_waiting  (fill_wait[1]),
    .rp_req      (rp_req[1]),
    .rp_full     (rp_full[1]),
    .rp_gnt      (rp_gnt[1]),
    .out_valid   (out_valid[1]),
    .out_miss    (out_miss[1]),
    .out_cluster (out_cluster[1]),
    .out_data    (out_data[1]),
    .sh_req_valid(slice_sh_req_valid[1]),
    .sh_req_ready(slice_sh_req_ready[1]),
    .sh_req_data (slice_sh_req_data[1]),
    .sh_cpl_valid(slice_sh_cpl_valid[1]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[1]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[1]),
    .cfg_rdata   (slice_cfg_rdata[1]),
    .cfg_idle    (slice_cfg_idle[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (slice_scan_out[1])
  );

  afu_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_reset_n[2]),
    .in_valid    (in_valid[2]),
    .in_cluster  (in_cluster[2]),
    .in_key      (in_key[2]),
    .in_set      (in_set[2]),
    .in_id       (in_id[2]),
    .in_pixel    (in_pixel[2]),
    .in_ready    (in_ready[2]),
    .in_waiting  (fill_wait[2]),
    .rp_req      (rp_req[2]),
    .rp_full     (rp_full[2]),
    .rp_gnt      (rp_gnt[2]),
    .out_valid   (out_valid[2]),
    .out_miss    (out_miss[2]),
    .out_cluster (out_cluster[2]),
    .out_data    (out_data[2]),
    .sh_req_valid(slice_sh_req_valid[2]),
    .sh_req_ready(slice_sh_req_ready[2]),
    .sh_req_data (slice_sh_req_data[2]),
    .sh_cpl_valid(slice_sh_cpl_valid[2]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[2]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[2]),
    .cfg_rdata   (slice_cfg_rdata[2]),
    .cfg_idle    (slice_cfg_idle[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (slice_scan_out[2])
  );

  afu_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_reset_n[3]),
    .in_valid    (in_valid[3]),
    .in_cluster  (in_cluster[3]),
    .in_key      (in_key[3]),
    .in_set      (in_set[3]),
    .in_id       (in_id[3]),
    .in_pixel    (in_pixel[3]),
    .in_ready    (in_ready[3]),
    .in_waiting  (fill_wait[3]),
    .rp_req      (rp_req[3]),
    .rp_full     (rp_full[3]),
    .rp_gnt      (rp_gnt[3]),
    .out_valid   (out_valid[3]),
    .out_miss    (out_miss[3]),
    .out_cluster (out_cluster[3]),
    .out_data    (out_data[3]),
    .sh_req_valid(slice_sh_req_valid[3]),
    .sh_req_ready(slice_sh_req_ready[3]),
    .sh_req_data (slice_sh_req_data[3]),
    .sh_cpl_valid(slice_sh_cpl_valid[3]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[3]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[3]),
    .cfg_rdata   (slice_cfg_rdata[3]),
    .cfg_idle    (slice_cfg_idle[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (slice_scan_out[3])
  );

  afu_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_reset_n[4]),
    .in_valid    (in_valid[4]),
    .in_cluster  (in_cluster[4]),
    .in_key      (in_key[4]),
    .in_set      (in_set[4]),
    .in_id       (in_id[4]),
    .in_pixel    (in_pixel[4]),
    .in_ready    (in_ready[4]),
    .in_waiting  (fill_wait[4]),
    .rp_req      (rp_req[4]),
    .rp_full     (rp_full[4]),
    .rp_gnt      (rp_gnt[4]),
    .out_valid   (out_valid[4]),
    .out_miss    (out_miss[4]),
    .out_cluster (out_cluster[4]),
    .out_data    (out_data[4]),
    .sh_req_valid(slice_sh_req_valid[4]),
    .sh_req_ready(slice_sh_req_ready[4]),
    .sh_req_data (slice_sh_req_data[4]),
    .sh_cpl_valid(slice_sh_cpl_valid[4]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[4]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[4]),
    .cfg_rdata   (slice_cfg_rdata[4]),
    .cfg_idle    (slice_cfg_idle[4]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (slice_scan_out[4])
  );

  afu_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_reset_n[5]),
    .in_valid    (in_valid[5]),
    .in_cluster  (in_cluster[5]),
    .in_key      (in_key[5]),
    .in_set      (in_set[5]),
    .in_id       (in_id[5]),
    .in_pixel    (in_pixel[5]),
    .in_ready    (in_ready[5]),
    .in_waiting  (fill_wait[5]),
    .rp_req      (rp_req[5]),
    .rp_full     (rp_full[5]),
    .rp_gnt      (rp_gnt[5]),
    .out_valid   (out_valid[5]),
    .out_miss    (out_miss[5]),
    .out_cluster (out_cluster[5]),
    .out_data    (out_data[5]),
    .sh_req_valid(slice_sh_req_valid[5]),
    .sh_req_ready(slice_sh_req_ready[5]),
    .sh_req_data (slice_sh_req_data[5]),
    .sh_cpl_valid(slice_sh_cpl_valid[5]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[5]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[5]),
    .cfg_rdata   (slice_cfg_rdata[5]),
    .cfg_idle    (slice_cfg_idle[5]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (slice_scan_out[5])
  );

  afu_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_reset_n[6]),
    .in_valid    (in_valid[6]),
    .in_cluster  (in_cluster[6]),
    .in_key      (in_key[6]),
    .in_set      (in_set[6]),
    .in_id       (in_id[6]),
    .in_pixel    (in_pixel[6]),
    .in_ready    (in_ready[6]),
    .in_waiting  (fill_wait[6]),
    .rp_req      (rp_req[6]),
    .rp_full     (rp_full[6]),
    .rp_gnt      (rp_gnt[6]),
    .out_valid   (out_valid[6]),
    .out_miss    (out_miss[6]),
    .out_cluster (out_cluster[6]),
    .out_data    (out_data[6]),
    .sh_req_valid(slice_sh_req_valid[6]),
    .sh_req_ready(slice_sh_req_ready[6]),
    .sh_req_data (slice_sh_req_data[6]),
    .sh_cpl_valid(slice_sh_cpl_valid[6]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[6]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[6]),
    .cfg_rdata   (slice_cfg_rdata[6]),
    .cfg_idle    (slice_cfg_idle[6]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (slice_scan_out[6])
  );

  afu_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_reset_n[7]),
    .in_valid    (in_valid[7]),
    .in_cluster  (in_cluster[7]),
    .in_key      (in_key[7]),
    .in_set      (in_set[7]),
    .in_id       (in_id[7]),
    .in_pixel    (in_pixel[7]),
    .in_ready    (in_ready[7]),
    .in_waiting  (fill_wait[7]),
    .rp_req      (rp_req[7]),
    .rp_full     (rp_full[7]),
    .rp_gnt      (rp_gnt[7]),
    .out_valid   (out_valid[7]),
    .out_miss    (out_miss[7]),
    .out_cluster (out_cluster[7]),
    .out_data    (out_data[7]),
    .sh_req_valid(slice_sh_req_valid[7]),
    .sh_req_ready(slice_sh_req_ready[7]),
    .sh_req_data (slice_sh_req_data[7]),
    .sh_cpl_valid(slice_sh_cpl_valid[7]),
    .sh_cpl_data (slice_sh_cpl_data),
    .cfg_valid   (slice_cfg_valid[7]),
    .cfg_write   (slice_cfg_write),
    .cfg_addr    (slice_cfg_addr),
    .cfg_wdata   (slice_cfg_wdata),
    .cfg_done    (slice_cfg_done[7]),
    .cfg_rdata   (slice_cfg_rdata[7]),
    .cfg_idle    (slice_cfg_idle[7]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (slice_scan_out[7])
  );

  // the flow stitches the top's own chains 32 to 35
  assign scan_out = {4'b0000, slice_scan_out};

  logic unused_scan;
  assign unused_scan = ^scan_in[35:32];

endmodule

module afu_issue_window (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic                 req_ready,
  input  logic                 req_valid,
  input  logic [127:0]         req_data,
  input  logic [3:0]           claim,
  output logic [3:0]           entry_valid,
  output logic [3:0][2:0]      entry_slice,
  output logic [3:0][4:0]      entry_age,
  output logic [3:0][92:0]     entry_payload,
  output logic [3:0]           entry_eligible,
  output logic [3:0][3:0]      entry_older
);

  // entry 3 is the port register, entries 0 to 2 hold older quads
  logic [3:0]       valid_q;
  logic [2:0][2:0]  slice_q;
  logic [3:0][4:0]  age_q;
  logic [3:0][87:0] payload_q;
  logic [2:0][2:0]  older_q;

  // port fields: pixels, id, tile and page
  logic [51:0] pixel;
  logic [87:0] port_fields;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pixel[13*p +: 5]     = req_data[36 + 23*p +: 5];
      pixel[13*p + 5 +: 4] = req_data[36 + 23*p + 10 +: 4];
      pixel[13*p + 9 +: 4] = req_data[36 + 23*p + 19 +: 4];
    end
  end

  assign port_fields = {pixel, req_data[15:0], req_data[35:16]};

  // u[4:0] and v[4:0] of every pixel are unread by design
  logic unused_fraction;
  always_comb begin
    unused_fraction = 1'b0;
    for (int p = 0; p < 4; p++) begin
      unused_fraction = unused_fraction ^ (^req_data[36 + 23*p + 5 +: 5]) ^ (^req_data[36 + 23*p + 14 +: 5]);
    end
  end

  // The slice number is hashed from the pins into its own register beside the port register, so
  // that the allocator and admission see it from a flop. It takes five XOR inputs at most.
  logic [19:0] pin_key;
  logic [7:0]  pin_set;
  logic [2:0]  pin_slice;
  logic [2:0]  port_slice;

  afu_key_hash u_key_hash (
    .page  (req_data[23:16]),
    .tile_x(req_data[29:24]),
    .tile_y(req_data[35:30]),
    .key   (pin_key),
    .slice (pin_slice),
    .set   (pin_set)
  );

  logic unused_hash;
  assign unused_hash = ^{pin_key, pin_set};

  // free older slot for the port register, chosen before this cycle's claims
  logic       move;
  logic [2:0] move_slot;

  always_comb begin
    move_slot = 3'b000;
    if (!valid_q[0]) begin
      move_slot = 3'b001;
    end else if (!valid_q[1]) begin
      move_slot = 3'b010;
    end else if (!valid_q[2]) begin
      move_slot = 3'b100;
    end
  end

  assign move = req_ready && valid_q[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        valid_q[i] <= (valid_q[i] && !claim[i]) || (move && move_slot[i] && !claim[3]);
      end
      if (req_ready) begin
        valid_q[3] <= req_valid;
      end else begin
        valid_q[3] <= valid_q[3] && !claim[3];
      end
    end
  end

  // An age counts the cycles since the transfer, from 0 in the port register, and stops at 31,
  // beyond the longest wait of a quad whose cluster has room, so that the allocator and the
  // response fifo rank every such quad exactly by its transfer. The claim carries the age along.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (move && move_slot[i]) begin
        slice_q[i] <= port_slice;
        age_q[i] <= (age_q[3] == 5'd31) ? 5'd31 : age_q[3] + 5'd1;
      end else if (age_q[i] != 5'd31) begin
        age_q[i] <= age_q[i] + 5'd1;
      end
    end
    if (req_ready) begin
      age_q[3] <= 5'd0;
    end else if (age_q[3] != 5'd31) begin
      age_q[3] <= age_q[3] + 5'd1;
    end
  end

  // quad fields, each entry on its own clock gate
  logic [3:0] payload_enable;
  logic [3:0] payload_clock;

  assign payload_enable = {req_ready, move_slot & {3{move}}};

  for (genvar i = 0; i < 4; i++) begin : gen_payload
    afu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (payload_enable[i]),
      .test_enable(test_enable),
      .gated_clk  (payload_clock[i])
    );
  end

  for (genvar i = 0; i < 3; i++) begin : gen_older
    logic [87:0] older_payload_q;

    always_ff @(posedge payload_clock[i]) begin
      older_payload_q <= payload_q[3];
    end

    assign payload_q[i] = older_payload_q;
  end

  // the pins feed this register directly, the hash follows it
  logic [87:0] port_payload_q;

  logic [2:0] port_slice_q;

  always_ff @(posedge payload_clock[3]) begin
    port_payload_q <= port_fields;
    port_slice_q <= pin_slice;
  end

  assign port_slice = port_slice_q;

  assign payload_q[3] = port_payload_q;

  // a moved quad becomes the newest of the older slots
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (move && move_slot[j] && i != j) begin
          older_q[i][j] <= 1'b1;
        end else if (move && move_slot[i]) begin
          older_q[i][j] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    entry_older = '0;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (i != j) begin
          entry_older[i][j] = older_q[i][j];
        end
      end
      entry_older[i][3] = 1'b1;
    end
  end

  assign entry_slice = {port_slice, slice_q};

  // quads of one cluster leave for one slice in order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_eligible[i] = valid_q[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && valid_q[j] && entry_older[j][i] && entry_slice[j] == entry_slice[i]) begin
          entry_eligible[i] = 1'b0;
        end
      end
    end
  end

  assign entry_valid = valid_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_age[i] = age_q[i];
      entry_payload[i] = {age_q[i], payload_q[i]};
    end
  end

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      assert (!afu_top.rst_n || ((claim & ~entry_eligible) == 4'b0));
      assert (!afu_top.rst_n || (!move || move_slot != 3'b000 || claim[3]));
    end
  end

endmodule

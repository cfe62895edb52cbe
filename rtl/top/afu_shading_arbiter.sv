module afu_shading_arbiter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_reset_n,
  input  logic                test_enable,
  input  logic [7:0]          slice_valid,
  output logic [7:0]          slice_ready,
  input  logic [7:0][56:0]    slice_data,
  input  logic                credit,
  output logic                sh_req_valid,
  output logic [63:0]         sh_req_data,
  output logic [3:0]          credits
);

  // one request register per slice at the spine, so no handshake crosses the spine in one cycle
  logic [7:0]       held_q;
  logic [7:0][56:0] held_data_q;
  logic [7:0]       take;

  assign slice_ready = ~held_q;
  assign take = slice_valid & ~held_q;

  logic [7:0] held_clock;

  for (genvar s = 0; s < 8; s++) begin : gen_held
    afu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (take[s]),
      .test_enable(test_enable),
      .gated_clk  (held_clock[s])
    );

    logic [56:0] request_q;

    always_ff @(posedge held_clock[s]) begin
      request_q <= slice_data[s];
    end

    assign held_data_q[s] = request_q;
  end

  // credits from the pin register, ignored for the first cycles after reset
  logic       credit_q;
  logic [2:0] settle_q;
  logic [3:0] credits_q;

  always_ff @(posedge clk) begin
    credit_q <= credit;
  end

  // round robin over the held requests, sent only with a credit. The pointer is kept as a mask of
  // the slices at and after the last one sent, so the pick is one-hot without an index.
  logic [7:0] after_q;
  logic [7:0] upper;
  logic [7:0] pick;
  logic       send;

  assign upper = held_q & after_q;
  assign pick = (upper != '0) ? (upper & (~upper + 8'd1)) : (held_q & (~held_q + 8'd1));

  assign send = |held_q && credits_q != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q <= '0;
      after_q <= '1;
      credits_q <= '0;
      settle_q <= '0;
    end else begin
      held_q <= (held_q & ~(pick & {8{send}})) | take;
      if (send) begin
        after_q <= ~((pick << 1) - 8'd1);
      end
      if (settle_q != 3'd4) begin
        settle_q <= settle_q + 3'd1;
      end
      if (credit_q && settle_q == 3'd4) begin
        if (!send && credits_q != 4'd15) begin
          credits_q <= credits_q + 4'd1;
        end
      end else if (send) begin
        credits_q <= credits_q - 4'd1;
      end
    end
  end

  // the port register also clears at once when rst_n falls, and has no scan flop
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      sh_req_valid <= 1'b0;
    end else if (!rst_n) begin
      sh_req_valid <= 1'b0;
    end else begin
      sh_req_valid <= send;
    end
  end

  logic [56:0] picked_data;
  logic [2:0]  picked_slice;

  always_comb begin
    picked_data = '0;
    picked_slice = '0;
    for (int s = 0; s < 8; s++) begin
      if (pick[s]) begin
        picked_data = picked_data | held_data_q[s];
        picked_slice = picked_slice | 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      sh_req_data <= {4'b0000, picked_data, picked_slice};
    end
  end

  assign credits = credits_q;

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      assert (!afu_top.rst_n || (!send || credits_q != 4'd0));
    end
  end

endmodule

module afu_completion_router #(
  parameter int DEPTH = 4,
  parameter int HOLD_LIMIT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        sh_cpl_valid,
  input  logic [31:0] sh_cpl_data,
  input  logic [7:0]  slice_busy,
  output logic [7:0]  slice_valid,
  output logic [28:0] slice_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int WAIT_BITS = $clog2(HOLD_LIMIT + 1);

  // pin register
  logic        pin_valid_q;
  logic [31:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= sh_cpl_valid && accept;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= sh_cpl_data;
  end

  // A completion waits in a short queue while its slice has quads waiting in the windows, because
  // its tag fill takes a stage-1 slot from them. It goes after HOLD_LIMIT cycles, or at once when
  // the queue is full, so that a miss is never held for long.
  logic [DEPTH-1:0][31:0]  queue_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [WAIT_BITS-1:0]    wait_q;
  logic [31:0]             head;
  logic                    release_head;

  assign head = queue_q[read_q];
  assign release_head = count_q != '0
                        && (!slice_busy[head[2:0]] || 32'(wait_q) >= HOLD_LIMIT || 32'(count_q) == DEPTH);

  always_ff @(posedge clk) begin
    if (pin_valid_q) begin
      queue_q[write_q] <= pin_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
      wait_q <= '0;
    end else begin
      if (pin_valid_q) begin
        write_q <= write_q + POINTER_BITS'(1);
      end
      if (release_head) begin
        read_q <= read_q + POINTER_BITS'(1);
      end
      count_q <= count_q + COUNT_BITS'(pin_valid_q) - COUNT_BITS'(release_head);
      if (release_head || count_q == '0) begin
        wait_q <= '0;
      end else if (32'(wait_q) < HOLD_LIMIT) begin
        wait_q <= wait_q + WAIT_BITS'(1);
      end
    end
  end

  // spine register that steers the completion to its slice
  logic [7:0] slice_next;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slice_next[s] = release_head && head[2:0] == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= slice_next;
    end
  end

  always_ff @(posedge clk) begin
    slice_data <= head[31:3];
  end

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      assert (!afu_top.rst_n || (32'(count_q) + 32'(pin_valid_q) <= DEPTH + 32'(release_head)));
    end
  end

endmodule

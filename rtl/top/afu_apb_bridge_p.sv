module afu_apb_bridge_p (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_reset_n,
  output logic        request,
  output logic        hold_write,
  output logic [9:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK_HIGH,
    WAIT_ACK_LOW,
    ERROR,
    RESPOND
  } state_t;

  state_t state_q;

  logic acknowledge_p;
  logic clk_reset_p;

  afu_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk  (pclk),
    .rst_n(1'b1),
    .d    ({acknowledge, !clk_reset_n}),
    .q    ({acknowledge_p, clk_reset_p})
  );

  // an access lasts at least five pclk cycles, an aborted one too
  logic [2:0] length_q;
  logic       long_enough;

  assign long_enough = length_q >= 3'd3;

  // ends of an access
  logic respond;
  logic respond_error;

  assign respond = state_q == WAIT_ACK_LOW && !clk_reset_p && !acknowledge_p && long_enough;
  assign respond_error = state_q == ERROR && long_enough;

  // The port registers clear at once when presetn falls, so that no access completes while the pclk
  // side is in reset. They have no scan flop, and nothing inside reads them.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= respond || respond_error;
      apb_pslverr <= respond_error;
    end
  end

  // The setup phase is decoded from the pins inside each block, because the simulator left a shared
  // net stale when the testbench dropped apb_psel at the edge that ended the access. apb_pready is
  // high only in RESPOND, so IDLE alone tells that no access is ending.
  always_ff @(posedge pclk) begin
    logic start;
    start = state_q == IDLE && apb_psel;
    if (!presetn) begin
      state_q <= IDLE;
      request <= 1'b0;
      length_q <= '0;
    end else begin
      if (length_q != 3'd7) begin
        length_q <= length_q + 3'd1;
      end
      case (state_q)
        IDLE: begin
          length_q <= 3'd1;
          // the previous handshake must have ended, also one left over from before presetn
          if (start && clk_reset_p) begin
            state_q <= ERROR;
          end else if (start && !acknowledge_p) begin
            request <= 1'b1;
            state_q <= WAIT_ACK_HIGH;
          end else begin
            length_q <= '0;
          end
        end
        WAIT_ACK_HIGH: begin
          if (clk_reset_p) begin
            request <= 1'b0;
            state_q <= ERROR;
          end else if (acknowledge_p) begin
            request <= 1'b0;
            state_q <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (clk_reset_p) begin
            state_q <= ERROR;
          end else if (respond) begin
            state_q <= RESPOND;
          end
        end
        ERROR: begin
          if (respond_error) begin
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          state_q <= IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // access fields and read data are held through the handshake
  always_ff @(posedge pclk) begin
    if (state_q == IDLE && apb_psel) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
    if (state_q == WAIT_ACK_HIGH && acknowledge_p) begin
      apb_prdata <= read_data;
    end else if (state_q == ERROR) begin
      apb_prdata <= '0;
    end
  end

  logic unused_address;
  assign unused_address = ^{apb_paddr[1:0], apb_penable};

endmodule

module afu_apb_bridge_c (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        apb_reset_n,
  input  logic        hold_write,
  input  logic [9:0]  hold_address,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    ACKNOWLEDGE
  } state_t;

  state_t state_q;

  logic request_c;
  logic apb_reset_c;

  afu_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    ({request, !apb_reset_n}),
    .q    ({request_c, apb_reset_c})
  );

  // after a reset a request still high belongs to an aborted access, so wait for it to fall.
  // while the pclk side is in reset, acknowledge stays high until the access in progress has
  // ended, which keeps the pclk side from starting another one over it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= WAIT_LOW;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (state_q)
        WAIT_LOW: begin
          if (!request_c) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (request_c && !apb_reset_c) begin
            access_valid <= 1'b1;
            state_q <= BUSY;
          end
        end
        BUSY: begin
          if (apb_reset_c) begin
            acknowledge <= 1'b1;
          end
          if (access_done) begin
            acknowledge <= 1'b1;
            state_q <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_c) begin
            acknowledge <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= WAIT_LOW;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_c) begin
      access_write <= hold_write;
      access_address <= hold_address;
      access_wdata <= hold_wdata;
    end
    if (state_q == BUSY && access_done) begin
      read_data <= access_rdata;
    end
  end

endmodule

module afu_top_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,
  input  logic [3:0]      credits,
  input  logic            windows_empty,
  output logic [7:0]      cfg_valid,
  output logic            cfg_write,
  output logic [8:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [7:0]      cfg_done,
  input  logic [31:0]     cfg_rdata,
  input  logic [7:0]      cfg_idle,
  output logic            closed,
  output logic            starting
);

  localparam logic [8:0] CFG_CONTROL = 9'd0;
  localparam logic [8:0] CFG_EPOCH = 9'd1;
  localparam logic [8:0] CFG_DROPPED = 9'd2;

  typedef enum logic [2:0] {
    IDLE,
    APB_CONFIG,
    DRAIN,
    EPOCH_WRITE,
    CLEAR_WRITE,
    CLEAR_WAIT
  } state_t;

  state_t state_q;

  logic [19:0] epoch_q;
  logic [19:0] epoch_pending_q;
  logic [19:0] epoch_issue_q;
  logic        epoch_change_q;
  logic        clear_pending_q;
  logic        clear_active_q;
  logic        access_pending_q;
  logic [7:0]  target_q;
  logic [7:0]  done_seen_q;
  logic [2:0]  quiet_q;
  logic [4:0]  settle_q;
  logic        settled;

  // register decode
  logic       is_control;
  logic       is_epoch;
  logic       is_status;
  logic       is_dropped;
  logic       is_page;
  logic       serve;
  logic       config_done;

  assign is_control = access_address == 10'd0;
  assign is_epoch = access_address == 10'd1;
  assign is_status = access_address == 10'd2;
  assign is_dropped = access_address[9:3] == 7'd1;
  assign is_page = access_address[9:8] == 2'b01;

  // an access waits out the clear after reset, which also writes the page words. register accesses
  // are served during a commanded clear, so that CONTROL reads 1 then
  logic needs_bus;

  assign needs_bus = is_page || (is_dropped && !access_write);
  assign serve = access_pending_q && !starting
                 && (state_q == IDLE || state_q == DRAIN || (state_q == CLEAR_WAIT && !needs_bus));
  assign config_done = (done_seen_q | cfg_done) == target_q;

  // the drain counts empty windows and idle slices from its own start, over several cycles,
  // because a claim of the last cycle reaches cfg_idle only through the slice and the spine
  // registers
  logic quiet;

  assign quiet = windows_empty && &cfg_idle;
  assign settled = settle_q == 5'd16;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      epoch_q <= '0;
      epoch_change_q <= 1'b0;
      clear_pending_q <= 1'b0;
      clear_active_q <= 1'b0;
      access_pending_q <= 1'b0;
      access_done <= 1'b0;
      cfg_valid <= '0;
      target_q <= '0;
      done_seen_q <= '0;
      quiet_q <= '0;
      settle_q <= '0;
      starting <= 1'b1;
    end else begin
      access_done <= 1'b0;
      cfg_valid <= '0;
      done_seen_q <= done_seen_q | cfg_done;

      // tag and page clear after reset
      if (!settled) begin
        settle_q <= settle_q + 5'd1;
      end
      if (settled && &cfg_idle) begin
        starting <= 1'b0;
      end

      if (access_valid) begin
        access_pending_q <= 1'b1;
      end

      if (quiet) begin
        if (quiet_q != 3'd4) begin
          quiet_q <= quiet_q + 3'd1;
        end
      end else begin
        quiet_q <= '0;
      end

      // a later write replaces a value not yet in force
      if (serve && access_write && is_epoch) begin
        epoch_change_q <= 1'b1;
      end
      if (serve && access_write && is_control && access_wdata[0]) begin
        clear_pending_q <= 1'b1;
      end

      case (state_q)
        IDLE, DRAIN: begin
          if (serve) begin
            access_pending_q <= 1'b0;
            if (needs_bus) begin
              cfg_valid <= is_page && access_write ? 8'hff : (is_page ? 8'h01 : 8'h01 << access_address[2:0]);
              target_q <= is_page && access_write ? 8'hff : (is_page ? 8'h01 : 8'h01 << access_address[2:0]);
              done_seen_q <= '0;
              state_q <= APB_CONFIG;
            end else begin
              access_done <= 1'b1;
            end
          end else if (state_q == IDLE) begin
            if (epoch_change_q || clear_pending_q) begin
              quiet_q <= '0;
              state_q <= DRAIN;
            end
          end else if (quiet_q == 3'd4) begin
            cfg_valid <= 8'hff;
            target_q <= 8'hff;
            done_seen_q <= '0;
            if (epoch_change_q) begin
              epoch_change_q <= 1'b0;
              state_q <= EPOCH_WRITE;
            end else begin
              clear_pending_q <= 1'b0;
              clear_active_q <= 1'b1;
              state_q <= CLEAR_WRITE;
            end
          end
        end
        APB_CONFIG: begin
          if (config_done) begin
            access_done <= 1'b1;
            state_q <= IDLE;
          end
        end
        EPOCH_WRITE: begin
          if (config_done) begin
            epoch_q <= epoch_issue_q;
            state_q <= IDLE;
          end
        end
        CLEAR_WRITE: begin
          quiet_q <= '0;
          if (config_done) begin
            state_q <= CLEAR_WAIT;
          end
        end
        CLEAR_WAIT: begin
          if (serve) begin
            access_pending_q <= 1'b0;
            access_done <= 1'b1;
          end
          if (quiet_q == 3'd4) begin
            clear_active_q <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // register reads
  logic closed_by_drain;

  assign closed_by_drain = epoch_change_q || clear_pending_q || state_q == DRAIN || state_q == EPOCH_WRITE
                           || state_q == CLEAR_WRITE || state_q == CLEAR_WAIT;
  assign closed = closed_by_drain || starting;

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value[0] = clear_pending_q || clear_active_q;
    end else if (is_epoch) begin
      read_value[19:0] = epoch_q;
    end else if (is_status) begin
      read_value[0] = closed_by_drain;
      read_value[7:4] = credits;
    end
  end

  // configuration bus fields, and the epoch that the drain writes
  always_ff @(posedge clk) begin
    if (serve && access_write && is_epoch) begin
      epoch_pending_q <= access_wdata[19:0];
    end
    if (serve) begin
      cfg_write <= access_write;
      cfg_addr <= is_page ? {1'b1, access_address[7:0]} : CFG_DROPPED;
      cfg_wdata <= access_wdata;
      access_rdata <= read_value;
    end else if (state_q == DRAIN && quiet_q == 3'd4) begin
      cfg_write <= 1'b1;
      cfg_addr <= epoch_change_q ? CFG_EPOCH : CFG_CONTROL;
      cfg_wdata <= epoch_change_q ? {12'b0, epoch_pending_q} : 32'd1;
      epoch_issue_q <= epoch_pending_q;
    end
    if (state_q == APB_CONFIG && |cfg_done && target_q != 8'hff) begin
      access_rdata <= cfg_rdata;
    end
  end

  // Every check also waits for the reset pin, because the synchronized reset starts at random in
  // simulation and reads high until its first clock edge. The pin is read inside the assertions
  // only, since synthesis keeps this module whole and rejects a reference out of it.
  always_comb begin
    if (rst_n) begin
      assert (!afu_top.rst_n || ((cfg_done & ~target_q) == 8'b0));
    end
  end

endmodule

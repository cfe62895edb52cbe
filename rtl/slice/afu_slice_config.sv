module afu_slice_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,
  output logic        cfg_idle,

  output logic        page_request,
  output logic        page_write,
  output logic [7:0]  page_addr,
  output logic [31:0] page_wdata,
  input  logic        page_taken,
  input  logic        page_done,
  input  logic [31:0] page_rdata,

  input  logic        pipe_empty,
  output logic        clear_busy,
  output logic        clear_active,
  output logic        clear_page,
  output logic [7:0]  clear_addr,

  output logic [19:0] epoch,
  input  logic        dropped_event,
  input  logic        slice_idle
);

  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        clear_pending;
  logic [15:0] dropped;
  logic        register_access;
  logic [31:0] register_rdata;

  // access register at the slice edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  // The access fields follow the bus while no access is open and are held from the cycle
  // after cfg_valid, so that the late cfg_valid drives only access_valid.
  logic page_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_busy <= 1'b0;
    end else if (access_valid && access_addr[8]) begin
      page_busy <= 1'b1;
    end else if (page_done) begin
      page_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!access_valid && !page_busy) begin
      access_write <= cfg_write;
      access_addr <= cfg_addr;
      access_wdata <= cfg_wdata;
    end
  end

  assign register_access = access_valid && !access_addr[8];
  assign page_write = access_write;
  assign page_addr = access_addr[7:0];
  assign page_wdata = access_wdata;

  // page words go through stage 1 as a bubble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_request <= 1'b0;
    end else if (access_valid && access_addr[8]) begin
      page_request <= 1'b1;
    end else if (page_taken) begin
      page_request <= 1'b0;
    end
  end

  // registers
  always_comb begin
    case (access_addr[1:0])
      2'd0:    register_rdata = {31'd0, clear_busy};
      2'd1:    register_rdata = {12'd0, epoch};
      2'd2:    register_rdata = {16'd0, dropped};
      default: register_rdata = 32'd0;
    endcase
    if (access_write || access_addr[7:2] != 6'd0) begin
      register_rdata = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 20'd0;
    end else if (register_access && access_write && access_addr[7:0] == 8'd1) begin
      epoch <= access_wdata[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (dropped_event && dropped != 16'hffff) begin
      dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= register_access || page_done;
    end
  end

  always_ff @(posedge clk) begin
    if (register_access) begin
      cfg_rdata <= register_rdata;
    end else if (page_done) begin
      cfg_rdata <= page_write ? 32'd0 : page_rdata;
    end
  end

  // tag clear, and page clear after reset, one set per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_active <= 1'b1;
      clear_page <= 1'b1;
      clear_addr <= 8'd0;
    end else begin
      if (register_access && access_write && access_addr[7:0] == 8'd0 && access_wdata[0]) begin
        clear_pending <= 1'b1;
      end else if (clear_pending && !clear_active && pipe_empty) begin
        clear_pending <= 1'b0;
      end
      if (clear_active) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clear_active <= 1'b0;
          clear_page <= 1'b0;
        end
      end else if (clear_pending && pipe_empty) begin
        clear_active <= 1'b1;
      end
    end
  end

  assign clear_busy = clear_pending || clear_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_idle <= 1'b0;
    end else begin
      cfg_idle <= !clear_busy && slice_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(register_access && page_done));
      assert (!(cfg_valid && (access_valid || page_busy)));
    end
  end

endmodule

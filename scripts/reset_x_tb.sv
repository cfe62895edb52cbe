module reset_x_tb;

  // delays in ps
  localparam int CLK_PERIOD = 1111;
  localparam int PCLK_PERIOD = 10000;
  localparam int QUADS = 12;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic [3:0] req_valid;
  logic [127:0] req_data [4];
  logic [3:0] rsp_ready;
  logic sh_req_credit;
  logic sh_cpl_valid;
  logic [31:0] sh_cpl_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;

  wire [3:0] req_ready;
  wire [3:0] rsp_valid;
  wire [111:0] rsp_data [4];
  wire sh_req_valid;
  wire [63:0] sh_req_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [35:0] scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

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
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  int reset_ps;
  longint released_at;
  bit in_reset;
  bit after_reset;
  int unknown;
  int wrong;
  int cycles_checked;
  int accepted;
  int answered;
  int requests;
  int completions;
  int apb_errors;

  task automatic report_unknown(string name, logic [127:0] value, int bits);
    if (unknown < 10) begin
      $display("unknown %s = %0h at %0t ps, %0t ps after release", name, value & ((128'd1 << bits) - 1), $time,
               $time - released_at);
    end
    unknown++;
    if (unknown == 10) begin
      $display("RESET FAIL: unknown control outputs after release");
      $finish;
    end
  endtask

  task automatic report_wrong(string name, logic value);
    if (wrong < 10) begin
      $display("%s is %b at %0t ps while its reset is asserted", name, value, $time);
    end
    wrong++;
    if (wrong == 10) begin
      $display("RESET FAIL: outputs off their reset value while reset is asserted");
      $finish;
    end
  endtask

  // main-clock outputs, sampled just ahead of each rising edge
  always @(negedge clk) begin
    #(CLK_PERIOD / 2 - 50);
    if (after_reset) begin
      cycles_checked++;
      if ($isunknown(req_ready)) report_unknown("q*_req_ready", 128'(req_ready), 4);
      if ($isunknown(rsp_valid)) report_unknown("q*_rsp_valid", 128'(rsp_valid), 4);
      if ($isunknown(sh_req_valid)) report_unknown("sh_req_valid", 128'(sh_req_valid), 1);
      for (int c = 0; c < 4; c++) begin
        if (rsp_valid[c] === 1'b1 && $isunknown(rsp_data[c])) report_unknown($sformatf("q%0d_rsp_data", c), 128'(rsp_data[c]), 112);
      end
      if (sh_req_valid === 1'b1 && $isunknown(sh_req_data)) report_unknown("sh_req_data", 128'(sh_req_data), 64);
    end
    if (in_reset) begin
      check_main_reset();
    end
  end

  task automatic check_main_reset();
    for (int c = 0; c < 4; c++) begin
      if (req_ready[c] !== 1'b0) report_wrong($sformatf("q%0d_req_ready", c), req_ready[c]);
      if (rsp_valid[c] !== 1'b0) report_wrong($sformatf("q%0d_rsp_valid", c), rsp_valid[c]);
    end
    if (sh_req_valid !== 1'b0) report_wrong("sh_req_valid", sh_req_valid);
  endtask

  task automatic check_apb_reset();
    if (apb_pready !== 1'b0) report_wrong("apb_pready", apb_pready);
  endtask

  // apb outputs, sampled just ahead of each rising pclk edge
  always @(negedge pclk) begin
    #(PCLK_PERIOD / 2 - 50);
    if (after_reset) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", 128'(apb_pready), 1);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", 128'(apb_pslverr), 1);
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
        report_unknown("apb_prdata", 128'(apb_prdata), 32);
      end
    end
    if (in_reset) begin
      check_apb_reset();
    end
  end

  // slice and set of a key, for the completion
  function automatic logic [10:0] remainder(logic [19:0] key);
    logic [19:0] r = key;
    for (int i = 19; i >= 11; i--) begin
      if (r[i]) begin
        r = r ^ (20'h00805 << (i - 11));
      end
    end
    return r[10:0];
  endfunction

  function automatic logic [127:0] quad(int cluster, int number);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[15:0] = 16'(cluster * 256 + number);
    data[23:16] = 8'($urandom_range(3));
    return data;
  endfunction

  task automatic apb(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    if (apb_pslverr !== 1'b0) begin
      apb_errors++;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // shading scheduler: one credit a cycle up to 15 from 8 cycles after the release, and a
  // completion at status 0 for each request some cycles later, with its credit back
  logic [63:0] pending [$];
  int credits_given;
  always @(posedge clk) begin
    sh_req_credit <= 1'b0;
    sh_cpl_valid <= 1'b0;
    if (after_reset && $time - released_at > 10 * CLK_PERIOD) begin
      if (sh_req_valid === 1'b1) begin
        pending.push_back(sh_req_data);
        requests++;
      end
      if (credits_given < 15) begin
        sh_req_credit <= 1'b1;
        credits_given++;
      end else if (pending.size() > 0 && $urandom_range(3) == 0) begin
        logic [63:0] request;
        logic [10:0] r;
        request = pending.pop_front();
        r = remainder(request[28:9]);
        sh_cpl_valid <= 1'b1;
        sh_cpl_data <= {2'd0, request[32:31], request[30:29], request[28:20], r[10:3], request[8:3], request[2:0]};
        sh_req_credit <= 1'b1;
        completions++;
      end
    end
  end

  // quad traffic and responses
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rsp_valid[c] === 1'b1 && rsp_ready[c]) begin
        answered++;
      end
      if (req_valid[c] && req_ready[c] === 1'b1) begin
        accepted++;
      end
    end
  end

  task automatic send_quads(int cluster);
    for (int n = 0; n < QUADS; n++) begin
      req_data[cluster] <= quad(cluster, n);
      req_valid[cluster] <= 1'b1;
      do begin
        @(posedge clk);
      end while (req_ready[cluster] !== 1'b1);
      req_valid[cluster] <= 1'b0;
      repeat ($urandom_range(4)) @(posedge clk);
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("reset_ps=%d", reset_ps)) reset_ps = 40000;

    // every flop and memory starts unknown; both resets together for their minimum length
    in_reset = 1'b0;
    after_reset = 1'b0;
    unknown = 0;
    wrong = 0;
    req_valid = '0;
    rsp_ready = '1;
    sh_req_credit = 1'b0;
    sh_cpl_valid = 1'b0;
    sh_cpl_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    for (int c = 0; c < 4; c++) begin
      req_data[c] = '0;
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    #(3 * CLK_PERIOD + 123);
    if (reset_ps > 0) begin
      rst_n = 1'b0;
      presetn = 1'b0;
      in_reset = 1'b1;
      // the ports follow both resets at once, ahead of any clock edge
      #1;
      check_main_reset();
      check_apb_reset();
      #(reset_ps - 1);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    in_reset = 1'b0;
    released_at = $time;
    after_reset = 1'b1;

    // idle through the tag clear, then apb accesses, then quads on every port
    repeat (300) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      apb(1'b1, 12'h400 + 12'(4 * p), 32'((p + 8) << 5 | 1));
    end
    apb(1'b0, 12'h404, '0);
    apb(1'b0, 12'h008, '0);
    apb(1'b1, 12'h004, 32'd1);
    apb(1'b0, 12'h004, '0);
    fork
      send_quads(0);
      send_quads(1);
      send_quads(2);
      send_quads(3);
    join
    repeat (600) @(posedge clk);

    $display("%0d cycles after release checked: %0d quads accepted, %0d answered, %0d shading requests, %0d completions, %0d apb errors",
             cycles_checked, accepted, answered, requests, completions, apb_errors);
    if (unknown != 0 || wrong != 0) begin
      $display("RESET FAIL: %0d unknown control outputs after release, %0d outputs off their reset value", unknown, wrong);
    end else if (accepted != 4 * QUADS) begin
      $display("RESET FAIL: only %0d of %0d quads were accepted", accepted, 4 * QUADS);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("RESET FAIL: time-out");
    $finish;
  end

endmodule

module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int PATTERN = 256;
  localparam int MAX_LENGTH = 4096;

  int length [CHAINS];
  int inversions [CHAINS];
  int longest;
  bit sent [CHAINS][MAX_LENGTH + PATTERN];
  logic received [CHAINS][MAX_LENGTH + PATTERN];
  int compared [CHAINS];
  int wrong [CHAINS];
  int failures;

  // expected chains, one line "chain length inversions" each
  initial begin
    string chain_file;
    int file;
    int chain;
    int found;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
    end
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", chain_file);
      $finish;
    end
    while (!$feof(file)) begin
      int l;
      int p;
      found = $fscanf(file, "%d %d %d\n", chain, l, p);
      if (found != 3 || chain < 0 || chain >= CHAINS || l < 1 || l > MAX_LENGTH) begin
        $display("SCAN FAIL: unreadable line in %s", chain_file);
        $finish;
      end
      length[chain] = l;
      inversions[chain] = p;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("SCAN FAIL: %s gives no length for chain %0d", chain_file, c);
        $finish;
      end
      longest = longest > length[c] ? longest : length[c];
    end
  end

  // the delay and polarity at which the pattern does come out, if any
  task automatic report_delay(int c);
    for (int delay = 1; delay < longest + PATTERN / 2; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int matched = 0;
        for (int cycle = delay; cycle < longest + PATTERN; cycle++) begin
          if (received[c][cycle] === (sent[c][cycle - delay] ^ 1'(polarity))) begin
            matched++;
          end
        end
        if (matched == longest + PATTERN - delay) begin
          $display("chain %0d: the pattern comes out after %0d cycles, %0s", c, delay,
                   polarity != 0 ? "inverted" : "not inverted");
          return;
        end
      end
    end
    $display("chain %0d: the pattern does not come out at any delay", c);
  endtask

  // a random bit into every chain in each cycle, set at the falling edge and read back
  // just before the next rising edge
  initial begin
    int seed;
    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
    end
    @(posedge clk);
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][cycle] = 1'($urandom);
        scan_in[c] = sent[c][cycle];
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        received[c][cycle] = scan_out[c];
        if (cycle >= length[c]) begin
          compared[c]++;
          if (scan_out[c] !== (sent[c][cycle - length[c]] ^ 1'(inversions[c]))) begin
            wrong[c]++;
          end
        end
      end
      @(posedge clk);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong", c, length[c],
               inversions[c] != 0 ? "inverted" : "not inverted", compared[c], wrong[c]);
      if (wrong[c] != 0 || compared[c] < PATTERN) begin
        failures++;
        report_delay(c);
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule

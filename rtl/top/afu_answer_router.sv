module afu_answer_router (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          slice_claim,
  input  logic [7:0][1:0]     slice_claim_cluster,
  input  logic [7:0]          out_valid,
  input  logic [7:0]          out_miss,
  input  logic [7:0][1:0]     out_cluster,
  output logic [3:0][7:0]     first_select,
  output logic [3:0][7:0]     second_select,
  output logic [3:0][1:0]     release_count,
  output logic [3:0][7:0]     answered
);

  // a claim taken at edge N is answered in the cycle after edge N+3
  logic [3:0][7:0]      claim_valid_q;
  logic [3:0][7:0][1:0] claim_cluster_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid_q <= '0;
    end else begin
      claim_valid_q[0] <= slice_claim;
      for (int k = 1; k < 4; k++) begin
        claim_valid_q[k] <= claim_valid_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    claim_cluster_q[0] <= slice_claim_cluster;
    for (int k = 1; k < 4; k++) begin
      claim_cluster_q[k] <= claim_cluster_q[k-1];
    end
  end

  // each cluster's answers of this cycle, at most two, picked by slice number
  logic [3:0][7:0] owner;
  logic [3:0][7:0] answering;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      release_count[c] = '0;
      for (int s = 0; s < 8; s++) begin
        owner[c][s] = claim_valid_q[3][s] && claim_cluster_q[3][s] == 2'(c);
        if (owner[c][s] && !out_valid[s]) begin
          release_count[c] = release_count[c] + 2'd1;
        end
      end
      answering[c] = owner[c] & out_valid;
      first_select[c] = answering[c] & (~answering[c] + 8'd1);
      second_select[c] = answering[c] & ~first_select[c];
      answered[c] = answering[c];
    end
  end

  always_comb begin
    if (rst_n) begin
      for (int s = 0; s < 8; s++) begin
        assert ((out_valid[s] || out_miss[s]) == claim_valid_q[3][s]);
        assert (!(out_valid[s] && out_miss[s]));
        assert (!claim_valid_q[3][s] || out_cluster[s] == claim_cluster_q[3][s]);
      end
      for (int c = 0; c < 4; c++) begin
        assert ((second_select[c] & (second_select[c] - 8'd1)) == 8'd0);
      end
    end
  end

endmodule

module afu_replay_queue #(
  parameter int WIDTH = 59
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [1:0]       count,
  output logic [WIDTH-1:0] head
);

  logic             write_pointer;
  logic             read_pointer;
  logic             slot0_clk;
  logic             slot1_clk;
  logic [WIDTH-1:0] slot0;
  logic [WIDTH-1:0] slot1;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  // storage
  afu_clock_gate u_slot0_gate (
    .clk        (clk),
    .enable     (push && !write_pointer),
    .test_enable(scan_en),
    .gated_clk  (slot0_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0 <= push_data;
  end

  afu_clock_gate u_slot1_gate (
    .clk        (clk),
    .enable     (push && write_pointer),
    .test_enable(scan_en),
    .gated_clk  (slot1_clk)
  );

  always_ff @(posedge slot1_clk) begin
    slot1 <= push_data;
  end

  assign head = read_pointer ? slot1 : slot0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 2'd2));
      assert (!(pop && count == 2'd0));
    end
  end

endmodule

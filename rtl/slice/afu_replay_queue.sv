module afu_replay_queue #(
  parameter int WIDTH = 59,
  parameter int ENTRIES = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             nonempty,
  output logic             full,
  output logic             vacant,
  output logic             spare,
  output logic [6:0]       popped_tag,
  output logic [ENTRIES-1:0] popped_select,
  output logic [WIDTH-1:0] popped
);

  logic             write_pointer;
  logic             read_pointer;
  logic             popped_pointer;
  logic             slot0_clk;
  logic             slot1_clk;
  logic [WIDTH-1:0] slot0;
  logic [WIDTH-1:0] slot1;

  // Occupancy is kept twice, as nonempty and full for the ports and inverted as vacant
  // and spare for the walker, so that the port flops carry no other load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      popped_pointer <= 1'b0;
      nonempty <= 1'b0;
      full <= 1'b0;
      vacant <= 1'b1;
      spare <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        popped_pointer <= read_pointer;
      end
      if (push && !pop) begin
        nonempty <= 1'b1;
        full <= nonempty;
        vacant <= 1'b0;
        spare <= vacant;
      end else if (pop && !push) begin
        nonempty <= full;
        full <= 1'b0;
        vacant <= spare;
        spare <= 1'b1;
      end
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

  // The word granted at an edge is read from its slot in the cycle after. The walker never
  // pushes into a full queue, so the slot is not written at the edge of its pop.
  assign popped = popped_pointer ? slot1 : slot0;

  // Entry number and failed flag of the head word, with the entry decoded for the entry read.
  // They are loaded in every cycle, so that the late grant does not reach them, and are read
  // only in the cycle after a grant, when they still hold the popped word.
  logic [6:0] head_tag;

  assign head_tag = read_pointer ? slot1[6:0] : slot0[6:0];

  always_ff @(posedge clk) begin
    popped_tag <= head_tag;
    for (int i = 0; i < ENTRIES; i++) begin
      popped_select[i] <= head_tag[5:0] == 6'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full));
      assert (!(pop && !nonempty));
      assert (vacant == !nonempty);
      assert (spare == !full);
    end
  end

endmodule

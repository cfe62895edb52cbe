module afu_response_fifo (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [7:0]        first_select,
  input  logic [7:0]        second_select,
  input  logic [7:0][111:0] out_data,
  output logic              rsp_valid,
  input  logic              rsp_ready,
  output logic [111:0]      rsp_data,
  output logic [3:0]        occupancy,
  output logic [3:0]        owed,
  input  logic [1:0]        claims,
  input  logic [1:0]        release_count,
  output logic              room_one,
  output logic              room_two
);

  // a head register drives the port and a ring of eight entries queues behind it. the ring
  // alternates between an even and an odd bank, so the two answers of a cycle always land in
  // different banks and each bank takes its data from a single slice select
  logic         head_valid_q;
  logic [111:0] head_data_q;
  logic [7:0]   write_pointer_q;
  logic [7:0]   read_pointer_q;
  logic [3:0]   store_count_q;

  logic       first_valid;
  logic       second_valid;
  logic       even_first;
  logic [7:0] even_select;
  logic [7:0] odd_select;

  assign first_valid = |first_select;
  assign second_valid = |second_select;
  assign even_first = |(write_pointer_q & 8'b01010101);
  assign even_select = even_first ? first_select : second_select;
  assign odd_select = even_first ? second_select : first_select;

  logic [111:0] even_data;
  logic [111:0] odd_data;

  always_comb begin
    even_data = '0;
    odd_data = '0;
    for (int s = 0; s < 8; s++) begin
      if (even_select[s]) begin
        even_data = even_data | out_data[s];
      end
      if (odd_select[s]) begin
        odd_data = odd_data | out_data[s];
      end
    end
  end

  // ring entries, each on its own clock gate
  logic [7:0] second_pointer;
  logic [7:0] entry_write;
  logic [7:0] entry_clock;
  logic [7:0][111:0] store_q;

  assign second_pointer = {write_pointer_q[6:0], write_pointer_q[7]};
  assign entry_write = (write_pointer_q & {8{first_valid}}) | (second_pointer & {8{second_valid}});

  for (genvar k = 0; k < 8; k++) begin : gen_entry
    afu_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_write[k]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock[k])
    );

    logic [111:0] entry_q;

    always_ff @(posedge entry_clock[k]) begin
      entry_q <= (k % 2 == 0) ? even_data : odd_data;
    end

    assign store_q[k] = entry_q;
  end

  // the head takes the oldest stored answer, or the first new one when the ring is empty
  logic         store_empty;
  logic [111:0] store_head;
  logic         head_load;
  logic         head_source;
  logic         head_clock;
  logic         read;

  assign store_empty = store_count_q == 4'd0;
  assign read = head_valid_q && rsp_ready;
  assign head_load = !head_valid_q || rsp_ready;
  assign head_source = !store_empty || first_valid;

  always_comb begin
    store_head = '0;
    for (int k = 0; k < 8; k++) begin
      if (read_pointer_q[k]) begin
        store_head = store_head | store_q[k];
      end
    end
  end

  afu_clock_gate u_head_clock_gate (
    .clk        (clk),
    .enable     (head_load && head_source),
    .test_enable(test_enable),
    .gated_clk  (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (!store_empty) begin
      head_data_q <= store_head;
    end else if (even_first) begin
      head_data_q <= even_data;
    end else begin
      head_data_q <= odd_data;
    end
  end

  // an answer that goes straight to the head is also written to the ring and passed over there
  logic [1:0] writes;
  logic       pop;

  assign writes = 2'(first_valid) + 2'(second_valid);
  assign pop = head_load && head_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      write_pointer_q <= 8'b00000001;
      read_pointer_q <= 8'b00000001;
      store_count_q <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= head_source;
      end
      if (writes == 2'd1) begin
        write_pointer_q <= {write_pointer_q[6:0], write_pointer_q[7]};
      end else if (writes == 2'd2) begin
        write_pointer_q <= {write_pointer_q[5:0], write_pointer_q[7:6]};
      end
      if (pop) begin
        read_pointer_q <= {read_pointer_q[6:0], read_pointer_q[7]};
      end
      store_count_q <= store_count_q + 4'(writes) - 4'(pop);
    end
  end

  assign rsp_valid = head_valid_q;
  assign rsp_data = head_data_q;
  assign occupancy = 4'(head_valid_q) + store_count_q;

  // room for every answer still in flight, taken at the claim and returned at the read or the miss
  logic [3:0] credits_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'd8;
    end else begin
      credits_q <= credits_q - 4'(claims) + 4'(read) + 4'(release_count);
    end
  end

  assign owed = 4'd8 - credits_q;
  assign room_one = credits_q != 4'd0;
  assign room_two = credits_q > 4'd1;

  always_comb begin
    if (rst_n) begin
      assert (store_count_q + 4'(writes) <= 4'd8 + 4'(pop));
      assert (occupancy <= 4'd8);
      assert (4'(claims) <= credits_q);
      assert (credits_q + 4'(read) + 4'(release_count) <= 4'd8 + 4'(claims));
      assert (second_select == 8'b0 || first_select != 8'b0);
    end
  end

endmodule

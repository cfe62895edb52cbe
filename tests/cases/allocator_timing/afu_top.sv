// The allocator's checks read afu_top.rst_n, which must resolve even though synthesis drops them.
module afu_top;

  logic rst_n;

endmodule

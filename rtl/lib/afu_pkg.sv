package afu_pkg;

  // pending-miss entries per slice, 16 to 48 accepted
  localparam int PMT_ENTRIES = 32;

  // quads one cluster may hold inside one slice, of PMT_ENTRIES for all four
  localparam int CLUSTER_CAP = 3 * PMT_ENTRIES / 8;

  localparam int CLUSTERS = 4;
  localparam int SLICES = 8;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int MISS_WORDS = 128;

  localparam int KEY_BITS = 20;
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = 9;
  localparam int EPOCH_BITS = 20;
  localparam int PPAGE_BITS = 6;
  localparam int ID_BITS = 16;
  localparam int PIXEL_BITS = 13;
  localparam int ENTRY_BITS = 6;

  localparam int REQ_BITS = 128;
  localparam int RSP_BITS = 112;
  localparam int SH_REQ_BITS = 64;
  localparam int SH_CPL_BITS = 32;

endpackage

// Shared sizes of the RBF cluster
package rbf_pkg;

  // compressor lanes per slice, accepted from 2 to 8
`ifndef RBF_LANES
`define RBF_LANES 8
`endif
  localparam int LANES = `RBF_LANES;

  localparam int SLICES = 8;
  localparam int CHANNELS = 4;
  localparam int BEAT_BITS = 256;
  localparam int STRB_BITS = BEAT_BITS / 8;
  localparam int FILL_ADDR_BITS = 26;

  // receiver space per write channel after reset, in beats
  localparam int CHANNEL_CREDITS = 32;

  // lines left in the current bank when a slice reports its slot done
  localparam int SLOT_LEAD = 3;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_CHAINS = TOP_CLK_CHAINS + 1;
  localparam int CLUSTER_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // compressed line formats
  localparam logic [2:0] FORMAT_RAW = 3'd0;
  localparam logic [2:0] FORMAT_DELTA0 = 3'd1;
  localparam logic [2:0] FORMAT_DELTA4 = 3'd2;
  localparam logic [2:0] FORMAT_DELTA8 = 3'd3;
  localparam logic [2:0] FORMAT_DELTA12 = 3'd4;

  // register map
  localparam logic [31:0] CLUSTER_ID = 32'h5242_4601;
  localparam logic [31:0] META_BASE_RESET = 32'h8000_0000;

endpackage

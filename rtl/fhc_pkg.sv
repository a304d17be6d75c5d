package fhc_pkg;

  // sizing
  localparam int EB_DEPTH = 6;
  localparam int LANES = 8;
  localparam int LANE_AXC = 8;

  // scan chains, in port order: lane clock, core clock, ring clock
  localparam int LANE_CLOCK_CHAINS = 9;
  localparam int LANE_CORE_CHAINS = 2;
  localparam int LANE_RING_CHAINS = 1;
  localparam int LANE_CHAINS = LANE_CLOCK_CHAINS + LANE_CORE_CHAINS + LANE_RING_CHAINS;
  localparam int TOP_CORE_CHAINS = 11;
  localparam int TOP_RING_CHAINS = 1;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_RING_CHAINS;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // entry and frame position
  localparam int ENTRY_BITS = 120;
  localparam int POS_BITS = 9;
  localparam int HFN_BITS = 8;
  localparam int BFN_BITS = 12;
  localparam int ENT_POS_BITS = HFN_BITS + POS_BITS;

  // ring
  localparam int RING_BITS = 16;
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 32;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

endpackage

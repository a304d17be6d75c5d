module fhc_lane
  import fhc_pkg::*;
(
  // lane side, south edge
  input  logic                     clk_lane,
  input  logic                     rst_lane_n,
  input  logic [39:0]              rx_data,

  // core side, north edge
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  output logic                     ent_valid,
  input  logic                     ent_ready,
  output logic [2:0]               ent_axc,
  output logic [ENT_POS_BITS-1:0]  ent_pos,
  output logic [ENTRY_BITS-1:0]    ent_data,
  output logic [POS_BITS-1:0]      lane_pos,
  output logic [HFN_BITS-1:0]      lane_hfn,
  output logic [BFN_BITS-1:0]      lane_bfn,
  output logic                     lane_up,

  // register ring
  input  logic                     clk_ring,
  input  logic                     rst_ring_n,
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [LANE_CHAINS-1:0]   scan_in,
  output logic [LANE_CHAINS-1:0]   scan_out
);

endmodule

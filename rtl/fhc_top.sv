module fhc_top
  import fhc_pkg::*;
(
  // core
  input  logic                     clk_core,
  input  logic                     rst_core_n,

  // lanes
  input  logic                     clk_lane0,
  input  logic                     rst_lane0_n,
  input  logic [39:0]              lane0_rxd,

  input  logic                     clk_lane1,
  input  logic                     rst_lane1_n,
  input  logic [39:0]              lane1_rxd,

  input  logic                     clk_lane2,
  input  logic                     rst_lane2_n,
  input  logic [39:0]              lane2_rxd,

  input  logic                     clk_lane3,
  input  logic                     rst_lane3_n,
  input  logic [39:0]              lane3_rxd,

  input  logic                     clk_lane4,
  input  logic                     rst_lane4_n,
  input  logic [39:0]              lane4_rxd,

  input  logic                     clk_lane5,
  input  logic                     rst_lane5_n,
  input  logic [39:0]              lane5_rxd,

  input  logic                     clk_lane6,
  input  logic                     rst_lane6_n,
  input  logic [39:0]              lane6_rxd,

  input  logic                     clk_lane7,
  input  logic                     rst_lane7_n,
  input  logic [39:0]              lane7_rxd,

  // mac
  output logic                     mac_valid,
  input  logic                     mac_ready,
  output logic [127:0]             mac_data,
  output logic                     mac_sop,
  output logic                     mac_eop,
  output logic [3:0]               mac_empty,

  // c-plane section descriptors
  input  logic                     cpl_valid,
  output logic                     cpl_ready,
  input  logic [63:0]              cpl_data,
  input  logic                     cpl_last,

  // fft return
  input  logic                     fftr_valid,
  input  logic [127:0]             fftr_data,
  input  logic                     fftr_sop,
  input  logic                     fftr_eop,
  input  logic [7:0]               fftr_frame,
  input  logic [3:0]               fftr_subframe,
  input  logic [3:0]               fftr_symbol,
  input  logic [5:0]               fftr_axc,

  // fft send
  output logic                     ffts_valid,
  output logic [127:0]             ffts_data,
  output logic                     ffts_sop,
  output logic                     ffts_eop,
  output logic [7:0]               ffts_frame,
  output logic [3:0]               ffts_subframe,
  output logic [3:0]               ffts_symbol,
  output logic [4:0]               ffts_burst,
  output logic [5:0]               ffts_axc,

  // register ring
  input  logic                     clk_ring,
  input  logic                     rst_ring_n,
  input  logic                     ring_rx_valid,
  input  logic [RING_BITS-1:0]     ring_rx_data,
  output logic                     ring_tx_valid,
  output logic [RING_BITS-1:0]     ring_tx_data,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

endmodule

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

  logic                                rst_core_sync_n;
  logic                                rst_mac_port_n;
  logic                                rst_fft_port_n;

  logic                                rst_ring_sync_n;
  logic                                rst_ring_core_n;

  // lanes
  logic [LANES-1:0]                    ent_valid;
  logic [LANES-1:0]                    ent_ready;
  logic [LANES-1:0][2:0]               ent_axc;
  logic [LANES-1:0][ENT_POS_BITS-1:0]  ent_pos;
  logic [LANES-1:0][ENTRY_BITS-1:0]    ent_data;
  logic [LANES-1:0][POS_BITS-1:0]      unused_lane_pos;
  logic [LANES-1:0][HFN_BITS-1:0]      lane_hfn;
  logic [LANES-1:0][BFN_BITS-1:0]      lane_bfn;
  logic [LANES-1:0][BFN_BITS-9:0]      unused_lane_bfn;
  logic [LANES-1:0]                    lane_up;

  // lane ports registered beside each partition
  logic [LANES-1:0]                    entry_valid;
  logic [LANES-1:0]                    entry_grant;
  logic [LANES-1:0][2:0]               entry_axc;
  logic [LANES-1:0][ENT_POS_BITS-1:0]  entry_pos;
  logic [LANES-1:0][ENTRY_BITS-1:0]    entry_data;
  logic [LANES-1:0][HFN_BITS-1:0]      status_hfn;
  logic [LANES-1:0][7:0]               status_frame;
  logic [LANES-1:0][BFN_BITS-1:0]      status_bfn;
  logic [LANES-1:0]                    status_up;

  // ring, index 0 leaves the top node, index L + 1 leaves u_lane<L>
  logic [LANES:0]                      ring_valid;
  logic [LANES:0][RING_BITS-1:0]       ring_data;
  logic                                reg_request;
  logic                                reg_write;
  logic [REG_ADDR_BITS-1:0]            reg_address;
  logic [REG_DATA_BITS-1:0]            reg_write_data;
  logic                                reg_done;
  logic [REG_DATA_BITS-1:0]            reg_read_data;
  logic                                reg_error;

  // regroup writes and banks
  logic [LANES-1:0]                    write_valid;
  logic [LANES-1:0]                    write_upper;
  logic [LANES-1:0][7:0]               write_address;
  logic [LANES-1:0][127:0]             write_data;
  logic [LANES-1:0]                    write_accept;
  logic [LANES-1:0]                    written_valid;
  logic [LANES-1:0][ENT_POS_BITS-1:0]  written_pos;
  logic [LANES-1:0][ENT_POS_BITS-1:0]  first_pos;
  logic [LANES-1:0][7:0]               written_since_first;
  logic [2*LANES-1:0]                  read_enable;
  logic [7:0]                          read_address;
  logic [2*LANES-1:0][127:0]           read_data;
  logic [127:0]                        selected_word;

  // scheduler
  logic                                beat_valid;
  logic                                beat_sop;
  logic                                beat_eop;
  logic                                beat_zero;
  logic [5:0]                          beat_axc;
  logic [7:0]                          beat_tag;
  logic [7:0]                          burst_frame;
  logic [3:0]                          burst_subframe;
  logic [3:0]                          burst_symbol;
  logic [4:0]                          burst_index;
  logic                                time_known;
  logic [7:0]                          time_frame;
  logic [3:0]                          time_subframe;
  logic [3:0]                          time_symbol;
  logic [4:0]                          time_burst;
  logic [LANES-1:0]                    sweep_lanes;
  logic [31:0]                         stale_count;

  // return path
  logic                                lookup_start;
  logic [5:0]                          lookup_axc;
  logic [7:0]                          lookup_frame;
  logic [3:0]                          lookup_subframe;
  logic [7:0]                          stream_frame;
  logic [3:0]                          stream_subframe;
  logic [3:0]                          stream_symbol;
  logic                                prb_valid;
  logic [218:0]                        prb_data;
  logic [6:0]                          prb_index;
  logic [5:0]                          prb_axc;
  logic [7:0]                          prb_frame;
  logic [3:0]                          prb_subframe;
  logic [3:0]                          prb_symbol;
  logic [3:0]                          section_valid;
  logic [3:0][11:0]                    section_id;
  logic [3:0][6:0]                     section_start_prb;
  logic [3:0][6:0]                     section_end_prb;
  logic [3:0][6:0]                     section_num_prb;
  logic [3:0][11:0]                    section_payload_size;
  logic [3:0][7:0]                     section_beats;
  logic                                packed_valid;
  logic [127:0]                        packed_data;
  logic                                packed_start;
  logic [7:0]                          packed_count;
  logic [15:0]                         dropped_messages;
  logic [15:0]                         dropped_descriptors;
  logic [1:0][1:0]                     table_state;
  logic [1:0][7:0]                     table_frame;
  logic [1:0][3:0]                     table_subframe;

  // registers
  logic                                uplane_enable;
  logic [LANES-1:0]                    lane_enable;

  // the top's own chains are stitched by the flow
  logic [TOP_CHAINS-1:0]               unused_scan_in;

  // resets
  fhc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // the core reset reaches each unit through a register of its own, placed with the unit, so
  // that its distribution across the band takes a cycle of its own; every unit leaves reset on
  // the same edge, one cycle after the synchronizer releases
  logic [15:0] rst_unit_n;

  for (genvar unit = 0; unit < 16; unit++) begin : g_reset_stage
    fhc_reset_stage u_stage (
      .clk       (clk_core),
      .rst_in_n  (rst_core_sync_n),
      .rst_out_n (rst_unit_n[unit])
    );
  end

  fhc_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // ring reset into the core for the configuration handshakes. It asserts at once and releases
  // two edges after the ring's own synchronized reset, which has by then cleared the ring-side
  // request toggles, so a ring reset alone never looks like a new request.
  fhc_reset_sync u_ring_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_ring_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_core_n)
  );

  // core reset synchronizers of their own for the valid and ready outputs: their gating must act
  // within the port budget, which the core reset's distribution tree does not allow, and the MAC
  // port and the FFT and C-plane ports sit at opposite corners. Each may release a cycle apart
  // from the main one, while the logic behind its ports is still idle.
  fhc_reset_sync u_mac_port_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_mac_port_n)
  );

  fhc_reset_sync u_fft_port_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fft_port_n)
  );

  // top ring node and registers
  fhc_ring_node u_top_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_sync_n),
    .in_valid       (ring_rx_valid),
    .in_data        (ring_rx_data),
    .out_valid      (ring_valid[0]),
    .out_data       (ring_data[0]),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  fhc_top_regs u_top_regs (
    .clk_ring            (clk_ring),
    .rst_ring_n          (rst_ring_sync_n),
    .reg_request         (reg_request),
    .reg_write           (reg_write),
    .reg_address         (reg_address),
    .reg_write_data      (reg_write_data),
    .reg_done            (reg_done),
    .reg_read_data       (reg_read_data),
    .reg_error           (reg_error),
    .clk_core            (clk_core),
    .rst_core_n          (rst_unit_n[0]),
    .rst_ring_core_n     (rst_ring_core_n),
    .uplane_enable       (uplane_enable),
    .lane_enable         (lane_enable),
    .lane_up             (status_up),
    .sweep_lanes         (sweep_lanes),
    .stale_entries       (stale_count),
    .dropped_messages    (dropped_messages),
    .dropped_descriptors (dropped_descriptors),
    .time_known          (time_known),
    .time_frame          (time_frame),
    .time_subframe       (time_subframe),
    .time_symbol         (time_symbol),
    .time_burst          (time_burst),
    .table_state         (table_state),
    .table_frame         (table_frame),
    .table_subframe      (table_subframe)
  );

  assign ring_tx_valid = ring_valid[LANES];
  assign ring_tx_data = ring_data[LANES];

  // lane partitions, ring order u_lane0 to u_lane7
  fhc_lane u_lane0 (
    .clk_lane       (clk_lane0),
    .rst_lane_n     (rst_lane0_n),
    .rx_data        (lane0_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[0]),
    .ent_ready      (ent_ready[0]),
    .ent_axc        (ent_axc[0]),
    .ent_pos        (ent_pos[0]),
    .ent_data       (ent_data[0]),
    .lane_pos       (unused_lane_pos[0]),
    .lane_hfn       (lane_hfn[0]),
    .lane_bfn       (lane_bfn[0]),
    .lane_up        (lane_up[0]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane1 (
    .clk_lane       (clk_lane1),
    .rst_lane_n     (rst_lane1_n),
    .rx_data        (lane1_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[1]),
    .ent_ready      (ent_ready[1]),
    .ent_axc        (ent_axc[1]),
    .ent_pos        (ent_pos[1]),
    .ent_data       (ent_data[1]),
    .lane_pos       (unused_lane_pos[1]),
    .lane_hfn       (lane_hfn[1]),
    .lane_bfn       (lane_bfn[1]),
    .lane_up        (lane_up[1]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane2 (
    .clk_lane       (clk_lane2),
    .rst_lane_n     (rst_lane2_n),
    .rx_data        (lane2_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[2]),
    .ent_ready      (ent_ready[2]),
    .ent_axc        (ent_axc[2]),
    .ent_pos        (ent_pos[2]),
    .ent_data       (ent_data[2]),
    .lane_pos       (unused_lane_pos[2]),
    .lane_hfn       (lane_hfn[2]),
    .lane_bfn       (lane_bfn[2]),
    .lane_up        (lane_up[2]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane3 (
    .clk_lane       (clk_lane3),
    .rst_lane_n     (rst_lane3_n),
    .rx_data        (lane3_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[3]),
    .ent_ready      (ent_ready[3]),
    .ent_axc        (ent_axc[3]),
    .ent_pos        (ent_pos[3]),
    .ent_data       (ent_data[3]),
    .lane_pos       (unused_lane_pos[3]),
    .lane_hfn       (lane_hfn[3]),
    .lane_bfn       (lane_bfn[3]),
    .lane_up        (lane_up[3]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane4 (
    .clk_lane       (clk_lane4),
    .rst_lane_n     (rst_lane4_n),
    .rx_data        (lane4_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[4]),
    .ent_ready      (ent_ready[4]),
    .ent_axc        (ent_axc[4]),
    .ent_pos        (ent_pos[4]),
    .ent_data       (ent_data[4]),
    .lane_pos       (unused_lane_pos[4]),
    .lane_hfn       (lane_hfn[4]),
    .lane_bfn       (lane_bfn[4]),
    .lane_up        (lane_up[4]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[4*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane5 (
    .clk_lane       (clk_lane5),
    .rst_lane_n     (rst_lane5_n),
    .rx_data        (lane5_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[5]),
    .ent_ready      (ent_ready[5]),
    .ent_axc        (ent_axc[5]),
    .ent_pos        (ent_pos[5]),
    .ent_data       (ent_data[5]),
    .lane_pos       (unused_lane_pos[5]),
    .lane_hfn       (lane_hfn[5]),
    .lane_bfn       (lane_bfn[5]),
    .lane_up        (lane_up[5]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[5*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane6 (
    .clk_lane       (clk_lane6),
    .rst_lane_n     (rst_lane6_n),
    .rx_data        (lane6_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[6]),
    .ent_ready      (ent_ready[6]),
    .ent_axc        (ent_axc[6]),
    .ent_pos        (ent_pos[6]),
    .ent_data       (ent_data[6]),
    .lane_pos       (unused_lane_pos[6]),
    .lane_hfn       (lane_hfn[6]),
    .lane_bfn       (lane_bfn[6]),
    .lane_up        (lane_up[6]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[6*LANE_CHAINS +: LANE_CHAINS])
  );

  fhc_lane u_lane7 (
    .clk_lane       (clk_lane7),
    .rst_lane_n     (rst_lane7_n),
    .rx_data        (lane7_rxd),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid[7]),
    .ent_ready      (ent_ready[7]),
    .ent_axc        (ent_axc[7]),
    .ent_pos        (ent_pos[7]),
    .ent_data       (ent_data[7]),
    .lane_pos       (unused_lane_pos[7]),
    .lane_hfn       (lane_hfn[7]),
    .lane_bfn       (lane_bfn[7]),
    .lane_up        (lane_up[7]),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out       (scan_out[7*LANE_CHAINS +: LANE_CHAINS])
  );

  // boundary registers, one beside each partition
  fhc_boundary u_boundary0 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[1]),
    .ent_valid    (ent_valid[0]),
    .ent_axc      (ent_axc[0]),
    .ent_pos      (ent_pos[0]),
    .ent_data     (ent_data[0]),
    .lane_hfn     (lane_hfn[0]),
    .lane_frame   (lane_bfn[0][7:0]),
    .lane_up      (lane_up[0]),
    .ent_ready    (ent_ready[0]),
    .grant        (entry_grant[0]),
    .entry_valid  (entry_valid[0]),
    .entry_axc    (entry_axc[0]),
    .entry_pos    (entry_pos[0]),
    .entry_data   (entry_data[0]),
    .status_hfn   (status_hfn[0]),
    .status_frame (status_frame[0]),
    .status_up    (status_up[0])
  );

  fhc_boundary u_boundary1 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[2]),
    .ent_valid    (ent_valid[1]),
    .ent_axc      (ent_axc[1]),
    .ent_pos      (ent_pos[1]),
    .ent_data     (ent_data[1]),
    .lane_hfn     (lane_hfn[1]),
    .lane_frame   (lane_bfn[1][7:0]),
    .lane_up      (lane_up[1]),
    .ent_ready    (ent_ready[1]),
    .grant        (entry_grant[1]),
    .entry_valid  (entry_valid[1]),
    .entry_axc    (entry_axc[1]),
    .entry_pos    (entry_pos[1]),
    .entry_data   (entry_data[1]),
    .status_hfn   (status_hfn[1]),
    .status_frame (status_frame[1]),
    .status_up    (status_up[1])
  );

  fhc_boundary u_boundary2 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[3]),
    .ent_valid    (ent_valid[2]),
    .ent_axc      (ent_axc[2]),
    .ent_pos      (ent_pos[2]),
    .ent_data     (ent_data[2]),
    .lane_hfn     (lane_hfn[2]),
    .lane_frame   (lane_bfn[2][7:0]),
    .lane_up      (lane_up[2]),
    .ent_ready    (ent_ready[2]),
    .grant        (entry_grant[2]),
    .entry_valid  (entry_valid[2]),
    .entry_axc    (entry_axc[2]),
    .entry_pos    (entry_pos[2]),
    .entry_data   (entry_data[2]),
    .status_hfn   (status_hfn[2]),
    .status_frame (status_frame[2]),
    .status_up    (status_up[2])
  );

  fhc_boundary u_boundary3 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[4]),
    .ent_valid    (ent_valid[3]),
    .ent_axc      (ent_axc[3]),
    .ent_pos      (ent_pos[3]),
    .ent_data     (ent_data[3]),
    .lane_hfn     (lane_hfn[3]),
    .lane_frame   (lane_bfn[3][7:0]),
    .lane_up      (lane_up[3]),
    .ent_ready    (ent_ready[3]),
    .grant        (entry_grant[3]),
    .entry_valid  (entry_valid[3]),
    .entry_axc    (entry_axc[3]),
    .entry_pos    (entry_pos[3]),
    .entry_data   (entry_data[3]),
    .status_hfn   (status_hfn[3]),
    .status_frame (status_frame[3]),
    .status_up    (status_up[3])
  );

  fhc_boundary u_boundary4 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[5]),
    .ent_valid    (ent_valid[4]),
    .ent_axc      (ent_axc[4]),
    .ent_pos      (ent_pos[4]),
    .ent_data     (ent_data[4]),
    .lane_hfn     (lane_hfn[4]),
    .lane_frame   (lane_bfn[4][7:0]),
    .lane_up      (lane_up[4]),
    .ent_ready    (ent_ready[4]),
    .grant        (entry_grant[4]),
    .entry_valid  (entry_valid[4]),
    .entry_axc    (entry_axc[4]),
    .entry_pos    (entry_pos[4]),
    .entry_data   (entry_data[4]),
    .status_hfn   (status_hfn[4]),
    .status_frame (status_frame[4]),
    .status_up    (status_up[4])
  );

  fhc_boundary u_boundary5 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[6]),
    .ent_valid    (ent_valid[5]),
    .ent_axc      (ent_axc[5]),
    .ent_pos      (ent_pos[5]),
    .ent_data     (ent_data[5]),
    .lane_hfn     (lane_hfn[5]),
    .lane_frame   (lane_bfn[5][7:0]),
    .lane_up      (lane_up[5]),
    .ent_ready    (ent_ready[5]),
    .grant        (entry_grant[5]),
    .entry_valid  (entry_valid[5]),
    .entry_axc    (entry_axc[5]),
    .entry_pos    (entry_pos[5]),
    .entry_data   (entry_data[5]),
    .status_hfn   (status_hfn[5]),
    .status_frame (status_frame[5]),
    .status_up    (status_up[5])
  );

  fhc_boundary u_boundary6 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[7]),
    .ent_valid    (ent_valid[6]),
    .ent_axc      (ent_axc[6]),
    .ent_pos      (ent_pos[6]),
    .ent_data     (ent_data[6]),
    .lane_hfn     (lane_hfn[6]),
    .lane_frame   (lane_bfn[6][7:0]),
    .lane_up      (lane_up[6]),
    .ent_ready    (ent_ready[6]),
    .grant        (entry_grant[6]),
    .entry_valid  (entry_valid[6]),
    .entry_axc    (entry_axc[6]),
    .entry_pos    (entry_pos[6]),
    .entry_data   (entry_data[6]),
    .status_hfn   (status_hfn[6]),
    .status_frame (status_frame[6]),
    .status_up    (status_up[6])
  );

  fhc_boundary u_boundary7 (
    .clk          (clk_core),
    .rst_n        (rst_unit_n[8]),
    .ent_valid    (ent_valid[7]),
    .ent_axc      (ent_axc[7]),
    .ent_pos      (ent_pos[7]),
    .ent_data     (ent_data[7]),
    .lane_hfn     (lane_hfn[7]),
    .lane_frame   (lane_bfn[7][7:0]),
    .lane_up      (lane_up[7]),
    .ent_ready    (ent_ready[7]),
    .grant        (entry_grant[7]),
    .entry_valid  (entry_valid[7]),
    .entry_axc    (entry_axc[7]),
    .entry_pos    (entry_pos[7]),
    .entry_data   (entry_data[7]),
    .status_hfn   (status_hfn[7]),
    .status_frame (status_frame[7]),
    .status_up    (status_up[7])
  );

  // the scheduler keeps the frame number modulo 256 alone, so only those bits are registered
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_bfn
    assign status_bfn[lane] = BFN_BITS'(status_frame[lane]);
    assign unused_lane_bfn[lane] = lane_bfn[lane][BFN_BITS-1:8];
  end

  assign unused_scan_in = scan_in[LANES*LANE_CHAINS +: TOP_CHAINS];
  assign scan_out[LANES*LANE_CHAINS +: TOP_CHAINS] = '0;

  // regroup writes, one per lane
  fhc_regroup_write u_regroup_write0 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[1]),
    .lane_up             (status_up[0]),
    .ent_valid           (entry_valid[0]),
    .ent_ready           (entry_grant[0]),
    .ent_axc             (entry_axc[0]),
    .ent_pos             (entry_pos[0]),
    .ent_data            (entry_data[0]),
    .write_valid         (write_valid[0]),
    .write_upper         (write_upper[0]),
    .write_address       (write_address[0]),
    .write_data          (write_data[0]),
    .write_accept        (write_accept[0]),
    .written_valid       (written_valid[0]),
    .written_pos         (written_pos[0]),
    .first_pos           (first_pos[0]),
    .written_since_first (written_since_first[0])
  );

  fhc_regroup_write u_regroup_write1 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[2]),
    .lane_up             (status_up[1]),
    .ent_valid           (entry_valid[1]),
    .ent_ready           (entry_grant[1]),
    .ent_axc             (entry_axc[1]),
    .ent_pos             (entry_pos[1]),
    .ent_data            (entry_data[1]),
    .write_valid         (write_valid[1]),
    .write_upper         (write_upper[1]),
    .write_address       (write_address[1]),
    .write_data          (write_data[1]),
    .write_accept        (write_accept[1]),
    .written_valid       (written_valid[1]),
    .written_pos         (written_pos[1]),
    .first_pos           (first_pos[1]),
    .written_since_first (written_since_first[1])
  );

  fhc_regroup_write u_regroup_write2 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[3]),
    .lane_up             (status_up[2]),
    .ent_valid           (entry_valid[2]),
    .ent_ready           (entry_grant[2]),
    .ent_axc             (entry_axc[2]),
    .ent_pos             (entry_pos[2]),
    .ent_data            (entry_data[2]),
    .write_valid         (write_valid[2]),
    .write_upper         (write_upper[2]),
    .write_address       (write_address[2]),
    .write_data          (write_data[2]),
    .write_accept        (write_accept[2]),
    .written_valid       (written_valid[2]),
    .written_pos         (written_pos[2]),
    .first_pos           (first_pos[2]),
    .written_since_first (written_since_first[2])
  );

  fhc_regroup_write u_regroup_write3 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[4]),
    .lane_up             (status_up[3]),
    .ent_valid           (entry_valid[3]),
    .ent_ready           (entry_grant[3]),
    .ent_axc             (entry_axc[3]),
    .ent_pos             (entry_pos[3]),
    .ent_data            (entry_data[3]),
    .write_valid         (write_valid[3]),
    .write_upper         (write_upper[3]),
    .write_address       (write_address[3]),
    .write_data          (write_data[3]),
    .write_accept        (write_accept[3]),
    .written_valid       (written_valid[3]),
    .written_pos         (written_pos[3]),
    .first_pos           (first_pos[3]),
    .written_since_first (written_since_first[3])
  );

  fhc_regroup_write u_regroup_write4 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[5]),
    .lane_up             (status_up[4]),
    .ent_valid           (entry_valid[4]),
    .ent_ready           (entry_grant[4]),
    .ent_axc             (entry_axc[4]),
    .ent_pos             (entry_pos[4]),
    .ent_data            (entry_data[4]),
    .write_valid         (write_valid[4]),
    .write_upper         (write_upper[4]),
    .write_address       (write_address[4]),
    .write_data          (write_data[4]),
    .write_accept        (write_accept[4]),
    .written_valid       (written_valid[4]),
    .written_pos         (written_pos[4]),
    .first_pos           (first_pos[4]),
    .written_since_first (written_since_first[4])
  );

  fhc_regroup_write u_regroup_write5 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[6]),
    .lane_up             (status_up[5]),
    .ent_valid           (entry_valid[5]),
    .ent_ready           (entry_grant[5]),
    .ent_axc             (entry_axc[5]),
    .ent_pos             (entry_pos[5]),
    .ent_data            (entry_data[5]),
    .write_valid         (write_valid[5]),
    .write_upper         (write_upper[5]),
    .write_address       (write_address[5]),
    .write_data          (write_data[5]),
    .write_accept        (write_accept[5]),
    .written_valid       (written_valid[5]),
    .written_pos         (written_pos[5]),
    .first_pos           (first_pos[5]),
    .written_since_first (written_since_first[5])
  );

  fhc_regroup_write u_regroup_write6 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[7]),
    .lane_up             (status_up[6]),
    .ent_valid           (entry_valid[6]),
    .ent_ready           (entry_grant[6]),
    .ent_axc             (entry_axc[6]),
    .ent_pos             (entry_pos[6]),
    .ent_data            (entry_data[6]),
    .write_valid         (write_valid[6]),
    .write_upper         (write_upper[6]),
    .write_address       (write_address[6]),
    .write_data          (write_data[6]),
    .write_accept        (write_accept[6]),
    .written_valid       (written_valid[6]),
    .written_pos         (written_pos[6]),
    .first_pos           (first_pos[6]),
    .written_since_first (written_since_first[6])
  );

  fhc_regroup_write u_regroup_write7 (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[8]),
    .lane_up             (status_up[7]),
    .ent_valid           (entry_valid[7]),
    .ent_ready           (entry_grant[7]),
    .ent_axc             (entry_axc[7]),
    .ent_pos             (entry_pos[7]),
    .ent_data            (entry_data[7]),
    .write_valid         (write_valid[7]),
    .write_upper         (write_upper[7]),
    .write_address       (write_address[7]),
    .write_data          (write_data[7]),
    .write_accept        (write_accept[7]),
    .written_valid       (written_valid[7]),
    .written_pos         (written_pos[7]),
    .first_pos           (first_pos[7]),
    .written_since_first (written_since_first[7])
  );

  fhc_regroup_banks u_regroup_banks (
    .clk           (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_upper   (write_upper),
    .write_address (write_address),
    .write_data    (write_data),
    .write_accept  (write_accept),
    .read_data     (read_data)
  );

  // deskew, burst schedule and fft send
  fhc_scheduler u_scheduler (
    .clk                 (clk_core),
    .rst_n               (rst_unit_n[9]),
    .lane_up             (status_up),
    .lane_hfn            (status_hfn),
    .lane_bfn            (status_bfn),
    .lane_enable         (lane_enable),
    .written_valid       (written_valid),
    .written_pos         (written_pos),
    .first_pos           (first_pos),
    .written_since_first (written_since_first),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .beat_valid          (beat_valid),
    .beat_sop            (beat_sop),
    .beat_eop            (beat_eop),
    .beat_zero           (beat_zero),
    .beat_axc            (beat_axc),
    .beat_tag            (beat_tag),
    .burst_frame         (burst_frame),
    .burst_subframe      (burst_subframe),
    .burst_symbol        (burst_symbol),
    .burst_index         (burst_index),
    .time_known          (time_known),
    .time_frame          (time_frame),
    .time_subframe       (time_subframe),
    .time_symbol         (time_symbol),
    .time_burst          (time_burst),
    .sweep_lanes         (sweep_lanes)
  );

  fhc_bank_select u_bank_select (
    .clk         (clk_core),
    .rst_n       (rst_unit_n[10]),
    .read_enable (read_enable),
    .read_data   (read_data),
    .word        (selected_word)
  );

  fhc_fft_send u_fft_send (
    .clk            (clk_core),
    .rst_n          (rst_unit_n[11]),
    .port_rst_n     (rst_fft_port_n),
    .beat_valid     (beat_valid),
    .beat_sop       (beat_sop),
    .beat_eop       (beat_eop),
    .beat_zero      (beat_zero),
    .beat_axc       (beat_axc),
    .beat_tag       (beat_tag),
    .burst_frame    (burst_frame),
    .burst_subframe (burst_subframe),
    .burst_symbol   (burst_symbol),
    .burst_index    (burst_index),
    .word           (selected_word),
    .ffts_valid     (ffts_valid),
    .ffts_data      (ffts_data),
    .ffts_sop       (ffts_sop),
    .ffts_eop       (ffts_eop),
    .ffts_frame     (ffts_frame),
    .ffts_subframe  (ffts_subframe),
    .ffts_symbol    (ffts_symbol),
    .ffts_burst     (ffts_burst),
    .ffts_axc       (ffts_axc),
    .stale_count    (stale_count)
  );

  // compression, section tables, packing and mac staging
  fhc_compressor u_compressor (
    .clk             (clk_core),
    .rst_n           (rst_unit_n[12]),
    .uplane_enable   (uplane_enable),
    .fftr_valid      (fftr_valid),
    .fftr_data       (fftr_data),
    .fftr_sop        (fftr_sop),
    .fftr_eop        (fftr_eop),
    .fftr_frame      (fftr_frame),
    .fftr_subframe   (fftr_subframe),
    .fftr_symbol     (fftr_symbol),
    .fftr_axc        (fftr_axc),
    .lookup_start    (lookup_start),
    .lookup_axc      (lookup_axc),
    .lookup_frame    (lookup_frame),
    .lookup_subframe (lookup_subframe),
    .prb_valid       (prb_valid),
    .prb_data        (prb_data),
    .prb_index       (prb_index),
    .prb_axc         (prb_axc),
    .prb_frame       (prb_frame),
    .prb_subframe    (prb_subframe),
    .prb_symbol      (prb_symbol),
    .stream_frame    (stream_frame),
    .stream_subframe (stream_subframe),
    .stream_symbol   (stream_symbol)
  );

  fhc_section_table u_section_table (
    .clk                  (clk_core),
    .rst_n                (rst_unit_n[13]),
    .port_rst_n           (rst_fft_port_n),
    .cpl_valid            (cpl_valid),
    .cpl_ready            (cpl_ready),
    .cpl_data             (cpl_data),
    .cpl_last             (cpl_last),
    .schedule_known       (time_known),
    .schedule_frame       (time_frame),
    .schedule_subframe    (time_subframe),
    .lookup_start         (lookup_start),
    .lookup_axc           (lookup_axc),
    .lookup_frame         (lookup_frame),
    .lookup_subframe      (lookup_subframe),
    .stream_frame         (stream_frame),
    .stream_subframe      (stream_subframe),
    .stream_symbol        (stream_symbol),
    .section_valid        (section_valid),
    .section_id           (section_id),
    .section_start_prb    (section_start_prb),
    .section_end_prb      (section_end_prb),
    .section_num_prb      (section_num_prb),
    .section_payload_size (section_payload_size),
    .section_beats        (section_beats),
    .dropped_descriptors  (dropped_descriptors),
    .table_state          (table_state),
    .table_frame          (table_frame),
    .table_subframe       (table_subframe)
  );

  fhc_packer u_packer (
    .clk                  (clk_core),
    .rst_n                (rst_unit_n[14]),
    .prb_valid            (prb_valid),
    .prb_data             (prb_data),
    .prb_index            (prb_index),
    .prb_axc              (prb_axc),
    .prb_frame            (prb_frame),
    .prb_subframe         (prb_subframe),
    .prb_symbol           (prb_symbol),
    .section_valid        (section_valid),
    .section_id           (section_id),
    .section_start_prb    (section_start_prb),
    .section_end_prb      (section_end_prb),
    .section_num_prb      (section_num_prb),
    .section_payload_size (section_payload_size),
    .section_beats        (section_beats),
    .beat_valid           (packed_valid),
    .beat_data            (packed_data),
    .beat_start           (packed_start),
    .beat_count           (packed_count)
  );

  fhc_mac_staging u_mac_staging (
    .clk              (clk_core),
    .rst_n            (rst_unit_n[15]),
    .port_rst_n       (rst_mac_port_n),
    .beat_valid       (packed_valid),
    .beat_data        (packed_data),
    .beat_start       (packed_start),
    .beat_count       (packed_count),
    .mac_valid        (mac_valid),
    .mac_ready        (mac_ready),
    .mac_data         (mac_data),
    .mac_sop          (mac_sop),
    .mac_eop          (mac_eop),
    .mac_empty        (mac_empty),
    .dropped_messages (dropped_messages)
  );

endmodule

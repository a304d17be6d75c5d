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

  logic                     rst_lane_sync_n;
  logic                     rst_core_sync_n;
  logic                     rst_ring_sync_n;
  logic                     rst_ring_lane_n;
  logic                     rst_ring_core_n;
  logic                     lane_alive;

  logic [39:0]              aligned;
  logic [5:0]               comma_offset;
  logic [31:0]              decoded;
  logic [3:0]               decoded_control;
  logic [3:0]               code_violation;
  logic [3:0]               disparity_violation;

  logic [1:0]               sync_state;
  logic                     hunt;
  logic                     rf_sync;
  logic [7:0]               basic_frame;
  logic [5:0]               word;
  logic [HFN_BITS-1:0]      hfn;
  logic [BFN_BITS-1:0]      bfn;
  logic [HFN_BITS-1:0]      next_hfn;
  logic [BFN_BITS-1:0]      next_bfn;
  logic                     los;
  logic                     lof;
  logic [3:0]               far_end;
  logic [15:0]              violation_count;
  logic [15:0]              sync_loss_count;
  logic [15:0]              overflow_count;

  logic                     entry_valid;
  logic [2:0]               entry_axc;
  logic [POS_BITS-1:0]      entry_pos;
  logic                     entry_parity;
  logic [ENTRY_BITS-1:0]    entry_data;

  logic                     running;
  logic                     running_core;
  logic                     numbers_valid;
  logic                     moved;
  logic                     wrapped;
  logic                     up;
  logic                     lane_up_next;
  logic                     stalled;
  logic                     core_ready;
  logic                     core_ready_lane;
  logic                     remote_los_lane;
  logic                     lane_enable;
  logic [7:0]               los_limit;

  logic [LANE_AXC-1:0]      take;
  logic [LANE_AXC-1:0]      head_valid;
  logic [ENTRY_BITS-1:0]    head_data [LANE_AXC];
  logic [POS_BITS-1:0]      head_pos [LANE_AXC];
  logic [HFN_BITS-1:0]      head_hfn [LANE_AXC];

  logic [31:0]              arrival;
  logic [31:0]              lane_status;
  logic [31:0]              core_status;

  // resets, one synchronizer per domain
  fhc_reset_sync u_lane_reset (
    .clk       (clk_lane),
    .rst_in_n  (rst_lane_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_sync_n)
  );

  fhc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  fhc_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // ring reset into the lane and core domains for the configuration handshakes. It asserts at
  // once and releases two edges after the ring's own synchronized reset, which has by then cleared
  // the ring-side request toggles, so a ring reset alone never looks like a new request.
  fhc_reset_sync u_ring_lane_reset (
    .clk       (clk_lane),
    .rst_in_n  (rst_ring_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_lane_n)
  );

  fhc_reset_sync u_ring_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_ring_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_core_n)
  );

  fhc_sync u_lane_alive_sync (
    .clk      (clk_core),
    .async_in (rst_lane_sync_n),
    .sync_out (lane_alive)
  );

  // lane clock
  fhc_lane_aligner u_aligner (
    .clk     (clk_lane),
    .rst_n   (rst_lane_sync_n),
    .rx_data (rx_data),
    .hunt    (hunt),
    .aligned (aligned),
    .offset  (comma_offset)
  );

  fhc_lane_decoder u_decoder (
    .clk                 (clk_lane),
    .rst_n               (rst_lane_sync_n),
    .symbols             (aligned),
    .data                (decoded),
    .control             (decoded_control),
    .code_violation      (code_violation),
    .disparity_violation (disparity_violation)
  );

  fhc_lane_frame_sync u_frame_sync (
    .clk                 (clk_lane),
    .rst_n               (rst_lane_sync_n),
    .first_byte          (decoded[7:0]),
    .first_control       (decoded_control[0]),
    .code_violation      (code_violation),
    .disparity_violation (disparity_violation),
    .lane_enable         (lane_enable),
    .los_limit           (los_limit),
    .remote_los          (remote_los_lane),
    .state               (sync_state),
    .hunt                (hunt),
    .rf_sync             (rf_sync),
    .basic_frame         (basic_frame),
    .word                (word),
    .hfn                 (hfn),
    .bfn                 (bfn),
    .next_hfn            (next_hfn),
    .next_bfn            (next_bfn),
    .los                 (los),
    .lof                 (lof),
    .far_end             (far_end),
    .violation_count     (violation_count),
    .sync_loss_count     (sync_loss_count)
  );

  fhc_lane_demapper u_demapper (
    .clk          (clk_lane),
    .rst_n        (rst_lane_sync_n),
    .data         (decoded),
    .basic_frame  (basic_frame),
    .word         (word),
    .hfn_parity   (hfn[0]),
    .entry_valid  (entry_valid),
    .entry_axc    (entry_axc),
    .entry_pos    (entry_pos),
    .entry_parity (entry_parity),
    .entry_data   (entry_data)
  );

  // lane to core
  fhc_lane_elastic_buffer u_elastic_buffer (
    .clk_lane       (clk_lane),
    .rst_lane_n     (rst_lane_sync_n),
    .core_ready     (core_ready_lane),
    .write_enable   (running),
    .entry_valid    (entry_valid),
    .entry_axc      (entry_axc),
    .entry_pos      (entry_pos),
    .entry_parity   (entry_parity),
    .entry_data     (entry_data),
    .overflow_count (overflow_count),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_sync_n),
    .flush          (!up),
    .lane_idle      (!running_core || !lane_alive),
    .ready          (core_ready),
    .lane_pos       (lane_pos),
    .lane_hfn       (lane_hfn),
    .take           (take),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pos       (head_pos),
    .head_hfn       (head_hfn),
    .scan_en        (scan_en)
  );

  fhc_lane_position_crossing u_position_crossing (
    .clk_lane      (clk_lane),
    .rst_lane_n    (rst_lane_sync_n),
    .rf_sync       (rf_sync),
    .core_ready    (core_ready_lane),
    .remote_los    (remote_los_lane),
    .basic_frame   (basic_frame),
    .word          (word),
    .hfn           (hfn),
    .bfn           (bfn),
    .next_hfn      (next_hfn),
    .next_bfn      (next_bfn),
    .entry_valid   (entry_valid),
    .entry_axc     (entry_axc),
    .entry_pos     (entry_pos),
    .running       (running),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_sync_n),
    .running_core  (running_core),
    .numbers_valid (numbers_valid),
    .lane_pos      (lane_pos),
    .lane_hfn      (lane_hfn),
    .lane_bfn      (lane_bfn),
    .moved         (moved),
    .wrapped       (wrapped)
  );

  // core clock
  fhc_lane_up_control u_up_control (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .lane_alive      (lane_alive),
    .running         (running_core),
    .numbers_valid   (numbers_valid),
    .moved           (moved),
    .up              (up),
    .lane_up         (lane_up),
    .lane_up_next    (lane_up_next),
    .stalled         (stalled),
    .core_ready      (core_ready),
    .clk_lane        (clk_lane),
    .core_ready_lane (core_ready_lane),
    .remote_los_lane (remote_los_lane)
  );

  fhc_lane_entry_port u_entry_port (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .up         (up),
    .lane_up_next (lane_up_next),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pos   (head_pos),
    .head_hfn   (head_hfn),
    .take       (take),
    .ent_valid  (ent_valid),
    .ent_ready  (ent_ready),
    .ent_axc    (ent_axc),
    .ent_pos    (ent_pos),
    .ent_data   (ent_data)
  );

  fhc_lane_delay_measure u_delay_measure (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .up       (up),
    .wrapped  (wrapped),
    .lane_hfn (lane_hfn),
    .arrival  (arrival)
  );

  // registers
  assign lane_status = {8'd0, hfn, core_ready_lane, running, comma_offset, far_end, lof, los, sync_state};
  assign core_status = {lane_bfn, lane_hfn, core_ready, stalled, lane_up, lane_pos};

  fhc_lane_registers u_registers (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .clk_lane        (clk_lane),
    .rst_lane_n      (rst_lane_sync_n),
    .rst_ring_lane_n (rst_ring_lane_n),
    .lane_enable     (lane_enable),
    .los_limit       (los_limit),
    .lane_status     (lane_status),
    .violation_count (violation_count),
    .sync_loss_count (sync_loss_count),
    .overflow_count  (overflow_count),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .rst_ring_core_n (rst_ring_core_n),
    .core_status     (core_status),
    .arrival         (arrival)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule

module fhc_top_tb;
  import fhc_pkg::*;
  import fhc_tb_pkg::*;
  import fhc_top_check_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_HALF = 0.4444;
  localparam real LANE_HALF = 2.0345;
  localparam real RING_HALF = 5.0;
  localparam real HYPERFRAME_NS = 66666.7;

  // 4 us in lane cycles
  localparam int SKEW_CYCLES = 983;

  // ARRIVAL after the line's radio-frame boundary, in core cycles: decoding, the entry write, the count step, the
  // Gray synchronizer and the arrival register (measured 29 in every lane); the lanes agree within about a lane
  // cycle, and a wrong count or a wrong boundary is off by hundreds of cycles
  localparam int ARRIVAL_LATENCY_MIN = 0;
  localparam int ARRIVAL_LATENCY_MAX = 200;
  localparam int ARRIVAL_SPREAD = 12;

  // lane 5's line cycle in HFN 0 at which test lane_registers takes every lane out of the sweep a second time:
  // lane 5 comes back at position 34 and lane 0 at 44, so lane 0 has written the body start of symbol 0
  // (position 40) and lane 5 has not, and lane 5 writes past it during the 1,024-cycle wait
  localparam int TOGGLE_CYCLE = 33 * 32;

  // test sweep_rejoin: lanes 0 to 6 lag lane 0 by 4 L lane cycles and lane 7 by nine positions; the lanes come
  // back into the sweep with lanes 0 to 6 four to six positions past the body start of symbol 12 (HFN 12,
  // position 476) and lane 7 four before it, and lane 7 writes past it during the 1,024-cycle wait
  localparam int REJOIN_LAG = 4;
  localparam int REJOIN_TRAIL = 9 * 32;
  localparam int REJOIN_POSITION = 482;

  // top registers
  localparam logic [7:0] TOP_IDENTITY = 8'h00;
  localparam logic [7:0] TOP_CONTROL = 8'h01;
  localparam logic [7:0] TOP_LANE_MASK = 8'h02;
  localparam logic [7:0] TOP_LANE_STATUS = 8'h03;
  localparam logic [7:0] TOP_STALE_ENTRIES = 8'h04;
  localparam logic [7:0] TOP_DROPPED_MESSAGES = 8'h05;
  localparam logic [7:0] TOP_DROPPED_DESCRIPTORS = 8'h06;
  localparam logic [7:0] TOP_SCHEDULER_TIME = 8'h07;
  localparam logic [7:0] TOP_SECTION_TABLES = 8'h08;

  // lane registers, at hop L + 1
  localparam logic [7:0] LANE_IDENTITY = 8'h00;
  localparam logic [7:0] LANE_CONTROL = 8'h01;
  localparam logic [7:0] LANE_STATUS = 8'h02;
  localparam logic [7:0] LANE_VIOLATIONS = 8'h03;
  localparam logic [7:0] LANE_SYNC_LOSSES = 8'h04;
  localparam logic [7:0] LANE_OVERFLOWS = 8'h05;
  localparam logic [7:0] LANE_CORE_STATUS = 8'h06;
  localparam logic [7:0] LANE_ARRIVAL = 8'h07;

  localparam logic [31:0] TOP_IDENTITY_VALUE = 32'h4648_4301;
  localparam logic [31:0] LANE_IDENTITY_VALUE = {16'h464c, 8'h01, 8'(EB_DEPTH)};

  // lane control: LOS limit in [7:0], lane enable in [8]
  function automatic logic [31:0] lane_control(input int limit);
    return {23'b0, 1'b1, 8'(limit)};
  endfunction

  string test_name;
  real watchdog_ns;

  // clocks
  logic clk_core;
  logic clk_ring;
  logic clk_lane [8];
  logic core_clock_on;
  logic lane_clock_on [8];

  initial begin
    clk_core = 1'b0;
    core_clock_on = 1'b1;
    forever begin
      if (!core_clock_on) begin
        clk_core = 1'b0;
        wait (core_clock_on);
      end
      #(CORE_HALF * 1ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever begin
      #(RING_HALF * 1ns);
      clk_ring = ~clk_ring;
    end
  end

  // lane clocks share one phase: every distinct edge time costs a whole evaluation of the design
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      clk_lane[lane] = 1'b0;
      lane_clock_on[lane] = 1'b1;
      #0.1ns;
      forever begin
        if (!lane_clock_on[lane]) begin
          clk_lane[lane] = 1'b0;
          wait (lane_clock_on[lane]);
        end
        #(LANE_HALF * 1ns);
        clk_lane[lane] = ~clk_lane[lane];
      end
    end
  end

  // resets
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_lane_n [8];

  // core cycle count
  longint cycle;
  initial cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // lane sources
  logic source_start [8];
  logic [7:0] source_hfn [8];
  logic [11:0] source_bfn [8];
  logic [13:0] source_cycle [8];
  logic [5:0] source_offset [8];
  logic [7:0] source_layer1 [8];
  logic [7:0] source_violations [8];
  logic source_drop_comma [8];
  logic [39:0] lane_rxd [8];
  logic source_running [8];
  logic [7:0] source_now_hfn [8];
  logic [11:0] source_now_bfn [8];
  logic [13:0] source_now_cycle [8];

  // bits inverted on the way to the block
  logic [39:0] line_error [8];

  initial
    for (int lane = 0; lane < 8; lane++)
      line_error[lane] = '0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_source
    fhc_cpri_source u_source (
      .clk         (clk_lane[lane]),
      .start       (source_start[lane]),
      .lane        (3'(lane)),
      .start_hfn   (source_hfn[lane]),
      .start_bfn   (source_bfn[lane]),
      .start_cycle (source_cycle[lane]),
      .bit_offset  (source_offset[lane]),
      .layer1      (source_layer1[lane]),
      .violations  (source_violations[lane]),
      .drop_comma  (source_drop_comma[lane]),
      .rx_data     (lane_rxd[lane]),
      .running     (source_running[lane]),
      .hfn         (source_now_hfn[lane]),
      .bfn         (source_now_bfn[lane]),
      .cycle       (source_now_cycle[lane])
    );
  end

  // block ports
  logic mac_valid;
  logic mac_ready;
  logic [127:0] mac_data;
  logic mac_sop;
  logic mac_eop;
  logic [3:0] mac_empty;
  logic cpl_valid;
  logic cpl_ready;
  logic [63:0] cpl_data;
  logic cpl_last;
  logic fftr_valid;
  logic [127:0] fftr_data;
  logic fftr_sop;
  logic fftr_eop;
  logic [7:0] fftr_frame;
  logic [3:0] fftr_subframe;
  logic [3:0] fftr_symbol;
  logic [5:0] fftr_axc;
  logic ffts_valid;
  logic [127:0] ffts_data;
  logic ffts_sop;
  logic ffts_eop;
  logic [7:0] ffts_frame;
  logic [3:0] ffts_subframe;
  logic [3:0] ffts_symbol;
  logic [4:0] ffts_burst;
  logic [5:0] ffts_axc;
  logic ring_rx_valid;
  logic [RING_BITS-1:0] ring_rx_data;
  logic ring_tx_valid;
  logic [RING_BITS-1:0] ring_tx_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  fhc_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_lane0     (clk_lane[0]),
    .rst_lane0_n   (rst_lane_n[0]),
    .lane0_rxd     (lane_rxd[0] ^ line_error[0]),
    .clk_lane1     (clk_lane[1]),
    .rst_lane1_n   (rst_lane_n[1]),
    .lane1_rxd     (lane_rxd[1] ^ line_error[1]),
    .clk_lane2     (clk_lane[2]),
    .rst_lane2_n   (rst_lane_n[2]),
    .lane2_rxd     (lane_rxd[2] ^ line_error[2]),
    .clk_lane3     (clk_lane[3]),
    .rst_lane3_n   (rst_lane_n[3]),
    .lane3_rxd     (lane_rxd[3] ^ line_error[3]),
    .clk_lane4     (clk_lane[4]),
    .rst_lane4_n   (rst_lane_n[4]),
    .lane4_rxd     (lane_rxd[4] ^ line_error[4]),
    .clk_lane5     (clk_lane[5]),
    .rst_lane5_n   (rst_lane_n[5]),
    .lane5_rxd     (lane_rxd[5] ^ line_error[5]),
    .clk_lane6     (clk_lane[6]),
    .rst_lane6_n   (rst_lane_n[6]),
    .lane6_rxd     (lane_rxd[6] ^ line_error[6]),
    .clk_lane7     (clk_lane[7]),
    .rst_lane7_n   (rst_lane_n[7]),
    .lane7_rxd     (lane_rxd[7] ^ line_error[7]),
    .mac_valid     (mac_valid),
    .mac_ready     (mac_ready),
    .mac_data      (mac_data),
    .mac_sop       (mac_sop),
    .mac_eop       (mac_eop),
    .mac_empty     (mac_empty),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .cpl_last      (cpl_last),
    .fftr_valid    (fftr_valid),
    .fftr_data     (fftr_data),
    .fftr_sop      (fftr_sop),
    .fftr_eop      (fftr_eop),
    .fftr_frame    (fftr_frame),
    .fftr_subframe (fftr_subframe),
    .fftr_symbol   (fftr_symbol),
    .fftr_axc      (fftr_axc),
    .ffts_valid    (ffts_valid),
    .ffts_data     (ffts_data),
    .ffts_sop      (ffts_sop),
    .ffts_eop      (ffts_eop),
    .ffts_frame    (ffts_frame),
    .ffts_subframe (ffts_subframe),
    .ffts_symbol   (ffts_symbol),
    .ffts_burst    (ffts_burst),
    .ffts_axc      (ffts_axc),
    .clk_ring      (clk_ring),
    .rst_ring_n    (rst_ring_n),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_data  (ring_rx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // fft return source
  int return_beats_sent;

  fhc_top_fft_return u_fft_return (
    .clk           (clk_core),
    .fftr_valid    (fftr_valid),
    .fftr_data     (fftr_data),
    .fftr_sop      (fftr_sop),
    .fftr_eop      (fftr_eop),
    .fftr_frame    (fftr_frame),
    .fftr_subframe (fftr_subframe),
    .fftr_symbol   (fftr_symbol),
    .fftr_axc      (fftr_axc),
    .beats_sent    (return_beats_sent)
  );

  // c-plane source
  int cpl_accepted;
  longint cpl_last_accept_cycle;

  fhc_top_cplane_source u_cplane (
    .clk               (clk_core),
    .cycle             (cycle),
    .cpl_ready         (cpl_ready),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .cpl_last          (cpl_last),
    .accepted          (cpl_accepted),
    .last_accept_cycle (cpl_last_accept_cycle)
  );

  // mac sink and message checker
  logic drops_allowed;
  logic latency_checked;
  int mac_ready_mode;
  int messages_checked;
  int messages_dropped;
  int beats_delivered;
  int max_latency;
  int empty_seen;
  int descriptors_discarded;
  longint first_return_cycle;
  longint last_return_cycle;

  always @(negedge clk_core) begin
    case (mac_ready_mode)
      0: mac_ready = 1'b1;
      1: mac_ready = 1'b0;
      default: mac_ready = ($urandom % 100) < mac_ready_mode;
    endcase
  end

  fhc_top_mac_checker u_mac_checker (
    .clk                   (clk_core),
    .rst_core_n            (rst_core_n),
    .cycle                 (cycle),
    .drops_allowed         (drops_allowed),
    .drop_takes_sequence   (1'b1),
    .latency_checked       (latency_checked),
    .cpl_valid             (cpl_valid),
    .cpl_ready             (cpl_ready),
    .cpl_data              (cpl_data),
    .cpl_last              (cpl_last),
    .fftr_valid            (fftr_valid),
    .fftr_data             (fftr_data),
    .fftr_sop              (fftr_sop),
    .fftr_eop              (fftr_eop),
    .fftr_frame            (fftr_frame),
    .fftr_subframe         (fftr_subframe),
    .fftr_symbol           (fftr_symbol),
    .fftr_axc              (fftr_axc),
    .mac_valid             (mac_valid),
    .mac_ready             (mac_ready),
    .mac_data              (mac_data),
    .mac_sop               (mac_sop),
    .mac_eop               (mac_eop),
    .mac_empty             (mac_empty),
    .messages_checked      (messages_checked),
    .messages_dropped      (messages_dropped),
    .beats_delivered       (beats_delivered),
    .max_latency           (max_latency),
    .empty_seen            (empty_seen),
    .descriptors_discarded (descriptors_discarded),
    .first_return_cycle    (first_return_cycle),
    .last_return_cycle     (last_return_cycle)
  );

  // burst checker
  int reference_bfn;
  logic [7:0] zero_allowed;
  logic continuous;
  logic sweep_done;
  logic [63:0] sweep_mask;
  int sweep_time;
  int sweep_hfn;
  int sweeps;
  int bursts_checked;
  int zero_bursts;
  int lane_good_bursts [8];
  longint first_burst_cycle;
  longint last_burst_cycle;

  fhc_top_burst_checker u_burst_checker (
    .clk              (clk_core),
    .rst_core_n       (rst_core_n),
    .cycle            (cycle),
    .reference_bfn    (reference_bfn),
    .zero_allowed     (zero_allowed),
    .continuous       (continuous),
    .ffts_valid       (ffts_valid),
    .ffts_data        (ffts_data),
    .ffts_sop         (ffts_sop),
    .ffts_eop         (ffts_eop),
    .ffts_frame       (ffts_frame),
    .ffts_subframe    (ffts_subframe),
    .ffts_symbol      (ffts_symbol),
    .ffts_burst       (ffts_burst),
    .ffts_axc         (ffts_axc),
    .sweep_done       (sweep_done),
    .sweep_mask       (sweep_mask),
    .sweep_time       (sweep_time),
    .sweep_hfn        (sweep_hfn),
    .sweeps           (sweeps),
    .bursts_checked   (bursts_checked),
    .zero_bursts      (zero_bursts),
    .lane_good_bursts (lane_good_bursts),
    .first_beat_cycle (first_burst_cycle),
    .last_beat_cycle  (last_burst_cycle)
  );

  // register ring host
  fhc_top_ring_master u_ring (
    .clk           (clk_ring),
    .rst_n         (rst_ring_n),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_data  (ring_rx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_data  (ring_tx_data)
  );

  // sweep rules of the running test
  logic [63:0] sweep_required;
  logic [63:0] sweep_forbidden;
  int sweeps_seen;
  int first_sweep_time;
  logic [63:0] first_sweep_mask;
  int sweep_log_time [$];
  logic [63:0] sweep_log_mask [$];

  initial begin
    sweep_required = '0;
    sweep_forbidden = '0;
    sweeps_seen = 0;
    first_sweep_time = -1;
  end

  always @(posedge clk_core) begin
    if (sweep_done) begin
      if ((sweep_mask & sweep_required) != sweep_required)
        fail($sformatf("sweep at burst time %0d misses AxC %h", sweep_time, sweep_required & ~sweep_mask));
      if ((sweep_mask & sweep_forbidden) != '0)
        fail($sformatf("sweep at burst time %0d holds AxC %h", sweep_time, sweep_mask & sweep_forbidden));
      if (first_sweep_time < 0) begin
        first_sweep_time = sweep_time;
        first_sweep_mask = sweep_mask;
      end
      sweep_log_time.push_back(sweep_time);
      sweep_log_mask.push_back(sweep_mask);
      sweeps_seen = sweeps_seen + 1;
    end
  end

  // core cycle of each source's radio-frame boundary (HFN 0, cycle 0 on the line), latest one
  longint boundary_cycle [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_boundary
    initial boundary_cycle[lane] = -1;
    always @(posedge clk_lane[lane])
      if (source_running[lane] && source_now_hfn[lane] == 8'd0 && source_now_cycle[lane] == 14'd0)
        boundary_cycle[lane] = cycle;
  end

  // failure, watchdog and the last line
  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  initial begin
    forever begin
      #1us;
      if (errors > 0) begin
        #1us;
        $display("test %s: %0d errors", test_name, errors);
        finish_run();
      end
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog at %0.1f us in test %s", $realtime / 1000.0, test_name));
        finish_run();
      end
    end
  end

  // time and index arithmetic
  function automatic int burst_time(input int frame, input int subframe, input int symbol, input int burst);
    return ((frame * 10 + subframe) * SYMBOLS + symbol) * BURSTS + burst;
  endfunction

  function automatic string time_text(input int value);
    return $sformatf("frame %0d subframe %0d symbol %0d burst %0d", value / (10 * SYMBOLS * BURSTS),
                     (value / (SYMBOLS * BURSTS)) % 10, (value / BURSTS) % SYMBOLS, value % BURSTS);
  endfunction

  function automatic logic [63:0] lane_axc(input int lane);
    return 64'hff << (8 * lane);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    u_ring.read_register(hop, address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: hop %0d register %h reads %h, expected %h under mask %h", what, hop, address, data,
                     value, mask));
  endtask

  task automatic wait_sweeps(input int count);
    int target;
    target = sweeps_seen + count;
    while (sweeps_seen < target)
      @(posedge clk_ring);
  endtask

  task automatic wait_sweep_at(input int time_value);
    int index;
    index = 0;
    forever begin
      while (sweep_log_time.size() <= index)
        @(posedge clk_ring);
      if (sweep_log_time[index] >= time_value)
        return;
      index = index + 1;
    end
  endtask

  // first sweep from time_value holding any of mask, or -1
  function automatic int first_sweep_with(input int from_time, input logic [63:0] mask);
    foreach (sweep_log_time[i])
      if (sweep_log_time[i] >= from_time && (sweep_log_mask[i] & mask) != '0)
        return sweep_log_time[i];
    return -1;
  endfunction

  // power-on: every domain in reset with its clock running
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      rst_lane_n[lane] = 1'b0;
      source_start[lane] = 1'b0;
      source_hfn[lane] = '0;
      source_bfn[lane] = '0;
      source_cycle[lane] = '0;
      source_offset[lane] = 6'((13 * lane + 5) % 40);
      source_layer1[lane] = '0;
      source_violations[lane] = '0;
      source_drop_comma[lane] = 1'b0;
    end
    mac_ready_mode = 0;
    drops_allowed = 1'b0;
    latency_checked = 1'b1;
    reference_bfn = 0;
    zero_allowed = '0;
    continuous = 1'b1;
    #200ns;
    rst_ring_n = 1'b1;
    #3ns;
    rst_core_n = 1'b1;
    ring_cycles(4);
    expect_register(0, TOP_IDENTITY, '1, TOP_IDENTITY_VALUE, "top identity");
    expect_register(1, LANE_IDENTITY, '1, LANE_IDENTITY_VALUE, "lane 0 identity");
  endtask

  // lanes not in use keep their reset and lose their clock
  task automatic park_lanes(input logic [7:0] lanes);
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        lane_clock_on[lane] = 1'b0;
  endtask

  // start lane links: lane L sends from the given point, lag[L] lane cycles behind lane 0
  task automatic start_links(input logic [7:0] lanes, input int hfn, input int bfn, input int start_cycle,
                             input int lag [8]);
    int position;
    int lane_hfn;
    int lane_bfn;

    reference_bfn = bfn;
    for (int lane = 0; lane < 8; lane++) begin
      if (!lanes[lane])
        continue;
      position = start_cycle - lag[lane];
      lane_hfn = hfn;
      lane_bfn = bfn;
      while (position < 0) begin
        position = position + HYPERFRAME_CYCLES;
        lane_hfn = lane_hfn - 1;
        if (lane_hfn < 0) begin
          lane_hfn = HFN_COUNT - 1;
          lane_bfn = (lane_bfn + BFN_COUNT - 1) % BFN_COUNT;
        end
      end
      source_hfn[lane] = 8'(lane_hfn);
      source_bfn[lane] = 12'(lane_bfn);
      source_cycle[lane] = 14'(position);
      lane_clock_on[lane] = 1'b1;
      rst_lane_n[lane] = 1'b1;
    end
    #20ns;
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        source_start[lane] = 1'b1;
  endtask

  // descriptors: one section per listed AxC over all 14 symbols
  task automatic load_full_sections(input logic [7:0] frame, input logic [3:0] subframe, input int first_g,
                                    input int count);
    for (int g = first_g; g < first_g + count; g++)
      u_cplane.push(descriptor(frame, subframe, 0, 14, 'h300 + g, 0, 100, g), g == first_g + count - 1, 0);
  endtask

  task automatic wait_return_idle();
    while (u_fft_return.pending() != 0)
      @(posedge clk_core);
    core_cycles(4);
  endtask

  task automatic wait_cplane_idle();
    while (u_cplane.pending() != 0)
      @(posedge clk_core);
    core_cycles(4);
  endtask

  // every expected message out, then nothing left over
  task automatic drain_messages(input int limit_cycles);
    int waited;
    waited = 0;
    while (u_mac_checker.outstanding() > 0 && waited < limit_cycles) begin
      core_cycles(16);
      waited = waited + 16;
    end
    if (u_mac_checker.outstanding() > 0 && !drops_allowed)
      fail($sformatf("%0d expected messages did not leave the MAC port", u_mac_checker.outstanding()));
  endtask

  // lane checks at the end of a run with links
  task automatic check_lanes_up(input logic [7:0] lanes);
    expect_register(0, TOP_LANE_STATUS, 32'hffff, {16'b0, lanes, lanes}, "lane status");
    expect_register(0, TOP_STALE_ENTRIES, '1, 32'h0, "stale entries");
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane]) begin
        expect_register(lane + 1, LANE_STATUS, 32'h7, 32'h3, $sformatf("lane %0d status", lane));
        expect_register(lane + 1, LANE_CORE_STATUS, 32'h600, 32'h200, $sformatf("lane %0d core status", lane));
        expect_register(lane + 1, LANE_OVERFLOWS, 32'hffff, 32'h0, $sformatf("lane %0d overflows", lane));
      end
  endtask


  // lane timelines: sources start 96 lane cycles before a hyperframe, so the first K28.5 comes at once and
  // radio-frame sync follows 1.75 hyperframes later
  localparam int LEAD_CYCLES = 96;

  task automatic lag_spread(output int lag [8], input int total);
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = lane * total / 7;
  endtask

  // core held in reset with its clock stopped while the links hunt, which saves two thirds of the simulation time
  // of that phase, the core then leaves reset before the first symbol and the lanes join by the join rule
  task automatic core_asleep();
    rst_core_n = 1'b0;
    #5ns;
    core_clock_on = 1'b0;
  endtask

  task automatic core_awake();
    core_clock_on = 1'b1;
    core_cycles(8);
    #0.2ns;
    rst_core_n = 1'b1;
  endtask

  // links hunt with the core asleep, the core wakes three basic frames before the links write their first entries
  task automatic hunt_with_core_asleep(input int sync_hfn);
    core_asleep();
    wait_lane_position(0, sync_hfn, 190 * 64);
    core_awake();
  endtask

  // wait in lane 0's time until it sends the given hyperframe and cycle
  task automatic wait_lane_position(input int lane, input int hfn, input int position);
    forever begin
      @(posedge clk_lane[lane]);
      if (source_now_hfn[lane] == 8'(hfn) && source_now_cycle[lane] >= 14'(position))
        return;
    end
  endtask

  // bit g of the K28.5 that starts the given hyperframe inverted: the symbol is no code group of either
  // disparity, and its 4b sub-block still ends at the disparity of the K28.5; the symbol sits at bits offset to
  // offset + 9 of the lane word
  task automatic corrupt_comma(input int lane, input int hfn);
    wait_lane_position(lane, (hfn + HFN_COUNT - 1) % HFN_COUNT, HYPERFRAME_CYCLES - 1);
    @(negedge clk_lane[lane]);
    line_error[lane] = 40'h1 << (source_offset[lane] + 7);
    @(negedge clk_lane[lane]);
    line_error[lane] = '0;
  endtask

  task automatic check_first_sweep(input int expected_time, input logic [63:0] expected_mask);
    if (first_sweep_time < 0) begin
      fail($sformatf("no sweep yet, expected the first at %s", time_text(expected_time)));
      return;
    end
    if (first_sweep_time != expected_time)
      fail($sformatf("first sweep at %s, expected %s", time_text(first_sweep_time), time_text(expected_time)));
    if (first_sweep_mask != expected_mask)
      fail($sformatf("first sweep holds AxC %h, expected %h", first_sweep_mask, expected_mask));
  endtask

  task automatic test_skew4us_hyperframe();
    int spread [8];
    int lag [8];
    int frame;

    // lanes spread over 4 us, symbol 12 of subframe 9 crossing from HFN 147 to 148 at burst 2
    watchdog_ns = 3.2 * HYPERFRAME_NS;
    frame = 679 % 256;

    // lane 1 leads and lane 0 comes last, so the time base and its frameId (167, bit 6 clear) are taken from
    // lane 1, the first lane back
    lag_spread(spread, SKEW_CYCLES);
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = spread[(lane + 7) % 8];
    sweep_required = '1;
    // the ordinary power-on order here: the core runs while the links hunt
    start_links(8'hff, 145, 679, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    wait_sweep_at(burst_time(frame, 9, 12, 7));
    check_first_sweep(burst_time(frame, 9, 12, 0), '1);
    $display("skew: %0d sweeps of 64 AxC from %s, through HFN 147 to 148", sweeps_seen, time_text(first_sweep_time));
    check_lanes_up(8'hff);
  endtask

  task automatic test_lane_reset_midtraffic();
    int lag [8];
    int frame;
    int rejoin;

    // lane 3 trails the others by 4 us, is reset in symbol 11 and rejoins at symbol 13
    watchdog_ns = 4.6 * HYPERFRAME_NS;
    frame = 1234 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = lane * 40;
    lag[3] = SKEW_CYCLES;
    sweep_required = '1;
    start_links(8'hff, 9, 1234, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(11);
    wait_sweep_at(burst_time(frame, 0, 11, 0));
    check_first_sweep(burst_time(frame, 0, 11, 0), '1);

    // reset lane 3 alone, in mid-symbol
    sweep_required = ~lane_axc(3);
    zero_allowed[3] = 1'b1;
    rst_lane_n[3] = 1'b0;
    #100ns;
    rst_lane_n[3] = 1'b1;
    $display("lane 3 reset at %0.3f us, lane 3 at HFN %0d cycle %0d", $realtime / 1000.0, source_now_hfn[3],
             source_now_cycle[3]);
    if (source_now_hfn[3] != 8'd11 || source_now_cycle[3] > 14'(HYPERFRAME_CYCLES - 200))
      fail("lane 3 reset released too close to its next K28.5");

    // lane domain access right after the reset
    u_ring.write_register(4, LANE_CONTROL, lane_control(17));
    expect_register(4, LANE_CONTROL, '1, lane_control(17), "lane 3 control after reset");
    expect_register(4, LANE_CORE_STATUS, 32'h200, 32'h0, "lane 3 down");
    expect_register(0, TOP_LANE_STATUS, 32'h0808, 32'h0, "lane 3 out of the sweep");

    // symbol 12 without lane 3, symbol 13 with it again
    wait_sweep_at(burst_time(frame, 0, 11, 31));
    sweep_forbidden = lane_axc(3);
    wait_sweep_at(burst_time(frame, 0, 12, 31));
    sweep_forbidden = '0;
    sweep_required = '1;
    wait_sweep_at(burst_time(frame, 0, 13, 4));
    rejoin = first_sweep_with(burst_time(frame, 0, 12, 0), lane_axc(3));
    if (rejoin != burst_time(frame, 0, 13, 0))
      fail($sformatf("lane 3 rejoins at %s", time_text(rejoin)));
    if (zero_bursts != 8 * 31 && zero_bursts != 8 * 30)
      fail($sformatf("%0d zero bursts for lane 3 after its reset in burst 1", zero_bursts));
    $display("lane reset: %0d zero bursts, rejoin at %s", zero_bursts, time_text(rejoin));
    check_lanes_up(8'hff);
  endtask

  task automatic test_core_reset_midtraffic();
    int lag [8];
    int frame;
    int restart;
    logic [31:0] data;

    // core reset in symbol 11, every lane joining again at symbol 12
    watchdog_ns = 3.6 * HYPERFRAME_NS;
    frame = 1234 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = lane * 60;
    sweep_required = '1;
    start_links(8'hff, 9, 1234, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);

    hunt_with_core_asleep(11);

    // messages of slot 0 in flight at the reset
    load_full_sections(8'(frame), 4'd0, 0, 64);
    wait_sweep_at(burst_time(frame, 0, 11, 2));
    for (int g = 0; g < 64; g++)
      u_fft_return.push(8'(frame), 4'd0, g % 14, g, 40);
    wait_sweep_at(burst_time(frame, 0, 11, 8));
    check_first_sweep(burst_time(frame, 0, 11, 0), '1);
    if (messages_checked == 0) begin
      u_ring.read_register(0, TOP_SECTION_TABLES, data);
      $display("section tables %h", data);
      u_ring.read_register(0, TOP_DROPPED_DESCRIPTORS, data);
      $display("dropped descriptors %h", data);
      u_ring.read_register(0, TOP_SCHEDULER_TIME, data);
      $display("scheduler time %h", data);
      fail("no messages before the core reset");
    end

    // descriptor waiting through the reset, taken by the second edge after the first
    u_cplane.push(descriptor(8'(frame), 4'd1, 0, 14, 'h7a1, 3, 40, 9), 1'b0, 0);
    rst_core_n = 1'b0;
    $display("core reset at %0.3f us, %0d messages checked", $realtime / 1000.0, messages_checked);
    core_cycles(200);
    #0.2ns;
    rst_core_n = 1'b1;
    core_cycles(2);
    #0.1ns;
    if (u_cplane.pending() != 1)
      fail("descriptor taken before the first edge after the core reset");
    core_cycles(3);
    #0.1ns;
    if (u_cplane.pending() != 0)
      fail("descriptor not taken by the second edge after the first after the core reset");

    // slot 1 messages after the reset
    for (int g = 0; g < 64; g++)
      if (g != 9)
        u_cplane.push(descriptor(8'(frame), 4'd1, 0, 14, 'h7a1, 3, 40, g), g == 63, 0);
    wait_cplane_idle();
    for (int g = 0; g < 64; g += 5)
      u_fft_return.push(8'(frame), 4'd1, g % 14, g, 0);

    wait_sweep_at(burst_time(frame, 0, 12, 4));
    restart = first_sweep_with(burst_time(frame, 0, 11, 9), '1);
    if (restart != burst_time(frame, 0, 12, 0))
      fail($sformatf("bursts restart at %s after the core reset", time_text(restart)));
    wait_return_idle();
    drain_messages(2000);
    $display("core reset: restart at %s, %0d messages checked", time_text(restart), messages_checked);
    check_lanes_up(8'hff);
  endtask

  task automatic test_ring_reset_odd_writes();
    int lag [8];
    int frame;
    logic [31:0] data;
    logic error;
    logic answered;
    int messages_before;

    // bursts of all lanes and return traffic run through a ring reset that follows odd numbers of writes
    watchdog_ns = 2.6 * HYPERFRAME_NS;
    frame = 1234 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = (7 - lane) * 31;
    start_links(8'hff, 9, 1234, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    core_asleep();

    // lane configuration, three writes each, while the links hunt
    for (int lane = 0; lane < 8; lane++) begin
      u_ring.write_register(lane + 1, LANE_CONTROL, lane_control(40));
      u_ring.write_register(lane + 1, LANE_CONTROL, lane_control(31));
      u_ring.write_register(lane + 1, LANE_CONTROL, lane_control(20 + lane));
    end
    wait_lane_position(0, 11, 190 * 64);
    core_awake();

    // core configuration: one write, and three to the lane mask before any lane joins
    u_ring.write_register(0, TOP_CONTROL, 32'h3);
    u_ring.write_register(0, TOP_LANE_MASK, 32'h5a);
    u_ring.write_register(0, TOP_LANE_MASK, 32'h00);
    u_ring.write_register(0, TOP_LANE_MASK, 32'hff);
    load_full_sections(8'(frame), 4'd0, 0, 64);
    sweep_required = '1;
    wait_sweep_at(burst_time(frame, 0, 11, 1));
    check_first_sweep(burst_time(frame, 0, 11, 0), '1);
    for (int g = 0; g < 40; g++)
      u_fft_return.push(8'(frame), 4'd0, g % 14, g, 7);
    wait_sweep_at(burst_time(frame, 0, 11, 3));
    messages_before = messages_checked;

    // ring reset alone, a frame in flight
    fork
      u_ring.send_frame({2'b10, 4'd5, 2'b00, LANE_CONTROL}, 32'h0);
    join_none
    ring_cycles(1);
    rst_ring_n = 1'b0;
    ring_cycles(6);
    #1ns;
    rst_ring_n = 1'b1;
    $display("ring reset at %0.3f us, %0d messages checked", $realtime / 1000.0, messages_before);

    // header flit sampled at the first edge after the reset, the third rising edge after the release
    @(posedge clk_ring);
    @(posedge clk_ring);
    u_ring.access(1'b0, 0, TOP_IDENTITY, 32'h0, data, error, answered);
    if (!answered || error || data != TOP_IDENTITY_VALUE)
      fail($sformatf("read at the first edge after the ring reset: answered %0d error %0d data %h", answered, error,
                     data));

    // configuration as written, traffic as before
    for (int lane = 0; lane < 8; lane++)
      expect_register(lane + 1, LANE_CONTROL, '1, lane_control(20 + lane),
                      $sformatf("lane %0d control after ring reset", lane));
    expect_register(0, TOP_CONTROL, 32'h3, 32'h3, "top control after ring reset");
    expect_register(0, TOP_LANE_MASK, 32'hff, 32'hff, "lane mask after ring reset");
    wait_sweep_at(burst_time(frame, 0, 11, 12));
    wait_return_idle();
    drain_messages(2000);
    if (messages_checked != 40)
      fail($sformatf("%0d messages through the ring reset, expected 40", messages_checked));
    if (messages_before == 0 || messages_before == 40)
      fail($sformatf("ring reset after %0d of 40 messages, not in mid-traffic", messages_before));
    expect_register(0, TOP_DROPPED_MESSAGES, 32'hffff, 32'h0, "dropped messages");
    check_lanes_up(8'hff);
  endtask

  task automatic test_backpressure();
    int layouts [4];
    logic [31:0] dropped;
    int total_dropped;

    // return path only
    watchdog_ns = 200000.0;
    park_lanes(8'hff);
    drops_allowed = 1'b1;
    latency_checked = 1'b0;

    // sections of 100, 1, 2 and 3 PRBs give mac_empty 14, 2, 6 and 10
    layouts = '{100, 1, 2, 3};
    for (int g = 0; g < 16; g++)
      u_cplane.push(descriptor(8'h31, 4'd2, 0, 14, 'h100 + g, (g * 7) % (101 - layouts[g % 4]), layouts[g % 4],
                               g), 1'b0, 0);
    for (int g = 16; g < 20; g++) begin
      u_cplane.push(descriptor(8'h31, 4'd2, 0, 7, 'h200 + g, 0, 1, g), 1'b0, 0);
      u_cplane.push(descriptor(8'h31, 4'd2, 0, 7, 'h210 + g, 10, 2, g), 1'b0, 0);
      u_cplane.push(descriptor(8'h31, 4'd2, 0, 7, 'h220 + g, 20, 3, g), 1'b0, 0);
      u_cplane.push(descriptor(8'h31, 4'd2, 0, 7, 'h230 + g, 30, 70, g), g == 19, 0);
    end
    wait_cplane_idle();

    // mac_ready low past the staging capacity: 12 messages of 177 beats against 512 beats
    mac_ready_mode = 1;
    for (int n = 0; n < 12; n++)
      u_fft_return.push(8'h31, 4'd2, n, 4 * (n % 4), 0);
    wait_return_idle();
    core_cycles(100);
    mac_ready_mode = 0;
    core_cycles(1500);
    if (messages_checked < 2)
      fail($sformatf("only %0d messages left the staging", messages_checked));

    // ready toggling at random with every message length
    mac_ready_mode = 45;
    for (int n = 0; n < 60; n++)
      u_fft_return.push(8'h31, 4'd2, n % 7, 1 + n % 19, n % 3);
    wait_return_idle();

    // a long stop with small messages queued
    mac_ready_mode = 1;
    for (int n = 0; n < 20; n++)
      u_fft_return.push(8'h31, 4'd2, 7 + n % 7, 1 + 4 * (n % 4) + (n / 4) % 4, 0);
    wait_return_idle();
    core_cycles(300);
    mac_ready_mode = 0;
    core_cycles(3000);

    // everything that left was whole, what is missing is counted
    total_dropped = messages_dropped + u_mac_checker.outstanding();
    u_ring.read_register(0, TOP_DROPPED_MESSAGES, dropped);
    if (dropped[15:0] != 16'(total_dropped))
      fail($sformatf("DROPPED_MESSAGES reads %0d, the MAC port lacks %0d messages", dropped[15:0], total_dropped));
    if (total_dropped == 0)
      fail("backpressure dropped no message");
    foreach (layouts[i])
      if (!empty_seen[empty_bytes(message_bytes(layouts[i]))])
        fail($sformatf("mac_empty %0d never seen", empty_bytes(message_bytes(layouts[i]))));
    $display("backpressure: %0d messages whole, %0d dropped, empty values seen %b", messages_checked, total_dropped,
             empty_seen[15:0]);
  endtask

  task automatic test_slot14_sections();
    int streams;

    // one section over all 14 symbols for every AxC, return path only
    watchdog_ns = 400000.0;
    park_lanes(8'hff);
    for (int g = 0; g < 64; g++)
      u_cplane.push(descriptor(8'h52, 4'd4, 0, 14, 'h400 + g, g % 37, 1 + (g * 13) % (100 - g % 37), g), g == 63,
                    0);
    wait_cplane_idle();

    // every symbol for eight AxC, symbols 0, 6, 7 and 13 for the rest, in symbol order
    streams = 0;
    for (int symbol = 0; symbol < 14; symbol++)
      for (int g = 0; g < 64; g++)
        if (g % 9 == 0 || symbol == 0 || symbol == 6 || symbol == 7 || symbol == 13) begin
          u_fft_return.push(8'h52, 4'd4, symbol, g, 0);
          streams = streams + 1;
        end
    wait_return_idle();
    drain_messages(4000);
    if (messages_checked != streams)
      fail($sformatf("%0d messages for %0d return streams", messages_checked, streams));
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, 32'h0, "dropped descriptors");
    $display("slot14: %0d messages, symbolId 0 to 13", messages_checked);
  endtask

  task automatic test_latency_layouts();
    int layout_streams;

    // return path only, mac_ready high
    watchdog_ns = 100000.0;
    park_lanes(8'hff);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h001, 0, 100, 0), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h011, 0, 4, 1), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h012, 96, 4, 1), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h021, 0, 1, 2), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h022, 1, 25, 2), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h023, 26, 50, 2), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h024, 76, 24, 2), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h031, 99, 1, 3), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h041, 10, 5, 4), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h042, 40, 7, 4), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h043, 60, 13, 4), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h044, 99, 1, 4), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h051, 0, 1, 5), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h052, 1, 1, 5), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h053, 2, 1, 5), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h054, 3, 1, 5), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h061, 0, 2, 6), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h062, 2, 3, 6), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h063, 5, 4, 6), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h064, 9, 91, 6), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 3, 3, 'h071, 0, 100, 7), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 13, 1, 'h081, 98, 2, 8), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h091, 33, 33, 9), 1'b0, 0);
    u_cplane.push(descriptor(8'h10, 4'd3, 0, 14, 'h092, 66, 34, 9), 1'b1, 0);
    wait_cplane_idle();

    // symbols 2, 3 and 13 of every layout, back to back
    layout_streams = 0;
    for (int symbol = 2; symbol < 14; symbol++)
      if (symbol == 2 || symbol == 3 || symbol == 13)
        for (int g = 0; g < 10; g++) begin
          u_fft_return.push(8'h10, 4'd3, symbol, g, 0);
          layout_streams = layout_streams + 1;
        end
    wait_return_idle();
    drain_messages(1000);
    $display("latency layouts: %0d streams, %0d messages", layout_streams, messages_checked);
    $display("FIGURE return_latency_cycles %0d", max_latency);
  endtask

  task automatic test_cplane_early();
    int before_next;
    int before_reset;
    int accepted_at_reset;
    logic [31:0] tables;

    // slots n = 5, n + 1 = 6, n + 2 = 7 of frame 0x20 sent at once, return path only
    watchdog_ns = 200000.0;
    park_lanes(8'hff);
    for (int slot = 5; slot < 8; slot++) begin
      for (int g = 0; g < 4; g++)
        u_cplane.push(descriptor(8'h20, 4'(slot), 0, 14, 'h500 + 16 * slot + g, 10 * (slot - 5) + g,
                                 5 + 3 * g + slot, g), g == 3, 0);
      // a late addition to a closed slot is discarded and counted
      if (slot == 5)
        u_cplane.push(descriptor(8'h20, 4'd5, 0, 14, 'h5ff, 90, 5, 7), 1'b0, 0);
    end
    core_cycles(400);

    // slots n and n + 1 fill both tables, the first descriptor of n + 2 waits inside
    // one more is taken behind the waiting one
    if (cpl_accepted != 11)
      fail($sformatf("%0d descriptors taken with both tables full, expected 11", cpl_accepted));
    u_ring.read_register(0, TOP_SECTION_TABLES, tables);
    if (!((tables[13:0] == {2'd2, 4'd5, 8'h20} && tables[29:16] == {2'd2, 4'd6, 8'h20})
          || (tables[13:0] == {2'd2, 4'd6, 8'h20} && tables[29:16] == {2'd2, 4'd5, 8'h20})))
      fail($sformatf("SECTION_TABLES reads %h with slots 5 and 6 closed", tables));

    // slot n returns, n + 2 still waits
    for (int g = 0; g < 4; g++)
      u_fft_return.push(8'h20, 4'd5, g, g, 0);
    wait_return_idle();
    core_cycles(200);
    before_next = cpl_accepted;
    if (before_next != 11)
      fail($sformatf("%0d descriptors taken before the first return beat of slot n + 1", before_next));

    // slot n + 1 returns and frees slot n's table for n + 2
    for (int g = 0; g < 4; g++)
      u_fft_return.push(8'h20, 4'd6, 13 - g, g, 0);
    wait_return_idle();
    wait_cplane_idle();
    for (int g = 0; g < 4; g++)
      u_fft_return.push(8'h20, 4'd7, 7, g, 0);
    wait_return_idle();
    drain_messages(1000);
    if (messages_checked != 12)
      fail($sformatf("%0d messages for slots n to n + 2, expected 12", messages_checked));
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, 32'h1, "dropped descriptors");

    // second review case 2: n + 3 delivered, n + 4 waiting, then a core reset
    for (int slot = 8; slot < 10; slot++)
      for (int g = 0; g < 4; g++)
        u_cplane.push(descriptor(8'h20, 4'(slot), 0, 14, 'h500 + 16 * slot + g, 20 + g, 7 + g + slot, g),
                      g == 3, 0);
    core_cycles(300);
    before_reset = messages_checked;
    accepted_at_reset = cpl_accepted;
    rst_core_n = 1'b0;
    core_cycles(100);
    #0.2ns;
    rst_core_n = 1'b1;
    wait_cplane_idle();

    // n + 3 lost its table with the reset, no messages, n + 4 uses its own descriptors
    for (int g = 0; g < 4; g++)
      u_fft_return.push(8'h20, 4'd8, 2, g, 0);
    for (int g = 0; g < 4; g++)
      u_fft_return.push(8'h20, 4'd9, 5, g, 0);
    wait_return_idle();
    drain_messages(1000);
    $display("cplane early: %0d messages before and %0d after the core reset", before_reset,
             messages_checked - before_reset);
    if (messages_checked - before_reset != cpl_accepted - accepted_at_reset || cpl_accepted == accepted_at_reset)
      fail($sformatf("%0d messages after the core reset for %0d descriptors of slot n + 4",
                     messages_checked - before_reset, cpl_accepted - accepted_at_reset));
  endtask

  task automatic test_lane_clock_stop();
    int lag [8];
    int frame;
    logic [7:0] stopped;
    logic [31:0] data;
    logic error;
    logic answered;

    // the clocks of lanes 1, 5 and 6 stop in symbol 11 without a reset
    watchdog_ns = 3.0 * HYPERFRAME_NS;
    frame = 1234 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = (lane * 97) % 300;
    sweep_required = '1;
    start_links(8'hff, 9, 1234, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(11);
    wait_sweep_at(burst_time(frame, 0, 11, 3));
    check_first_sweep(burst_time(frame, 0, 11, 0), '1);

    // a write to lane 6 completes while its clock runs
    u_ring.write_register(7, LANE_CONTROL, lane_control(24));
    expect_register(7, LANE_CONTROL, '1, lane_control(24), "lane 6 control with its clock running");

    // clocks stop
    stopped = 8'h62;
    sweep_required = ~(lane_axc(1) | lane_axc(5) | lane_axc(6));
    zero_allowed = stopped;
    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane])
        lane_clock_on[lane] = 1'b0;
    $display("lane 1, 5 and 6 clocks stopped at %0.3f us", $realtime / 1000.0);

    // stall after 512 core cycles: lane_up low, LOS raised from the core side
    core_cycles(700);
    expect_register(2, LANE_CORE_STATUS, 32'h600, 32'h400, "lane 1 core status with its clock stopped");
    expect_register(6, LANE_CORE_STATUS, 32'h600, 32'h400, "lane 5 core status with its clock stopped");
    expect_register(7, LANE_CORE_STATUS, 32'h600, 32'h400, "lane 6 core status with its clock stopped");
    expect_register(0, TOP_LANE_STATUS, {16'b0, stopped, stopped}, 32'h0, "lanes 1, 5 and 6 out of the sweep");
    u_ring.access(1'b0, 6, LANE_CONTROL, 32'h0, data, error, answered);
    if (!answered || !error)
      fail("read of a lane-domain register of a stopped lane answered without the error bit");
    u_ring.access(1'b1, 7, LANE_CONTROL, lane_control(40), data, error, answered);
    if (!answered || !error)
      fail("write to a lane-domain register of a stopped lane answered without the error bit");

    // a second write waits behind the first, which is still open in the lane domain
    u_ring.access(1'b1, 7, LANE_CONTROL, lane_control(40), data, error, answered);
    if (!answered || !error)
      fail("second write to a lane-domain register of a stopped lane answered without the error bit");

    // the other lanes go on, with its clock back the lane raises its own LOS and hunts
    wait_sweep_at(burst_time(frame, 0, 11, 10));
    @(posedge clk_lane[0]);
    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane])
        lane_clock_on[lane] = 1'b1;
    ring_cycles(60);
    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane]) begin
        expect_register(lane + 1, LANE_STATUS, 32'h7, 32'h4, $sformatf("lane %0d status with its clock back", lane));
        expect_register(lane + 1, LANE_CORE_STATUS, 32'h200, 32'h0, $sformatf("lane %0d still down", lane));
      end

    // the write that timed out takes effect once the clock is back
    expect_register(7, LANE_CONTROL, '1, lane_control(40), "lane 6 control after its clock came back");
    wait_sweep_at(burst_time(frame, 0, 11, 14));
    if (zero_bursts == 0)
      fail("no zero bursts for lanes 1, 5 and 6 after their clocks stopped");
    $display("lane clock stop: %0d zero bursts for lanes 1, 5 and 6, %0d sweeps", zero_bursts, sweeps_seen);
    check_lanes_up(~stopped);
  endtask

  task automatic test_workload();
    int lag [8];
    int frame;
    real lane_rate;
    real worst_lane;
    int window_sweeps;
    int good_at_start [8];

    // all lanes spread over 4 us, joining at symbol 0 of subframe 1, the FFT returns a beat every cycle
    watchdog_ns = 3.3 * HYPERFRAME_NS;
    frame = 341 % 256;
    lag_spread(lag, SKEW_CYCLES);
    sweep_required = '1;
    start_links(8'hff, 12, 341, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(14);
    load_full_sections(8'(frame), 4'd1, 0, 64);
    wait_cplane_idle();

    // back-to-back return streams over the whole run
    for (int n = 0; n < 896; n++)
      u_fft_return.push(8'(frame), 4'd1, n / 64, n % 64, 0);

    wait_sweep_at(burst_time(frame, 1, 0, 0));
    window_sweeps = sweeps_seen;
    for (int lane = 0; lane < 8; lane++)
      good_at_start[lane] = lane_good_bursts[lane];
    wait_sweep_at(burst_time(frame, 1, 0, 16));
    window_sweeps = sweeps_seen - window_sweeps;
    check_first_sweep(burst_time(frame, 1, 0, 0), '1);

    // lanes: intact samples per lane cycle over the sweeps seen, 64 samples of 8 AxC per 512 lane cycles
    worst_lane = 2.0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rate = real'(lane_good_bursts[lane] - good_at_start[lane]) / (8.0 * window_sweeps);
      if (lane_rate < worst_lane)
        worst_lane = lane_rate;
    end

    // return: beats whose data reached the MAC, per cycle from the first return beat to the last
    if (u_fft_return.pending() == 0)
      fail("the return source ran dry inside the window");
    u_fft_return.stop();
    wait_return_idle();
    drain_messages(400);
    $display("FIGURE lane_samples_per_cycle %0.3f", worst_lane);
    $display("FIGURE return_beats_per_cycle %0.3f",
             real'(beats_delivered) / real'(last_return_cycle - first_return_cycle + 1));
    if (beats_delivered != return_beats_sent)
      fail($sformatf("%0d of %0d return beats reached the MAC", beats_delivered, return_beats_sent));
    $display("FIGURE return_latency_cycles %0d", max_latency);
    if (worst_lane < 1.0)
      fail($sformatf("lane samples per cycle %0.3f", worst_lane));
    if (max_latency > 16)
      fail($sformatf("return latency %0d cycles", max_latency));
    check_lanes_up(8'hff);
  endtask

  // SECTION_TABLES holds the two given {state, subframeId, frameId} values under their masks, in either table
  task automatic expect_tables(input logic [13:0] first, input logic [13:0] first_mask, input logic [13:0] second,
                               input logic [13:0] second_mask, input string what);
    logic [31:0] tables;
    u_ring.read_register(0, TOP_SECTION_TABLES, tables);
    if (!(((tables[13:0] & first_mask) == first && (tables[29:16] & second_mask) == second)
          || ((tables[29:16] & first_mask) == first && (tables[13:0] & second_mask) == second)))
      fail($sformatf("%s: SECTION_TABLES reads %h, expected %h and %h under masks %h and %h", what, tables, first,
                     second, first_mask, second_mask));
  endtask

  task automatic expect_slot(input int frame, input int subframe, input string what);
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80fff000, {1'b1, 7'b0, 8'(frame), 4'(subframe), 12'b0}, what);
  endtask

  task automatic test_table_expiry();
    int lag [8];
    int frame;
    longint stop_cycle;
    int accepted_before;
    logic [31:0] dropped_before;

    // slot S is subframe 0 of frame 210, where lane 0 alone joins at symbol 11; the tables of S - 2 and S - 1
    // (subframes 8 and 9 of frame 209) are filled while the scheduler time is unknown, and no return beat comes
    watchdog_ns = $realtime + 1.5e6;
    frame = 1234 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = 0;
    park_lanes(8'hfe);
    start_links(8'h01, 9, 1234, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(11);

    // S - 2 and S - 1 fill both tables, the first descriptor of S waits and one more is taken behind it
    u_ring.read_register(0, TOP_DROPPED_DESCRIPTORS, dropped_before);
    accepted_before = cpl_accepted;
    for (int slot = 0; slot < 3; slot++)
      for (int g = 0; g < 3; g++)
        u_cplane.push(descriptor(8'(slot < 2 ? frame - 1 : frame), 4'(slot < 2 ? slot + 8 : 0), 0, 14,
                                 'h600 + 16 * slot + g, 10 * g, 10, g), g == 2, 0);
    core_cycles(400);
    if (cpl_accepted - accepted_before != 8)
      fail($sformatf("%0d descriptors taken with both tables full, expected 8", cpl_accepted - accepted_before));
    expect_tables({2'd2, 4'd8, 8'(frame - 1)}, '1, {2'd2, 4'd9, 8'(frame - 1)}, '1, "slots S - 2 and S - 1 closed");
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80000000, 32'h0, "scheduler time before any lane joined");

    // T = S once lane 0 joins: the table of S - 2 is released and takes the descriptors of S
    sweep_required = lane_axc(0);
    wait_sweep_at(burst_time(frame, 0, 11, 1));
    check_first_sweep(burst_time(frame, 0, 11, 0), lane_axc(0));
    expect_slot(frame, 0, "scheduler time from lane 0");
    if (cpl_accepted - accepted_before != 9)
      fail($sformatf("%0d descriptors taken at T = S, expected 9", cpl_accepted - accepted_before));
    expect_tables({2'd2, 4'd9, 8'(frame - 1)}, '1, {2'd2, 4'd0, 8'(frame)}, '1, "T = S");

    // lane 0 stops and leaves the sweep when its stall is set, 512 core cycles later; the time then steps one
    // slot per 1,125,000 core cycles
    sweep_required = '0;
    zero_allowed[0] = 1'b1;
    lane_clock_on[0] = 1'b0;
    stop_cycle = cycle;

    // still T = S after 0.9 ms: the table of S - 1 stays
    core_cycles(int'(stop_cycle + 1012500 - cycle));
    expect_slot(frame, 0, "scheduler time 0.9 ms after lane 0 stopped");
    expect_tables({2'd2, 4'd9, 8'(frame - 1)}, '1, {2'd2, 4'd0, 8'(frame)}, '1, "0.9 ms after lane 0 stopped");

    // T = S + 1 after 1.1 ms: the table of S - 1 is released and free
    core_cycles(int'(stop_cycle + 1237500 - cycle));
    expect_slot(frame, 1, "scheduler time 1.1 ms after lane 0 stopped");
    expect_tables(14'h0, 14'h3000, {2'd2, 4'd0, 8'(frame)}, '1, "T = S + 1");

    // a descriptor of S, now before T, and one of S + 4, after T + 2, are discarded; S + 2 takes the free table
    accepted_before = cpl_accepted;
    u_cplane.push(descriptor(8'(frame), 4'd0, 0, 14, 'h6f0, 50, 10, 5), 1'b0, 0);
    u_cplane.push(descriptor(8'(frame), 4'd4, 0, 14, 'h6f4, 50, 10, 5), 1'b0, 0);
    for (int g = 0; g < 2; g++)
      u_cplane.push(descriptor(8'(frame), 4'd2, 2, 5, 'h640 + g, 20 * g, 20, 8 + g), g == 1, 0);
    wait_cplane_idle();
    if (cpl_accepted - accepted_before != 4)
      fail($sformatf("%0d of 4 descriptors taken at T = S + 1", cpl_accepted - accepted_before));
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, dropped_before + 2,
                    "descriptors of S and S + 4 at T = S + 1");
    expect_tables({2'd2, 4'd2, 8'(frame)}, '1, {2'd2, 4'd0, 8'(frame)}, '1, "slot S + 2 in the free table");
    $display("table expiry: tables of slots S - 2 and S - 1 released at T = S and S + 1 with no return beat");
  endtask

  task automatic test_sweep_rejoin();
    int lag [8];
    int frame;
    int left_sweeps;
    int first_back;
    logic [63:0] first_back_mask;

    // every lane leaves the sweep in symbol 11 and comes back when all but lane 7 have written the start of the
    // body of symbol 12; the time base is taken from the earliest lane as it stood on its return, so every lane
    // joins at symbol 12
    watchdog_ns = 4.0 * HYPERFRAME_NS;
    frame = 1234 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = REJOIN_LAG * lane;
    lag[7] = REJOIN_TRAIL;
    sweep_required = '1;
    start_links(8'hff, 9, 1234, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(11);
    wait_sweep_at(burst_time(frame, 0, 11, 20));
    check_first_sweep(burst_time(frame, 0, 11, 0), '1);

    // every lane out: the rest of symbol 11 as zeros, then no sweep
    zero_allowed = 8'hff;
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    wait_lane_position(7, 12, 420 * 32);
    if (u_burst_checker.current_time != burst_time(frame, 0, 11, 31) || cycle - last_burst_cycle < 1000)
      fail($sformatf("symbol 11 not closed with zero bursts: last sweep at %s, last beat %0d cycles ago",
                     time_text(u_burst_checker.current_time), cycle - last_burst_cycle));
    zero_allowed = '0;
    left_sweeps = sweeps_seen;
    expect_register(0, TOP_LANE_STATUS, 32'hff00, 32'h0, "no lane in the sweep");
    expect_slot(frame, 0, "scheduler time with no lane in the sweep");

    // every lane back, lane 7 alone short of the body of symbol 12
    wait_lane_position(0, 12, REJOIN_POSITION * 32);
    if (sweeps_seen != left_sweeps)
      fail($sformatf("%0d sweeps with no lane in the sweep", sweeps_seen - left_sweeps));
    u_ring.write_register(0, TOP_LANE_MASK, 32'hff);
    $display("sweep rejoin: lanes back with lane 7 at HFN %0d cycle %0d, lane 0 at HFN %0d cycle %0d",
             source_now_hfn[7], source_now_cycle[7], source_now_hfn[0], source_now_cycle[0]);

    // lane 7 past burst 4 of symbol 12: the first sweep after burst 31 of symbol 11 is burst 0 of symbol 12 with
    // every AxC (a sweep is logged when the next one begins)
    wait_lane_position(7, 13, 44 * 32);
    if (sweeps_seen < left_sweeps + 2) begin
      fail($sformatf("no sweep after every lane came back, the join rule gives %s",
                     time_text(burst_time(frame, 0, 12, 0))));
    end
    else begin
      first_back = sweep_log_time[left_sweeps + 1];
      first_back_mask = sweep_log_mask[left_sweeps + 1];
      if (first_back != burst_time(frame, 0, 12, 0))
        fail($sformatf("first sweep after every lane came back at %s, the join rule gives %s", time_text(first_back),
                       time_text(burst_time(frame, 0, 12, 0))));
      if (first_back_mask != '1)
        fail($sformatf("first sweep after every lane came back holds AxC %h", first_back_mask));
      $display("sweep rejoin: first sweep after the return at %s, %0d sweeps since", time_text(first_back),
               sweeps_seen - left_sweeps - 1);
    end
    check_lanes_up(8'hff);
  endtask

  // lane registers against the line: the links reach RF sync in HFN 149 and cross a radio-frame boundary
  task automatic test_lane_registers();
    int lag [8];
    int frame;
    longint release_cycle;
    longint latency [8];
    longint sorted [$];
    longint lowest;
    longint highest;
    logic [31:0] data;
    logic error;
    logic answered;
    int before_position [8];
    int after_position [8];
    int position;

    watchdog_ns = 4.6 * HYPERFRAME_NS;
    frame = 701 % 256;
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = lane * 30;
    // lane 5 trails the others, so the scheduler's time base comes from it
    lag[5] = 300;
    sweep_required = '1;
    start_links(8'hff, 147, 700, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(149);
    release_cycle = cycle;

    // every lane: IDENTITY answered at once from the ring domain, a write to a read-only register fails at once
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(lane + 1, LANE_IDENTITY, '1, LANE_IDENTITY_VALUE, $sformatf("lane %0d identity", lane));
      u_ring.access(1'b1, lane + 1, LANE_STATUS, 32'h0, data, error, answered);
      if (!answered || !error)
        fail($sformatf("write to lane %0d LANE_STATUS answered %0d, error %0d", lane, answered, error));
    end

    // every lane up for more than 32 positions in HFN 149: all lanes leave the sweep and join again, so the
    // scheduler takes its time again from the written positions, and the first sweep is still symbol 0 of the
    // next slot with every lane
    wait_lane_position(5, 149, 440 * 32);
    expect_register(6, LANE_CORE_STATUS, 32'h000ffe00, {12'b0, 8'd149, 12'ha00}, "lane 5 up in HFN 149");
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    ring_cycles(4);
    u_ring.write_register(0, TOP_LANE_MASK, 32'hff);

    // lane 2 misses its K28.5 at the start of HFN 0 (sent as D.28.5): a single miss has no effect
    wait_lane_position(2, 149, HYPERFRAME_CYCLES - 200);
    source_drop_comma[2] = 1'b1;

    // lane 7 receives its K28.5 at the start of HFN 0 with a code violation: one violation, and a single miss
    corrupt_comma(7, 0);

    // again at the start of HFN 0, with lane 5 short of the body of symbol 0 and lane 0, ten positions ahead,
    // past it: the time base must come from the trailing lane, so symbol 0 is still swept with every lane
    wait_lane_position(5, 0, TOGGLE_CYCLE);
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    ring_cycles(4);
    u_ring.write_register(0, TOP_LANE_MASK, 32'hff);
    $display("lane registers: lanes back in the sweep with lane 5 at cycle %0d, lane 0 at cycle %0d of HFN 0",
             source_now_cycle[5], source_now_cycle[0]);
    source_drop_comma[2] = 1'b0;

    // mid-hyperframe in HFN 0: lane position, numbers and status of every lane against its line
    wait_lane_position(5, 0, 3000);
    for (int lane = 0; lane < 8; lane++) begin
      before_position[lane] = (source_now_hfn[lane] == 8'd0) ? int'(source_now_cycle[lane]) / 32 : -1;
      u_ring.read_register(lane + 1, LANE_CORE_STATUS, data);
      after_position[lane] = (source_now_hfn[lane] == 8'd0) ? int'(source_now_cycle[lane]) / 32 : -1;
      position = int'(data[8:0]);
      // the entry of a position is written after its last sample: lane_pos trails the line by one to three
      if (before_position[lane] < 8 || position < before_position[lane] - 3 || position > after_position[lane])
        fail($sformatf("lane %0d lane_pos %0d, line at positions %0d to %0d", lane, position,
                       before_position[lane], after_position[lane]));
      if (data[11:9] != 3'b101 || data[19:12] != 8'd0 || data[31:20] != 12'd701)
        fail($sformatf("lane %0d core status %h: expected up, ready, no stall, HFN 0, BFN 701", lane, data));
      expect_register(lane + 1, LANE_STATUS, 32'hffc0ff, 32'h00c003, $sformatf("lane %0d status in HFN 0", lane));
      if (lane == 7) begin
        // the running disparity after an invalid symbol is free, so the next symbol may count as well
        u_ring.read_register(lane + 1, LANE_VIOLATIONS, data);
        if (data != 32'd1 && data != 32'd2)
          fail($sformatf("lane 7 VIOLATIONS reads %0d after one corrupted K28.5", data));
      end
      else begin
        expect_register(lane + 1, LANE_VIOLATIONS, '1, 32'h0, $sformatf("lane %0d violations", lane));
      end
      expect_register(lane + 1, LANE_SYNC_LOSSES, '1, 32'h0, $sformatf("lane %0d sync losses", lane));
      expect_register(lane + 1, LANE_OVERFLOWS, '1, 32'h0, $sformatf("lane %0d overflows", lane));
    end
    check_first_sweep(burst_time(frame, 0, 0, 0), '1);

    // the scheduler time is known: descriptors of a slot before T and after T + 2 are discarded and counted
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80fff000, {1'b1, 7'b0, 8'(frame), 4'd0, 12'b0}, "scheduler time");
    expect_register(0, TOP_DROPPED_DESCRIPTORS, '1, 32'h0, "dropped descriptors before the window test");
    u_cplane.push(descriptor(8'(frame), 4'd3, 0, 14, 'h123, 0, 10, 1), 1'b0, 0);
    u_cplane.push(descriptor(8'(frame - 1), 4'd9, 0, 14, 'h124, 0, 10, 2), 1'b0, 0);
    wait_cplane_idle();
    expect_register(0, TOP_DROPPED_DESCRIPTORS, '1, 32'h2, "descriptors of slots T - 1 and T + 3");

    // after the whole of HFN 0: ARRIVAL of every lane is the core-cycle count at its step into HFN 0
    wait_lane_position(5, 1, 400);
    lowest = 64'h7fffffff;
    highest = -64'h7fffffff;
    for (int lane = 0; lane < 8; lane++) begin
      u_ring.read_register(lane + 1, LANE_ARRIVAL, data);
      latency[lane] = longint'(data) - (boundary_cycle[lane] - release_cycle);
      if (latency[lane] < lowest)
        lowest = latency[lane];
      if (latency[lane] > highest)
        highest = latency[lane];
    end
    $display("lane registers: ARRIVAL after the line boundary by %0d to %0d core cycles", lowest, highest);
    foreach (latency[lane])
      sorted.push_back(latency[lane]);
    sorted.sort();
    for (int lane = 0; lane < 8; lane++)
      if (latency[lane] < ARRIVAL_LATENCY_MIN || latency[lane] > ARRIVAL_LATENCY_MAX
          || latency[lane] > sorted[4] + ARRIVAL_SPREAD || latency[lane] < sorted[4] - ARRIVAL_SPREAD)
        fail($sformatf("lane %0d ARRIVAL %0d core cycles after its line's boundary, the lanes' median %0d", lane,
                       latency[lane], sorted[4]));
    check_lanes_up(8'hff);

    // a core reset while lane 3's clock is stopped in the middle of a run: the core side must not become ready
    // before it has seen that run end, which it cannot while the clock is stopped
    sweep_required = '0;
    @(posedge clk_lane[3]);
    lane_clock_on[3] = 1'b0;
    core_cycles(20);
    rst_core_n = 1'b0;
    core_cycles(8);
    #0.2ns;
    rst_core_n = 1'b1;
    core_cycles(100);
    expect_register(4, LANE_CORE_STATUS, 32'ha00, 32'h0, "lane 3 core side after a core reset with its clock stopped");
  endtask

  initial begin
    watchdog_ns = 60000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_on();
    case (test_name)
      "skew4us_hyperframe": test_skew4us_hyperframe();
      "lane_reset_midtraffic": test_lane_reset_midtraffic();
      "core_reset_midtraffic": test_core_reset_midtraffic();
      "ring_reset_odd_writes": test_ring_reset_odd_writes();
      "backpressure": test_backpressure();
      "slot14_sections": test_slot14_sections();
      "latency_layouts": test_latency_layouts();
      "cplane_early": begin
        test_cplane_early();
        test_table_expiry();
      end
      "lane_clock_stop": test_lane_clock_stop();
      "workload": test_workload();
      "lane_registers": test_lane_registers();
      "sweep_rejoin": test_sweep_rejoin();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

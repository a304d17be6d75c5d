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

  // ARRIVAL after the line's radio-frame boundary, in core cycles: decoding, the entry write, the count step, the
  // Gray synchronizer and the arrival register (measured 29 in every lane); the lanes agree within about a lane
  // cycle, and a wrong count or a wrong boundary is off by hundreds of cycles
  localparam int ARRIVAL_LATENCY_MIN = 0;
  localparam int ARRIVAL_LATENCY_MAX = 200;
  localparam int ARRIVAL_SPREAD = 12;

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
  real test_start_ns;
  real watchdog_ns;

  // clocks
  logic clk_core;
  logic clk_ring;
  logic clk_lane [8];
  logic core_clock_on;
  logic lane_clock_on [8];

  // every clock stops low between the tests of a run and starts again in the phases it had at time zero, so that
  // each test sees the same edges as when it runs alone
  bit clocks_held;

  initial begin
    clk_core = 1'b0;
    core_clock_on = 1'b1;
    forever begin
      wait (!clocks_held);
      while (!clocks_held) begin
        if (!core_clock_on) begin
          clk_core = 1'b0;
          wait (core_clock_on || clocks_held);
        end
        else begin
          #(CORE_HALF * 1ns);
          if (!clocks_held)
            clk_core = ~clk_core;
        end
      end
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    forever begin
      wait (!clocks_held);
      while (!clocks_held) begin
        #(RING_HALF * 1ns);
        if (!clocks_held)
          clk_ring = ~clk_ring;
      end
      clk_ring = 1'b0;
    end
  end

  // lane clocks share one phase: every distinct edge time costs a whole evaluation of the design
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_clock
    initial begin
      clk_lane[lane] = 1'b0;
      lane_clock_on[lane] = 1'b1;
      forever begin
        wait (!clocks_held);
        #0.1ns;
        while (!clocks_held) begin
          if (!lane_clock_on[lane]) begin
            clk_lane[lane] = 1'b0;
            wait (lane_clock_on[lane] || clocks_held);
          end
          else begin
            #(LANE_HALF * 1ns);
            if (!clocks_held)
              clk_lane[lane] = ~clk_lane[lane];
          end
        end
        clk_lane[lane] = 1'b0;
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
  logic [63:0] sweep_zeros;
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
    .sweep_zeros      (sweep_zeros),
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
  logic [63:0] sweep_log_zeros [$];
  longint sweep_log_next_cycle [$];

  function automatic void clear_sweep_rules();
    sweep_required = '0;
    sweep_forbidden = '0;
    sweeps_seen = 0;
    first_sweep_time = -1;
    first_sweep_mask = '0;
    sweep_log_time.delete();
    sweep_log_mask.delete();
    sweep_log_zeros.delete();
    sweep_log_next_cycle.delete();
  endfunction

  initial clear_sweep_rules();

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
      sweep_log_zeros.push_back(sweep_zeros);
      sweep_log_next_cycle.push_back(cycle);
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

  // tests of the run, those that failed and the first error of the first of them
  string tests [$];
  string failed_tests [$];
  string run_error;

  // names of a list as text, such as "a, b and c"
  function automatic string name_list(input string names [$]);
    string text;
    text = "";
    foreach (names[i]) begin
      if (i > 0)
        text = {text, (i == names.size() - 1) ? " and " : ", "};
      text = {text, names[i]};
    end
    return text;
  endfunction

  // the last line, which a broken case file has already given
  task automatic finish_run();
    string noun;
    noun = (failed_tests.size() > 1) ? "tests" : "test";
    if (!case_broken && failed_tests.size() == 0)
      $display("BENCH PASS");
    else if (!case_broken)
      $display("BENCH FAIL %s %s: %s", noun, name_list(failed_tests), run_error);
    $finish;
  endtask

  // a test ends 1 us after its first error, or at its watchdog
  task automatic watch_test();
    forever begin
      #1us;
      if (errors > 0) begin
        #1us;
        return;
      end
      if ($realtime - test_start_ns > watchdog_ns) begin
        fail($sformatf("watchdog at %0.1f us in test %s", ($realtime - test_start_ns) / 1000.0, test_name));
        return;
      end
    end
  endtask

  function automatic void judge_test();
    if (errors == 0) begin
      $display("test %s passed, %0.1f us", test_name, ($realtime - test_start_ns) / 1000.0);
      return;
    end
    $display("test %s: %0d errors", test_name, errors);
    if (failed_tests.size() == 0)
      run_error = first_error;
    failed_tests.push_back(test_name);
  endfunction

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

  function automatic logic [63:0] lanes_axc(input logic [7:0] lanes);
    logic [63:0] mask;
    mask = '0;
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        mask = mask | lane_axc(lane);
    return mask;
  endfunction

  // hyperframe of the slot in which the body of a symbol starts
  function automatic int body_hfn(input int subframe, input int symbol);
    return subframe * 15 + symbol_body_start(symbol) / SAMPLES_PER_HYPERFRAME;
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

  // case figures, one file per test and the lanes' bit offsets for all of them
  function automatic case_file open_case(input string name);
    case_file cases;
    cases = new({"tests/cases/top/", name, ".txt"});
    return cases;
  endfunction

  // lanes that run, the HFN and BFN that lane 0 starts from, and each lane's lag behind it in lane cycles
  function automatic void read_links(input case_file cases, output logic [7:0] lanes, output int hfn, output int bfn,
                                     output int lag [8]);
    case_values_t values;
    lanes = 8'(cases.value("lanes"));
    hfn = cases.value("start_hfn");
    bfn = cases.value("start_bfn");
    values = cases.values("lag_cycles", 8);
    for (int lane = 0; lane < 8; lane++)
      lag[lane] = values[lane];
  endfunction

  // frameId, subframe and symbol of the first sweep
  function automatic void read_first_sweep(input case_file cases, output int frame, output int subframe,
                                           output int symbol);
    case_values_t values;
    values = cases.values("first_sweep", 3);
    frame = values[0];
    subframe = values[1];
    symbol = values[2];
  endfunction

  // descriptor lines: frame, subframe, first symbol, symbols, section, first PRB, PRBs, AxC and cpl_last
  task automatic push_descriptors(input case_file cases, input string key);
    case_values_t row;
    for (int i = 0; i < cases.lines(key, 9); i++) begin
      row = cases.line_values(key, i, 9);
      u_cplane.push(descriptor(8'(row[0]), 4'(row[1]), row[2], row[3], row[4], row[5], row[6], row[7]), row[8] != 0,
                    0);
    end
  endtask

  // return lines: frame, subframe, symbol and idle cycles before each stream, then the AxC of the streams
  task automatic push_returns(input case_file cases, input string key, output int streams);
    case_values_t row;
    streams = 0;
    for (int i = 0; i < cases.lines(key, -5); i++) begin
      row = cases.line_values(key, i, 5);
      for (int n = 4; n < row.size(); n++) begin
        u_fft_return.push(8'(row[0]), 4'(row[1]), row[2], row[n], row[3]);
        streams = streams + 1;
      end
    end
  endtask

  // power-on: every domain in reset with its clock running
  task automatic power_on();
    case_file lines;
    case_values_t offsets;

    lines = new("tests/cases/top/lanes.txt");
    offsets = lines.values("bit_offset", 8);
    lines.check_all_read();

    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      rst_lane_n[lane] = 1'b0;
      source_start[lane] = 1'b0;
      source_hfn[lane] = '0;
      source_bfn[lane] = '0;
      source_cycle[lane] = '0;
      source_offset[lane] = 6'(offsets[lane]);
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

  // longest start-to-start time of two sweeps sent one after another: 1,024 beats and the scheduler's decision
  localparam int ZERO_SWEEP_CYCLES = BURST_BEATS * 64 + 100;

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
      if (source_running[lane] && source_now_hfn[lane] == 8'(hfn) && source_now_cycle[lane] >= 14'(position))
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
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;

    cases = open_case("skew4us_hyperframe");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    cases.check_all_read();

    // the ordinary power-on order here: the core runs while the links hunt
    watchdog_ns = 3.2 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    wait_sweep_at(burst_time(frame, subframe, symbol, 7));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));
    $display("skew: %0d sweeps of 64 AxC from %s, through HFN %0d to %0d", sweeps_seen, time_text(first_sweep_time),
             body_hfn(subframe, symbol), body_hfn(subframe, symbol) + 1);
    check_lanes_up(lanes);
  endtask

  task automatic test_lane_reset_midtraffic();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int reset_lane;
    int limit;
    int rejoin_symbol;
    int rejoin;

    cases = open_case("lane_reset_midtraffic");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    reset_lane = cases.value("reset_lane");
    limit = cases.value("los_limit");
    rejoin_symbol = cases.value("rejoin_symbol");
    cases.check_all_read();

    // the reset lane leaves in the first symbol, misses the next and rejoins by the join rule
    watchdog_ns = 4.6 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);
    wait_sweep_at(burst_time(frame, subframe, symbol, 0));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));

    // one lane reset alone, in mid-symbol
    sweep_required = lanes_axc(lanes) & ~lane_axc(reset_lane);
    zero_allowed[reset_lane] = 1'b1;
    rst_lane_n[reset_lane] = 1'b0;
    #100ns;
    rst_lane_n[reset_lane] = 1'b1;
    $display("lane %0d reset at %0.3f us, lane %0d at HFN %0d cycle %0d", reset_lane, $realtime / 1000.0, reset_lane,
             source_now_hfn[reset_lane], source_now_cycle[reset_lane]);
    if (source_now_hfn[reset_lane] != 8'(body_hfn(subframe, symbol))
        || source_now_cycle[reset_lane] > 14'(HYPERFRAME_CYCLES - 200))
      fail($sformatf("lane %0d reset released too close to its next K28.5", reset_lane));

    // lane domain access right after the reset
    u_ring.write_register(reset_lane + 1, LANE_CONTROL, lane_control(limit));
    expect_register(reset_lane + 1, LANE_CONTROL, '1, lane_control(limit),
                    $sformatf("lane %0d control after reset", reset_lane));
    expect_register(reset_lane + 1, LANE_CORE_STATUS, 32'h200, 32'h0, $sformatf("lane %0d down", reset_lane));
    expect_register(0, TOP_LANE_STATUS, 32'h0101 << reset_lane, 32'h0,
                    $sformatf("lane %0d out of the sweep", reset_lane));

    // the next symbol without the lane, the rejoin symbol with it again
    wait_sweep_at(burst_time(frame, subframe, symbol, 31));
    sweep_forbidden = lane_axc(reset_lane);
    wait_sweep_at(burst_time(frame, subframe, symbol + 1, 31));
    sweep_forbidden = '0;
    sweep_required = lanes_axc(lanes);
    wait_sweep_at(burst_time(frame, subframe, rejoin_symbol, 4));
    rejoin = first_sweep_with(burst_time(frame, subframe, symbol + 1, 0), lane_axc(reset_lane));
    if (rejoin != burst_time(frame, subframe, rejoin_symbol, 0))
      fail($sformatf("lane %0d rejoins at %s", reset_lane, time_text(rejoin)));
    if (zero_bursts != 8 * 31 && zero_bursts != 8 * 30)
      fail($sformatf("%0d zero bursts for lane %0d after its reset in burst 1", zero_bursts, reset_lane));
    $display("lane reset: %0d zero bursts, rejoin at %s", zero_bursts, time_text(rejoin));
    check_lanes_up(lanes);
  endtask

  task automatic test_core_reset_midtraffic();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int restart_symbol;
    int streams;
    int restart;
    logic [31:0] data;

    cases = open_case("core_reset_midtraffic");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    restart_symbol = cases.value("restart_symbol");
    void'(cases.need("sections", 9));
    void'(cases.need("return_before_reset", -5));
    void'(cases.need("waiting_descriptor", 9));
    void'(cases.need("descriptor", 9));
    void'(cases.need("return_after_reset", -5));
    cases.check_all_read();

    // core reset in the first symbol, every lane joining again at the next
    watchdog_ns = 3.6 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);

    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);

    // messages in flight at the reset
    push_descriptors(cases, "sections");
    wait_sweep_at(burst_time(frame, subframe, symbol, 2));
    push_returns(cases, "return_before_reset", streams);
    wait_sweep_at(burst_time(frame, subframe, symbol, 8));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));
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
    push_descriptors(cases, "waiting_descriptor");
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

    // messages of the next slot after the reset
    push_descriptors(cases, "descriptor");
    wait_cplane_idle();
    push_returns(cases, "return_after_reset", streams);

    wait_sweep_at(burst_time(frame, subframe, restart_symbol, 4));
    restart = first_sweep_with(burst_time(frame, subframe, symbol, 9), lanes_axc(lanes));
    if (restart != burst_time(frame, subframe, restart_symbol, 0))
      fail($sformatf("bursts restart at %s after the core reset", time_text(restart)));
    wait_return_idle();
    drain_messages(2000);
    $display("core reset: restart at %s, %0d messages checked", time_text(restart), messages_checked);
    check_lanes_up(lanes);
  endtask

  task automatic test_ring_reset_odd_writes();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    case_values_t limits;
    case_values_t masks;
    int top_control;
    int hop;
    int streams;
    logic [31:0] data;
    logic error;
    logic answered;
    int messages_before;

    cases = open_case("ring_reset_odd_writes");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    void'(cases.need("los_limit_writes", -2));
    top_control = cases.value("top_control");
    masks = cases.values("lane_mask_writes", 3);
    hop = cases.value("in_flight_hop");
    void'(cases.need("sections", 9));
    void'(cases.need("return", -5));
    cases.check_all_read();

    // bursts of all lanes and return traffic run through a ring reset that follows odd numbers of writes
    watchdog_ns = 2.6 * HYPERFRAME_NS;
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    core_asleep();

    // lane configuration, three writes each, while the links hunt
    for (int i = 0; i < cases.lines("los_limit_writes", -2); i++) begin
      limits = cases.line_values("los_limit_writes", i, 2);
      for (int n = 1; n < limits.size(); n++)
        u_ring.write_register(limits[0] + 1, LANE_CONTROL, lane_control(limits[n]));
    end
    wait_lane_position(0, (hfn + 2) % HFN_COUNT, 190 * 64);
    core_awake();

    // core configuration: one write, and three to the lane mask before any lane joins
    u_ring.write_register(0, TOP_CONTROL, 32'(top_control));
    foreach (masks[i])
      u_ring.write_register(0, TOP_LANE_MASK, 32'(masks[i]));
    push_descriptors(cases, "sections");
    sweep_required = lanes_axc(lanes);
    wait_sweep_at(burst_time(frame, subframe, symbol, 1));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));
    push_returns(cases, "return", streams);
    wait_sweep_at(burst_time(frame, subframe, symbol, 3));
    messages_before = messages_checked;

    // ring reset alone, a frame in flight
    fork
      u_ring.send_frame({2'b10, 4'(hop), 2'b00, LANE_CONTROL}, 32'h0);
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
    for (int i = 0; i < cases.lines("los_limit_writes", -2); i++) begin
      limits = cases.line_values("los_limit_writes", i, 2);
      expect_register(limits[0] + 1, LANE_CONTROL, '1, lane_control(limits[limits.size() - 1]),
                      $sformatf("lane %0d control after ring reset", limits[0]));
    end
    expect_register(0, TOP_CONTROL, 32'h3, 32'(top_control), "top control after ring reset");
    expect_register(0, TOP_LANE_MASK, 32'hff, 32'(masks[masks.size() - 1]), "lane mask after ring reset");
    wait_sweep_at(burst_time(frame, subframe, symbol, 12));
    wait_return_idle();
    drain_messages(2000);
    if (messages_checked != streams)
      fail($sformatf("%0d messages through the ring reset, expected %0d", messages_checked, streams));
    if (messages_before == 0 || messages_before == streams)
      fail($sformatf("ring reset after %0d of %0d messages, not in mid-traffic", messages_before, streams));
    expect_register(0, TOP_DROPPED_MESSAGES, 32'hffff, 32'h0, "dropped messages");
    check_lanes_up(lanes);
  endtask

  task automatic test_backpressure();
    case_file cases;
    case_values_t sizes;
    int percent;
    int streams;
    logic [31:0] dropped;
    int total_dropped;

    cases = open_case("backpressure");
    void'(cases.need("descriptor", 9));
    sizes = cases.values("section_prbs", -1);
    void'(cases.need("return_stopped", -5));
    percent = cases.value("ready_percent");
    void'(cases.need("return_random", -5));
    void'(cases.need("return_long_stop", -5));
    cases.check_all_read();

    // return path only
    watchdog_ns = 200000.0;
    park_lanes(8'hff);
    drops_allowed = 1'b1;
    latency_checked = 1'b0;
    push_descriptors(cases, "descriptor");
    wait_cplane_idle();

    // mac_ready low past the staging capacity
    mac_ready_mode = 1;
    push_returns(cases, "return_stopped", streams);
    wait_return_idle();
    core_cycles(100);
    mac_ready_mode = 0;
    core_cycles(1500);
    if (messages_checked < 2)
      fail($sformatf("only %0d messages left the staging", messages_checked));

    // ready toggling at random with every message length
    mac_ready_mode = percent;
    push_returns(cases, "return_random", streams);
    wait_return_idle();

    // a long stop with small messages queued
    mac_ready_mode = 1;
    push_returns(cases, "return_long_stop", streams);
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
    foreach (sizes[i])
      if (!empty_seen[empty_bytes(message_bytes(sizes[i]))])
        fail($sformatf("mac_empty %0d never seen", empty_bytes(message_bytes(sizes[i]))));
    $display("backpressure: %0d messages whole, %0d dropped, empty values seen %b", messages_checked, total_dropped,
             empty_seen[15:0]);
  endtask

  task automatic test_slot14_sections();
    case_file cases;
    int streams;

    cases = open_case("slot14_sections");
    void'(cases.need("descriptor", 9));
    void'(cases.need("return", -5));
    cases.check_all_read();

    // return path only
    watchdog_ns = 400000.0;
    park_lanes(8'hff);
    push_descriptors(cases, "descriptor");
    wait_cplane_idle();
    push_returns(cases, "return", streams);
    wait_return_idle();
    drain_messages(4000);
    if (messages_checked != streams)
      fail($sformatf("%0d messages for %0d return streams", messages_checked, streams));
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, 32'h0, "dropped descriptors");
    $display("slot14: %0d messages, symbolId 0 to 13", messages_checked);
  endtask

  task automatic test_latency_layouts();
    case_file cases;
    int layout_streams;

    cases = open_case("latency_layouts");
    void'(cases.need("descriptor", 9));
    void'(cases.need("return", -5));
    cases.check_all_read();

    // return path only, mac_ready high
    watchdog_ns = 100000.0;
    park_lanes(8'hff);
    push_descriptors(cases, "descriptor");
    wait_cplane_idle();
    push_returns(cases, "return", layout_streams);
    wait_return_idle();
    drain_messages(1000);
    $display("latency layouts: %0d streams, %0d messages", layout_streams, messages_checked);
    $display("FIGURE return_latency_cycles %0d", max_latency);
  endtask

  task automatic test_cplane_early();
    case_file cases;
    case_values_t slot_n;
    int frame;
    int slot;
    int streams;
    int before_next;
    int before_reset;
    int accepted_at_reset;
    logic [31:0] tables;

    cases = open_case("cplane_early");
    slot_n = cases.values("slot_n", 2);
    frame = slot_n[0];
    slot = slot_n[1];
    void'(cases.need("descriptor", 9));
    void'(cases.need("return_slot_n", -5));
    void'(cases.need("return_slot_n1", -5));
    void'(cases.need("return_slot_n2", -5));
    void'(cases.need("reset_descriptor", 9));
    void'(cases.need("reset_return", -5));
    cases.check_all_read();

    // slots n, n + 1 and n + 2 sent at once, return path only
    watchdog_ns = 200000.0;
    park_lanes(8'hff);
    push_descriptors(cases, "descriptor");
    core_cycles(400);

    // slots n and n + 1 fill both tables, the first descriptor of n + 2 waits inside
    // one more is taken behind the waiting one
    if (cpl_accepted != 11)
      fail($sformatf("%0d descriptors taken with both tables full, expected 11", cpl_accepted));
    u_ring.read_register(0, TOP_SECTION_TABLES, tables);
    if (!((tables[13:0] == {2'd2, 4'(slot), 8'(frame)} && tables[29:16] == {2'd2, 4'(slot + 1), 8'(frame)})
          || (tables[13:0] == {2'd2, 4'(slot + 1), 8'(frame)} && tables[29:16] == {2'd2, 4'(slot), 8'(frame)})))
      fail($sformatf("SECTION_TABLES reads %h with slots %0d and %0d closed", tables, slot, slot + 1));

    // slot n returns, n + 2 still waits
    push_returns(cases, "return_slot_n", streams);
    wait_return_idle();
    core_cycles(200);
    before_next = cpl_accepted;
    if (before_next != 11)
      fail($sformatf("%0d descriptors taken before the first return beat of slot n + 1", before_next));

    // slot n + 1 returns and frees slot n's table for n + 2
    push_returns(cases, "return_slot_n1", streams);
    wait_return_idle();
    wait_cplane_idle();
    push_returns(cases, "return_slot_n2", streams);
    wait_return_idle();
    drain_messages(1000);
    if (messages_checked != 12)
      fail($sformatf("%0d messages for slots n to n + 2, expected 12", messages_checked));
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, 32'h1, "dropped descriptors");

    // second review case 2: n + 3 delivered, n + 4 waiting, then a core reset
    push_descriptors(cases, "reset_descriptor");
    core_cycles(300);
    before_reset = messages_checked;
    accepted_at_reset = cpl_accepted;
    rst_core_n = 1'b0;
    core_cycles(100);
    #0.2ns;
    rst_core_n = 1'b1;
    wait_cplane_idle();

    // n + 3 lost its table with the reset, no messages, n + 4 uses its own descriptors
    push_returns(cases, "reset_return", streams);
    wait_return_idle();
    drain_messages(1000);
    $display("cplane early: %0d messages before and %0d after the core reset", before_reset,
             messages_checked - before_reset);
    if (messages_checked - before_reset != cpl_accepted - accepted_at_reset || cpl_accepted == accepted_at_reset)
      fail($sformatf("%0d messages after the core reset for %0d descriptors of slot n + 4",
                     messages_checked - before_reset, cpl_accepted - accepted_at_reset));
  endtask

  // lane numbers of a mask as text, such as "1, 5 and 6"
  function automatic string lane_list(input logic [7:0] lanes);
    string text;
    int count;
    int seen;
    count = $countones(lanes);
    seen = 0;
    text = "";
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane]) begin
        seen = seen + 1;
        if (seen > 1)
          text = {text, (seen == count) ? " and " : ", "};
        text = {text, $sformatf("%0d", lane)};
      end
    return text;
  endfunction

  task automatic test_lane_clock_stop();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    logic [7:0] stopped;
    int read_lane;
    int write_lane;
    case_values_t limits;
    logic [63:0] stopped_axc;
    logic [31:0] data;
    logic error;
    logic answered;

    cases = open_case("lane_clock_stop");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    stopped = 8'(cases.value("stopped_lanes"));
    read_lane = cases.value("read_lane");
    write_lane = cases.value("write_lane");
    limits = cases.values("los_limits", 2);
    cases.check_all_read();

    // clocks stop in the first symbol without a reset
    watchdog_ns = 3.0 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);
    wait_sweep_at(burst_time(frame, subframe, symbol, 3));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));

    // a write completes while the lane's clock runs
    u_ring.write_register(write_lane + 1, LANE_CONTROL, lane_control(limits[0]));
    expect_register(write_lane + 1, LANE_CONTROL, '1, lane_control(limits[0]),
                    $sformatf("lane %0d control with its clock running", write_lane));

    // clocks stop
    stopped_axc = lanes_axc(stopped);
    sweep_required = lanes_axc(lanes) & ~stopped_axc;
    zero_allowed = stopped;
    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane])
        lane_clock_on[lane] = 1'b0;
    $display("lane %s clocks stopped at %0.3f us", lane_list(stopped), $realtime / 1000.0);

    // stall after 512 core cycles: lane_up low, LOS raised from the core side
    core_cycles(700);
    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane])
        expect_register(lane + 1, LANE_CORE_STATUS, 32'h600, 32'h400,
                        $sformatf("lane %0d core status with its clock stopped", lane));
    expect_register(0, TOP_LANE_STATUS, {16'b0, stopped, stopped}, 32'h0,
                    $sformatf("lanes %s out of the sweep", lane_list(stopped)));
    u_ring.access(1'b0, read_lane + 1, LANE_CONTROL, 32'h0, data, error, answered);
    if (!answered || !error)
      fail("read of a lane-domain register of a stopped lane answered without the error bit");
    u_ring.access(1'b1, write_lane + 1, LANE_CONTROL, lane_control(limits[1]), data, error, answered);
    if (!answered || !error)
      fail("write to a lane-domain register of a stopped lane answered without the error bit");

    // a second write waits behind the first, which is still open in the lane domain
    u_ring.access(1'b1, write_lane + 1, LANE_CONTROL, lane_control(limits[1]), data, error, answered);
    if (!answered || !error)
      fail("second write to a lane-domain register of a stopped lane answered without the error bit");

    // the other lanes go on, with its clock back the lane raises its own LOS and hunts
    wait_sweep_at(burst_time(frame, subframe, symbol, 10));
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
    expect_register(write_lane + 1, LANE_CONTROL, '1, lane_control(limits[1]),
                    $sformatf("lane %0d control after its clock came back", write_lane));
    wait_sweep_at(burst_time(frame, subframe, symbol, 14));
    if (zero_bursts == 0)
      fail($sformatf("no zero bursts for lanes %s after their clocks stopped", lane_list(stopped)));
    $display("lane clock stop: %0d zero bursts for lanes %s, %0d sweeps", zero_bursts, lane_list(stopped), sweeps_seen);
    check_lanes_up(lanes & ~stopped);
  endtask

  task automatic test_workload();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int streams;
    real lane_rate;
    real worst_lane;
    int window_sweeps;
    int good_at_start [8];

    cases = open_case("workload");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    void'(cases.need("sections", 9));
    void'(cases.need("return", -5));
    cases.check_all_read();

    // the lanes join at the first symbol of a slot while the FFT returns a beat every cycle
    watchdog_ns = 3.3 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);
    push_descriptors(cases, "sections");
    wait_cplane_idle();

    // back-to-back return streams over the whole run
    push_returns(cases, "return", streams);

    wait_sweep_at(burst_time(frame, subframe, symbol, 0));
    window_sweeps = sweeps_seen;
    for (int lane = 0; lane < 8; lane++)
      good_at_start[lane] = lane_good_bursts[lane];
    wait_sweep_at(burst_time(frame, subframe, symbol, 16));
    window_sweeps = sweeps_seen - window_sweeps;
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));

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
    check_lanes_up(lanes);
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
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    longint stop_cycle;
    int accepted_before;
    logic [31:0] dropped_before;

    // slot S is subframe 0 of the first sweep's frame, where lane 0 alone joins; the tables of S - 2 and S - 1
    // (subframes 8 and 9 of the frame before) are filled while the scheduler time is unknown, and no return beat
    // comes
    cases = open_case("table_expiry");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    void'(cases.need("descriptor", 9));
    void'(cases.need("late_descriptor", 9));
    cases.check_all_read();

    watchdog_ns = 1.5e6;
    park_lanes(~lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);

    // S - 2 and S - 1 fill both tables, the first descriptor of S waits and one more is taken behind it
    u_ring.read_register(0, TOP_DROPPED_DESCRIPTORS, dropped_before);
    accepted_before = cpl_accepted;
    push_descriptors(cases, "descriptor");
    core_cycles(400);
    if (cpl_accepted - accepted_before != 8)
      fail($sformatf("%0d descriptors taken with both tables full, expected 8", cpl_accepted - accepted_before));
    expect_tables({2'd2, 4'd8, 8'(frame - 1)}, '1, {2'd2, 4'd9, 8'(frame - 1)}, '1, "slots S - 2 and S - 1 closed");
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80000000, 32'h0, "scheduler time before any lane joined");

    // T = S once lane 0 joins: the table of S - 2 is released and takes the descriptors of S
    sweep_required = lane_axc(0);
    wait_sweep_at(burst_time(frame, subframe, symbol, 1));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lane_axc(0));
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
    push_descriptors(cases, "late_descriptor");
    wait_cplane_idle();
    if (cpl_accepted - accepted_before != 4)
      fail($sformatf("%0d of 4 descriptors taken at T = S + 1", cpl_accepted - accepted_before));
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, dropped_before + 2,
                    "descriptors of S and S + 4 at T = S + 1");
    expect_tables({2'd2, 4'd2, 8'(frame)}, '1, {2'd2, 4'd0, 8'(frame)}, '1, "slot S + 2 in the free table");
    $display("table expiry: tables of slots S - 2 and S - 1 released at T = S and S + 1 with no return beat");
  endtask

  task automatic test_table_reclaim();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int streams;
    int accepted_before;
    int ready_cycle;
    logic [31:0] dropped_before;

    // slot S is subframe 0 of the first sweep's frame, where lane 0 alone joins at symbol 13; S - 1 and S take
    // both tables while the scheduler time is unknown, so S + 2 waits until the sweep of burst 31 moves T to
    // S + 1 and frees the table of S - 1, no return beat coming before then
    cases = open_case("table_reclaim");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    void'(cases.need("descriptor", 9));
    void'(cases.need("waiting_descriptor", 9));
    void'(cases.need("return", -5));
    cases.check_all_read();

    watchdog_ns = 4.6 * HYPERFRAME_NS;
    park_lanes(~lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);

    // S - 1 and S open, one table each
    u_ring.read_register(0, TOP_DROPPED_DESCRIPTORS, dropped_before);
    push_descriptors(cases, "descriptor");
    wait_cplane_idle();
    expect_tables({2'd1, 4'd9, 8'(frame - 1)}, '1, {2'd1, 4'(subframe), 8'(frame)}, '1, "slots S - 1 and S open");
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80000000, 32'h0, "scheduler time before lane 0 joined");

    // T = S once lane 0 joins
    sweep_required = lane_axc(0);
    wait_sweep_at(burst_time(frame, subframe, symbol, 1));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lane_axc(0));
    expect_slot(frame, subframe, "scheduler time from lane 0");

    // the first descriptor of S + 2 waits and the second is taken behind it
    accepted_before = cpl_accepted;
    push_descriptors(cases, "waiting_descriptor");
    core_cycles(100);
    if (cpl_accepted - accepted_before != 2)
      fail($sformatf("%0d descriptors of slot S + 2 taken with both tables open, expected 2",
                     cpl_accepted - accepted_before));
    expect_tables({2'd1, 4'd9, 8'(frame - 1)}, '1, {2'd1, 4'(subframe), 8'(frame)}, '1, "slot S + 2 waiting");

    // ports sampled at the falling edge, so the loop stops in the cycle before edge E, which samples the first
    // beat of the sweep of burst 31
    @(negedge clk_core);
    while (!(ffts_valid && ffts_sop && ffts_frame == 8'(frame) && ffts_subframe == 4'(subframe)
             && ffts_symbol == 4'(symbol) && ffts_burst == 5'(BURSTS - 1))) begin
      if (cpl_ready) begin
        fail("cpl_ready high before T reached S + 1");
        break;
      end
      @(negedge clk_core);
    end

    // the table of S - 1 is free from edge E + 3, eight edges after T moved
    ready_cycle = -1;
    for (int k = 0; k < 100 && ready_cycle < 0; k++) begin
      @(negedge clk_core);
      if (cpl_ready)
        ready_cycle = k;
    end
    if (ready_cycle < 0)
      fail("the descriptor of slot S + 2 still waits 100 cycles after T reached S + 1");
    else if (ready_cycle < 3)
      fail($sformatf("cpl_ready high in cycle E + %0d, before the table of S - 1 is free", ready_cycle));

    // S + 2 keeps the table with both descriptors until a stream of a later slot or T = S + 4
    core_cycles(20);
    expect_slot(frame, subframe + 1, "scheduler time after the sweep of burst 31");
    expect_tables({2'd1, 4'(subframe), 8'(frame)}, '1, {2'd1, 4'(subframe + 2), 8'(frame)}, '1,
                  "slot S + 2 in the table of S - 1");
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, dropped_before, "descriptors of slot S + 2 placed");

    // one message for each AxC of S + 2, then the table of S is free and that of S + 2 in use
    push_returns(cases, "return", streams);
    wait_return_idle();
    drain_messages(1000);
    if (messages_checked != streams)
      fail($sformatf("%0d messages for %0d return streams of slot S + 2", messages_checked, streams));
    expect_tables({2'd3, 4'(subframe + 2), 8'(frame)}, '1, 14'h0, 14'h3000, "slot S + 2 in use");
    expect_register(0, TOP_DROPPED_DESCRIPTORS, 32'hffff, dropped_before, "dropped descriptors after the streams");
    $display("table reclaim: slot S + 2 placed at T = S + 1 with cpl_ready high in cycle E + %0d, %0d messages",
             ready_cycle, messages_checked);
    check_lanes_up(lanes);
  endtask

  task automatic test_sweep_rejoin();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int trailing_lane;
    case_values_t out_check;
    case_values_t back_check;
    int return_position;
    int left_sweeps;
    int first_back;
    logic [63:0] first_back_mask;

    // every lane leaves the sweep in the first symbol and comes back when all but the trailing lane have written
    // the start of the body of the next; the time base is taken from the earliest lane as it stood on its return,
    // so every lane joins at that symbol
    cases = open_case("sweep_rejoin");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    trailing_lane = cases.value("trailing_lane");
    out_check = cases.values("out_check", 2);
    return_position = cases.value("return_position");
    back_check = cases.values("back_check", 2);
    cases.check_all_read();

    watchdog_ns = 4.0 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);
    wait_sweep_at(burst_time(frame, subframe, symbol, 20));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));

    // every lane out: the rest of the symbol as zeros, then no sweep
    zero_allowed = lanes;
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    wait_lane_position(trailing_lane, out_check[0], out_check[1] * 32);
    if (u_burst_checker.current_time != burst_time(frame, subframe, symbol, 31) || cycle - last_burst_cycle < 1000)
      fail($sformatf("symbol %0d not closed with zero bursts: last sweep at %s, last beat %0d cycles ago", symbol,
                     time_text(u_burst_checker.current_time), cycle - last_burst_cycle));
    zero_allowed = '0;
    left_sweeps = sweeps_seen;
    expect_register(0, TOP_LANE_STATUS, 32'hff00, 32'h0, "no lane in the sweep");
    expect_slot(frame, subframe, "scheduler time with no lane in the sweep");

    // every lane back, the trailing lane alone short of the body of the next symbol
    wait_lane_position(0, body_hfn(subframe, symbol + 1), return_position * 32);
    if (sweeps_seen != left_sweeps)
      fail($sformatf("%0d sweeps with no lane in the sweep", sweeps_seen - left_sweeps));
    u_ring.write_register(0, TOP_LANE_MASK, 32'(lanes));
    $display("sweep rejoin: lanes back with lane %0d at HFN %0d cycle %0d, lane 0 at HFN %0d cycle %0d", trailing_lane,
             source_now_hfn[trailing_lane], source_now_cycle[trailing_lane], source_now_hfn[0], source_now_cycle[0]);

    // the trailing lane past burst 4 of the next symbol: the first sweep after burst 31 of the first symbol is
    // burst 0 of the next with every AxC (a sweep is logged when the next one begins)
    wait_lane_position(trailing_lane, back_check[0], back_check[1] * 32);
    if (sweeps_seen < left_sweeps + 2) begin
      fail($sformatf("no sweep after every lane came back, the join rule gives %s",
                     time_text(burst_time(frame, subframe, symbol + 1, 0))));
    end
    else begin
      first_back = sweep_log_time[left_sweeps + 1];
      first_back_mask = sweep_log_mask[left_sweeps + 1];
      if (first_back != burst_time(frame, subframe, symbol + 1, 0))
        fail($sformatf("first sweep after every lane came back at %s, the join rule gives %s", time_text(first_back),
                       time_text(burst_time(frame, subframe, symbol + 1, 0))));
      if (first_back_mask != lanes_axc(lanes))
        fail($sformatf("first sweep after every lane came back holds AxC %h", first_back_mask));
      $display("sweep rejoin: first sweep after the return at %s, %0d sweeps since", time_text(first_back),
               sweeps_seen - left_sweeps - 1);
    end
    check_lanes_up(lanes);
  endtask

  // every lane out and one lane reset in the first symbol, then every lane back to an empty sweep while the reset
  // lane has written 31 positions of its new run and the others their whole runs
  task automatic empty_sweep_return(input logic [7:0] lanes, input int hfn, input int bfn, input int lag [8],
                                    input int frame, input int subframe, input int symbol, input int reset_lane,
                                    input case_values_t return_point, output int left_sweeps);
    int sent_before;

    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);
    wait_sweep_at(burst_time(frame, subframe, symbol, 2));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));

    // the rest of the first symbol as zeros, then no sweep until the reset lane has its new run
    sweep_required = '0;
    zero_allowed = lanes;
    continuous = 1'b0;
    rst_lane_n[reset_lane] = 1'b0;
    #100ns;
    rst_lane_n[reset_lane] = 1'b1;
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    if (source_now_hfn[reset_lane] != 8'(body_hfn(subframe, symbol))
        || source_now_cycle[reset_lane] > 14'(HYPERFRAME_CYCLES - 200))
      fail($sformatf("lane %0d reset released too close to its next K28.5", reset_lane));
    wait_sweep_at(burst_time(frame, subframe, symbol, 30));
    core_cycles(3000);
    if (u_burst_checker.current_time != burst_time(frame, subframe, symbol, 31) || cycle - last_burst_cycle < 1000)
      fail($sformatf("symbol %0d not closed with zero bursts: last sweep at %s, last beat %0d cycles ago", symbol,
                     time_text(u_burst_checker.current_time), cycle - last_burst_cycle));
    zero_allowed = '0;
    left_sweeps = sweeps_seen;
    expect_register(0, TOP_LANE_STATUS, 32'hff00, 32'h0, "no lane in the sweep");

    // every lane back
    wait_lane_position(reset_lane, return_point[0], return_point[1]);
    if (sweeps_seen != left_sweeps)
      fail($sformatf("%0d sweeps with no lane in the sweep", sweeps_seen - left_sweeps));
    sent_before = int'(source_now_cycle[reset_lane]);
    u_ring.write_register(0, TOP_LANE_MASK, 32'(lanes));
    $display("empty sweep: lanes back during lane %0d's cycles %0d to %0d of HFN %0d, its run from position 386",
             reset_lane, sent_before, source_now_cycle[reset_lane], source_now_hfn[reset_lane]);
  endtask

  // first sweep after the return, from the sweep log: the last zero sweep of the first symbol is logged when the
  // next sweep begins
  task automatic check_first_back(input int left_sweeps, input int expected_time, input logic [63:0] expected_mask,
                                  input string prefix);
    int first_back;
    logic [63:0] first_back_mask;

    if (sweeps_seen < left_sweeps + 2) begin
      fail($sformatf("no sweep after the return, the join rule gives %s", time_text(expected_time)));
      return;
    end
    first_back = sweep_log_time[left_sweeps + 1];
    first_back_mask = sweep_log_mask[left_sweeps + 1];
    if (first_back != expected_time)
      fail($sformatf("first sweep after the return at %s, the join rule gives %s", time_text(first_back),
                     time_text(expected_time)));
    if (first_back_mask != expected_mask)
      fail($sformatf("first sweep after the return holds AxC %h, expected %h", first_back_mask, expected_mask));
    $display("%s: first sweep after the return at %s", prefix, time_text(first_back));
  endtask

  // every lane back to an empty sweep, one of them on a new run; the cases differ in the lanes' spread
  task automatic test_empty_sweep(input string name);
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int reset_lane;
    case_values_t return_point;
    int rejoin_symbol;
    int left_sweeps;
    logic [31:0] stale;

    cases = open_case(name);
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    reset_lane = cases.value("reset_lane");
    return_point = cases.values("return_point", 2);
    rejoin_symbol = cases.value("rejoin_symbol");
    cases.check_all_read();

    watchdog_ns = 5.4 * HYPERFRAME_NS;
    empty_sweep_return(lanes, hfn, bfn, lag, frame, subframe, symbol, reset_lane, return_point, left_sweeps);
    sweep_required = lanes_axc(lanes);

    // the earliest position taken is the reset lane's run start, so every lane joins at the first symbol whose
    // body starts at or after it, and no burst of that symbol may hold a stale entry
    while (u_burst_checker.current_time < burst_time(frame, subframe, rejoin_symbol, 0))
      @(posedge clk_core);
    expect_register(0, TOP_LANE_STATUS, 32'hffff, {16'b0, lanes, lanes},
                    $sformatf("lanes in the sweep once symbol %0d has begun", rejoin_symbol));
    wait_sweep_at(burst_time(frame, subframe, rejoin_symbol, 0));
    continuous = 1'b1;
    wait_sweep_at(burst_time(frame, subframe, rejoin_symbol, 4));
    check_first_back(left_sweeps, burst_time(frame, subframe, rejoin_symbol, 0), lanes_axc(lanes), "empty sweep");
    u_ring.read_register(0, TOP_STALE_ENTRIES, stale);
    $display("empty sweep: %0d stale entries", stale);
    check_lanes_up(lanes);
  endtask

  // the return of test_empty_sweep, then one more lane reset while the scheduler still waits
  task automatic test_rejoin_restart();
    case_file cases;
    logic [7:0] lanes;
    logic [7:0] remaining;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int reset_lane;
    case_values_t return_point;
    int removed_lane;
    int removal_cycles;
    int rejoin_symbol;
    int removed_rejoin_symbol;
    int left_sweeps;
    int removed_first;

    cases = open_case("rejoin_restart");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    reset_lane = cases.value("reset_lane");
    return_point = cases.values("return_point", 2);
    removed_lane = cases.value("removed_lane");
    removal_cycles = cases.value("removal_cycles");
    rejoin_symbol = cases.value("rejoin_symbol");
    removed_rejoin_symbol = cases.value("removed_rejoin_symbol");
    cases.check_all_read();
    remaining = lanes & ~(8'b1 << removed_lane);

    watchdog_ns = 7.6 * HYPERFRAME_NS;
    empty_sweep_return(lanes, hfn, bfn, lag, frame, subframe, symbol, reset_lane, return_point, left_sweeps);
    sweep_required = lanes_axc(remaining);

    // removed lane reset late in the wait, once the reset lane has written more than 32 positions of its run
    core_cycles(removal_cycles);
    if (sweeps_seen != left_sweeps || u_burst_checker.current_time != burst_time(frame, subframe, symbol, 31))
      fail($sformatf("sweep at %s before the wait ended", time_text(u_burst_checker.current_time)));
    rst_lane_n[removed_lane] = 1'b0;
    #100ns;
    rst_lane_n[removed_lane] = 1'b1;
    $display("rejoin restart: lane %0d reset %0d core cycles after the mask write was answered, at HFN %0d cycle %0d",
             removed_lane, removal_cycles, source_now_hfn[removed_lane], source_now_cycle[removed_lane]);

    // the choice is made again from the positions that the remaining lanes held when they came back, and the reset
    // lane's run start is still the earliest of them
    while (u_burst_checker.current_time < burst_time(frame, subframe, rejoin_symbol, 0))
      @(posedge clk_core);
    expect_register(0, TOP_LANE_STATUS, 32'hffff, {16'b0, remaining, remaining},
                    $sformatf("lanes in the sweep once symbol %0d has begun", rejoin_symbol));
    wait_sweep_at(burst_time(frame, subframe, rejoin_symbol, 0));
    continuous = 1'b1;
    wait_sweep_at(burst_time(frame, subframe, rejoin_symbol, 4));
    check_first_back(left_sweeps, burst_time(frame, subframe, rejoin_symbol, 0), lanes_axc(remaining),
                     "rejoin restart");
    expect_register(0, TOP_STALE_ENTRIES, '1, 32'h0, "stale entries after the restarted choice");

    // the removed lane regains RF sync on a run of its own and joins by the two conditions
    wait_sweep_at(burst_time(frame, subframe, removed_rejoin_symbol, 4));
    removed_first = first_sweep_with(burst_time(frame, subframe, rejoin_symbol, 0), lane_axc(removed_lane));
    if (removed_first != burst_time(frame, subframe, removed_rejoin_symbol, 0))
      fail($sformatf("lane %0d back in the sweep at %s, the join rule gives %s", removed_lane,
                     removed_first < 0 ? "no sweep" : time_text(removed_first),
                     time_text(burst_time(frame, subframe, removed_rejoin_symbol, 0))));
    else
      $display("rejoin restart: lane %0d back in the sweep at %s", removed_lane, time_text(removed_first));
    check_lanes_up(lanes);
  endtask

  // until the sweep of the given burst time, or of a later one, has sent its first beat
  task automatic wait_sweep_begun(input int time_value);
    while (u_burst_checker.current_time < time_value)
      @(posedge clk_core);
  endtask

  // the lanes given leave by one write of the register once the sweep of the first burst given has begun, and are
  // enabled again by another once that of the second has begun
  task automatic leave_and_return(input logic [7:0] lanes, input logic [7:0] leaving, input int frame,
                                  input int subframe, input int symbol, input case_values_t bursts,
                                  input logic [7:0] address, input logic [31:0] leave_value,
                                  input logic [31:0] return_value);
    string noun;
    noun = "lane";
    if ($countones(leaving) > 1)
      noun = "lanes";
    wait_sweep_begun(burst_time(frame, subframe, symbol, bursts[0]));
    zero_allowed = leaving;
    u_ring.write_register(0, address, leave_value);
    wait_sweep_begun(burst_time(frame, subframe, symbol, bursts[1]));
    u_ring.write_register(0, address, return_value);
    expect_register(0, TOP_LANE_STATUS, 32'hffff, {16'b0, lanes & ~leaving, lanes},
                    $sformatf("%s %s enabled again in symbol %0d", noun, lane_list(leaving), symbol));
  endtask

  // one lane leaves by its mask bit and is enabled again inside the first symbol, then every lane by send enable
  // inside the next; the lanes that left finish each symbol with zeros and send data again from burst 0 of the
  // symbol after it, and the others go on unaffected
  task automatic test_rejoin_within_symbol();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int left_lane;
    case_values_t bursts;
    logic [7:0] left;
    longint longest;
    int start;
    int index;
    logic [63:0] expected;

    cases = open_case("rejoin_within_symbol");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    left_lane = cases.value("left_lane");
    bursts = cases.values("write_bursts", 2);
    cases.check_all_read();
    left = 8'b1 << left_lane;

    watchdog_ns = 4.4 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep((hfn + 2) % HFN_COUNT);

    // lane mask: the scheduler time keeps following the lanes that stay
    leave_and_return(lanes, left, frame, subframe, symbol, bursts, TOP_LANE_MASK, 32'(lanes & ~left), 32'(lanes));
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80ffff00, {1'b1, 7'b0, 8'(frame), 4'(subframe), 4'(symbol), 8'b0},
                    $sformatf("scheduler time with lane %0d enabled again", left_lane));
    wait_sweep_at(burst_time(frame, subframe, symbol, 31));
    zero_allowed = '0;

    // send enable: every lane out, then back while the zero bursts go on; no lane is in the sweep until the symbol
    // after, so the scheduler time stays at the sweep that was next when the lanes left
    leave_and_return(lanes, lanes, frame, subframe, symbol + 1, bursts, TOP_CONTROL, 32'h2, 32'h3);
    wait_sweep_begun(burst_time(frame, subframe, symbol + 1, 31));
    core_cycles(BURST_BEATS * 64 + 100);
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80ffff1f,
                    {1'b1, 7'b0, 8'(frame), 4'(subframe), 4'(symbol + 1), 3'b0, 5'(bursts[0] + 1)},
                    $sformatf("scheduler time after the zero bursts of symbol %0d", symbol + 1));
    wait_sweep_at(burst_time(frame, subframe, symbol + 2, 0));
    zero_allowed = '0;

    // zero bursts in exactly the sweeps after the leaving write to the end of its symbol; a sweep's start is
    // logged with the sweep before it
    start = burst_time(frame, subframe, symbol, 0);
    index = 0;
    while (index < sweep_log_time.size() && sweep_log_time[index] < start)
      index = index + 1;
    longest = 0;
    for (int t = start; t <= burst_time(frame, subframe, symbol + 2, 0); t++) begin
      expected = '0;
      if (t > burst_time(frame, subframe, symbol, bursts[0]) && t < burst_time(frame, subframe, symbol + 1, 0))
        expected = lanes_axc(left);
      if (t > burst_time(frame, subframe, symbol + 1, bursts[0]) && t < burst_time(frame, subframe, symbol + 2, 0))
        expected = lanes_axc(lanes);
      if (index >= sweep_log_time.size() || sweep_log_time[index] != t) begin
        fail($sformatf("no sweep at %s", time_text(t)));
        break;
      end
      if (sweep_log_zeros[index] != expected)
        fail($sformatf("sweep at %s sends zeros for AxC %h, expected %h", time_text(t), sweep_log_zeros[index],
                       expected));
      if (expected == lanes_axc(lanes) && sweep_log_zeros[index - 1] == lanes_axc(lanes)
          && sweep_log_next_cycle[index - 1] - sweep_log_next_cycle[index - 2] > longest)
        longest = sweep_log_next_cycle[index - 1] - sweep_log_next_cycle[index - 2];
      index = index + 1;
    end

    // with no lane in the sweep the zero bursts go one sweep after another, not at the lanes' pace of one burst
    // in 2,344 core cycles
    if (longest > ZERO_SWEEP_CYCLES)
      fail($sformatf("zero sweeps of symbol %0d up to %0d core cycles apart with no lane in the sweep", symbol + 1,
                     longest));
    $display("rejoin within symbol: zeros from burst %0d for lane %0d in symbol %0d and for every lane in symbol %0d",
             bursts[0] + 1, left_lane, symbol, symbol + 1);
    $display("rejoin within symbol: zero sweeps of symbol %0d up to %0d core cycles apart", symbol + 1, longest);
    check_lanes_up(lanes);
  endtask

  // lane registers against the line, across a radio-frame boundary
  task automatic test_lane_registers();
    case_file cases;
    logic [7:0] lanes;
    int hfn;
    int bfn;
    int lag [8];
    int frame;
    int subframe;
    int symbol;
    int trailing_lane;
    case_values_t first_toggle;
    case_values_t second_toggle;
    int dropped_lane;
    int corrupted_lane;
    int stopped_lane;
    int sync_hfn;
    int boundary_bfn;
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

    cases = open_case("lane_registers");
    read_links(cases, lanes, hfn, bfn, lag);
    read_first_sweep(cases, frame, subframe, symbol);
    trailing_lane = cases.value("trailing_lane");
    first_toggle = cases.values("first_toggle", 2);
    dropped_lane = cases.value("dropped_comma_lane");
    corrupted_lane = cases.value("corrupted_comma_lane");
    second_toggle = cases.values("second_toggle", 2);
    void'(cases.need("late_descriptor", 9));
    stopped_lane = cases.value("stopped_lane");
    cases.check_all_read();

    // the links reach RF sync in the last HFN of a radio frame, and the lanes check in HFN 0 of the next BFN
    sync_hfn = (hfn + 2) % HFN_COUNT;
    boundary_bfn = (bfn + 1) % BFN_COUNT;
    watchdog_ns = 4.6 * HYPERFRAME_NS;
    sweep_required = lanes_axc(lanes);
    start_links(lanes, hfn, bfn, HYPERFRAME_CYCLES - LEAD_CYCLES, lag);
    hunt_with_core_asleep(sync_hfn);
    release_cycle = cycle;

    // every lane: IDENTITY answered at once from the ring domain, a write to a read-only register fails at once
    for (int lane = 0; lane < 8; lane++) begin
      expect_register(lane + 1, LANE_IDENTITY, '1, LANE_IDENTITY_VALUE, $sformatf("lane %0d identity", lane));
      u_ring.access(1'b1, lane + 1, LANE_STATUS, 32'h0, data, error, answered);
      if (!answered || !error)
        fail($sformatf("write to lane %0d LANE_STATUS answered %0d, error %0d", lane, answered, error));
    end

    // every lane up for more than 32 positions in the sync HFN: all lanes leave the sweep and join again, so the
    // scheduler takes its time again from the written positions, and the first sweep is still symbol 0 of the
    // next slot with every lane
    wait_lane_position(trailing_lane, first_toggle[0], first_toggle[1] * 32);
    expect_register(trailing_lane + 1, LANE_CORE_STATUS, 32'h000ffe00, {12'b0, 8'(sync_hfn), 12'ha00},
                    $sformatf("lane %0d up in HFN %0d", trailing_lane, sync_hfn));
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    ring_cycles(4);
    u_ring.write_register(0, TOP_LANE_MASK, 32'(lanes));

    // one lane misses its K28.5 at the start of HFN 0 (sent as D.28.5): a single miss has no effect
    wait_lane_position(dropped_lane, sync_hfn, HYPERFRAME_CYCLES - 200);
    source_drop_comma[dropped_lane] = 1'b1;

    // another receives its K28.5 at the start of HFN 0 with a code violation: one violation, and a single miss
    corrupt_comma(corrupted_lane, 0);

    // again at the start of HFN 0, with the trailing lane short of the body of symbol 0 and a lane ahead past it:
    // the time base must come from the trailing lane, so symbol 0 is still swept with every lane
    wait_lane_position(trailing_lane, second_toggle[0], second_toggle[1] * 32);
    u_ring.write_register(0, TOP_LANE_MASK, 32'h0);
    ring_cycles(4);
    u_ring.write_register(0, TOP_LANE_MASK, 32'(lanes));
    $display("lane registers: lanes back in the sweep with lane %0d at cycle %0d, lane 0 at cycle %0d of HFN 0",
             trailing_lane, source_now_cycle[trailing_lane], source_now_cycle[0]);
    source_drop_comma[dropped_lane] = 1'b0;

    // mid-hyperframe in HFN 0: lane position, numbers and status of every lane against its line
    wait_lane_position(trailing_lane, 0, 3000);
    for (int lane = 0; lane < 8; lane++) begin
      before_position[lane] = (source_now_hfn[lane] == 8'd0) ? int'(source_now_cycle[lane]) / 32 : -1;
      u_ring.read_register(lane + 1, LANE_CORE_STATUS, data);
      after_position[lane] = (source_now_hfn[lane] == 8'd0) ? int'(source_now_cycle[lane]) / 32 : -1;
      position = int'(data[8:0]);
      // the entry of a position is written after its last sample: lane_pos trails the line by one to three
      if (before_position[lane] < 8 || position < before_position[lane] - 3 || position > after_position[lane])
        fail($sformatf("lane %0d lane_pos %0d, line at positions %0d to %0d", lane, position,
                       before_position[lane], after_position[lane]));
      if (data[11:9] != 3'b101 || data[19:12] != 8'd0 || data[31:20] != 12'(boundary_bfn))
        fail($sformatf("lane %0d core status %h: expected up, ready, no stall, HFN 0, BFN %0d", lane, data,
                       boundary_bfn));
      expect_register(lane + 1, LANE_STATUS, 32'hffc0ff, 32'h00c003, $sformatf("lane %0d status in HFN 0", lane));
      if (lane == corrupted_lane) begin
        // the running disparity after an invalid symbol is free, so the next symbol may count as well
        u_ring.read_register(lane + 1, LANE_VIOLATIONS, data);
        if (data != 32'd1 && data != 32'd2)
          fail($sformatf("lane %0d VIOLATIONS reads %0d after one corrupted K28.5", lane, data));
      end
      else begin
        expect_register(lane + 1, LANE_VIOLATIONS, '1, 32'h0, $sformatf("lane %0d violations", lane));
      end
      expect_register(lane + 1, LANE_SYNC_LOSSES, '1, 32'h0, $sformatf("lane %0d sync losses", lane));
      expect_register(lane + 1, LANE_OVERFLOWS, '1, 32'h0, $sformatf("lane %0d overflows", lane));
    end
    check_first_sweep(burst_time(frame, subframe, symbol, 0), lanes_axc(lanes));

    // the scheduler time is known: descriptors of a slot before T and after T + 2 are discarded and counted
    expect_register(0, TOP_SCHEDULER_TIME, 32'h80fff000, {1'b1, 7'b0, 8'(frame), 4'(subframe), 12'b0},
                    "scheduler time");
    expect_register(0, TOP_DROPPED_DESCRIPTORS, '1, 32'h0, "dropped descriptors before the window test");
    push_descriptors(cases, "late_descriptor");
    wait_cplane_idle();
    expect_register(0, TOP_DROPPED_DESCRIPTORS, '1, 32'(cases.lines("late_descriptor", 9)),
                    "descriptors of slots T - 1 and T + 3");

    // after the whole of HFN 0: ARRIVAL of every lane is the core-cycle count at its step into HFN 0
    wait_lane_position(trailing_lane, 1, 400);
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
    check_lanes_up(lanes);

    // a core reset while a lane's clock is stopped in the middle of a run: the core side must not become ready
    // before it has seen that run end, which it cannot while the clock is stopped
    sweep_required = '0;
    @(posedge clk_lane[stopped_lane]);
    lane_clock_on[stopped_lane] = 1'b0;
    core_cycles(20);
    rst_core_n = 1'b0;
    core_cycles(8);
    #0.2ns;
    rst_core_n = 1'b1;
    core_cycles(100);
    expect_register(stopped_lane + 1, LANE_CORE_STATUS, 32'ha00, 32'h0,
                    $sformatf("lane %0d core side after a core reset with its clock stopped", stopped_lane));
  endtask

  task automatic run_test(input string name);
    case (name)
      "skew4us_hyperframe": test_skew4us_hyperframe();
      "lane_reset_midtraffic": test_lane_reset_midtraffic();
      "core_reset_midtraffic": test_core_reset_midtraffic();
      "ring_reset_odd_writes": test_ring_reset_odd_writes();
      "backpressure": test_backpressure();
      "slot14_sections": test_slot14_sections();
      "latency_layouts": test_latency_layouts();
      "cplane_early": test_cplane_early();
      "table_expiry": test_table_expiry();
      "table_reclaim": test_table_reclaim();
      "lane_clock_stop": test_lane_clock_stop();
      "workload": test_workload();
      "lane_registers": test_lane_registers();
      "sweep_rejoin": test_sweep_rejoin();
      "empty_sweep_skew": test_empty_sweep("empty_sweep_skew");
      "last_scan_join": test_empty_sweep("last_scan_join");
      "rejoin_restart": test_rejoin_restart();
      "rejoin_within_symbol": test_rejoin_within_symbol();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // every domain in reset, sources silent, then every clock stopped low
  task automatic hold_domains();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_clock_on = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      rst_lane_n[lane] = 1'b0;
      source_start[lane] = 1'b0;
      line_error[lane] = '0;
      lane_clock_on[lane] = 1'b1;
    end
    #20ns;
    clocks_held = 1'b1;
    #12ns;
  endtask

  // bench state of time zero, with the clocks stopped
  function automatic void clear_bench();
    u_cplane.initialize();
    u_fft_return.initialize();
    u_mac_checker.initialize();
    u_burst_checker.initialize();
    u_ring.initialize();
    clear_sweep_rules();
    cycle = 0;
    for (int lane = 0; lane < 8; lane++)
      boundary_cycle[lane] = -1;
    errors = 0;
    first_error = "";
  endfunction

  // tests of the run from +test=NAME and +then=NAME,NAME, in that order
  function automatic void read_tests();
    string first;
    string more;
    int from;

    if (!$value$plusargs("test=%s", first))
      first = "workload";
    tests.push_back(first);
    if (!$value$plusargs("then=%s", more))
      return;
    from = 0;
    for (int i = 0; i <= more.len(); i++)
      if (i == more.len() || more[i] == ",") begin
        if (i > from)
          tests.push_back(more.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // each test from power-on of every domain and judged on its own, the next one running after a failure
  initial begin
    read_tests();
    foreach (tests[i]) begin
      if (i > 0) begin
        clear_bench();
        clocks_held = 1'b0;
      end
      test_name = tests[i];
      test_start_ns = $realtime;
      watchdog_ns = 60000.0;
      fork
        begin
          power_on();
          run_test(test_name);
        end
        watch_test();
      join_any
      disable fork;
      if (i < tests.size() - 1)
        hold_domains();
      judge_test();
    end
    finish_run();
  end

endmodule

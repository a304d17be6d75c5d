module fhc_lane_tb;
  import fhc_pkg::*;
  import fhc_tb_pkg::*;

  localparam int LANE_ID = 5;
  localparam int unsigned HYPERFRAME_WRAP = BFN_COUNT * HFN_COUNT;
  localparam int unsigned POSITION_WRAP = HYPERFRAME_WRAP * 512;
  localparam int unsigned FRAME_WRAP = HYPERFRAME_WRAP * 256;
  localparam longint CYCLE_WRAP = longint'(HYPERFRAME_WRAP) * HYPERFRAME_CYCLES;

  // lane node registers
  localparam logic [7:0] IDENTITY = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] LANE_STATUS = 8'h02;
  localparam logic [7:0] VIOLATIONS = 8'h03;
  localparam logic [7:0] SYNC_LOSSES = 8'h04;
  localparam logic [7:0] OVERFLOWS = 8'h05;
  localparam logic [7:0] CORE_STATUS = 8'h06;
  localparam logic [7:0] ARRIVAL = 8'h07;
  localparam logic [31:0] LANE_IDENTITY = {16'h464c, 8'h01, 8'(EB_DEPTH)};
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0110;

  // LANE_STATUS fields
  localparam logic [31:0] STATE_MASK = 32'h0000_0003;
  localparam int LOS_BIT = 2;
  localparam int LOF_BIT = 3;
  localparam int RAI_BIT = 4;
  localparam int RUN_BIT = 14;
  localparam int READY_BIT = 15;
  localparam logic [31:0] ALARM_MASK = 32'h0000_00ff;
  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] ALIGNED = 2'd1;
  localparam logic [1:0] HF_SYNC = 2'd2;
  localparam logic [1:0] RF_SYNC = 2'd3;

  // CORE_STATUS fields
  localparam int UP_BIT = 9;
  localparam int STALL_BIT = 10;
  localparam int CORE_READY_BIT = 11;

  // first-entry rules
  localparam int FIRST_ANY = 0;
  localparam int FIRST_EXACT = 1;
  localparam int FIRST_AT_193 = 2;
  localparam int FIRST_FRAME_START = 3;

  // ent_ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  logic clk_lane = 1'b0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic lane_clock_on = 1'b1;
  logic line_clock = 1'b0;
  logic source_clock;
  bit line_runs_on = 1'b0;
  logic rst_lane_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic [39:0] rx_data;
  logic ent_valid;
  logic ent_ready = 1'b0;
  logic [2:0] ent_axc;
  logic [ENT_POS_BITS-1:0] ent_pos;
  logic [ENTRY_BITS-1:0] ent_data;
  logic [POS_BITS-1:0] lane_pos;
  logic [HFN_BITS-1:0] lane_hfn;
  logic [BFN_BITS-1:0] lane_bfn;
  logic lane_up;
  logic ring_in_valid = 1'b0;
  logic [RING_BITS-1:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [RING_BITS-1:0] ring_out_data;
  logic [LANE_CHAINS-1:0] scan_out;

  logic source_start = 1'b0;
  logic [7:0] source_hfn = 8'd0;
  logic [11:0] source_bfn = 12'd0;
  logic [13:0] source_cycle_start = 14'd0;
  logic [5:0] source_offset = 6'd0;
  logic [7:0] layer1 = 8'h00;
  logic [7:0] violations = 8'd0;
  logic drop_comma = 1'b0;
  logic source_running;
  logic [7:0] src_hfn;
  logic [11:0] src_bfn;
  logic [13:0] src_cycle;

  // clocks: lane 4.069 ns, core 0.8888 ns, ring 10 ns
  always begin
    #2.0345ns;
    line_clock = ~line_clock;
    if (lane_clock_on || clk_lane)
      clk_lane = ~clk_lane;
  end

  // The source stops with clk_lane, unless a run lets the line go on as it does behind a recovered clock that
  // stops. The words sent meanwhile are then lost.
  assign source_clock = line_runs_on ? line_clock : clk_lane;

  always #0.4444ns clk_core = ~clk_core;

  always #5ns clk_ring = ~clk_ring;

  fhc_cpri_source u_source (
    .clk         (source_clock),
    .start       (source_start),
    .lane        (3'(LANE_ID)),
    .start_hfn   (source_hfn),
    .start_bfn   (source_bfn),
    .start_cycle (source_cycle_start),
    .bit_offset  (source_offset),
    .layer1      (layer1),
    .violations  (violations),
    .drop_comma  (drop_comma),
    .rx_data     (rx_data),
    .running     (source_running),
    .hfn         (src_hfn),
    .bfn         (src_bfn),
    .cycle       (src_cycle)
  );

  // 8b/10b code-group swaps: a D.x.7 control byte of free value is sent with the other x.7 code of the same
  // ones count (primary for alternate or the reverse), an invalid code group that leaves the running disparity as
  // it was, so each swap is exactly one violation
  logic [39:0] line_data = '0;
  logic [39:0] swap_previous = '0;
  bit swap_on = 1'b0;
  int unsigned swaps = 0;
  int unsigned swap_kinds [4][3];

  function automatic bit swap_value(input logic [7:0] value);
    int unsigned x;
    x = value[4:0];
    return value[7:5] == 3'd7 && (x == 11 || x == 13 || x == 14 || x == 17 || x == 18 || x == 20);
  endfunction

  always @(negedge source_clock) begin
    logic [39:0] flip;
    logic [79:0] both;
    logic [9:0] symbol;
    logic [3:0] fghj;
    int unsigned frame;
    int unsigned slot;
    int unsigned kind;
    #0.5ns;
    flip = '0;
    frame = u_source.position / 64;
    slot = u_source.position % 64;
    // control bytes of free value only: not the K28.5 word, nor a word with HFN, BFN or the layer-1 byte
    if (swap_on && source_running && slot < 4 && frame != 0 &&
        !(slot == 0 && (frame == 64 || frame == 128 || frame == 130 || frame == 192))) begin
      for (int b = 0; b < 4; b++) begin
        if (swap_value(8'(frame) ^ 8'((4 * slot + b) * 37))) begin
          symbol = u_source.previous[10*b +: 10];
          fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};
          case (fghj)
            4'b1110, 4'b0001: kind = 0;
            4'b0111: kind = 1;
            4'b1000: kind = 2;
            default: begin
              kind = 0;
              fail($sformatf("bench: control byte of frame %0d slot %0d symbol %0d is not x.7", frame, slot, b));
            end
          endcase
          flip[10*b + 6 +: 4] = symbol[9:6] ^ {symbol[6], symbol[7], symbol[8], symbol[9]};
          swap_kinds[b][kind]++;
          swaps++;
        end
      end
    end
    both = {flip, swap_previous};
    line_data = rx_data ^ both[79 - u_source.offset -: 40];
    swap_previous = flip;
  end

  fhc_lane dut (
    .clk_lane       (clk_lane),
    .rst_lane_n     (rst_lane_n),
    .rx_data        (line_data),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ent_valid      (ent_valid),
    .ent_ready      (ent_ready),
    .ent_axc        (ent_axc),
    .ent_pos        (ent_pos),
    .ent_data       (ent_data),
    .lane_pos       (lane_pos),
    .lane_hfn       (lane_hfn),
    .lane_bfn       (lane_bfn),
    .lane_up        (lane_up),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // verdict
  string test_name = "workload";
  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s at %0t", test_name, reason, $time);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    if (!finished)
      $display("%s", text);
  endfunction

  task automatic pass();
    if (!finished && !case_broken) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // frame arithmetic
  function automatic int unsigned hyperframe_number(input int unsigned bfn, input int unsigned hfn);
    return (bfn % BFN_COUNT) * HFN_COUNT + hfn;
  endfunction

  function automatic int unsigned wrap_difference(input int unsigned later, input int unsigned earlier,
                                                  input int unsigned modulus);
    return (later % modulus + modulus - earlier % modulus) % modulus;
  endfunction

  function automatic int unsigned source_hyperframe();
    return hyperframe_number(src_bfn, src_hfn);
  endfunction

  function automatic longint source_cycle_number();
    return longint'(source_hyperframe()) * HYPERFRAME_CYCLES + src_cycle;
  endfunction

  function automatic int unsigned source_frame();
    return source_hyperframe() * 256 + src_cycle / 64;
  endfunction

  // positions whose entries have fully arrived at the lane
  function automatic int unsigned source_completed_position();
    int unsigned frame;
    int unsigned word;
    frame = src_cycle / 64;
    word = src_cycle % 64;
    return source_hyperframe() * 512 + 2 * frame + ((word >= 61) ? 1 : 0);
  endfunction

  // reset edge counts
  int core_edges_in_lane_reset = 0;
  int core_edges_in_core_reset = 0;
  int core_edges_after_core_reset = 0;
  int ring_edges_in_ring_reset = 0;

  always @(posedge clk_core) begin
    core_edges_in_lane_reset <= rst_lane_n ? 0 : core_edges_in_lane_reset + 1;
    core_edges_in_core_reset <= rst_core_n ? 0 : core_edges_in_core_reset + 1;
    core_edges_after_core_reset <= rst_core_n ? core_edges_after_core_reset + 1 : 0;
  end

  always @(posedge clk_ring)
    ring_edges_in_ring_reset <= rst_ring_n ? 0 : ring_edges_in_ring_reset + 1;

  // core cycle count from the first edge after the core reset. ARRIVAL must be within one of it at the step into
  // HFN 0: "0 in the first cycle after the core reset" and "one cycle after the step" each leave one edge open,
  // while a core side that left reset before the first edge after it would read two or more above
  int unsigned core_time = 0;

  always @(posedge clk_core)
    core_time <= (core_edges_after_core_reset >= 2) ? core_time + 1 : 0;

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  logic [15:0] lfsr = 16'hace1;

  // entry checker state
  bit have_last [8];
  int unsigned last_index [8];
  bit gap_allowed [8];
  int first_rule [8];
  int unsigned first_expected [8];
  int unsigned frame_start_index = 0;
  bit frame_start_known = 1'b0;
  int unsigned entries_checked = 0;
  int unsigned skipped_entries = 0;
  int unsigned delivered_after_last [8];
  bit overflow_expected = 1'b0;
  bit gap_seen [8];
  int unsigned run_before_gap [8];

  // workload window of basic frames
  bit window_open = 1'b0;
  int unsigned window_first_frame = 0;
  int unsigned window_frames = 0;
  int unsigned window_entries = 0;

  // outputs are judged only after the resets have acted
  bit checks_on = 1'b0;

  // lane_up expectations
  bit lane_must_be_down = 1'b0;
  bit lane_must_stay_up = 1'b0;
  bit check_up_rise = 1'b0;
  int unsigned up_rise_hyperframe = 0;

  // the first entry of every AxC in a run is at the lane_pos seen when lane_up rose
  bit run_first_pending [8];
  int unsigned run_first_index = 0;

  function automatic void expect_first(input int rule, input int unsigned index);
    for (int k = 0; k < 8; k++) begin
      first_rule[k] = rule;
      first_expected[k] = index;
      gap_allowed[k] = 1'b1;
    end
    frame_start_known = 1'b0;
  endfunction

  function automatic void check_entry(input logic [2:0] axc, input logic [16:0] position, input logic [119:0] data);
    int unsigned k;
    int unsigned hfn;
    int unsigned pos;
    int unsigned distance;
    int unsigned bfn;
    int unsigned index;
    int unsigned step;
    longint age;
    logic [119:0] expected;

    k = axc;
    hfn = position[16:9];
    pos = position[8:0];
    if (hfn >= HFN_COUNT)
      fail($sformatf("entry AxC %0d with HFN %0d", k, hfn));
    distance = wrap_difference(src_hfn, hfn, HFN_COUNT);
    if (distance > 2)
      fail($sformatf("entry AxC %0d HFN %0d far from the stream's HFN %0d", k, hfn, src_hfn));
    bfn = src_bfn;
    if (hfn > src_hfn)
      bfn = (src_bfn + BFN_COUNT - 1) % BFN_COUNT;
    index = hyperframe_number(bfn, hfn) * 512 + pos;

    expected = entry_data(8 * LANE_ID + k, bfn, hfn, pos);
    if (data !== expected)
      fail($sformatf("entry AxC %0d HFN %0d pos %0d data %h expected %h", k, hfn, pos, data, expected));
    // lane cycle in which the entry's last bit was sent
    age = source_cycle_number() - (longint'(hyperframe_number(bfn, hfn)) * HYPERFRAME_CYCLES + 64 * (pos / 2) +
                                   (128 + 240 * k + 120 * (pos % 2) + 119) / 32);
    age = (age + CYCLE_WRAP) % CYCLE_WRAP;
    if (age == 0 || age > 64 * 40)
      fail($sformatf("entry AxC %0d HFN %0d pos %0d not yet sent or too old (%0d lane cycles)", k, hfn, pos, age));

    if (have_last[k]) begin
      step = wrap_difference(index, last_index[k], POSITION_WRAP);
      if (step == 0 || step > 4 * 512)
        fail($sformatf("entry AxC %0d HFN %0d pos %0d out of order after index %0d", k, hfn, pos, last_index[k]));
      if (step != 1 && !gap_allowed[k] && !overflow_expected)
        fail($sformatf("entry AxC %0d HFN %0d pos %0d skips %0d positions", k, hfn, pos, step - 1));
      if (step != 1 && overflow_expected) begin
        skipped_entries += step - 1;
        if (!gap_seen[k])
          run_before_gap[k] = delivered_after_last[k];
        gap_seen[k] = 1'b1;
      end
    end

    if (run_first_pending[k] && index != run_first_index)
      fail($sformatf("first entry AxC %0d of a run at HFN %0d pos %0d, lane_pos was %0d when lane_up rose", k, hfn,
                     pos, run_first_index % 512));
    run_first_pending[k] = 1'b0;
    if (first_rule[k] == FIRST_EXACT && index != first_expected[k])
      fail($sformatf("first entry AxC %0d at HFN %0d pos %0d, expected pos %0d of hyperframe %0d", k, hfn, pos,
                     first_expected[k] % 512, first_expected[k] / 512));
    if (first_rule[k] == FIRST_AT_193 && pos != 386)
      fail($sformatf("first entry AxC %0d after sync at pos %0d, expected 386", k, pos));
    if (first_rule[k] == FIRST_FRAME_START) begin
      if (pos % 2 != 0 || pos == 384)
        fail($sformatf("first entry AxC %0d after core reset at pos %0d", k, pos));
      if (!frame_start_known) begin
        frame_start_known = 1'b1;
        frame_start_index = index;
      end
      else if (index != frame_start_index) begin
        fail($sformatf("first entry AxC %0d after core reset at pos %0d, other AxC at %0d", k, pos,
                       frame_start_index % 512));
      end
    end
    first_rule[k] = FIRST_ANY;
    gap_allowed[k] = 1'b0;
    have_last[k] = 1'b1;
    last_index[k] = index;
    delivered_after_last[k]++;
    entries_checked++;
    if (window_open && wrap_difference(index / 2, window_first_frame, FRAME_WRAP) < window_frames)
      window_entries++;
  endfunction

  // port checks in the core domain: inputs are driven and outputs sampled at the falling edge, so each
  // check sees the values that the next rising edge takes
  logic previous_up = 1'b0;
  logic [8:0] previous_lane_pos;
  logic [7:0] previous_lane_hfn;
  logic [11:0] previous_lane_bfn;
  int unsigned cycles_since_step = 0;
  int unsigned up_fall_time = 0;
  int unsigned radio_frame_step_time = 0;
  bit radio_frame_step_seen = 1'b0;

  // ent_ready of this cycle and the two before it
  logic [2:0] grants = '0;

  // written position of the last cycles: an entry below lane_pos is in its FIFO, and one written WAIT_CYCLES
  // before a grant is taken to be at the FIFO's head, which allows for the read side's pointer crossing
  localparam int WAIT_CYCLES = 8;
  localparam int HISTORY = 16;
  int unsigned written_history [HISTORY];
  int unsigned history_slot = 0;
  int unsigned up_cycles = 0;

  // the oldest entry not yet delivered of AxC k was written WAIT_CYCLES before the grant of two cycles ago
  function automatic bit axc_waiting(input int k);
    int unsigned written;
    int unsigned next_index;
    if (overflow_expected || up_cycles < WAIT_CYCLES + 3)
      return 1'b0;
    written = written_history[(history_slot + HISTORY - 2 - WAIT_CYCLES) % HISTORY];
    if (run_first_pending[k])
      next_index = run_first_index;
    else if (have_last[k])
      next_index = (last_index[k] + 1) % POSITION_WRAP;
    else
      return 1'b0;
    return wrap_difference(written, next_index, POSITION_WRAP) - 1 < 64;
  endfunction

  function automatic bit entry_waiting();
    for (int k = 0; k < 8; k++)
      if (axc_waiting(k))
        return 1'b1;
    return 1'b0;
  endfunction

  // AxC of the last beat, for the round robin
  int last_beat_axc = -1;

  function automatic void check_core_side();
    if (ent_valid && !lane_up)
      fail("ent_valid high while lane_up is low");
    if (core_edges_in_lane_reset >= 3 && (lane_up || ent_valid))
      fail("lane_up or ent_valid high three core edges into a lane reset");
    if (core_edges_in_core_reset >= 3 && (lane_up || ent_valid))
      fail("lane_up or ent_valid high three core edges into a core reset");
    if (lane_must_be_down && lane_up)
      fail("lane_up high before fresh sync");
    if (lane_must_stay_up && !lane_up)
      fail("lane_up fell during steady traffic");

    // grants: a beat only two cycles after a grant, and one whenever an entry waited at that grant
    if (ent_valid && !grants[2])
      fail("ent_valid high without ent_ready two cycles earlier");
    if (!ent_valid && grants[2] && entry_waiting())
      fail($sformatf("grant two cycles earlier found an entry written %0d core cycles before it and sent nothing",
                     WAIT_CYCLES));

    // round robin: no AxC after the last beat's and before this one had an entry waiting
    if (ent_valid && last_beat_axc >= 0)
      for (int k = (last_beat_axc + 1) % 8; k != int'(ent_axc); k = (k + 1) % 8)
        if (axc_waiting(k))
          fail($sformatf("beat of AxC %0d after AxC %0d passes over AxC %0d with an entry waiting", ent_axc,
                         last_beat_axc, k));

    // every beat is one entry
    if (ent_valid) begin
      check_entry(ent_axc, ent_pos, ent_data);
      last_beat_axc = int'(ent_axc);
    end

    // lane position
    if (lane_up && !previous_up) begin
      cycles_since_step = 0;
      if (ent_valid)
        fail("ent_valid high as lane_up rose");
      run_first_index = hyperframe_number(lane_bfn, lane_hfn) * 512 + lane_pos;
      for (int k = 0; k < 8; k++)
        run_first_pending[k] = 1'b1;
      if (check_up_rise) begin
        check_up_rise = 1'b0;
        if (source_hyperframe() != up_rise_hyperframe || src_cycle < 64 * 193 || src_cycle > 64 * 194)
          fail($sformatf("lane_up rose at stream hyperframe %0d cycle %0d, expected in basic frame 193 of %0d",
                         source_hyperframe(), src_cycle, up_rise_hyperframe));
        if (lane_pos != 386)
          fail($sformatf("lane_pos %0d as lane_up rose after sync, expected 386", lane_pos));
      end
    end
    if (!lane_up && previous_up)
      up_fall_time = core_time;
    if (lane_up) begin
      if (lane_hfn >= HFN_COUNT)
        fail($sformatf("lane_hfn %0d", lane_hfn));
      if (wrap_difference(source_completed_position(), hyperframe_number(lane_bfn, lane_hfn) * 512 + lane_pos,
                          POSITION_WRAP) > 16)
        fail($sformatf("lane_pos %0d of HFN %0d BFN %0d is not behind the stream (HFN %0d cycle %0d)", lane_pos,
                       lane_hfn, lane_bfn, src_hfn, src_cycle));
    end
    if (lane_up && previous_up) begin
      if (lane_pos != previous_lane_pos) begin
        if (lane_pos != 9'(previous_lane_pos + 1))
          fail($sformatf("lane_pos stepped from %0d to %0d", previous_lane_pos, lane_pos));
        if (lane_pos == 0) begin
          if (hyperframe_number(lane_bfn, lane_hfn) !=
              (hyperframe_number(previous_lane_bfn, previous_lane_hfn) + 1) % HYPERFRAME_WRAP)
            fail("lane_hfn or lane_bfn did not advance with lane_pos");
          if (lane_hfn == 0) begin
            radio_frame_step_seen = 1'b1;
            radio_frame_step_time = core_time;
          end
        end
        else if (lane_hfn != previous_lane_hfn || lane_bfn != previous_lane_bfn) begin
          fail("lane_hfn or lane_bfn changed without a hyperframe step");
        end
        cycles_since_step = 0;
      end
      else begin
        if (lane_hfn != previous_lane_hfn || lane_bfn != previous_lane_bfn)
          fail("lane_hfn or lane_bfn changed without a hyperframe step");
        cycles_since_step++;
        if (lane_clock_on && cycles_since_step > 296)
          fail("lane_pos did not step for more than 293 core cycles");
        if (cycles_since_step > 520)
          fail("lane_up still high 512 core cycles after the last step");
      end
    end
  endfunction

  always @(negedge clk_core) begin
    // ent_ready for the next rising edge, low until the first edge after the core reset
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    if (!rst_core_n || core_edges_after_core_reset < 2)
      ent_ready = 1'b0;
    else if (ready_mode == READY_LOW)
      ent_ready = 1'b0;
    else if (ready_mode == READY_RANDOM)
      ent_ready = (int'(lfsr[6:0]) * 100 / 128) < ready_percent;
    else
      ent_ready = 1'b1;
    grants = {grants[1:0], ent_ready};

    if (checks_on)
      check_core_side();

    if (lane_up) begin
      up_cycles++;
      written_history[history_slot % HISTORY] = hyperframe_number(lane_bfn, lane_hfn) * 512 + lane_pos;
    end
    else begin
      up_cycles = 0;
    end
    history_slot++;
    previous_up = lane_up;
    previous_lane_pos = lane_pos;
    previous_lane_hfn = lane_hfn;
    previous_lane_bfn = lane_bfn;
  end

  // ring host: one process drives ring_in and samples ring_out at the falling edge
  logic [47:0] ring_frames [$];
  longint unsigned ring_frame_times [$];
  logic [17:0] ring_send_queue [$];
  logic [15:0] ring_flits [3];
  int ring_flit_count = 0;
  longint unsigned ring_cycle = 0;
  longint unsigned last_sent_cycle = 0;
  bit verbose = 1'b0;

  always @(negedge clk_ring) begin
    logic [17:0] flit;
    ring_cycle = ring_cycle + 1;
    if (verbose && (ring_in_valid || ring_out_valid))
      note($sformatf("ring %0d: in %b %h out %b %h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
                     ring_out_data));
    if (checks_on && ring_edges_in_ring_reset >= 2 && ring_out_valid)
      fail("ring_out_valid high during a ring reset");
    if (!rst_ring_n || !checks_on) begin
      ring_flit_count = 0;
    end
    else if (ring_out_valid) begin
      ring_flits[ring_flit_count] = ring_out_data;
      ring_flit_count++;
      if (ring_flit_count == 3) begin
        ring_frames.push_back({ring_flits[0], ring_flits[1], ring_flits[2]});
        ring_frame_times.push_back(ring_cycle);
        ring_flit_count = 0;
      end
    end
    else if (ring_flit_count != 0) begin
      fail("partial frame at ring_out");
    end

    // flit for the next rising edge: {last flit of a frame, valid, data}
    flit = '0;
    if (ring_send_queue.size() != 0)
      flit = ring_send_queue.pop_front();
    ring_in_valid = flit[16];
    ring_in_data = flit[15:0];
    if (flit[17])
      last_sent_cycle = ring_cycle;
  end

  task automatic ring_send(input logic [15:0] header, input logic [31:0] data);
    ring_send_queue.push_back({2'b01, header});
    ring_send_queue.push_back({2'b01, data[31:16]});
    ring_send_queue.push_back({2'b11, data[15:0]});
    ring_send_queue.push_back({2'b00, 16'h0000});
    while (ring_send_queue.size() != 0)
      @(posedge clk_ring);
  endtask

  task automatic ring_receive(output logic [47:0] frame, output int unsigned latency, input int timeout);
    for (int cycle = 0; cycle < timeout; cycle++) begin
      if (ring_frames.size() != 0) begin
        frame = ring_frames.pop_front();
        latency = int'(ring_frame_times.pop_front() - last_sent_cycle);
        return;
      end
      @(posedge clk_ring);
    end
    fail("no frame at ring_out");
  endtask

  task automatic ring_expect_nothing(input int cycles);
    repeat (cycles) @(posedge clk_ring);
    if (ring_frames.size() != 0)
      fail($sformatf("unexpected frame %h at ring_out", ring_frames[0]));
  endtask

  // ring cycles from the request's last flit to the response's last flit
  int unsigned last_latency = 0;
  int unsigned worst_lane_latency = 0;

  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic error);
    logic [47:0] frame;
    int unsigned latency;
    ring_frames.delete();
    ring_frame_times.delete();
    ring_send(ring_header(write ? RING_WRITE : RING_READ, 4'd0, address), data);
    ring_receive(frame, latency, 80);
    if (frame[47:46] != RING_RESPONSE || frame[45:42] != 4'd0 || frame[40] != 1'b0 || frame[39:32] != address)
      fail($sformatf("bad response header %h to address %h", frame[47:32], address));
    error = frame[41];
    read_data = frame[31:0];
    if (write && read_data != data)
      fail($sformatf("write response data %h, written %h", read_data, data));
    if (!write && error && read_data != 0)
      fail($sformatf("read with error returned %h", read_data));
    last_latency = latency;
    if (!error && address != IDENTITY && latency > worst_lane_latency)
      worst_lane_latency = latency;
    @(posedge clk_ring);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic error;
    ring_access(1'b0, address, '0, value, error);
    if (error)
      fail($sformatf("read of register %h answered with error", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] echo;
    logic error;
    ring_access(1'b1, address, value, echo, error);
    if (error)
      fail($sformatf("write of register %h answered with error", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] read_value;
    read_register(address, read_value);
    if (read_value !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, read_value, value));
  endtask

  task automatic expect_error(input logic write, input logic [7:0] address, input logic [31:0] data,
                              input string what);
    logic [31:0] read_value;
    logic error;
    ring_access(write, address, data, read_value, error);
    if (!error)
      fail($sformatf("%s: access to %h answered without error", what, address));
  endtask

  task automatic check_lane_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_register(LANE_STATUS, status);
    if ((status & mask) !== value)
      fail($sformatf("%s: LANE_STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  task automatic check_core_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    read_register(CORE_STATUS, status);
    if ((status & mask) !== value)
      fail($sformatf("%s: CORE_STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  function automatic logic [31:0] status_bit(input int bit_number);
    return 32'(1) << bit_number;
  endfunction

  function automatic logic [31:0] control_value(input int unsigned limit, input bit enable);
    return {23'd0, enable, 8'(limit)};
  endfunction

  // RAI, SDI, LOS and LOF of the layer-1 byte, as the far-end bits 4 to 7 of LANE_STATUS
  function automatic logic [31:0] far_bits(input logic [7:0] layer1_byte);
    return 32'(layer1_byte[4:1]) << RAI_BIT;
  endfunction

  // case figures of the run, one file per test
  case_file cases;

  // the stream's start, bit offset and layer-1 byte, and whether the link runs
  function automatic void read_link(output int unsigned hfn, output int unsigned bfn, output int unsigned offset,
                                    output logic [7:0] layer1_byte, output bit link);
    hfn = cases.value("start_hfn");
    bfn = cases.value("start_bfn");
    offset = cases.value("bit_offset");
    layer1_byte = 8'(cases.value("layer1"));
    link = cases.value("link") != 0;
  endfunction

  // ring-domain answers, and errors given at once
  localparam int IMMEDIATE_LATENCY = 4;

  task automatic expect_immediate(input string what);
    if (last_latency > IMMEDIATE_LATENCY)
      fail($sformatf("%s answered after %0d ring cycles", what, last_latency));
  endtask

  // errors after the 32-cycle timeout of a stopped clock, counted from the cycle after the request's third flit:
  // the response's header comes no earlier than the last of those cycles, its third flit two cycles later
  task automatic expect_timeout(input string what);
    if (last_latency < 34 || last_latency > 32 + IMMEDIATE_LATENCY + 2)
      fail($sformatf("%s: error after %0d ring cycles, expected 32", what, last_latency));
  endtask

  // steady RF_SYNC as LANE_STATUS shows it
  task automatic check_steady(input logic [31:0] far_bits, input string what);
    logic [31:0] status;
    read_register(LANE_STATUS, status);
    if ((status & (ALARM_MASK | status_bit(RUN_BIT) | status_bit(READY_BIT))) !==
        ({30'd0, RF_SYNC} | far_bits | status_bit(RUN_BIT) | status_bit(READY_BIT)))
      fail($sformatf("%s: LANE_STATUS %h, expected RF_SYNC, run, core ready and far-end bits %h", what, status,
                     far_bits));
    if (status[23:16] != src_hfn)
      fail($sformatf("%s: LANE_STATUS HFN %0d, stream HFN %0d", what, status[23:16], src_hfn));
    if (status[13:8] != source_offset)
      fail($sformatf("%s: LANE_STATUS offset %0d, stream offset %0d", what, status[13:8], source_offset));
    read_register(CORE_STATUS, status);
    if (status[CORE_READY_BIT:UP_BIT] != 3'b101)
      fail($sformatf("%s: CORE_STATUS %h, expected lane_up and core ready without stall", what, status));
    if (status[19:12] != lane_hfn || status[31:20] != lane_bfn)
      fail($sformatf("%s: CORE_STATUS %h, lane_hfn %0d lane_bfn %0d", what, status, lane_hfn, lane_bfn));
  endtask

  task automatic expect_count(input logic [7:0] address, input logic [31:0] earlier, input int unsigned delta,
                              input string what);
    logic [31:0] value;
    read_register(address, value);
    if (value - earlier != delta)
      fail($sformatf("%s: register %h rose by %0d, expected %0d", what, address, value - earlier, delta));
  endtask

  // waiting on the stream
  task automatic wait_frame(input int unsigned target);
    while (!(source_running && wrap_difference(source_frame(), target, FRAME_WRAP) < FRAME_WRAP / 2))
      @(posedge source_clock);
  endtask

  task automatic wait_lane_up(input int unsigned limit_us);
    for (int cycle = 0; cycle < limit_us * 1125; cycle++) begin
      if (lane_up)
        return;
      @(negedge clk_core);
    end
    fail($sformatf("lane_up not high within %0d us", limit_us));
  endtask

  task automatic wait_lane_down(input int unsigned limit_core_cycles);
    for (int cycle = 0; cycle < limit_core_cycles; cycle++) begin
      if (!lane_up)
        return;
      @(negedge clk_core);
    end
    fail($sformatf("lane_up still high after %0d core cycles", limit_core_cycles));
  endtask

  task automatic wait_all_first_entries();
    for (int cycle = 0; cycle < 4000; cycle++) begin
      bit pending;
      pending = 1'b0;
      for (int k = 0; k < 8; k++)
        if (first_rule[k] != FIRST_ANY)
          pending = 1'b1;
      if (!pending)
        return;
      @(posedge clk_core);
    end
    fail("not every AxC delivered its first entry within 4000 core cycles of lane_up");
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // rx_data at the rising edge after the reset's two release edges is word 0 of a hyperframe
  task automatic release_lane_reset();
    @(posedge clk_lane);
    while (!(source_running && src_cycle == 14'(HYPERFRAME_CYCLES - 3)))
      @(posedge clk_lane);
    #1ns;
    rst_lane_n = 1'b1;
  endtask

  // bring-up: core and ring first, lane reset released so that the first hyperframe's K28.5 arrives at the first
  // edge after the reset; sync follows in the hyperframe after it
  int unsigned sync_hyperframe = 0;

  task automatic bring_up(input int unsigned hfn, input int unsigned bfn, input int unsigned offset,
                          input logic [7:0] layer1_byte, input bit link);
    rst_lane_n = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    layer1 = layer1_byte;
    source_hfn = 8'(hfn);
    source_bfn = 12'(bfn);
    source_offset = 6'(offset);
    source_cycle_start = 14'(HYPERFRAME_CYCLES - 8);
    #60ns;
    checks_on = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    if (!link) begin
      @(negedge clk_lane);
      rst_lane_n = 1'b1;
      repeat (4) @(posedge clk_ring);
      return;
    end
    @(posedge clk_lane);
    source_start = 1'b1;
    lane_must_be_down = 1'b1;
    release_lane_reset();
    sync_hyperframe = (hyperframe_number(bfn, hfn) + 2) % HYPERFRAME_WRAP;
    expect_first(FIRST_EXACT, sync_hyperframe * 512 + 386);
    up_rise_hyperframe = sync_hyperframe;
    check_up_rise = 1'b1;
  endtask

  // first sync and its first entries
  task automatic reach_sync();
    wait_frame(sync_hyperframe * 256 + 190);
    lane_must_be_down = 1'b0;
    wait_lane_up(20);
    wait_all_first_entries();
    lane_must_stay_up = 1'b1;
    note($sformatf("sync at hyperframe %0d (HFN %0d), lane_up at stream cycle %0d", sync_hyperframe, src_hfn,
                   src_cycle));
  endtask

  // runs

  task automatic arm_up_rise(input int unsigned hyperframe);
    up_rise_hyperframe = hyperframe % HYPERFRAME_WRAP;
    check_up_rise = 1'b1;
  endtask

  // lane_up and the first entries of a fresh sync in the given hyperframe
  task automatic rejoin(input int unsigned hyperframe);
    wait_frame((hyperframe % HYPERFRAME_WRAP) * 256 + 190);
    lane_must_be_down = 1'b0;
    wait_lane_up(20);
    wait_all_first_entries();
    lane_must_stay_up = 1'b1;
  endtask

  task automatic run_sync_alarms();
    logic [31:0] violations_before;
    logic [31:0] losses_before;
    logic [31:0] arrival;
    int unsigned lof_hyperframe;
    int unsigned los_hyperframe;
    int unsigned enable_hyperframe;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] first_layer1;
    bit link;
    case_values_t later_layer1;
    int at_limit;
    int over_limit;

    read_link(hfn, bfn, offset, first_layer1, link);
    later_layer1 = cases.values("later_layer1", 2);
    at_limit = cases.value("violations_at_limit");
    over_limit = cases.value("violations_over_limit");
    cases.check_all_read();

    // sync two hyperframes after the start, then the radio-frame and BFN wrap
    bring_up(hfn, bfn, offset, first_layer1, link);
    wait_frame(((sync_hyperframe + HYPERFRAME_WRAP - 1) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, ALIGNED}, "ALIGNED");
    wait_frame(sync_hyperframe * 256 + 100);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, HF_SYNC}, "HF_SYNC before #Z.130.0");
    reach_sync();
    if (lane_hfn != sync_hyperframe % HFN_COUNT || lane_bfn != sync_hyperframe / HFN_COUNT)
      fail($sformatf("lane_hfn %0d lane_bfn %0d after sync, expected %0d and %0d", lane_hfn, lane_bfn,
                     sync_hyperframe % HFN_COUNT, sync_hyperframe / HFN_COUNT));
    wait_frame(sync_hyperframe * 256 + 200);
    check_steady(far_bits(first_layer1), "far-end bits of the first layer-1 byte");

    // radio-frame boundary into HFN 0 of the next BFN
    wait_frame((sync_hyperframe + 1) * 256 + 20);
    if (lane_hfn != 0 || lane_bfn != (sync_hyperframe / HFN_COUNT + 1) % BFN_COUNT)
      fail($sformatf("lane_hfn %0d lane_bfn %0d, expected 0 and %0d", lane_hfn, lane_bfn,
                     (sync_hyperframe / HFN_COUNT + 1) % BFN_COUNT));
    if (!radio_frame_step_seen)
      fail("no radio-frame step of lane_pos seen");
    read_register(ARRIVAL, arrival);
    if (arrival + 1 < radio_frame_step_time || arrival > radio_frame_step_time + 1)
      fail($sformatf("ARRIVAL %0d, lane_pos stepped into HFN 0 at core cycle %0d", arrival, radio_frame_step_time));
    read_register(VIOLATIONS, violations_before);
    read_register(SYNC_LOSSES, losses_before);
    if (losses_before != 0)
      fail($sformatf("SYNC_LOSSES %0d after the first sync", losses_before));

    // violations at the limit in each of two hyperframes: no LOS
    violations = 8'(at_limit);
    wait_frame((sync_hyperframe + 1) * 256 + 210);
    check_steady(far_bits(first_layer1), "far-end bits after the radio-frame boundary");
    layer1 = 8'(later_layer1[0]);
    wait_frame((sync_hyperframe + 3) * 256 + 210);
    violations = 8'd0;
    check_steady(far_bits(layer1), "far-end bits of the second layer-1 byte, violations at the limit");
    expect_count(VIOLATIONS, violations_before, 2 * at_limit, "violations at the limit in each of two hyperframes");
    layer1 = 8'(later_layer1[1]);

    // LOF: K28.5 missing in three hyperframes; RAI is taken while the lane is still in RF_SYNC
    drop_comma = 1'b1;
    lof_hyperframe = (sync_hyperframe + 6) % HYPERFRAME_WRAP;
    wait_frame(((lof_hyperframe + HYPERFRAME_WRAP - 1) % HYPERFRAME_WRAP) * 256 + 250);
    if (!lane_up)
      fail("lane dropped after two missing K28.5");
    lane_must_stay_up = 1'b0;
    wait_frame(lof_hyperframe * 256 + 4);
    if (lane_up)
      fail("lane_up still high after three missing K28.5");
    drop_comma = 1'b0;
    lane_must_be_down = 1'b1;
    expect_first(FIRST_EXACT, ((lof_hyperframe + 2) % HYPERFRAME_WRAP) * 512 + 386);
    wait_frame(lof_hyperframe * 256 + 100);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, HUNT} | status_bit(LOF_BIT) | far_bits(layer1),
                      "LOF in HUNT, far-end bits held");
    expect_count(SYNC_LOSSES, losses_before, 1, "sync loss by LOF");
    wait_frame(((lof_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, ALIGNED} | status_bit(LOF_BIT) | far_bits(layer1), "LOF in ALIGNED");
    wait_frame(((lof_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, HF_SYNC} | status_bit(LOF_BIT) | far_bits(layer1), "LOF in HF_SYNC");
    arm_up_rise(lof_hyperframe + 2);
    rejoin(lof_hyperframe + 2);
    wait_frame(((lof_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 215);
    check_steady(far_bits(layer1), "LOF cleared at RF_SYNC");

    // LOS: violations above the limit in one hyperframe
    read_register(VIOLATIONS, violations_before);
    violations = 8'(over_limit);
    los_hyperframe = (lof_hyperframe + 3) % HYPERFRAME_WRAP;
    wait_frame(los_hyperframe * 256 + 17);
    lane_must_stay_up = 1'b0;
    wait_frame(los_hyperframe * 256 + 20);
    violations = 8'd0;
    if (lane_up)
      fail($sformatf("lane_up still high after %0d violations in a hyperframe", over_limit));
    lane_must_be_down = 1'b1;
    expect_first(FIRST_EXACT, ((los_hyperframe + 2) % HYPERFRAME_WRAP) * 512 + 386);
    check_lane_status(ALARM_MASK, {30'd0, HUNT} | status_bit(LOS_BIT) | far_bits(layer1), "LOS in HUNT");
    expect_count(VIOLATIONS, violations_before, over_limit, "violations above the limit");
    expect_count(SYNC_LOSSES, losses_before, 2, "sync loss by LOS");

    // the lane hunts with LOS set; LOS clears at RF_SYNC
    wait_frame(((los_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, ALIGNED} | status_bit(LOS_BIT) | far_bits(layer1), "LOS in ALIGNED");
    wait_frame(((los_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, HF_SYNC} | status_bit(LOS_BIT) | far_bits(layer1), "LOS in HF_SYNC");
    arm_up_rise(los_hyperframe + 2);
    rejoin(los_hyperframe + 2);
    wait_frame(((los_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 215);
    check_steady(far_bits(layer1), "LOS cleared at RF_SYNC");
    expect_count(VIOLATIONS, violations_before, over_limit, "no violations after LOS");

    // more losses, each counted once: lane disable in RF_SYNC, LOS in HF_SYNC, none for LOS in ALIGNED, lane
    // disable in HF_SYNC
    wait_frame(((los_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 230);
    lane_must_stay_up = 1'b0;
    write_register(CONTROL, control_value(at_limit, 1'b0));
    wait_lane_down(600);
    lane_must_be_down = 1'b1;
    check_lane_status(ALARM_MASK, {30'd0, HUNT} | far_bits(layer1), "lane disabled in RF_SYNC");
    expect_count(SYNC_LOSSES, losses_before, 3, "sync loss by lane disable in RF_SYNC");
    enable_hyperframe = (los_hyperframe + 3) % HYPERFRAME_WRAP;
    wait_frame(enable_hyperframe * 256 + 20);
    write_register(CONTROL, control_value(at_limit, 1'b1));
    wait_frame(((enable_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, ALIGNED} | far_bits(layer1), "enabled again");
    read_register(VIOLATIONS, violations_before);
    violations = 8'(over_limit);
    wait_frame(((enable_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 20);
    check_lane_status(ALARM_MASK, {30'd0, HUNT} | status_bit(LOS_BIT) | far_bits(layer1), "LOS in HF_SYNC");
    expect_count(SYNC_LOSSES, losses_before, 4, "sync loss by LOS in HF_SYNC");
    wait_frame(((enable_hyperframe + 3) % HYPERFRAME_WRAP) * 256 + 20);
    violations = 8'd0;
    check_lane_status(ALARM_MASK, {30'd0, HUNT} | status_bit(LOS_BIT) | far_bits(layer1), "LOS in ALIGNED");
    expect_count(SYNC_LOSSES, losses_before, 4, "LOS in ALIGNED not counted");
    expect_count(VIOLATIONS, violations_before, 2 * over_limit, "violations above the limit in HF_SYNC and in ALIGNED");
    wait_frame(((enable_hyperframe + 4) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, ALIGNED} | status_bit(LOS_BIT) | far_bits(layer1), "aligned after LOS");
    wait_frame(((enable_hyperframe + 5) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, HF_SYNC} | status_bit(LOS_BIT) | far_bits(layer1), "HF_SYNC again");
    write_register(CONTROL, control_value(at_limit, 1'b0));
    check_lane_status(ALARM_MASK, {30'd0, HUNT} | status_bit(LOS_BIT) | far_bits(layer1),
                      "lane disabled in HF_SYNC");
    expect_count(SYNC_LOSSES, losses_before, 5, "sync loss by lane disable in HF_SYNC");
  endtask

  task automatic run_lane_reset();
    int unsigned reset_hyperframe;
    logic [31:0] arrival;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    case_values_t limits;

    read_link(hfn, bfn, offset, layer1_byte, link);
    limits = cases.values("los_limits", 2);
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();
    write_register(CONTROL, control_value(limits[0], 1'b1));
    expect_register(CONTROL, control_value(limits[0], 1'b1), "CONTROL before lane reset");
    wait_frame((sync_hyperframe + 1) * 256 + 20);
    read_register(ARRIVAL, arrival);
    if (!radio_frame_step_seen || arrival + 1 < radio_frame_step_time || arrival > radio_frame_step_time + 1)
      fail($sformatf("ARRIVAL %0d, lane_pos stepped into HFN 0 at core cycle %0d", arrival, radio_frame_step_time));
    check_steady(far_bits(layer1_byte), "far-end bits before lane reset");

    // reset in mid-traffic, released so that K28.5 meets the first edge after it
    wait_frame((sync_hyperframe + 1) * 256 + 230);
    #1.3ns;
    lane_must_stay_up = 1'b0;
    rst_lane_n = 1'b0;
    reset_hyperframe = source_hyperframe();
    expect_error(1'b0, VIOLATIONS, '0, "lane-domain read during lane reset");
    expect_error(1'b1, CONTROL, control_value(limits[1], 1'b1), "lane-domain write during lane reset");
    expect_error(1'b0, LANE_STATUS, '0, "LANE_STATUS during lane reset");
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT), 32'd0, "CORE_STATUS during lane reset");
    expect_register(ARRIVAL, arrival, "ARRIVAL during lane reset");
    lane_must_be_down = 1'b1;
    release_lane_reset();
    repeat (8) @(posedge clk_ring);
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after lane reset");
    expect_register(VIOLATIONS, 32'd0, "VIOLATIONS after lane reset");
    expect_register(SYNC_LOSSES, 32'd0, "SYNC_LOSSES after lane reset");
    expect_register(OVERFLOWS, 32'd0, "OVERFLOWS after lane reset");
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, ALIGNED}, "far-end bits cleared by lane reset");

    // the second K28.5 missing: back to HUNT without LOF, sync from the next pair
    wait_frame(((reset_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 250);
    drop_comma = 1'b1;
    wait_frame(((reset_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 4);
    drop_comma = 1'b0;
    expect_first(FIRST_EXACT, ((reset_hyperframe + 4) % HYPERFRAME_WRAP) * 512 + 386);
    arm_up_rise(reset_hyperframe + 4);
    wait_frame(((reset_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, HUNT}, "second K28.5 missing");
    wait_frame(((reset_hyperframe + 3) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, ALIGNED}, "aligned again");
    rejoin(reset_hyperframe + 4);
    wait_frame(((reset_hyperframe + 4) % HYPERFRAME_WRAP) * 256 + 210);
    expect_register(SYNC_LOSSES, 32'd0, "SYNC_LOSSES after a miss in ALIGNED");
    check_steady(far_bits(layer1_byte), "far-end bits after resync");
    expect_register(ARRIVAL, arrival, "ARRIVAL kept through a lane reset");
  endtask

  task automatic run_core_reset();
    int unsigned release_frame;
    int unsigned enable_hyperframe;
    logic [31:0] violations_before;
    logic [31:0] arrival;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    int limit;
    int hunt_violations;

    read_link(hfn, bfn, offset, layer1_byte, link);
    limit = cases.value("los_limit");
    hunt_violations = cases.value("hunt_violations");
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();
    write_register(CONTROL, control_value(limit, 1'b1));
    wait_frame((sync_hyperframe + 1) * 256 + 20);
    read_register(ARRIVAL, arrival);
    if (arrival == 0)
      fail("ARRIVAL 0 after a radio-frame boundary");
    read_register(VIOLATIONS, violations_before);

    // reset in mid-traffic
    wait_frame((sync_hyperframe + 1) * 256 + 205);
    #17.2ns;
    lane_must_stay_up = 1'b0;
    rst_core_n = 1'b0;
    wait_core_cycles(30);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    release_frame = source_frame();
    expect_first(FIRST_FRAME_START, 0);
    wait_lane_up(3);
    wait_all_first_entries();
    lane_must_stay_up = 1'b1;
    if (wrap_difference(frame_start_index / 2, release_frame, FRAME_WRAP) > 3)
      fail($sformatf("entries restarted at frame %0d, core reset released in frame %0d", frame_start_index / 2,
                     release_frame));
    expect_register(CONTROL, control_value(limit, 1'b1), "lane configuration after core reset");
    expect_register(VIOLATIONS, violations_before, "lane counter after core reset");
    expect_register(ARRIVAL, 32'd0, "ARRIVAL after core reset");
    check_steady(far_bits(layer1_byte), "after core reset");
    expect_register(SYNC_LOSSES, 32'd0, "SYNC_LOSSES after core reset");
    wait_frame((sync_hyperframe + 1) * 256 + 220);

    // lane enable cleared: HUNT, no entries, lane_up low, nothing counted
    lane_must_stay_up = 1'b0;
    write_register(CONTROL, control_value(limit, 1'b0));
    wait_lane_down(600);
    lane_must_be_down = 1'b1;
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, HUNT}, "lane disabled");
    expect_register(SYNC_LOSSES, 32'd1, "SYNC_LOSSES after lane disable");
    read_register(VIOLATIONS, violations_before);
    violations = 8'(hunt_violations);
    wait_frame((sync_hyperframe + 2) * 256 + 50);
    violations = 8'd0;
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, HUNT}, "lane disabled over a K28.5 and violations");
    expect_register(VIOLATIONS, violations_before, "violations counted in HUNT");

    // lane enable set again: fresh sync from the next K28.5
    enable_hyperframe = source_hyperframe();
    write_register(CONTROL, control_value(limit, 1'b1));
    expect_first(FIRST_EXACT, ((enable_hyperframe + 2) % HYPERFRAME_WRAP) * 512 + 386);
    arm_up_rise(enable_hyperframe + 2);
    wait_frame(((enable_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 100);
    check_lane_status(ALARM_MASK, {30'd0, ALIGNED}, "lane enabled again");
    rejoin(enable_hyperframe + 2);
    wait_frame(((enable_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 210);
    check_steady(far_bits(layer1_byte), "after lane enable");
  endtask

  task automatic run_ring_reset();
    logic [31:0] count_before;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    case_values_t limits;
    int limit;

    read_link(hfn, bfn, offset, layer1_byte, link);
    limits = cases.values("los_limit_writes", 3);
    limit = limits[2];
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();

    // three writes, so the request toggle is left at one
    foreach (limits[i])
      write_register(CONTROL, control_value(limits[i], 1'b1));
    read_register(VIOLATIONS, count_before);

    // ring reset alone in mid-traffic, a read at the first edge after it
    wait_frame(sync_hyperframe * 256 + 215);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    expect_register(CONTROL, control_value(limit, 1'b1), "CONTROL read at the first edge after a ring reset");
    repeat (20) @(posedge clk_ring);
    expect_register(CONTROL, control_value(limit, 1'b1), "CONTROL after a ring reset");

    // violations in one hyperframe, exactly the written limit: no LOS
    violations = 8'(limit);
    wait_frame((sync_hyperframe + 1) * 256 + 105);
    violations = 8'd0;
    check_steady(far_bits(layer1_byte), "violations at the written limit");
    expect_count(VIOLATIONS, count_before, limit, "violations at the written limit");

    // x.7 code groups swapped on all four symbol lanes for one LOS window, at most 96, within the limit
    read_register(VIOLATIONS, count_before);
    wait_frame((sync_hyperframe + 2) * 256);
    swaps = 0;
    for (int b = 0; b < 4; b++)
      for (int kind = 0; kind < 3; kind++)
        swap_kinds[b][kind] = 0;
    swap_on = 1'b1;
    wait_frame((sync_hyperframe + 3) * 256);
    swap_on = 1'b0;
    note($sformatf("code-group swaps: %0d", swaps));
    for (int b = 0; b < 4; b++) begin
      note($sformatf("  symbol %0d: primary %0d, alternate after negative %0d, after positive %0d", b,
                     swap_kinds[b][0], swap_kinds[b][1], swap_kinds[b][2]));
      for (int kind = 0; kind < 3; kind++)
        if (swap_kinds[b][kind] == 0)
          fail($sformatf("bench: no swap of kind %0d on symbol %0d", kind, b));
    end
    wait_frame((sync_hyperframe + 3) * 256 + 10);
    check_steady(far_bits(layer1_byte), "x.7 code groups swapped");
    expect_count(VIOLATIONS, count_before, swaps, "one violation per swapped code group");
  endtask

  task automatic run_ring();
    logic [47:0] frame;
    int unsigned latency;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;

    read_link(hfn, bfn, offset, layer1_byte, link);
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);

    expect_register(IDENTITY, LANE_IDENTITY, "IDENTITY");
    expect_immediate("IDENTITY");
    expect_register(CONTROL, CONTROL_RESET, "CONTROL reset value");
    write_register(CONTROL, 32'hfedc_b179);
    expect_register(CONTROL, 32'h0000_0179, "CONTROL with reserved bits");
    write_register(CONTROL, control_value(64, 1'b0));
    expect_register(CONTROL, control_value(64, 1'b0), "CONTROL written");
    expect_error(1'b1, IDENTITY, 32'h0000_0000, "write to IDENTITY");
    expect_immediate("write to IDENTITY");
    expect_register(IDENTITY, LANE_IDENTITY, "IDENTITY after a refused write");
    for (int address = 2; address < 8; address++) begin
      expect_error(1'b1, 8'(address), 32'hffff_ffff, "write to a read-only register");
      expect_immediate("write to a read-only register");
    end
    expect_error(1'b0, 8'h08, '0, "unmapped 0x08");
    expect_immediate("unmapped 0x08");
    expect_error(1'b0, 8'h80, '0, "unmapped 0x80");
    expect_error(1'b1, 8'hff, 32'h5a5a_a5a5, "unmapped 0xff");
    expect_immediate("unmapped 0xff");

    // an idle line: HUNT, nothing counted
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, HUNT}, "no link");
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT), 32'd0, "no link");
    expect_register(VIOLATIONS, 32'd0, "VIOLATIONS on an idle line");
    expect_register(SYNC_LOSSES, 32'd0, "SYNC_LOSSES");
    expect_register(OVERFLOWS, 32'd0, "OVERFLOWS");
    expect_register(ARRIVAL, 32'd0, "ARRIVAL before any boundary");

    // requests for later nodes pass with hop - 1, one cycle per flit, and do nothing here
    for (int hop = 1; hop < 16; hop += 7) begin
      ring_frames.delete();
      ring_frame_times.delete();
      ring_send(ring_header(RING_WRITE, 4'(hop), CONTROL), 32'h0000_0111);
      ring_receive(frame, latency, 20);
      if (frame !== {ring_header(RING_WRITE, 4'(hop - 1), CONTROL), 32'h0000_0111})
        fail($sformatf("write with hop %0d passed as %h", hop, frame));
      if (latency != 1)
        fail($sformatf("pass-through took %0d ring cycles", latency));
      @(posedge clk_ring);
    end
    ring_frames.delete();
    ring_frame_times.delete();
    ring_send(ring_header(RING_READ, 4'd3, LANE_STATUS), 32'hdead_beef);
    ring_receive(frame, latency, 20);
    if (frame !== {ring_header(RING_READ, 4'd2, LANE_STATUS), 32'hdead_beef})
      fail($sformatf("read with hop 3 passed as %h", frame));
    expect_register(CONTROL, control_value(64, 1'b0), "CONTROL after passing requests");

    // responses pass unchanged, type 00 is dropped
    ring_frames.delete();
    ring_frame_times.delete();
    ring_send({RING_RESPONSE, 4'd5, 1'b1, 1'b0, 8'h42}, 32'h0123_4567);
    ring_receive(frame, latency, 20);
    if (frame !== {RING_RESPONSE, 4'd5, 1'b1, 1'b0, 8'h42, 32'h0123_4567})
      fail($sformatf("response passed as %h", frame));
    @(posedge clk_ring);
    ring_send({2'b00, 4'd0, 1'b0, 1'b0, CONTROL}, 32'h0000_0000);
    ring_expect_nothing(20);
    expect_register(CONTROL, control_value(64, 1'b0), "CONTROL after a type-00 frame");

    // a frame cut by a gap in valid is not taken in part
    ring_send_queue.push_back({2'b01, ring_header(RING_WRITE, 4'd0, CONTROL)});
    ring_send_queue.push_back({2'b01, 16'h0077});
    ring_send_queue.push_back({2'b00, 16'h0000});
    ring_expect_nothing(20);
    expect_register(CONTROL, control_value(64, 1'b0), "CONTROL after a cut frame");

    // a frame arriving while the node holds a request is dropped whole
    ring_frames.delete();
    ring_frame_times.delete();
    ring_send(ring_header(RING_READ, 4'd0, VIOLATIONS), '0);
    ring_send(ring_header(RING_READ, 4'd4, CONTROL), 32'h0000_1111);
    ring_receive(frame, latency, 60);
    if (frame[47:46] != RING_RESPONSE || frame[39:32] != VIOLATIONS)
      fail($sformatf("expected the response to the held read, got %h", frame));
    ring_expect_nothing(30);

    // lane domain in reset: error, write not performed
    @(negedge clk_lane);
    rst_lane_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    expect_error(1'b1, CONTROL, control_value(80, 1'b1), "write during lane reset");
    expect_error(1'b0, CONTROL, '0, "read during lane reset");
    expect_register(IDENTITY, LANE_IDENTITY, "IDENTITY during lane reset");
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT), 32'd0, "CORE_STATUS during lane reset");
    @(negedge clk_lane);
    rst_lane_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    expect_register(CONTROL, CONTROL_RESET, "CONTROL after lane reset");

    // core domain in reset: core registers answer with error
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (2) @(posedge clk_ring);
    expect_error(1'b0, CORE_STATUS, '0, "CORE_STATUS during core reset");
    expect_error(1'b0, ARRIVAL, '0, "ARRIVAL during core reset");
    expect_register(CONTROL, CONTROL_RESET, "CONTROL during core reset");
    @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT), 32'd0, "after core reset");
    note($sformatf("ring latency: lane or core register at most %0d cycles", worst_lane_latency));
    if (worst_lane_latency > 32)
      fail("ring register latency");
  endtask

  task automatic run_lane_clock_stop();
    int unsigned stop_time;
    int unsigned restart_hyperframe;
    logic [31:0] status;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    case_values_t limits;

    read_link(hfn, bfn, offset, layer1_byte, link);
    limits = cases.values("los_limits", 3);
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();
    wait_frame(sync_hyperframe * 256 + 200);
    check_steady(far_bits(layer1_byte), "before the clock stops");

    // stop the lane clock, no reset
    wait_frame(sync_hyperframe * 256 + 207);
    #1.1ns;
    lane_must_stay_up = 1'b0;
    lane_clock_on = 1'b0;
    stop_time = core_time;
    wait_lane_down(560);
    up_fall_time = core_time;
    if (up_fall_time - stop_time < 200)
      fail($sformatf("lane_up fell %0d core cycles after the lane clock stopped", up_fall_time - stop_time));
    note($sformatf("lane_up fell %0d core cycles after the lane clock stopped", up_fall_time - stop_time));
    lane_must_be_down = 1'b1;
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT), status_bit(STALL_BIT), "stall");
    expect_register(ARRIVAL, 32'd0, "ARRIVAL with the lane clock stopped");
    expect_error(1'b0, VIOLATIONS, '0, "lane-domain read with the lane clock stopped");
    expect_timeout("lane-domain read with the lane clock stopped");
    expect_error(1'b1, CONTROL, control_value(limits[0], 1'b1), "lane-domain write with the lane clock stopped");
    expect_timeout("lane-domain write with the lane clock stopped");

    // a later write while the first is still open: it must never land
    expect_error(1'b1, CONTROL, control_value(limits[1], 1'b1),
                 "second lane-domain write with the lane clock stopped");
    expect_timeout("second lane-domain write with the lane clock stopped");
    expect_error(1'b0, LANE_STATUS, '0, "second lane-domain read with the lane clock stopped");
    expect_timeout("second lane-domain read with the lane clock stopped");
    read_register(CORE_STATUS, status);
    if (!status[STALL_BIT] || status[UP_BIT])
      fail($sformatf("CORE_STATUS %h with the lane clock stopped", status));
    repeat (30) @(posedge clk_ring);

    // clock back: the stall forces a fresh sync from the next K28.5
    lane_clock_on = 1'b1;
    restart_hyperframe = source_hyperframe();
    expect_first(FIRST_EXACT, ((restart_hyperframe + 2) % HYPERFRAME_WRAP) * 512 + 386);
    arm_up_rise(restart_hyperframe + 2);
    repeat (40) @(posedge clk_ring);
    expect_register(CONTROL, control_value(limits[0], 1'b1),
                    "first write that timed out takes effect when the clock returns, the second never");
    wait_frame(((restart_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 10);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, ALIGNED} | status_bit(LOS_BIT),
                      "lane side LOS after the stall");
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT), 32'd0, "stall cleared");
    expect_register(SYNC_LOSSES, 32'd1, "SYNC_LOSSES after the stall");
    rejoin(restart_hyperframe + 2);
    wait_frame(((restart_hyperframe + 2) % HYPERFRAME_WRAP) * 256 + 215);
    check_steady(far_bits(layer1_byte), "after fresh sync");

    // clock stopped again, then a ring reset alone: a write at the first edge after it still waits the full
    // 32 ring cycles for the stopped domain
    lane_must_stay_up = 1'b0;
    lane_clock_on = 1'b0;
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (5) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
    expect_error(1'b1, CONTROL, control_value(limits[2], 1'b1),
                 "lane-domain write after a ring reset, lane clock stopped");
    expect_timeout("lane-domain write after a ring reset, lane clock stopped");
  endtask

  // the lane clock comes back at a rising edge of the line clock, so the two stay in phase
  task automatic restart_lane_clock();
    @(negedge line_clock);
    lane_clock_on = 1'b1;
  endtask

  // the stall, as CORE_STATUS shows it, within a limit counted from the clock stop
  task automatic wait_stall(input int unsigned stop_time, input int unsigned limit_core_cycles);
    logic [31:0] status;
    do begin
      if (core_time - stop_time > limit_core_cycles)
        fail($sformatf("CORE_STATUS shows no stall %0d core cycles after the lane clock stopped", limit_core_cycles));
      read_register(CORE_STATUS, status);
    end while (!(status[STALL_BIT] && !status[UP_BIT]) && !finished);
    note($sformatf("CORE_STATUS %h, %0d core cycles after the lane clock stopped", status, core_time - stop_time));
  endtask

  // A core reset while the stall is set, with the clock back after the release or still inside the reset. The line
  // goes on meanwhile, so the lane's frame count is stale when its clock returns.
  task automatic run_stall_core_reset();
    int unsigned stop_time;
    int unsigned restart_hyperframe;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    int reset_cycles;
    bit restart_in_reset;
    int restart_cycles;

    read_link(hfn, bfn, offset, layer1_byte, link);
    reset_cycles = cases.value("reset_cycles");
    restart_in_reset = cases.lines("restart_lane_cycles_before_release", 1) != 0;
    if (restart_in_reset)
      restart_cycles = cases.value("restart_lane_cycles_before_release");
    else
      restart_cycles = cases.value("restart_core_cycles_after_release");
    cases.check_all_read();

    line_runs_on = 1'b1;
    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();

    // clock stopped in steady traffic until the stall shows
    wait_frame(sync_hyperframe * 256 + 207);
    #1.1ns;
    lane_must_stay_up = 1'b0;
    lane_clock_on = 1'b0;
    stop_time = core_time;
    wait_stall(stop_time, 1700);
    lane_must_be_down = 1'b1;

    // core reset during the stall
    @(negedge clk_core);
    rst_core_n = 1'b0;
    wait_core_cycles(reset_cycles);
    if (restart_in_reset) begin
      restart_lane_clock();
      repeat (restart_cycles) @(posedge clk_lane);
      @(negedge clk_core);
      rst_core_n = 1'b1;
    end
    else begin
      @(negedge clk_core);
      rst_core_n = 1'b1;
      wait_core_cycles(restart_cycles);
      restart_lane_clock();
    end

    // the lane sets LOS and hunts again from the next K28.5 of the line
    restart_hyperframe = source_hyperframe();
    expect_first(FIRST_EXACT, ((restart_hyperframe + 2) % HYPERFRAME_WRAP) * 512 + 386);
    arm_up_rise(restart_hyperframe + 2);
    wait_frame(((restart_hyperframe + 1) % HYPERFRAME_WRAP) * 256 + 10);
    check_lane_status(ALARM_MASK | status_bit(RUN_BIT), {30'd0, ALIGNED} | status_bit(LOS_BIT),
                      "LOS after a core reset during the stall");
    check_core_status(status_bit(UP_BIT) | status_bit(STALL_BIT) | status_bit(CORE_READY_BIT),
                      status_bit(CORE_READY_BIT), "stall cleared after the run ended");
    expect_register(SYNC_LOSSES, 32'd1, "SYNC_LOSSES after a core reset during the stall");
    rejoin(restart_hyperframe + 2);
  endtask

  // Ring resets while the lane clock is stopped, first after a lane reset that returned CONTROL to its reset value,
  // then after a write that timed out. In both the lane side's acknowledge toggle stands at one, and CONTROL must
  // keep its value when the clock comes back.
  task automatic run_ring_reset_clock_stop();
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    logic [31:0] written;
    logic [31:0] timed_out;
    logic [31:0] expected;
    int lane_reset_cycles;
    int ring_reset_cycles;
    int read_after;
    string what;

    read_link(hfn, bfn, offset, layer1_byte, link);
    written = cases.value("control_write");
    timed_out = cases.value("timed_out_write");
    lane_reset_cycles = cases.value("lane_reset_cycles");
    ring_reset_cycles = cases.value("ring_reset_cycles");
    read_after = cases.value("read_lane_cycles_after_restart");
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    write_register(CONTROL, written);

    // lane reset with the clock running
    @(negedge clk_lane);
    rst_lane_n = 1'b0;
    repeat (lane_reset_cycles) @(negedge clk_lane);
    rst_lane_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    expected = CONTROL_RESET;

    for (int round = 0; round < 2; round++) begin
      what = (round == 0) ? "after a lane reset" : "with a timed-out write";
      expect_register(CONTROL, expected, {"CONTROL before the clock stops for a ring reset ", what});
      lane_clock_on = 1'b0;
      repeat (2) @(posedge clk_ring);
      if (round == 1) begin
        expect_error(1'b1, CONTROL, timed_out, "CONTROL write with the lane clock stopped");
        expect_timeout("CONTROL write with the lane clock stopped");
      end

      // ring reset, then the clock back
      @(negedge clk_ring);
      rst_ring_n = 1'b0;
      repeat (ring_reset_cycles) @(negedge clk_ring);
      rst_ring_n = 1'b1;
      repeat (4) @(posedge clk_ring);
      restart_lane_clock();
      repeat (read_after) @(posedge clk_lane);
      expect_register(CONTROL, expected, {"CONTROL with the clock back, ring reset ", what});
      repeat (40) @(posedge clk_ring);
      expect_register(CONTROL, expected, {"CONTROL 40 ring cycles later, ring reset ", what});

      // the handshake still serves a write
      write_register(CONTROL, written);
      expected = written;
    end
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2) @(posedge clk_ring);
  endtask

  // A ring reset while the lane clock is stopped, then a CONTROL write that times out: the write must land once the
  // clock is back. Then the other order, a timed-out write and a ring reset after it, which must void the write.
  // Each round begins with one or two writes through the CONTROL handshake since the last reset.
  task automatic run_ring_reset_then_write();
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    case_values_t earlier;
    logic [31:0] after_reset;
    logic [31:0] before_reset;
    int rounds;
    int ring_reset_cycles;
    int read_after;
    string what;

    read_link(hfn, bfn, offset, layer1_byte, link);
    rounds = cases.need("earlier_writes", -1);
    after_reset = cases.value("write_after_ring_reset");
    before_reset = cases.value("write_before_ring_reset");
    ring_reset_cycles = cases.value("ring_reset_cycles");
    read_after = cases.value("read_lane_cycles_after_restart");
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);

    for (int round = 0; round < rounds; round++) begin
      earlier = cases.line_values("earlier_writes", round, 1);
      what = (earlier.size() == 1) ? "after one earlier write" : $sformatf("after %0d earlier writes", earlier.size());
      foreach (earlier[i])
        write_register(CONTROL, earlier[i]);
      expect_register(CONTROL, earlier[earlier.size() - 1], {"CONTROL before the clock stops, ", what});

      // ring reset, then the write
      lane_clock_on = 1'b0;
      repeat (2) @(posedge clk_ring);
      pulse_ring_reset(ring_reset_cycles);
      expect_error(1'b1, CONTROL, after_reset, {"CONTROL write after a ring reset, lane clock stopped, ", what});
      expect_timeout({"CONTROL write after a ring reset, lane clock stopped, ", what});
      restart_lane_clock();
      repeat (read_after) @(posedge clk_lane);
      expect_register(CONTROL, after_reset, {"write after a ring reset lands when the clock returns, ", what});

      // the write, then a ring reset
      lane_clock_on = 1'b0;
      repeat (2) @(posedge clk_ring);
      expect_error(1'b1, CONTROL, before_reset, {"CONTROL write before a ring reset, lane clock stopped, ", what});
      expect_timeout({"CONTROL write before a ring reset, lane clock stopped, ", what});
      pulse_ring_reset(ring_reset_cycles);
      restart_lane_clock();
      repeat (read_after) @(posedge clk_lane);
      expect_register(CONTROL, after_reset, {"write before a ring reset never lands, ", what});
      repeat (40) @(posedge clk_ring);
      expect_register(CONTROL, after_reset, {"CONTROL 40 ring cycles later, ", what});
    end
  endtask

  // ent_ready low from a given basic frame and word: the grants already given still bring their beats in the two
  // cycles after, then each AxC collects EB_DEPTH entries in its FIFO and one in its head, and gives exactly those
  // in order once the grants return, before the first position dropped
  task automatic entry_stall(input int unsigned first_frame, input int unsigned first_word, input int unsigned frames);
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    int unsigned skipped_before;
    read_register(OVERFLOWS, overflow_before);
    wait_frame(first_frame);
    while (src_cycle % 64 != first_word)
      @(posedge clk_lane);
    overflow_expected = 1'b1;
    ready_mode = READY_LOW;
    repeat (3) @(posedge clk_core);
    for (int k = 0; k < 8; k++) begin
      gap_seen[k] = 1'b0;
      delivered_after_last[k] = 0;
    end
    skipped_before = skipped_entries;
    wait_frame(first_frame + frames);
    ready_mode = READY_HIGH;

    wait_frame(first_frame + frames + 3);
    overflow_expected = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (!gap_seen[k])
        fail($sformatf("AxC %0d shows no dropped entries after the stall at frame %0d", k, first_frame % 256));
      else if (run_before_gap[k] != EB_DEPTH + 1)
        fail($sformatf("AxC %0d gave %0d entries after the stall at frame %0d word %0d, EB_DEPTH is %0d", k,
                       run_before_gap[k], first_frame % 256, first_word, EB_DEPTH));
    end
    read_register(OVERFLOWS, overflow_after);
    note($sformatf("stall at frame %0d word %0d: %0d skipped, OVERFLOWS +%0d", first_frame % 256, first_word,
                   skipped_entries - skipped_before, overflow_after - overflow_before));
    if (overflow_after - overflow_before != skipped_entries - skipped_before)
      fail($sformatf("OVERFLOWS rose by %0d, %0d positions were skipped", overflow_after - overflow_before,
                     skipped_entries - skipped_before));
  endtask

  // ent_ready low for fewer cycles than the FIFOs fill in: nothing dropped, and the backlog leaves at one entry
  // per grant
  task automatic short_stall(input int unsigned first_frame, input int cycles);
    logic [31:0] overflow_before;
    read_register(OVERFLOWS, overflow_before);
    wait_frame(first_frame);
    ready_mode = READY_LOW;
    wait_core_cycles(cycles);
    ready_mode = READY_HIGH;
    wait_core_cycles(200);
    expect_register(OVERFLOWS, overflow_before, "OVERFLOWS after a short stall");
  endtask

  // grants at random below the entry rate: every position skipped is counted in OVERFLOWS
  task automatic random_overflow(input int unsigned first_frame, input int unsigned frames, input int percent);
    logic [31:0] overflow_before;
    logic [31:0] overflow_after;
    int unsigned skipped_before;
    read_register(OVERFLOWS, overflow_before);
    wait_frame(first_frame);
    overflow_expected = 1'b1;
    skipped_before = skipped_entries;
    ready_mode = READY_RANDOM;
    ready_percent = percent;
    wait_frame(first_frame + frames);
    ready_mode = READY_HIGH;
    wait_frame(first_frame + frames + 3);
    overflow_expected = 1'b0;
    read_register(OVERFLOWS, overflow_after);
    note($sformatf("grants at %0d%% for %0d frames: %0d skipped, OVERFLOWS +%0d", percent, frames,
                   skipped_entries - skipped_before, overflow_after - overflow_before));
    if (skipped_entries == skipped_before)
      fail($sformatf("grants at %0d%% dropped no entry", percent));
    if (overflow_after - overflow_before != skipped_entries - skipped_before)
      fail($sformatf("OVERFLOWS rose by %0d, %0d positions were skipped", overflow_after - overflow_before,
                     skipped_entries - skipped_before));
  endtask

  task automatic run_backpressure();
    logic [31:0] overflow_before;
    int unsigned first_skipped;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    case_values_t short_figures;
    case_values_t stall;
    case_values_t random_figures;
    case_values_t slow_figures;

    read_link(hfn, bfn, offset, layer1_byte, link);
    short_figures = cases.values("short_stall", 2);
    void'(cases.need("entry_stall", 3));
    random_figures = cases.values("random_grants", 3);
    slow_figures = cases.values("slow_reader", 2);
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();
    read_register(OVERFLOWS, overflow_before);
    if (overflow_before != 0)
      fail("OVERFLOWS not 0 after sync");

    short_stall(sync_hyperframe * 256 + short_figures[0], short_figures[1]);

    // a long stall, then short ones at other words, so the read pointers stand at other values when full
    for (int i = 0; i < cases.lines("entry_stall", 3); i++) begin
      stall = cases.line_values("entry_stall", i, 3);
      first_skipped = skipped_entries;
      entry_stall(sync_hyperframe * 256 + stall[0], stall[1], stall[2]);
      if (i == 0 && skipped_entries - first_skipped < 8 * 20)
        fail($sformatf("only %0d entries dropped in a %0d-frame stall", skipped_entries - first_skipped, stall[2]));
    end
    random_overflow(sync_hyperframe * 256 + random_figures[0], random_figures[1], random_figures[2]);
    read_register(OVERFLOWS, overflow_before);

    // slow reader above the entry rate: nothing lost
    ready_mode = READY_RANDOM;
    ready_percent = slow_figures[0];
    wait_frame(sync_hyperframe * 256 + slow_figures[1]);
    ready_mode = READY_HIGH;
    wait_core_cycles(200);
    expect_register(OVERFLOWS, overflow_before, "OVERFLOWS with a slow reader");
  endtask

  task automatic run_workload();
    real figure;
    int unsigned hfn;
    int unsigned bfn;
    int unsigned offset;
    logic [7:0] layer1_byte;
    bit link;
    case_values_t window;

    read_link(hfn, bfn, offset, layer1_byte, link);
    window = cases.values("window", 2);
    cases.check_all_read();

    bring_up(hfn, bfn, offset, layer1_byte, link);
    reach_sync();

    // a grant in every cycle over the window
    ready_mode = READY_HIGH;
    window_first_frame = (sync_hyperframe * 256 + window[0]) % FRAME_WRAP;
    window_frames = window[1];
    window_open = 1'b1;
    wait_frame(window_first_frame + window_frames + 4);
    wait_core_cycles(300);
    window_open = 1'b0;
    figure = real'(4 * window_entries) / real'(64 * window_frames);
    $display("FIGURE lane_samples_per_cycle %0.3f", figure);
    note($sformatf("workload: %0d entries in the window of %0d basic frames", window_entries, window_frames));
    if (figure < 1.0)
      fail("fewer than one intact sample per lane cycle");
  endtask

  // run selection and watchdog
  initial begin
    int unsigned limit_us;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    for (int k = 0; k < 8; k++) begin
      have_last[k] = 1'b0;
      gap_allowed[k] = 1'b1;
      first_rule[k] = FIRST_ANY;
      run_first_pending[k] = 1'b0;
      delivered_after_last[k] = 0;
    end
    cases = new({"tests/cases/lane/", test_name, ".txt"});
    case (test_name)
      "sync_alarms": limit_us = 1600;
      "lane_reset": limit_us = 500;
      "core_reset": limit_us = 500;
      "ring_reset": limit_us = 400;
      "ring": limit_us = 40;
      "lane_clock_stop": limit_us = 600;
      "stall_core_reset", "stall_core_reset_early": limit_us = 400;
      "ring_reset_clock_stop": limit_us = 40;
      "ring_reset_then_write": limit_us = 40;
      "backpressure": limit_us = 300;
      "workload": limit_us = 250;
      default: limit_us = 0;
    endcase
    if (limit_us == 0)
      fail("unknown test");
    fork
      begin
        #(realtime'(limit_us) * 1us);
        fail("watchdog");
      end
    join_none
    case (test_name)
      "sync_alarms": run_sync_alarms();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "lane_clock_stop": run_lane_clock_stop();
      "stall_core_reset", "stall_core_reset_early": run_stall_core_reset();
      "ring_reset_clock_stop": run_ring_reset_clock_stop();
      "ring_reset_then_write": run_ring_reset_then_write();
      "backpressure": run_backpressure();
      default: run_workload();
    endcase
    note($sformatf("%s: %0d entries checked", test_name, entries_checked));
    pass();
  end

endmodule

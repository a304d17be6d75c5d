module fhc_scheduler
  import fhc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // lanes
  input  logic [LANES-1:0]                    lane_up,
  input  logic [LANES-1:0][HFN_BITS-1:0]      lane_hfn,
  input  logic [LANES-1:0][BFN_BITS-1:0]      lane_bfn,
  input  logic [LANES-1:0]                    lane_enable,

  // written positions from the regroup writes
  input  logic [LANES-1:0]                    written_valid,
  input  logic [LANES-1:0][ENT_POS_BITS-1:0]  written_pos,
  input  logic [LANES-1:0][ENT_POS_BITS-1:0]  first_pos,
  input  logic [LANES-1:0][7:0]               written_since_first,

  // bank reads
  output logic [2*LANES-1:0]                  read_enable,
  output logic [7:0]                          read_address,

  // beats to the fft send pipeline
  output logic                                beat_valid,
  output logic                                beat_sop,
  output logic                                beat_eop,
  output logic                                beat_zero,
  output logic [5:0]                          beat_axc,
  output logic [7:0]                          beat_tag,
  output logic [7:0]                          burst_frame,
  output logic [3:0]                          burst_subframe,
  output logic [3:0]                          burst_symbol,
  output logic [4:0]                          burst_index,

  // scheduler time and status
  output logic                                time_known,
  output logic [7:0]                          time_frame,
  output logic [3:0]                          time_subframe,
  output logic [3:0]                          time_symbol,
  output logic [4:0]                          time_burst,
  output logic [LANES-1:0]                    sweep_lanes
);

  localparam int ENTRY_INDEX_BITS = 13;
  localparam int SETTLE_CYCLES = 8;
  localparam int SCAN_HOLD_CYCLES = 7;
  localparam int FRESH_POSITIONS = 32;
  localparam int SLOT_CYCLES = 1125000;
  localparam int DRAIN_CYCLES = 6;
  localparam int GATHER_CYCLES = 1024;

  typedef enum logic [2:0] {
    STATE_UNKNOWN,
    STATE_SETUP_SCAN,
    STATE_SETUP_LATCH,
    STATE_SETUP_DIVIDE,
    STATE_SETUP_SYMBOL,
    STATE_SETUP_APPLY,
    STATE_WAIT
  } state_t;

  // entry index of each symbol body within the slot
  function automatic logic [ENTRY_INDEX_BITS-1:0] body_entry(input logic [3:0] symbol);
    case (symbol)
      4'd0: body_entry = 13'd40;
      4'd1: body_entry = 13'd588;
      4'd2: body_entry = 13'd1136;
      4'd3: body_entry = 13'd1684;
      4'd4: body_entry = 13'd2232;
      4'd5: body_entry = 13'd2780;
      4'd6: body_entry = 13'd3328;
      4'd7: body_entry = 13'd3880;
      4'd8: body_entry = 13'd4428;
      4'd9: body_entry = 13'd4976;
      4'd10: body_entry = 13'd5524;
      4'd11: body_entry = 13'd6072;
      4'd12: body_entry = 13'd6620;
      default: body_entry = 13'd7168;
    endcase
  endfunction

  // position a not before b, with hfn modulo 150 and a.hfn - b.hfn given in 9 bits
  function automatic logic not_before(input logic [8:0] hfn_difference, input logic pos_not_below);
    logic signed [8:0] difference;
    difference = $signed(hfn_difference);
    not_before = (difference == 9'sd0 && pos_not_below)
              || (difference >= 9'sd1 && difference <= 9'sd74)
              || (difference <= -9'sd76);
  endfunction

  function automatic logic [2:0] lowest_lane(input logic [LANES-1:0] lanes);
    lowest_lane = 3'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        lowest_lane = 3'(lane);
      end
    end
  endfunction

  (* fsm_encoding = "none" *) state_t state;
  logic gather_done;
  logic setup_restart;

  // registered lane status
  logic [LANES-1:0] lane_up_q;
  logic [LANES-1:0] lane_enable_q;
  logic [LANES-1:0] tracked;
  logic [LANES-1:0] alive;
  logic [LANES-1:0] alive_previous;
  logic alive_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_up_q <= '0;
      lane_enable_q <= '0;
      alive_previous <= '0;
      alive_change <= 1'b0;
    end else begin
      lane_up_q <= lane_up;
      lane_enable_q <= lane_enable;
      alive_previous <= alive;
      alive_change <= (alive != alive_previous);
    end
  end

  assign tracked = lane_up_q & written_valid;
  assign alive = tracked & lane_enable_q;

  // candidate of each lane for the time base, held from the cycle it comes back until the gather has ended and
  // the scheduler waits, so that a body start the trailing lane writes past during the gather is still joined
  logic [LANES-1:0][ENT_POS_BITS-1:0] return_pos;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!alive[lane] || (state == STATE_WAIT && gather_done)) begin
        if (written_since_first[lane] < 8'(FRESH_POSITIONS)) begin
          return_pos[lane] <= first_pos[lane];
        end else begin
          return_pos[lane] <= written_pos[lane];
        end
      end
    end
  end

  // next burst to sweep
  logic [3:0] target_symbol;
  logic [4:0] target_burst;
  logic [ENTRY_INDEX_BITS-1:0] target_entry;
  logic [7:0] target_frame;
  logic [3:0] target_subframe;
  logic [7:0] target_hfn_base;
  logic target_change;

  // target advanced by one burst, one cycle behind the target
  logic [3:0] advance_symbol;
  logic [4:0] advance_burst;
  logic [ENTRY_INDEX_BITS-1:0] advance_entry;
  logic [7:0] advance_frame;
  logic [3:0] advance_subframe;
  logic [7:0] advance_hfn_base;

  logic [3:0] following_symbol;
  logic slot_wrap;
  logic [7:0] next_slot_frame;
  logic [3:0] next_slot_subframe;
  logic [7:0] next_slot_hfn_base;

  assign slot_wrap = (target_symbol == 4'd13);
  assign following_symbol = slot_wrap ? 4'd0 : target_symbol + 4'd1;
  assign next_slot_frame = (target_subframe == 4'd9) ? target_frame + 8'd1 : target_frame;
  assign next_slot_subframe = (target_subframe == 4'd9) ? 4'd0 : target_subframe + 4'd1;
  assign next_slot_hfn_base = (target_subframe == 4'd9) ? 8'd0 : target_hfn_base + 8'd15;

  always_ff @(posedge clk) begin
    if (target_burst != 5'd31) begin
      advance_symbol <= target_symbol;
      advance_burst <= target_burst + 5'd1;
      advance_entry <= target_entry + 13'd16;
      advance_frame <= target_frame;
      advance_subframe <= target_subframe;
      advance_hfn_base <= target_hfn_base;
    end else begin
      advance_symbol <= following_symbol;
      advance_burst <= 5'd0;
      advance_entry <= body_entry(following_symbol);
      advance_frame <= slot_wrap ? next_slot_frame : target_frame;
      advance_subframe <= slot_wrap ? next_slot_subframe : target_subframe;
      advance_hfn_base <= slot_wrap ? next_slot_hfn_base : target_hfn_base;
    end
  end

  // body of the next symbol to start, two cycles behind the target
  logic [ENTRY_INDEX_BITS-1:0] next_body_entry;
  logic [7:0] next_body_hfn_base;
  logic [HFN_BITS-1:0] next_body_hfn;
  logic [POS_BITS-1:0] next_body_pos;

  always_ff @(posedge clk) begin
    if (target_burst == 5'd0) begin
      next_body_entry <= target_entry;
      next_body_hfn_base <= target_hfn_base;
    end else begin
      next_body_entry <= body_entry(following_symbol);
      next_body_hfn_base <= slot_wrap ? next_slot_hfn_base : target_hfn_base;
    end
    next_body_hfn <= next_body_hfn_base + 8'(next_body_entry[12:9]);
    next_body_pos <= next_body_entry[8:0];
  end

  // end of the target burst within the hyperframe
  logic [POS_BITS-1:0] target_end;

  always_ff @(posedge clk) begin
    target_end <= target_entry[8:0] + 9'd16;
  end

  // join flags, scanned one lane per cycle against the next symbol body
  logic [LANES-1:0] covered;
  logic [LANES-1:0] reached;
  logic [LANES-1:0] scanned;
  logic [LANES-1:0] first_old;
  logic [LANES-1:0] covered_effective;
  logic [2:0] scan_hold;
  logic [2:0] scan_lane;
  logic [ENT_POS_BITS-1:0] scan_written;
  logic [ENT_POS_BITS-1:0] scan_first;
  logic [2:0] scan_sample_lane;
  logic scan_sample_valid;
  logic [8:0] reached_difference;
  logic reached_pos_not_below;
  logic [8:0] covered_difference;
  logic covered_pos_not_below;
  logic [2:0] scan_compare_lane;
  logic scan_compare_valid;
  logic scan_enable;

  assign scan_enable = (state == STATE_WAIT) && (scan_hold == 3'd0) && !target_change;

  // a lane first written long ago has written every recent symbol body
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_old[lane] = (written_since_first[lane] == 8'hff);
    end
  end

  assign covered_effective = covered | first_old;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_hold <= 3'(SCAN_HOLD_CYCLES);
      scan_lane <= 3'd0;
      scan_sample_valid <= 1'b0;
      scan_compare_valid <= 1'b0;
    end else begin
      if (target_change || state != STATE_WAIT) begin
        scan_hold <= 3'(SCAN_HOLD_CYCLES);
      end else if (scan_hold != 3'd0) begin
        scan_hold <= scan_hold - 3'd1;
      end
      scan_lane <= scan_lane + 3'd1;
      scan_sample_valid <= scan_enable && tracked[scan_lane];
      scan_compare_valid <= scan_enable && scan_sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    scan_written <= written_pos[scan_lane];
    scan_first <= first_pos[scan_lane];
    scan_sample_lane <= scan_lane;
    reached_difference <= {1'b0, scan_written[16:9]} - {1'b0, next_body_hfn};
    reached_pos_not_below <= (scan_written[8:0] >= next_body_pos);
    covered_difference <= {1'b0, next_body_hfn} - {1'b0, scan_first[16:9]};
    covered_pos_not_below <= (next_body_pos >= scan_first[8:0]);
    scan_compare_lane <= scan_sample_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      covered <= '0;
      reached <= '0;
      scanned <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (!tracked[lane] || setup_restart) begin
          covered[lane] <= 1'b0;
          reached[lane] <= 1'b0;
          scanned[lane] <= 1'b0;
        end else if (!scan_enable) begin
          reached[lane] <= 1'b0;
          scanned[lane] <= 1'b0;
        end else if (scan_compare_valid && scan_compare_lane == 3'(lane)) begin
          reached[lane] <= not_before(reached_difference, reached_pos_not_below);
          covered[lane] <= covered[lane] || not_before(covered_difference, covered_pos_not_below);
          scanned[lane] <= 1'b1;
        end
      end
    end
  end

  // lanes in the sweep of the current symbol, and lanes that may start the next
  logic [LANES-1:0] sweep_mask;
  logic [LANES-1:0] candidates;
  logic [LANES-1:0] candidates_next;
  logic candidates_change;
  logic [LANES-1:0] members;
  logic burst_first;

  // Lanes of the sweep that have left since its symbol began. A lane that leaves inside a symbol
  // keeps its place with zero bursts to the symbol's end, also when it is enabled or up again
  // before then; from the next symbol's first burst on it is a candidate like any lane.
  logic [LANES-1:0] departed;
  logic [LANES-1:0] staying;

  assign staying = sweep_mask & alive & ~departed;

  assign burst_first = (target_burst == 5'd0);
  assign members = burst_first ? candidates : staying;
  assign candidates_next = alive & (sweep_mask | covered_effective);

  // candidates_change is high in the first cycle of a new set, before the settle count has seen it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidates <= '0;
      candidates_change <= 1'b0;
    end else begin
      candidates <= candidates_next;
      candidates_change <= (candidates_next != candidates);
    end
  end

  // deskew minimum of the member leads over the burst end, modulo 512 entries
  // only its sign is used, and the minimum is negative when any lead is, so each stage keeps signs
  logic [LANES-1:0] members_q;
  logic [LANES-1:0] members_previous;
  logic [LANES-1:0][8:0] lead;
  logic [LANES-1:0] lead_sign;
  logic [LANES-1:0] lead_negative;
  logic [3:0] quarter_negative;
  logic [1:0] half_negative;
  logic written_past;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      members_q <= '0;
      members_previous <= '0;
    end else begin
      members_q <= members;
      members_previous <= members_q;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lead
    assign lead[lane] = 9'(written_pos[lane]) - target_end;
    assign lead_sign[lane] = lead[lane][8];
  end

  always_ff @(posedge clk) begin
    lead_negative <= members_q & lead_sign;
    for (int pair = 0; pair < 4; pair++) begin
      quarter_negative[pair] <= lead_negative[2*pair] || lead_negative[2*pair+1];
    end
    for (int pair = 0; pair < 2; pair++) begin
      half_negative[pair] <= quarter_negative[2*pair] || quarter_negative[2*pair+1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_past <= 1'b0;
    end else begin
      written_past <= !half_negative[0] && !half_negative[1];
    end
  end

  // settle after any change of target or members
  logic [3:0] settle_count;
  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 4'd0;
    end else if (target_change || members_q != members_previous || state != STATE_WAIT
                 || (burst_first && candidates_change)) begin
      settle_count <= 4'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = (settle_count == 4'(SETTLE_CYCLES));

  // sweep engine
  logic sweep_pending;
  logic sweep_running;
  logic [2:0] sweep_drain;
  logic [LANES-1:0] sweep_lanes_loaded;
  logic [LANES-1:0] sweep_zero;
  logic [ENTRY_INDEX_BITS-1:0] sweep_entry_start;
  logic [4:0] sweep_hfn_base;
  logic [2:0] sweep_lane;
  logic [2:0] sweep_axc;
  logic [3:0] sweep_beat;
  logic [ENTRY_INDEX_BITS-1:0] sweep_entry;
  logic [2:0] sweep_next_lane;
  logic sweep_has_next;
  logic engine_idle;

  assign engine_idle = !sweep_pending && !sweep_running && (sweep_drain == 3'd0);

  logic [LANES-1:0] sweep_lanes_above;

  assign sweep_lanes_above = sweep_lanes_loaded & (8'hfe << sweep_lane);

  always_ff @(posedge clk) begin
    sweep_next_lane <= lowest_lane(sweep_lanes_above);
    sweep_has_next <= (sweep_lanes_above != '0);
  end

  // decisions
  logic decide;
  logic start_first;
  logic start_later;
  logic start_burst;
  logic need_setup;
  logic lost_lanes;
  logic scanned_all;
  logic scanned_all_previous;
  logic scan_complete;
  logic reached_all;

  logic decide_first;
  logic decide_later;
  logic [LANES-1:0] decision_lanes;
  logic [LANES-1:0] decision_zero;

  assign scanned_all = &(scanned | ~alive);
  assign reached_all = &(reached | ~candidates);

  // the last scan result reaches the registered candidates one cycle after scanned_all
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanned_all_previous <= 1'b0;
    end else begin
      scanned_all_previous <= scanned_all;
    end
  end

  assign scan_complete = scanned_all && scanned_all_previous && !candidates_change;
  assign decide = (state == STATE_WAIT) && gather_done && settled && engine_idle && !target_change && !start_burst;
  assign decide_first = decide && burst_first && scan_complete && (candidates != '0) && reached_all && written_past;
  assign decide_later = decide && !burst_first && written_past;

  // the decision is registered and applied in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_first <= 1'b0;
      start_later <= 1'b0;
    end else begin
      start_first <= decide_first;
      start_later <= decide_later;
    end
  end

  always_ff @(posedge clk) begin
    decision_lanes <= decide_first ? candidates : sweep_mask;
    decision_zero <= decide_first ? '0 : (sweep_mask & ~staying);
  end

  assign start_burst = start_first || start_later;

  // lanes that left the sweep since its symbol's first burst began
  always_ff @(posedge clk) begin
    if (!rst_n || start_first) begin
      departed <= '0;
    end else begin
      departed <= departed | (sweep_mask & ~alive);
    end
  end

  assign need_setup = decide && burst_first && scan_complete && (candidates == '0) && (alive != '0);
  assign lost_lanes = (state == STATE_WAIT) && burst_first && (alive == '0) && engine_idle;

  // setup of the time base from the earliest lane
  logic [9:0] gather_count;
  logic [3:0] setup_index;
  logic setup_found;
  logic [2:0] setup_lane;
  logic [ENT_POS_BITS-1:0] setup_best;
  logic [ENT_POS_BITS-1:0] setup_candidate;
  logic setup_candidate_valid;
  logic [2:0] setup_candidate_lane;
  logic signed [9:0] setup_difference;
  logic [HFN_BITS-1:0] setup_lane_hfn;
  logic [7:0] setup_lane_bfn;
  logic [7:0] setup_remainder;
  logic [3:0] setup_quotient;
  logic [7:0] setup_frame;
  logic [3:0] setup_symbol;
  logic [ENTRY_INDEX_BITS-1:0] setup_entry;
  logic setup_next_slot;

  // body entry of setup_symbol, held in flops of its own so that synthesis does not move setup_symbol into
  // the table; bits 12 and 11 follow setup_symbol[3:2] and bits 1 and 0 are zero, so they are not stored
  localparam logic [ENTRY_INDEX_BITS-1:0] FIRST_BODY_ENTRY = body_entry(4'd0);

  logic [10:2] setup_body_middle;
  logic [ENTRY_INDEX_BITS-1:0] setup_body_entry;
  logic [ENTRY_INDEX_BITS-1:0] setup_following_entry;

  assign setup_body_entry = {setup_symbol[3:2], setup_body_middle, 2'b00};
  assign setup_following_entry = body_entry(setup_symbol + 4'd1);

  assign setup_difference = $signed(setup_candidate[9:0] - setup_best[9:0]);
  assign setup_entry = {setup_remainder[3:0], setup_best[8:0]};

  always_ff @(posedge clk) begin
    if (setup_lane_hfn == 8'd0 && setup_best[16:9] == 8'd149) begin
      setup_frame <= setup_lane_bfn - 8'd1;
    end else if (setup_lane_hfn == 8'd149 && setup_best[16:9] == 8'd0) begin
      setup_frame <= setup_lane_bfn + 8'd1;
    end else begin
      setup_frame <= setup_lane_bfn;
    end
  end

  // the setup runs during the gather and again whenever a lane comes or goes, so that its target is ready when
  // the decision is let through, 1,024 cycles after the first lane came back
  always_ff @(posedge clk) begin
    if (!rst_n || state == STATE_UNKNOWN) begin
      gather_count <= 10'd0;
      gather_done <= 1'b0;
    end else if (!gather_done) begin
      gather_count <= gather_count + 10'd1;
      gather_done <= (gather_count == 10'(GATHER_CYCLES - 2));
    end
  end

  assign setup_restart = (state != STATE_UNKNOWN) && !gather_done && alive_change;

  // candidates are valid only while the lanes are scanned
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_found <= 1'b0;
    end else if (state == STATE_UNKNOWN || need_setup || setup_restart) begin
      setup_found <= 1'b0;
    end else if (setup_candidate_valid) begin
      setup_found <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (setup_candidate_valid && (!setup_found || setup_difference < 10'sd0)) begin
      setup_best <= setup_candidate;
      setup_lane <= setup_candidate_lane;
    end
  end

  // state machine and target
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_UNKNOWN;
      target_symbol <= 4'd0;
      target_burst <= 5'd0;
      target_entry <= body_entry(4'd0);
      target_frame <= 8'd0;
      target_subframe <= 4'd0;
      target_hfn_base <= 8'd0;
      target_change <= 1'b0;
      sweep_mask <= '0;
      setup_index <= 4'd0;
      setup_candidate_valid <= 1'b0;
      setup_symbol <= 4'd0;
      setup_body_middle <= FIRST_BODY_ENTRY[10:2];
      setup_next_slot <= 1'b0;
    end else begin
      target_change <= 1'b0;
      case (state)
        // lanes restarting together after a core reset come up within the gather that the first one starts
        STATE_UNKNOWN: begin
          sweep_mask <= '0;
          if (alive != '0) begin
            state <= STATE_SETUP_SCAN;
            setup_index <= 4'd0;
          end
        end

        // one lane per cycle, compared one cycle later
        STATE_SETUP_SCAN: begin
          setup_index <= setup_index + 4'd1;
          setup_candidate_valid <= (setup_index < 4'd8) && alive[setup_index[2:0]];
          setup_candidate_lane <= setup_index[2:0];
          setup_candidate <= return_pos[setup_index[2:0]];
          if (setup_index == 4'd8) begin
            state <= STATE_SETUP_LATCH;
          end
        end

        STATE_SETUP_LATCH: begin
          if (!setup_found) begin
            state <= STATE_UNKNOWN;
          end else begin
            state <= STATE_SETUP_DIVIDE;
          end
          setup_lane_hfn <= lane_hfn[setup_lane];
          setup_lane_bfn <= 8'(lane_bfn[setup_lane]);
          setup_remainder <= setup_best[16:9];
          setup_quotient <= 4'd0;
        end

        STATE_SETUP_DIVIDE: begin
          if (setup_remainder >= 8'd15) begin
            setup_remainder <= setup_remainder - 8'd15;
            setup_quotient <= setup_quotient + 4'd1;
          end else begin
            state <= STATE_SETUP_SYMBOL;
            setup_symbol <= 4'd0;
            setup_body_middle <= FIRST_BODY_ENTRY[10:2];
            setup_next_slot <= 1'b0;
          end
        end

        STATE_SETUP_SYMBOL: begin
          if (setup_body_entry >= setup_entry) begin
            state <= STATE_SETUP_APPLY;
          end else if (setup_symbol == 4'd13) begin
            state <= STATE_SETUP_APPLY;
            setup_symbol <= 4'd0;
            setup_body_middle <= FIRST_BODY_ENTRY[10:2];
            setup_next_slot <= 1'b1;
          end else begin
            setup_symbol <= setup_symbol + 4'd1;
            setup_body_middle <= setup_following_entry[10:2];
          end
        end

        STATE_SETUP_APPLY: begin
          state <= STATE_WAIT;
          target_change <= 1'b1;
          target_symbol <= setup_symbol;
          target_burst <= 5'd0;
          target_entry <= setup_body_entry;
          if (setup_next_slot && setup_quotient == 4'd9) begin
            target_frame <= setup_frame + 8'd1;
            target_subframe <= 4'd0;
            target_hfn_base <= 8'd0;
          end else if (setup_next_slot) begin
            target_frame <= setup_frame;
            target_subframe <= setup_quotient + 4'd1;
            target_hfn_base <= setup_best[16:9] - setup_remainder + 8'd15;
          end else begin
            target_frame <= setup_frame;
            target_subframe <= setup_quotient;
            target_hfn_base <= setup_best[16:9] - setup_remainder;
          end
        end

        STATE_WAIT: begin
          if (start_burst) begin
            target_change <= 1'b1;
            target_symbol <= advance_symbol;
            target_burst <= advance_burst;
            target_entry <= advance_entry;
            target_frame <= advance_frame;
            target_subframe <= advance_subframe;
            target_hfn_base <= advance_hfn_base;
            if (start_first) begin
              sweep_mask <= decision_lanes;
            end
          end else if (need_setup) begin
            state <= STATE_SETUP_SCAN;
            setup_index <= 4'd0;
            setup_candidate_valid <= 1'b0;
            sweep_mask <= '0;
          end else if (lost_lanes) begin
            state <= STATE_UNKNOWN;
            sweep_mask <= '0;
          end
        end

        default: begin
          state <= STATE_UNKNOWN;
        end
      endcase

      // a lane that comes or goes during the gather starts the setup again
      if (setup_restart) begin
        state <= STATE_SETUP_SCAN;
        setup_index <= 4'd0;
        setup_candidate_valid <= 1'b0;
      end
    end
  end

  // every lane of the mask in order, eight AxC each, sixteen beats each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_pending <= 1'b0;
      sweep_running <= 1'b0;
      sweep_drain <= 3'd0;
      sweep_lanes_loaded <= '0;
      sweep_zero <= '0;
      sweep_lane <= 3'd0;
      sweep_axc <= 3'd0;
      sweep_beat <= 4'd0;
    end else begin
      if (sweep_drain != 3'd0) begin
        sweep_drain <= sweep_drain - 3'd1;
      end
      if (start_burst) begin
        sweep_pending <= 1'b1;
        sweep_lanes_loaded <= decision_lanes;
        sweep_zero <= decision_zero;
      end else if (sweep_pending) begin
        sweep_pending <= 1'b0;
        sweep_running <= 1'b1;
        sweep_lane <= lowest_lane(sweep_lanes_loaded);
        sweep_axc <= 3'd0;
        sweep_beat <= 4'd0;
      end else if (sweep_running) begin
        sweep_beat <= sweep_beat + 4'd1;
        if (sweep_beat == 4'd15) begin
          sweep_axc <= sweep_axc + 3'd1;
          if (sweep_axc == 3'd7) begin
            if (sweep_has_next) begin
              sweep_lane <= sweep_next_lane;
            end else begin
              sweep_running <= 1'b0;
              sweep_drain <= 3'(DRAIN_CYCLES);
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_burst) begin
      sweep_entry_start <= target_entry;
      sweep_hfn_base <= target_hfn_base[4:0];
      burst_frame <= target_frame;
      burst_subframe <= target_subframe;
      burst_symbol <= target_symbol;
      burst_index <= target_burst;
    end
    if (sweep_pending || (sweep_running && sweep_beat == 4'd15)) begin
      sweep_entry <= sweep_entry_start;
    end else if (sweep_running) begin
      sweep_entry <= sweep_entry + 13'd1;
    end
  end

  // read issue and beat description
  logic [4:0] beat_hfn;

  assign beat_hfn = sweep_hfn_base + 5'(sweep_entry[12:9]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      beat_valid <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2 * LANES; bank++) begin
        read_enable[bank] <= sweep_running && !sweep_zero[sweep_lane] && (4'(bank) == {sweep_lane, sweep_axc[2]});
      end
      beat_valid <= sweep_running;
    end
  end

  // the address's axc bits are those of beat_axc
  logic [5:0] read_entry;

  assign read_address = {beat_axc[1:0], read_entry};

  always_ff @(posedge clk) begin
    read_entry <= sweep_entry[5:0];
    beat_sop <= (sweep_beat == 4'd0);
    beat_eop <= (sweep_beat == 4'd15);
    beat_zero <= sweep_zero[sweep_lane];
    beat_axc <= {sweep_lane, sweep_axc};
    beat_tag <= {beat_hfn, sweep_entry[8:6]};
  end

  // scheduler time follows the target while a lane is in the sweep, else steps a slot per millisecond
  logic [20:0] idle_cycles;
  logic joined;
  logic follow;

  // a join reaches sweep_lanes two edges late; the target is valid after one
  assign follow = joined || (sweep_lanes != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_lanes <= '0;
      joined <= 1'b0;
      time_known <= 1'b0;
      time_frame <= 8'd0;
      time_subframe <= 4'd0;
      time_symbol <= 4'd0;
      time_burst <= 5'd0;
      idle_cycles <= 21'd0;
    end else begin
      sweep_lanes <= staying;
      joined <= start_first;
      if (follow) begin
        time_known <= 1'b1;
        time_frame <= target_frame;
        time_subframe <= target_subframe;
        time_symbol <= target_symbol;
        time_burst <= target_burst;
        idle_cycles <= 21'd0;
      end else if (time_known) begin
        if (idle_cycles == 21'(SLOT_CYCLES - 1)) begin
          idle_cycles <= 21'd0;
          time_frame <= (time_subframe == 4'd9) ? time_frame + 8'd1 : time_frame;
          time_subframe <= (time_subframe == 4'd9) ? 4'd0 : time_subframe + 4'd1;
        end else begin
          idle_cycles <= idle_cycles + 21'd1;
        end
      end
    end
  end

  // known only together with the time of the next sweep
  always_ff @(posedge clk) begin
    time_known_with_target: assert (!(rst_n && time_known && !$past(time_known))
                                    || {time_frame, time_subframe, time_symbol, time_burst}
                                       == {target_frame, target_subframe, target_symbol, target_burst});
  end

endmodule

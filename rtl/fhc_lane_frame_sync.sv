module fhc_lane_frame_sync
  import fhc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // decoded word, control bytes are first in a word
  input  logic [7:0]           first_byte,
  input  logic                 first_control,
  input  logic [3:0]           code_violation,
  input  logic [3:0]           disparity_violation,

  // configuration and the core's stopped-clock alarm
  input  logic                 lane_enable,
  input  logic [7:0]           los_limit,
  input  logic                 remote_los,

  // position of the current word
  output logic [1:0]           state,
  output logic                 hunt,
  output logic                 rf_sync,
  output logic [7:0]           basic_frame,
  output logic [5:0]           word,
  output logic [HFN_BITS-1:0]  hfn,
  output logic [BFN_BITS-1:0]  bfn,
  output logic [HFN_BITS-1:0]  next_hfn,
  output logic [BFN_BITS-1:0]  next_bfn,

  // alarms and counters
  output logic                 los,
  output logic                 lof,
  output logic [3:0]           far_end,
  output logic [15:0]          violation_count,
  output logic [15:0]          sync_loss_count
);

  localparam logic [1:0] STATE_HUNT = 2'd0;
  localparam logic [1:0] STATE_ALIGNED = 2'd1;
  localparam logic [1:0] STATE_HF_SYNC = 2'd2;
  localparam logic [1:0] STATE_RF_SYNC = 2'd3;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam int LOF_MISSES = 3;

  logic [3:0]   violation;
  logic [2:0]   errors;
  logic [2:0]   lock_errors;
  logic [8:0]   window_count;
  logic [9:0]   window_next;
  logic         comma_lock;
  logic         comma;
  logic         boundary;
  logic         over_limit;
  logic [1:0]   misses;
  logic [7:0]   received_hfn;
  logic [7:0]   received_bfn_low;
  logic [1:0]   state_next;
  logic         force_hunt;

  assign violation = code_violation | disparity_violation;
  assign errors = 3'(violation[0]) + 3'(violation[1]) + 3'(violation[2]) + 3'(violation[3]);
  assign lock_errors = 3'(violation[1]) + 3'(violation[2]) + 3'(violation[3]);

  // the hunt takes the comma whatever the running disparity was before it
  assign comma_lock = first_control && first_byte == K28_5;
  assign comma = comma_lock && !violation[0];
  assign boundary = (basic_frame == 8'd0) && (word == 6'd0);
  assign force_hunt = !lane_enable || remote_los;

  // violations in the hyperframe seen from the lock
  assign window_next = boundary ? 10'(errors) : 10'(window_count) + 10'(errors);
  assign over_limit = window_next > 10'(los_limit);

  assign hunt = (state == STATE_HUNT);
  assign rf_sync = (state == STATE_RF_SYNC);

  // next hyperframe numbers
  always_comb begin
    next_hfn = hfn + 8'd1;
    next_bfn = bfn;
    if (hfn == 8'd149) begin
      next_hfn = 8'd0;
      next_bfn = bfn + 12'd1;
    end
  end

  // state
  always_comb begin
    state_next = state;
    if (state == STATE_HUNT) begin
      if (comma_lock && !force_hunt) begin
        state_next = STATE_ALIGNED;
      end
    end else if (over_limit || force_hunt) begin
      state_next = STATE_HUNT;
    end else if (boundary) begin
      if (state == STATE_ALIGNED) begin
        state_next = comma ? STATE_HF_SYNC : STATE_HUNT;
      end else if (!comma && misses == 2'(LOF_MISSES - 1)) begin
        state_next = STATE_HUNT;
      end
    end else if (state == STATE_HF_SYNC && word == 6'd0 && basic_frame == 8'd192) begin
      state_next = STATE_RF_SYNC;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_HUNT;
      basic_frame <= '0;
      word <= '0;
      window_count <= '0;
      misses <= '0;
      los <= 1'b0;
      lof <= 1'b0;
      violation_count <= '0;
      sync_loss_count <= '0;
    end else begin
      state <= state_next;
      {basic_frame, word} <= {basic_frame, word} + 14'd1;
      if (state == STATE_HUNT) begin
        misses <= '0;
        if (state_next == STATE_ALIGNED) begin
          {basic_frame, word} <= 14'd1;
          window_count <= 9'(lock_errors);
          violation_count <= violation_count + 16'(lock_errors);
        end
      end else begin
        violation_count <= violation_count + 16'(errors);
        window_count <= (window_next > 10'd511) ? 9'd511 : window_next[8:0];
        if (boundary) begin
          misses <= comma ? 2'd0 : misses + 2'd1;
        end
        if (over_limit || remote_los) begin
          los <= 1'b1;
        end else if (state_next == STATE_RF_SYNC && state == STATE_HF_SYNC) begin
          los <= 1'b0;
          lof <= 1'b0;
        end
        if (!over_limit && !force_hunt && boundary && state != STATE_ALIGNED && state_next == STATE_HUNT) begin
          lof <= 1'b1;
        end
        if (state != STATE_ALIGNED && state_next == STATE_HUNT) begin
          sync_loss_count <= sync_loss_count + 16'd1;
        end
      end
    end
  end

  // control words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hfn <= '0;
      bfn <= '0;
      received_hfn <= '0;
      received_bfn_low <= '0;
      far_end <= '0;
    end else if (word == 6'd0 && (state == STATE_HF_SYNC || state == STATE_RF_SYNC)) begin
      case (basic_frame)
        8'd0: begin
          if (state == STATE_RF_SYNC) begin
            hfn <= next_hfn;
            bfn <= next_bfn;
          end
        end
        8'd64: begin
          received_hfn <= first_byte;
        end
        8'd128: begin
          received_bfn_low <= first_byte;
        end
        8'd130: begin
          far_end <= first_byte[4:1];
        end
        8'd192: begin
          if (state == STATE_HF_SYNC) begin
            hfn <= received_hfn;
            bfn <= {first_byte[3:0], received_bfn_low};
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule

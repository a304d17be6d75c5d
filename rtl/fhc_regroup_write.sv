module fhc_regroup_write
  import fhc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // entry beats of one lane through its boundary registers, and the grants back
  input  logic                     lane_up,
  input  logic                     ent_valid,
  output logic                     ent_ready,
  input  logic [2:0]               ent_axc,
  input  logic [ENT_POS_BITS-1:0]  ent_pos,
  input  logic [ENTRY_BITS-1:0]    ent_data,

  // write into the lane's bank pair
  output logic                     write_valid,
  output logic                     write_upper,
  output logic [7:0]               write_address,
  output logic [127:0]             write_data,
  input  logic                     write_accept,

  // written position
  output logic                     written_valid,
  output logic [ENT_POS_BITS-1:0]  written_pos,
  output logic [ENT_POS_BITS-1:0]  first_pos,
  output logic [7:0]               written_since_first
);

  localparam int HFN_COUNT = 150;

  // entry stage, which writes the bank
  logic stage_valid;
  logic stage_next;
  logic [2:0] stage_axc;
  logic [ENT_POS_BITS-1:0] stage_pos;
  logic [ENTRY_BITS-1:0] stage_data;

  assign stage_next = (stage_valid && !write_accept) || ent_valid;

  always_ff @(posedge clk) begin
    if (ent_valid) begin
      stage_axc <= ent_axc;
      stage_pos <= ent_pos;
      stage_data <= ent_data;
    end
  end

  // A beat arrives four cycles after its grant leaves ent_ready, through the boundary flop, the
  // partition's grant and ent_valid flops and the boundary capture, and the stage is its only
  // place: a grant goes out only while the stage stays empty and no grant of the last four cycles
  // is still on its way, one entry in six cycles at most.
  logic [2:0] granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      ent_ready <= 1'b0;
      granted <= '0;
    end else begin
      stage_valid <= stage_next;
      ent_ready <= !stage_next && !ent_ready && granted == '0;
      granted <= {granted[1:0], ent_ready};
    end
  end

  // bank 2L + k[2], word {k[1:0], pos[5:0]}, tag {HFN[4:0], pos[8:6]}
  assign write_valid = stage_valid;
  assign write_upper = stage_axc[2];
  assign write_address = {stage_axc[1:0], stage_pos[5:0]};
  assign write_data = {stage_pos[13:9], stage_pos[8:6], stage_data};

  // written entries, one cycle after the bank write
  logic written_event;
  logic [2:0] event_axc;
  logic [ENT_POS_BITS-1:0] event_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_event <= 1'b0;
    end else begin
      written_event <= stage_valid && write_accept && lane_up;
    end
  end

  always_ff @(posedge clk) begin
    event_axc <= stage_axc;
    event_pos <= stage_pos;
  end

  // per AxC started flag and low bits of the next position
  logic [7:0] started;
  logic [7:0][5:0] next_low;
  logic tracking;
  logic signed [9:0] first_difference;

  assign first_difference = $signed(event_pos[9:0] - first_pos[9:0]);

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_up) begin
      started <= '0;
    end else if (written_event) begin
      started[event_axc] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (written_event) begin
      next_low[event_axc] <= event_pos[5:0] + 6'd1;
    end
  end

  // first position written by all eight AxC
  always_ff @(posedge clk) begin
    if (written_event && !started[event_axc]) begin
      if (started == '0 || first_difference > 10'sd0) begin
        first_pos <= event_pos;
      end
    end
  end

  // one AxC per cycle, the position steps once all eight have written it
  logic [2:0] scan_axc;
  logic [2:0] candidate_axc;
  logic [5:0] candidate;
  logic signed [5:0] candidate_lead;
  logic candidate_written;
  logic all_written;

  assign candidate_lead = $signed(candidate - written_pos[5:0]);
  assign candidate_written = (candidate_lead > 6'sd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_axc <= 3'd0;
    end else begin
      scan_axc <= scan_axc + 3'd1;
    end
    candidate <= next_low[scan_axc];
    candidate_axc <= scan_axc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !lane_up) begin
      tracking <= 1'b0;
      all_written <= 1'b0;
      written_since_first <= 8'd0;
    end else if (!tracking) begin
      all_written <= 1'b0;
      if (started == 8'hff) begin
        tracking <= 1'b1;
        written_pos <= first_pos;
        written_since_first <= 8'd0;
      end
    end else if (candidate_axc == 3'd0) begin
      all_written <= candidate_written;
    end else if (candidate_axc != 3'd7) begin
      all_written <= all_written && candidate_written;
    end else begin
      all_written <= 1'b0;
      if (all_written && candidate_written) begin
        if (written_pos[8:0] != 9'd511) begin
          written_pos[8:0] <= written_pos[8:0] + 9'd1;
        end else begin
          written_pos[8:0] <= 9'd0;
          written_pos[16:9] <= (written_pos[16:9] == 8'(HFN_COUNT - 1)) ? 8'd0 : written_pos[16:9] + 8'd1;
        end
        if (written_since_first != 8'hff) begin
          written_since_first <= written_since_first + 8'd1;
        end
      end
    end
  end

  assign written_valid = tracking;

endmodule

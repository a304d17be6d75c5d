module fhc_lane_position_crossing
  import fhc_pkg::*;
(
  // lane side
  input  logic                     clk_lane,
  input  logic                     rst_lane_n,
  input  logic                     rf_sync,
  input  logic                     core_ready,
  input  logic                     remote_los,
  input  logic [7:0]               basic_frame,
  input  logic [5:0]               word,
  input  logic [HFN_BITS-1:0]      hfn,
  input  logic [BFN_BITS-1:0]      bfn,
  input  logic [HFN_BITS-1:0]      next_hfn,
  input  logic [BFN_BITS-1:0]      next_bfn,
  input  logic                     entry_valid,
  input  logic [2:0]               entry_axc,
  input  logic [POS_BITS-1:0]      entry_pos,
  output logic                     running,

  // core side
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  output logic                     running_core,
  output logic                     numbers_valid,
  output logic [POS_BITS-1:0]      lane_pos,
  output logic [HFN_BITS-1:0]      lane_hfn,
  output logic [BFN_BITS-1:0]      lane_bfn,
  output logic                     moved,
  output logic                     wrapped
);

  localparam logic [POS_BITS-1:0] LAST_POS = '1;
  localparam logic [5:0] START_WORD = 6'd3;
  localparam logic [7:0] SYNC_FRAME = 8'd192;

  logic                 step;
  logic [POS_BITS-1:0]  step_pos;
  logic [POS_BITS-1:0]  count_gray;
  logic [HFN_BITS-1:0]  held_hfn;
  logic [BFN_BITS-1:0]  held_bfn;
  logic                 start;

  logic [POS_BITS-1:0]  count_sync;
  logic [POS_BITS-1:0]  count_binary;
  logic                 running_sync;

  // writing starts on a basic-frame boundary, after the previous frame's last count step
  assign start = rf_sync && core_ready && !remote_los && word == START_WORD && basic_frame != SYNC_FRAME;

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      running <= 1'b0;
    end else if (!rf_sync || !core_ready || remote_los) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  // the count passes a position one cycle after its last entry, of axc 7, was written
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      step <= 1'b0;
    end else begin
      step <= entry_valid && entry_axc == 3'd7;
    end
  end

  always_ff @(posedge clk_lane) begin
    step_pos <= entry_pos + POS_BITS'(1);
  end

  // launch register, drives the synchronizer only
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      count_gray <= '0;
    end else if (step) begin
      count_gray <= step_pos ^ (step_pos >> 1);
    end
  end

  // held numbers change one lane cycle before the count wraps, while the core ignores them at position 511
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      held_hfn <= '0;
      held_bfn <= '0;
    end else if (!running) begin
      held_hfn <= hfn;
      held_bfn <= bfn;
    end else if (entry_valid && entry_axc == 3'd7 && entry_pos == LAST_POS) begin
      held_hfn <= next_hfn;
      held_bfn <= next_bfn;
    end
  end

  // core side
  fhc_sync #(
    .WIDTH (POS_BITS)
  ) u_count_sync (
    .clk      (clk_core),
    .async_in (count_gray),
    .sync_out (count_sync)
  );

  fhc_sync u_running_sync (
    .clk      (clk_core),
    .async_in (running),
    .sync_out (running_sync)
  );

  always_comb begin
    count_binary[POS_BITS-1] = count_sync[POS_BITS-1];
    for (int bit_index = POS_BITS - 2; bit_index >= 0; bit_index--) begin
      count_binary[bit_index] = count_binary[bit_index+1] ^ count_sync[bit_index];
    end
  end

  assign running_core = running_sync;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_pos <= '0;
      moved <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      lane_pos <= count_binary;
      moved <= (count_binary != lane_pos);
      wrapped <= (count_binary == '0) && (lane_pos == LAST_POS);
    end
  end

  // held data qualified by the count
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      numbers_valid <= 1'b0;
      lane_hfn <= '0;
      lane_bfn <= '0;
    end else if (!running_sync) begin
      numbers_valid <= 1'b0;
    end else if (count_binary != LAST_POS) begin
      numbers_valid <= 1'b1;
      lane_hfn <= held_hfn;
      lane_bfn <= held_bfn;
    end
  end

endmodule

module fhc_lane_demapper
  import fhc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [31:0]              data,
  input  logic [7:0]               basic_frame,
  input  logic [5:0]               word,
  input  logic                     hfn_parity,
  output logic                     entry_valid,
  output logic [2:0]               entry_axc,
  output logic [POS_BITS-1:0]      entry_pos,
  output logic                     entry_parity,
  output logic [ENTRY_BITS-1:0]    entry_data
);

  logic [31:0]  previous [1:3];
  logic [15:0]  oldest;
  logic [143:0] window;
  logic         emit;
  logic [3:0]   index;
  logic [ENTRY_BITS-1:0] selected;

  // the last words, the newest at the top of the window
  always_ff @(posedge clk) begin
    previous[1] <= data;
    previous[2] <= previous[1];
    previous[3] <= previous[2];
    oldest <= previous[3][31:16];
  end

  assign window = {data, previous[1], previous[2], previous[3], oldest};

  // an entry is complete in the word that holds its last bit; words 4 to 63 carry 16 entries
  always_comb begin
    emit = 1'b1;
    index = 4'd0;
    case (word)
      6'd7:    index = 4'd0;
      6'd11:   index = 4'd1;
      6'd15:   index = 4'd2;
      6'd18:   index = 4'd3;
      6'd22:   index = 4'd4;
      6'd26:   index = 4'd5;
      6'd30:   index = 4'd6;
      6'd33:   index = 4'd7;
      6'd37:   index = 4'd8;
      6'd41:   index = 4'd9;
      6'd45:   index = 4'd10;
      6'd48:   index = 4'd11;
      6'd52:   index = 4'd12;
      6'd56:   index = 4'd13;
      6'd60:   index = 4'd14;
      6'd63:   index = 4'd15;
      default: emit = 1'b0;
    endcase
  end

  // entry start bit within the window, repeating every four entries (15 words)
  always_comb begin
    case (index[1:0])
      2'd0:    selected = window[16 +: ENTRY_BITS];
      2'd1:    selected = window[8 +: ENTRY_BITS];
      2'd2:    selected = window[0 +: ENTRY_BITS];
      default: selected = window[24 +: ENTRY_BITS];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    entry_axc <= index[3:1];
    entry_pos <= {basic_frame, index[0]};
    entry_parity <= hfn_parity;
    entry_data <= selected;
  end

endmodule

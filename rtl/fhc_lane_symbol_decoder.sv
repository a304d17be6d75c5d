module fhc_lane_symbol_decoder (
  input  logic [9:0]  symbol,
  input  logic        disparity_in,
  output logic [7:0]  data,
  output logic        control,
  output logic        code_violation,
  output logic        disparity_violation,
  output logic        disparity_out
);

  logic [5:0]  six;
  logic [3:0]  four;
  logic [4:0]  low;
  logic [2:0]  high;
  logic        six_valid;
  logic        comma_six;
  logic [2:0]  six_ones;
  logic [2:0]  four_ones;
  logic        allow_negative;
  logic        allow_positive;
  logic        middle_after_negative;
  logic        middle_after_positive;
  logic        alternate_negative;
  logic        alternate_positive;
  logic        four_valid_negative;
  logic        four_valid_positive;
  logic        valid_negative;
  logic        valid_positive;
  logic        middle;

  // line order as literals: abcdei and fghj, a leftmost
  assign six = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign four = {symbol[6], symbol[7], symbol[8], symbol[9]};

  assign six_ones = 3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3]) + 3'(symbol[4]) + 3'(symbol[5]);
  assign four_ones = 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]);

  // 5b/6b
  always_comb begin
    six_valid = 1'b1;
    low = 5'd0;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      6'b001111, 6'b110000: low = 5'd28;
      default:              six_valid = 1'b0;
    endcase
  end

  assign comma_six = (six == 6'b001111) || (six == 6'b110000);

  // running disparity that each 6b code may follow, and the disparity after it
  always_comb begin
    allow_negative = 1'b1;
    allow_positive = 1'b1;
    middle_after_negative = 1'b0;
    middle_after_positive = 1'b1;
    if (six_ones > 3'd3) begin
      allow_positive = 1'b0;
      middle_after_negative = 1'b1;
    end else if (six_ones < 3'd3) begin
      allow_negative = 1'b0;
      middle_after_positive = 1'b0;
    end else if (six == 6'b111000) begin
      allow_positive = 1'b0;
    end else if (six == 6'b000111) begin
      allow_negative = 1'b0;
    end
  end

  // x.7 takes the alternate code where the primary would run five equal bits
  assign alternate_negative = (low == 5'd17) || (low == 5'd18) || (low == 5'd20);
  assign alternate_positive = (low == 5'd11) || (low == 5'd13) || (low == 5'd14);

  // 3b/4b, valid codes after a negative or a positive middle disparity
  always_comb begin
    four_valid_negative = 1'b0;
    four_valid_positive = 1'b0;
    high = 3'd0;
    case (four)
      4'b1011: begin high = 3'd0; four_valid_negative = 1'b1; end
      4'b0100: begin high = 3'd0; four_valid_positive = 1'b1; end
      4'b1001: begin high = 3'd1; four_valid_negative = 1'b1; four_valid_positive = 1'b1; end
      4'b0101: begin high = 3'd2; four_valid_negative = 1'b1; four_valid_positive = 1'b1; end
      4'b1100: begin high = 3'd3; four_valid_negative = 1'b1; end
      4'b0011: begin high = 3'd3; four_valid_positive = 1'b1; end
      4'b1101: begin high = 3'd4; four_valid_negative = 1'b1; end
      4'b0010: begin high = 3'd4; four_valid_positive = 1'b1; end
      4'b1010: begin high = 3'd5; four_valid_negative = 1'b1; four_valid_positive = 1'b1; end
      4'b0110: begin high = 3'd6; four_valid_negative = 1'b1; four_valid_positive = 1'b1; end
      4'b1110: begin high = 3'd7; four_valid_negative = !alternate_negative; end
      4'b0001: begin high = 3'd7; four_valid_positive = !alternate_positive; end
      4'b0111: begin high = 3'd7; four_valid_negative = alternate_negative; end
      4'b1000: begin high = 3'd7; four_valid_positive = alternate_positive; end
      default: begin high = 3'd0; end
    endcase
    // k28.5 is the only control symbol
    if (comma_six) begin
      high = 3'd5;
      four_valid_negative = (four == 4'b0101);
      four_valid_positive = (four == 4'b1010);
    end
  end

  assign valid_negative = six_valid && allow_negative
                          && (middle_after_negative ? four_valid_positive : four_valid_negative);
  assign valid_positive = six_valid && allow_positive
                          && (middle_after_positive ? four_valid_positive : four_valid_negative);

  assign code_violation = !(valid_negative || valid_positive);
  assign disparity_violation = !code_violation && !(disparity_in ? valid_positive : valid_negative);

  assign data = {high, low};
  assign control = comma_six && !code_violation;

  // running disparity, also after a violation
  always_comb begin
    middle = disparity_in;
    if (six_ones > 3'd3) begin
      middle = 1'b1;
    end else if (six_ones < 3'd3) begin
      middle = 1'b0;
    end else if (six == 6'b000111) begin
      middle = 1'b1;
    end else if (six == 6'b111000) begin
      middle = 1'b0;
    end
    disparity_out = middle;
    if (four_ones > 3'd2) begin
      disparity_out = 1'b1;
    end else if (four_ones < 3'd2) begin
      disparity_out = 1'b0;
    end else if (four == 4'b0011) begin
      disparity_out = 1'b1;
    end else if (four == 4'b1100) begin
      disparity_out = 1'b0;
    end
  end

endmodule

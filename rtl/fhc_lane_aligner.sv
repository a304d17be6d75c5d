module fhc_lane_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  rx_data,
  input  logic         hunt,
  output logic [39:0]  aligned,
  output logic [5:0]   offset
);

  // k28.5, bit 0 = a
  localparam logic [9:0] COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0] COMMA_POSITIVE = 10'b1010000011;

  logic [39:0]  rx_current;
  logic [39:0]  rx_previous;
  logic [79:0]  stream;
  logic [39:0]  hit;
  logic [39:0]  hit_q;
  logic [78:0]  window;
  logic [5:0]   hit_offset;
  logic [6:0]   shift;

  // input and previous word, bit 0 first on the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_current <= '0;
      rx_previous <= '0;
    end else begin
      rx_current <= rx_data;
      rx_previous <= rx_current;
    end
  end

  assign stream = {rx_current, rx_previous};

  // comma search at every offset
  always_comb begin
    for (int position = 0; position < 40; position++) begin
      hit[position] = (stream[position +: 10] == COMMA_NEGATIVE) || (stream[position +: 10] == COMMA_POSITIVE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= hit;
    end
  end

  always_ff @(posedge clk) begin
    window <= stream[78:0];
  end

  // lowest offset wins
  always_comb begin
    hit_offset = '0;
    for (int position = 39; position >= 0; position--) begin
      if (hit_q[position]) begin
        hit_offset = 6'(position);
      end
    end
  end

  // the offset is locked outside the hunt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
    end else if (hunt && hit_q != '0) begin
      offset <= hit_offset;
    end
  end

  assign shift = {1'b0, (hunt && hit_q != '0) ? hit_offset : offset};

  // barrel shifter
  always_ff @(posedge clk) begin
    aligned <= window[shift +: 40];
  end

endmodule

package fhc_top_check_pkg;

  localparam int SLOT_SAMPLES = 30720;
  localparam int SYMBOLS = 14;
  localparam int BURSTS = 32;
  localparam int BURST_BEATS = 16;
  localparam int RETURN_BEATS = 300;
  localparam int PRBS = 100;
  localparam int HEADER_BYTES = 18;
  localparam int PRB_BYTES = 28;
  localparam int MAX_REPORTS = 20;

  // failure record, shared by every checker of the bench
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    if (errors == 0)
      first_error = message;
    if (errors < MAX_REPORTS)
      $display("ERROR %0t %s", $time, message);
    errors = errors + 1;
  endfunction

  // slot layout: prefix of 160 samples before symbols 0 and 7, 144 before the others
  function automatic int symbol_body_start(input int symbol);
    if (symbol < 7)
      return 160 + 2192 * symbol;
    return 15520 + 2192 * (symbol - 7);
  endfunction

  // sample offset within the slot of a burst's first sample
  function automatic int burst_offset(input int symbol, input int burst);
    return symbol_body_start(symbol) + 64 * burst;
  endfunction

  // message length in bytes for a section of num_prb PRBs
  function automatic int message_bytes(input int num_prb);
    return HEADER_BYTES + PRB_BYTES * num_prb;
  endfunction

  function automatic int empty_bytes(input int length);
    return (16 - length % 16) % 16;
  endfunction

  // block floating point of one PRB: exponent byte and 27 mantissa bytes
  typedef logic [7:0] prb_bytes_t [PRB_BYTES];

  function automatic logic fits_nine(input logic signed [15:0] value);
    return value >= -16'sd256 && value <= 16'sd255;
  endfunction

  function automatic prb_bytes_t compress_prb(input logic signed [15:0] values [24]);
    prb_bytes_t result;
    logic [215:0] stream;
    logic signed [15:0] shifted;
    logic [8:0] mantissa;
    int exponent;
    logic fits;

    exponent = 7;
    for (int e = 7; e >= 0; e--) begin
      fits = 1'b1;
      for (int v = 0; v < 24; v++)
        if (!fits_nine(values[v] >>> e))
          fits = 1'b0;
      if (fits)
        exponent = e;
    end

    // first mantissa in the top bits, so it leaves first
    for (int v = 0; v < 24; v++) begin
      shifted = values[v] >>> exponent;
      mantissa = shifted[8:0];
      stream[215 - 9 * v -: 9] = mantissa;
    end

    result[0] = 8'(exponent);
    for (int b = 0; b < 27; b++)
      result[b + 1] = stream[215 - 8 * b -: 8];
    return result;
  endfunction

  // eCPRI, application and section headers
  typedef logic [7:0] header_bytes_t [HEADER_BYTES];

  function automatic header_bytes_t message_header(input int g, input logic [7:0] sequence_id,
                                                   input logic [7:0] frame, input logic [3:0] subframe,
                                                   input logic [3:0] symbol, input logic [11:0] section,
                                                   input logic [9:0] start_prb, input logic [7:0] num_prb);
    header_bytes_t header;
    int payload;

    payload = message_bytes(int'(num_prb)) - 4;
    header[0] = 8'h10;
    header[1] = 8'h00;
    header[2] = 8'(payload >> 8);
    header[3] = 8'(payload);
    header[4] = 8'h00;
    header[5] = 8'(g);
    header[6] = sequence_id;
    header[7] = 8'h80;
    header[8] = 8'h10;
    header[9] = frame;
    header[10] = {subframe, 4'b0000};
    header[11] = {4'b0000, symbol};
    header[12] = section[11:4];
    header[13] = {section[3:0], 1'b0, 1'b0, start_prb[9:8]};
    header[14] = start_prb[7:0];
    header[15] = num_prb;
    header[16] = 8'h91;
    header[17] = 8'h00;
    return header;
  endfunction

  // C-plane descriptor
  function automatic logic [63:0] descriptor(input logic [7:0] frame, input logic [3:0] subframe,
                                             input int start_symbol, input int num_symbol,
                                             input int section, input int start_prb, input int num_prb,
                                             input int g);
    return {frame, subframe, 4'(start_symbol), 4'(num_symbol), 12'(section), 10'(start_prb), 8'(num_prb),
            6'(g), 8'h00};
  endfunction

  // one U-plane message as the bench expects it, filled as its return beats arrive
  class expected_message;
    int g;
    int length;
    int prbs_done;
    int num_prb;
    logic [7:0] bytes[$];
    int latency_byte[$];
    longint latency_cycle[$];
  endclass

endpackage

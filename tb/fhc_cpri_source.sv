module fhc_cpri_source
  import fhc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        start,
  input  logic [2:0]  lane,
  input  logic [7:0]  start_hfn,
  input  logic [11:0] start_bfn,
  input  logic [13:0] start_cycle,
  input  logic [5:0]  bit_offset,
  input  logic [7:0]  layer1,
  input  logic [7:0]  violations,
  input  logic        drop_comma,
  output logic [39:0] rx_data,
  output logic        running,
  output logic [7:0]  hfn,
  output logic [11:0] bfn,
  output logic [13:0] cycle
);

  int unsigned hyperframe;
  int unsigned radio_frame;
  int unsigned position;
  int unsigned offset;
  logic disparity;
  logic [39:0] previous;
  logic [1919:0] payload;

  initial begin
    rx_data = '0;
    running = 1'b0;
    hfn = '0;
    bfn = '0;
    cycle = '0;
    disparity = 1'b0;
    previous = '0;
  end

  // payload of basic frame X: AxC k, sample n at 240k + 30n
  function automatic logic [1919:0] frame_payload(input int unsigned g_base, input int unsigned frame_bfn,
                                                  input int unsigned frame_hfn, input int unsigned frame);
    logic [1919:0] bits;
    for (int k = 0; k < 8; k++)
      for (int n = 0; n < 8; n++)
        bits[240*k + 30*n +: 30] = iq_sample(g_base + k, absolute_index(frame_bfn, frame_hfn, 8 * frame + n));
    return bits;
  endfunction

  // control byte Y of basic frame X, bit 8 marks K28.5
  function automatic logic [8:0] control_byte(input int unsigned frame, input int unsigned y);
    if (y == 0 && frame == 0)
      return {!drop_comma, 8'hbc};
    if (y == 0 && frame == 64)
      return {1'b0, hyperframe[7:0]};
    if (y == 0 && frame == 128)
      return {1'b0, radio_frame[7:0]};
    if (y == 0 && frame == 192)
      return {1'b0, 4'b0000, radio_frame[11:8]};
    if (y == 0 && frame == 130)
      return {1'b0, layer1};
    return {1'b0, frame[7:0] ^ 8'(y * 37)};
  endfunction

  // changes at the falling edge, half a cycle before the rising edge that samples it
  always @(negedge clk) begin
    logic [39:0] symbols;
    logic [79:0] line;
    logic [10:0] coded;
    logic [8:0] control;
    int unsigned frame;
    int unsigned slot;

    if (!start) begin
      running <= 1'b0;
      rx_data <= '0;
      previous = '0;
    end
    else begin
      if (!running) begin
        hyperframe = start_hfn;
        radio_frame = start_bfn;
        position = start_cycle;
        offset = bit_offset % 40;
        disparity = 1'b0;
        previous = '0;
        payload = frame_payload(8 * lane, radio_frame, hyperframe, position / 64);
      end
      else begin
        position = position + 1;
        if (position == HYPERFRAME_CYCLES) begin
          position = 0;
          advance_hyperframe(radio_frame, hyperframe);
        end
        if (position % 64 == 0)
          payload = frame_payload(8 * lane, radio_frame, hyperframe, position / 64);
      end

      frame = position / 64;
      slot = position % 64;
      for (int b = 0; b < 4; b++) begin
        if (slot < 4) begin
          control = control_byte(frame, 4 * slot + b);
          coded = encode_8b10b(control[7:0], control[8], disparity);
          // the sub-blocks of the invalid symbol end at the running disparity it replaces, so a decoder counts
          // one violation whether it keeps or recomputes the disparity after it
          if (4 * slot + b == 1 && frame >= 1 && frame <= violations)
            coded = {disparity, disparity ? ~CODE_VIOLATION : CODE_VIOLATION};
        end
        else begin
          coded = encode_8b10b(payload[32*(slot-4) + 8*b +: 8], 1'b0, disparity);
        end
        disparity = coded[10];
        symbols[10*b +: 10] = coded[9:0];
      end

      line = {symbols, previous};
      rx_data <= line[80-offset-1 -: 40];
      previous = symbols;
      running <= 1'b1;
      hfn <= hyperframe[7:0];
      bfn <= radio_frame[11:0];
      cycle <= position[13:0];
    end
  end

endmodule

module fhc_top_burst_checker
  import fhc_tb_pkg::*;
  import fhc_top_check_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  longint       cycle,

  // control from the test
  input  int           reference_bfn,
  input  logic [7:0]   zero_allowed,
  input  logic         continuous,

  // fft send
  input  logic         ffts_valid,
  input  logic [127:0] ffts_data,
  input  logic         ffts_sop,
  input  logic         ffts_eop,
  input  logic [7:0]   ffts_frame,
  input  logic [3:0]   ffts_subframe,
  input  logic [3:0]   ffts_symbol,
  input  logic [4:0]   ffts_burst,
  input  logic [5:0]   ffts_axc,

  // each finished sweep: its time, the AxC it held and those sent as zeros
  output logic         sweep_done,
  output logic [63:0]  sweep_mask,
  output logic [63:0]  sweep_zeros,
  output int           sweep_time,
  output int           sweep_hfn,
  output int           sweeps,
  output int           bursts_checked,
  output int           zero_bursts,
  output int           lane_good_bursts [8],
  output longint       first_beat_cycle,
  output longint       last_beat_cycle
);

  // per AxC: symbol in progress
  logic in_symbol [64];
  int symbol_time [64];
  int next_burst [64];
  logic zeroed [64];

  // burst in progress
  logic in_burst;
  int beat;
  int good_beats;
  int zero_beats;
  longint previous_cycle;
  logic [7:0] burst_frame;
  logic [3:0] burst_subframe;
  logic [3:0] burst_symbol;
  logic [4:0] burst_number;
  logic [5:0] burst_axc;

  // sweep in progress: time counts bursts from slot 0 of frame 0
  logic in_sweep;
  logic in_reset;
  int current_time;
  int current_g;
  logic [63:0] current_mask;
  logic [63:0] current_zeros;
  int last_time;
  logic have_last;

  // power-on state, again before each test of a run
  function automatic void initialize();
    sweep_done = 1'b0;
    sweep_mask = '0;
    sweep_zeros = '0;
    sweep_time = 0;
    sweep_hfn = 0;
    sweeps = 0;
    bursts_checked = 0;
    zero_bursts = 0;
    for (int lane = 0; lane < 8; lane++)
      lane_good_bursts[lane] = 0;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    in_burst = 1'b0;
    in_sweep = 1'b0;
    in_reset = 1'b0;
    have_last = 1'b0;
    current_time = 0;
    current_g = 0;
    current_mask = '0;
    current_zeros = '0;
    last_time = 0;
    for (int g = 0; g < 64; g++) begin
      in_symbol[g] = 1'b0;
      zeroed[g] = 1'b0;
    end
  endfunction

  initial initialize();

  // bursts are numbered through the 256 frames: 10 slots, 14 symbols, 32 bursts
  function automatic int burst_time(input logic [7:0] frame, input logic [3:0] subframe, input logic [3:0] symbol,
                                    input logic [4:0] burst);
    return ((int'(frame) * 10 + int'(subframe)) * SYMBOLS + int'(symbol)) * BURSTS + int'(burst);
  endfunction

  function automatic int full_bfn(input logic [7:0] frame);
    int bfn;
    bfn = (reference_bfn & ~255) | int'(frame);
    if (bfn > reference_bfn + 128)
      bfn = bfn - 256;
    if (bfn < reference_bfn - 128)
      bfn = bfn + 256;
    return (bfn + BFN_COUNT) % BFN_COUNT;
  endfunction

  function automatic logic beat_correct();
    int offset;
    int hfn;
    int bfn;
    logic [29:0] sample;
    logic [31:0] word;

    bfn = full_bfn(ffts_frame);
    for (int j = 0; j < 4; j++) begin
      offset = burst_offset(int'(ffts_symbol), int'(ffts_burst)) + 4 * beat + j;
      hfn = 15 * int'(ffts_subframe) + offset / SAMPLES_PER_HYPERFRAME;
      sample = iq_sample(int'(ffts_axc), absolute_index(bfn, hfn, offset % SAMPLES_PER_HYPERFRAME));
      word = {{2{sample[29]}}, sample[28:15], {2{sample[14]}}, sample[13:0]};
      if (ffts_data[32 * j +: 32] != word)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void close_sweep();
    sweep_done <= 1'b1;
    sweep_mask <= current_mask;
    sweep_zeros <= current_zeros;
    sweep_time <= current_time;
    sweep_hfn <= 15 * ((current_time / (SYMBOLS * BURSTS)) % 10)
                 + burst_offset((current_time / BURSTS) % SYMBOLS, current_time % BURSTS) / SAMPLES_PER_HYPERFRAME;
    sweeps <= sweeps + 1;
    last_time = current_time;
    have_last = 1'b1;
    in_sweep = 1'b0;
  endfunction

  function automatic void open_sweep(input int time_value, input int symbol, input int burst);
    int expected_time;

    if (in_sweep)
      close_sweep();
    if (have_last && continuous) begin
      expected_time = (last_time + 1) % (256 * 10 * SYMBOLS * BURSTS);
      if (time_value != expected_time)
        fail($sformatf("sweep at burst time %0d follows %0d", time_value, last_time));
    end

    // every AxC still in a symbol must be at this burst
    for (int g = 0; g < 64; g++)
      if (in_symbol[g] && (symbol_time[g] != time_value - burst || next_burst[g] != burst))
        fail($sformatf("AxC %0d left its symbol after %0d bursts", g, next_burst[g]));

    in_sweep = 1'b1;
    current_time = time_value;
    current_g = -1;
    current_mask = '0;
    current_zeros = '0;
  endfunction

  function automatic void close_burst();
    int g;
    int lane;
    logic zero;

    g = int'(burst_axc);
    lane = g / 8;
    bursts_checked <= bursts_checked + 1;
    if (good_beats == BURST_BEATS) begin
      zero = 1'b0;
      lane_good_bursts[lane] <= lane_good_bursts[lane] + 1;
    end
    else if (zero_beats == BURST_BEATS && zero_allowed[lane]) begin
      zero = 1'b1;
      zero_bursts <= zero_bursts + 1;
    end
    else begin
      fail($sformatf("burst %0d of symbol %0d for AxC %0d: %0d of 16 beats match the samples, %0d zero",
                     burst_number, burst_symbol, g, good_beats, zero_beats));
      zero = zero_beats == BURST_BEATS;
    end

    if (!in_symbol[g]) begin
      if (burst_number != 0)
        fail($sformatf("AxC %0d joins at burst %0d of symbol %0d", g, burst_number, burst_symbol));
      if (zero)
        fail($sformatf("AxC %0d starts symbol %0d with zeros", g, burst_symbol));
      in_symbol[g] = 1'b1;
      symbol_time[g] = current_time - int'(burst_number);
      next_burst[g] = int'(burst_number);
      zeroed[g] = 1'b0;
    end
    if (zero) begin
      zeroed[g] = 1'b1;
      current_zeros[g] = 1'b1;
    end
    else if (zeroed[g])
      fail($sformatf("AxC %0d has data after zeros in burst %0d of symbol %0d", g, burst_number, burst_symbol));
    next_burst[g] = int'(burst_number) + 1;
    if (next_burst[g] == BURSTS)
      in_symbol[g] = 1'b0;
  endfunction

  function automatic void take_beat();
    int time_value;
    int g;

    if (ffts_sop) begin
      if (in_burst)
        fail($sformatf("burst for AxC %0d cut after %0d beats", burst_axc, beat));
      in_burst = 1'b1;
      beat = 0;
      good_beats = 0;
      zero_beats = 0;
      burst_frame = ffts_frame;
      burst_subframe = ffts_subframe;
      burst_symbol = ffts_symbol;
      burst_number = ffts_burst;
      burst_axc = ffts_axc;
      if (ffts_symbol >= 4'(SYMBOLS) || ffts_subframe > 4'd9)
        fail($sformatf("burst tags subframe %0d symbol %0d", ffts_subframe, ffts_symbol));
      time_value = burst_time(ffts_frame, ffts_subframe, ffts_symbol, ffts_burst);
      g = int'(ffts_axc);
      if (!in_sweep || time_value != current_time || g <= current_g)
        open_sweep(time_value, int'(ffts_symbol), int'(ffts_burst));
      else if (cycle != previous_cycle + 1)
        fail($sformatf("gap inside the sweep before AxC %0d", g));
      current_g = g;
      current_mask[g] = 1'b1;
    end
    else if (!in_burst) begin
      fail("ffts beat outside a burst");
      return;
    end
    else if (cycle != previous_cycle + 1) begin
      fail($sformatf("burst for AxC %0d pauses at beat %0d", burst_axc, beat));
    end

    if (ffts_frame != burst_frame || ffts_subframe != burst_subframe || ffts_symbol != burst_symbol
        || ffts_burst != burst_number || ffts_axc != burst_axc)
      fail($sformatf("burst tags change at beat %0d", beat));
    if (ffts_eop != (beat == BURST_BEATS - 1))
      fail($sformatf("ffts_eop %0d at beat %0d", ffts_eop, beat));

    if (ffts_data == '0)
      zero_beats = zero_beats + 1;
    else if (beat_correct())
      good_beats = good_beats + 1;
    previous_cycle = cycle;
    if (first_beat_cycle < 0)
      first_beat_cycle <= cycle;
    last_beat_cycle <= cycle;

    beat = beat + 1;
    if (beat == BURST_BEATS) begin
      close_burst();
      in_burst = 1'b0;
    end
  endfunction

  // a restart after reset: no symbol is owed
  function automatic void restart();
    in_burst = 1'b0;
    in_sweep = 1'b0;
    have_last = 1'b0;
    for (int g = 0; g < 64; g++)
      in_symbol[g] = 1'b0;
  endfunction

  always @(posedge clk) begin
    sweep_done <= 1'b0;
    if (!rst_core_n) begin
      // the first edge of a reset may still show the state before it
      if (in_reset && ffts_valid)
        fail("ffts_valid high during core reset");
      in_reset = 1'b1;
      restart();
    end
    else begin
      in_reset = 1'b0;
      if (ffts_valid)
        take_beat();
    end
  end

endmodule

module fhc_top_fft_return
  import fhc_top_check_pkg::*;
(
  input  logic         clk,
  output logic         fftr_valid,
  output logic [127:0] fftr_data,
  output logic         fftr_sop,
  output logic         fftr_eop,
  output logic [7:0]   fftr_frame,
  output logic [3:0]   fftr_subframe,
  output logic [3:0]   fftr_symbol,
  output logic [5:0]   fftr_axc,
  output int           beats_sent
);

  typedef struct {
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [3:0] symbol;
    logic [5:0] axc;
    int gap;
  } job_t;

  job_t jobs[$];
  job_t current;
  int beat;
  int idle;
  logic active;
  logic signed [15:0] prb_limit;
  int prb_class;

  // power-on state, again before each test of a run
  function automatic void initialize();
    jobs.delete();
    fftr_valid = 1'b0;
    fftr_data = '0;
    fftr_sop = 1'b0;
    fftr_eop = 1'b0;
    fftr_frame = '0;
    fftr_subframe = '0;
    fftr_symbol = '0;
    fftr_axc = '0;
    beats_sent = 0;
    active = 1'b0;
    beat = 0;
    idle = 0;
    prb_class = 0;
  endfunction

  initial initialize();

  task automatic push(input logic [7:0] frame, input logic [3:0] subframe, input int symbol, input int axc,
                      input int gap);
    job_t job;
    job.frame = frame;
    job.subframe = subframe;
    job.symbol = 4'(symbol);
    job.axc = 6'(axc);
    job.gap = gap;
    jobs.push_back(job);
  endtask

  // drop the streams not yet begun
  function automatic void stop();
    jobs.delete();
  endfunction

  function automatic int pending();
    return jobs.size() + (active ? 1 : 0);
  endfunction

  // value of the PRB's magnitude class, with the boundary values of each exponent now and then
  function automatic logic [15:0] sample_value(input int value_class);
    int unsigned pick;
    int limit;
    pick = $urandom;
    if (value_class >= 8)
      return 16'(pick);
    limit = 256 << value_class;
    case (pick % 23)
      0: return 16'(limit - 1);
      1: return 16'(-limit);
      2: return 16'(limit);
      3: return 16'(-limit - 1);
      default: return 16'(int'(pick % (2 * limit)) - limit);
    endcase
  endfunction

  // outputs change at the falling edge, so every rising edge samples settled values
  always @(negedge clk) begin
    logic [127:0] data;

    if (!active && idle == 0 && jobs.size() > 0) begin
      current = jobs.pop_front();
      idle = current.gap;
      active = 1'b1;
      beat = 0;
    end

    if (active && idle > 0) begin
      idle = idle - 1;
      fftr_valid = 1'b0;
      fftr_sop = 1'b0;
      fftr_eop = 1'b0;
    end
    else if (active) begin
      if (beat % 3 == 0)
        prb_class = $urandom % 10;
      for (int j = 0; j < 8; j++)
        data[16*j +: 16] = sample_value(prb_class);
      fftr_valid = 1'b1;
      fftr_data = data;
      fftr_sop = beat == 0;
      fftr_eop = beat == RETURN_BEATS - 1;
      fftr_frame = current.frame;
      fftr_subframe = current.subframe;
      fftr_symbol = current.symbol;
      fftr_axc = current.axc;
      beats_sent = beats_sent + 1;
      beat = beat + 1;
      if (beat == RETURN_BEATS) begin
        active = 1'b0;
      end
    end
    else begin
      fftr_valid = 1'b0;
      fftr_sop = 1'b0;
      fftr_eop = 1'b0;
    end
  end

endmodule

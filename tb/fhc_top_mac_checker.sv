module fhc_top_mac_checker
  import fhc_top_check_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core_n,
  input  longint       cycle,

  // control from the test
  input  logic         drops_allowed,
  input  logic         drop_takes_sequence,
  input  logic         latency_checked,

  // c-plane, as seen at the pins
  input  logic         cpl_valid,
  input  logic         cpl_ready,
  input  logic [63:0]  cpl_data,
  input  logic         cpl_last,

  // fft return, as seen at the pins
  input  logic         fftr_valid,
  input  logic [127:0] fftr_data,
  input  logic         fftr_sop,
  input  logic         fftr_eop,
  input  logic [7:0]   fftr_frame,
  input  logic [3:0]   fftr_subframe,
  input  logic [3:0]   fftr_symbol,
  input  logic [5:0]   fftr_axc,

  // mac
  input  logic         mac_valid,
  input  logic         mac_ready,
  input  logic [127:0] mac_data,
  input  logic         mac_sop,
  input  logic         mac_eop,
  input  logic [3:0]   mac_empty,

  output int           messages_checked,
  output int           messages_dropped,
  output int           beats_delivered,
  output int           max_latency,
  output int           empty_seen,
  output int           descriptors_discarded,
  output longint       first_return_cycle,
  output longint       last_return_cycle
);

  // section tables by slot: key {frame, subframe, g, index}
  logic [63:0] sections [int];
  int section_count [int];
  int slots[$];
  logic slot_closed [int];
  int current_slot;

  // return job in progress
  logic job_active;
  int job_beat;
  int job_slot;
  logic [3:0] job_symbol;
  logic [5:0] job_axc;
  logic [7:0] job_frame;
  logic [3:0] job_subframe;
  logic signed [15:0] prb_values [24];
  longint prb_cycles [3];

  // messages
  expected_message expected[$];
  expected_message open_messages [4];
  int sequence_next [64];
  logic in_message;
  int out_beat;
  int reset_age;
  int empty_value;

  // power-on state, again before each test of a run
  function automatic void initialize();
    clear_model();
    messages_checked = 0;
    messages_dropped = 0;
    beats_delivered = 0;
    max_latency = 0;
    empty_seen = 0;
    first_return_cycle = -1;
    last_return_cycle = -1;
    reset_age = 1;
  endfunction

  initial initialize();

  function automatic int slot_key(input logic [7:0] frame, input logic [3:0] subframe);
    return {20'b0, frame, subframe};
  endfunction

  function automatic void free_slot(input int slot);
    int key;
    for (int g = 0; g < 64; g++) begin
      key = slot * 64 + g;
      if (section_count.exists(key)) begin
        for (int i = 0; i < section_count[key]; i++)
          sections.delete(key * 4 + i);
        section_count.delete(key);
      end
    end
    if (slot_closed.exists(slot))
      slot_closed.delete(slot);
    foreach (slots[i])
      if (slots[i] == slot) begin
        slots.delete(i);
        break;
      end
  endfunction

  function automatic void clear_model();
    while (slots.size() > 0)
      free_slot(slots[0]);
    current_slot = -1;
    job_active = 1'b0;
    expected.delete();
    for (int s = 0; s < 4; s++)
      open_messages[s] = null;
    for (int g = 0; g < 64; g++)
      sequence_next[g] = 0;
    in_message = 1'b0;
    out_beat = 0;
    descriptors_discarded = 0;
  endfunction

  // count of expected messages not yet seen whole at the MAC
  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic void take_descriptor(input logic [63:0] data, input logic last);
    int slot;
    int key;
    slot = slot_key(data[63:56], data[55:52]);
    key = slot * 64 + int'(data[13:8]);
    if (slot_closed.exists(slot) || slot == current_slot) begin
      descriptors_discarded = descriptors_discarded + 1;
      return;
    end
    if (!section_count.exists(key))
      section_count[key] = 0;
    if (section_count[key] >= 4) begin
      descriptors_discarded = descriptors_discarded + 1;
    end
    else begin
      sections[key * 4 + section_count[key]] = data;
      section_count[key] = section_count[key] + 1;
    end
    if (!(slot inside {slots}))
      slots.push_back(slot);
    if (last)
      slot_closed[slot] = 1'b1;
  endfunction

  // PRB complete: feed every section of this AxC and symbol that holds it
  function automatic void take_prb(input int prb);
    prb_bytes_t compressed;
    header_bytes_t header;
    logic [63:0] section;
    int key;
    int first_prb;
    int num_prb;
    int first_symbol;
    int num_symbol;
    int base;
    expected_message message;

    compressed = compress_prb(prb_values);
    key = job_slot * 64 + int'(job_axc);
    if (!section_count.exists(key))
      return;
    for (int s = 0; s < section_count[key]; s++) begin
      section = sections[key * 4 + s];
      first_symbol = int'(section[51:48]);
      num_symbol = int'(section[47:44]);
      first_prb = int'(section[31:22]);
      num_prb = int'(section[21:14]);
      if (int'(job_symbol) < first_symbol || int'(job_symbol) >= first_symbol + num_symbol)
        continue;
      if (prb < first_prb || prb >= first_prb + num_prb)
        continue;

      if (prb == first_prb) begin
        message = new();
        message.g = int'(job_axc);
        message.num_prb = num_prb;
        message.length = message_bytes(num_prb);
        message.prbs_done = 0;
        header = message_header(int'(job_axc), 8'h00, job_frame, job_subframe, job_symbol, section[43:32],
                                section[31:22], section[21:14]);
        for (int b = 0; b < HEADER_BYTES; b++)
          message.bytes.push_back(header[b]);
        open_messages[s] = message;
        expected.push_back(message);
      end
      message = open_messages[s];
      if (message == null)
        continue;

      base = message.bytes.size();
      for (int b = 0; b < PRB_BYTES; b++)
        message.bytes.push_back(compressed[b]);
      for (int j = 0; j < 3; j++) begin
        message.latency_byte.push_back(base + 9 + 9 * j);
        message.latency_cycle.push_back(prb_cycles[j]);
      end
      message.prbs_done = message.prbs_done + 1;
      if (message.prbs_done == num_prb)
        open_messages[s] = null;
    end
  endfunction

  function automatic void take_return_beat();
    int slot;

    if (fftr_sop) begin
      if (job_active)
        fail($sformatf("bench return job for AxC %0d cut short at beat %0d", job_axc, job_beat));
      job_active = 1'b1;
      job_beat = 0;
      job_frame = fftr_frame;
      job_subframe = fftr_subframe;
      job_symbol = fftr_symbol;
      job_axc = fftr_axc;
      job_slot = slot_key(fftr_frame, fftr_subframe);
      for (int s = 0; s < 4; s++)
        open_messages[s] = null;

      // the packer moves to a new slot at its first return beat
      if (job_slot != current_slot) begin
        if (current_slot >= 0)
          free_slot(current_slot);
        current_slot = job_slot;
      end
    end
    if (!job_active)
      return;

    for (int j = 0; j < 4; j++) begin
      prb_values[8 * (job_beat % 3) + 2 * j] = fftr_data[32 * j +: 16];
      prb_values[8 * (job_beat % 3) + 2 * j + 1] = fftr_data[32 * j + 16 +: 16];
    end
    prb_cycles[job_beat % 3] = cycle;
    if (job_beat % 3 == 2)
      take_prb(job_beat / 3);
    job_beat = job_beat + 1;
    if (job_beat == RETURN_BEATS)
      job_active = 1'b0;
  endfunction

  function automatic logic header_matches(input expected_message message);
    for (int b = 0; b < 16; b++)
      if (b != 6 && mac_data[127 - 8 * b -: 8] != message.bytes[b])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void take_mac_beat();
    expected_message message;
    int position;
    int latency;
    logic last;

    if (!in_message) begin
      if (!mac_sop) begin
        fail($sformatf("mac beat %h outside a message without mac_sop", mac_data));
        return;
      end
      while (expected.size() > 0 && !header_matches(expected[0]) && drops_allowed) begin
        message = expected.pop_front();
        if (message.prbs_done != message.num_prb) begin
          expected.push_front(message);
          break;
        end
        messages_dropped = messages_dropped + 1;
        if (drop_takes_sequence)
          sequence_next[message.g] = (sequence_next[message.g] + 1) % 256;
      end
      if (expected.size() == 0) begin
        fail($sformatf("mac message %h with no return data behind it", mac_data));
        return;
      end
      if (!header_matches(expected[0])) begin
        fail($sformatf("mac header %h, expected %p", mac_data, expected[0].bytes[0:15]));
        expected.delete(0);
        return;
      end
      if (mac_data[127 - 48 -: 8] != 8'(sequence_next[expected[0].g]))
        fail($sformatf("ecpriSeqid %0d for AxC %0d, expected %0d", mac_data[127 - 48 -: 8], expected[0].g,
                       sequence_next[expected[0].g]));
      sequence_next[expected[0].g] = (sequence_next[expected[0].g] + 1) % 256;
      in_message = 1'b1;
      out_beat = 0;
    end
    else if (mac_sop) begin
      fail("mac_sop inside a message");
    end

    message = expected[0];
    last = 16 * (out_beat + 1) >= message.length;
    for (int b = 0; b < 16; b++) begin
      position = 16 * out_beat + b;
      if (position >= message.length)
        break;
      if (b == 6 && out_beat == 0)
        continue;
      if (position >= message.bytes.size()) begin
        fail($sformatf("mac byte %0d of AxC %0d leaves before its return data", position, message.g));
        break;
      end
      if (mac_data[127 - 8 * b -: 8] != message.bytes[position]) begin
        fail($sformatf("mac byte %0d of AxC %0d is %h, expected %h (beat %h)", position, message.g,
                       mac_data[127 - 8 * b -: 8], message.bytes[position], mac_data));
        break;
      end
    end

    // latency of every return beat whose last byte is in this mac beat
    while (message.latency_byte.size() > 0 && message.latency_byte[0] < 16 * (out_beat + 1)) begin
      latency = int'(cycle - message.latency_cycle[0]);
      void'(message.latency_byte.pop_front());
      void'(message.latency_cycle.pop_front());
      if (latency > max_latency)
        max_latency = latency;
      if (latency_checked && latency > 16)
        fail($sformatf("return latency %0d cycles for AxC %0d", latency, message.g));
    end

    if (!last && mac_empty != 4'd0)
      fail($sformatf("mac_empty %0d on beat %0d, not the last", mac_empty, out_beat));
    if (mac_eop != last)
      fail($sformatf("mac_eop %0d at beat %0d of a %0d-byte message", mac_eop, out_beat, message.length));
    if (last) begin
      empty_value = empty_bytes(message.length);
      if (mac_empty != 4'(empty_value))
        fail($sformatf("mac_empty %0d, expected %0d for %0d bytes", mac_empty, empty_value, message.length));
      empty_seen = empty_seen | (1 << mac_empty);
      in_message = 1'b0;
      void'(expected.pop_front());
      messages_checked = messages_checked + 1;
      beats_delivered = beats_delivered + 3 * message.num_prb;
    end
    out_beat = out_beat + 1;
  endfunction

  always @(posedge clk) begin
    if (!rst_core_n) begin
      // the first edge of a reset may still show the state before it
      if (reset_age == 0 && mac_valid)
        fail("mac_valid high during core reset");
      if (reset_age == 0 && cpl_ready)
        fail("cpl_ready high during core reset");
      reset_age = 0;
      clear_model();
    end
    else begin
      if (reset_age < 1000)
        reset_age = reset_age + 1;
      if (cpl_valid && cpl_ready)
        take_descriptor(cpl_data, cpl_last);
      if (fftr_valid && reset_age >= 3) begin
        if (first_return_cycle < 0)
          first_return_cycle = cycle;
        last_return_cycle = cycle;
        take_return_beat();
      end
      if (mac_valid && mac_ready)
        take_mac_beat();
    end
  end

endmodule

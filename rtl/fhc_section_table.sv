module fhc_section_table (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  // c-plane section descriptors
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic [63:0]           cpl_data,
  input  logic                  cpl_last,

  // scheduler time
  input  logic                  schedule_known,
  input  logic [7:0]            schedule_frame,
  input  logic [3:0]            schedule_subframe,

  // section lookup
  input  logic                  lookup_start,
  input  logic [5:0]            lookup_axc,
  input  logic [7:0]            lookup_frame,
  input  logic [3:0]            lookup_subframe,

  // tags of the current return stream, held by the compressor from the lookup start
  input  logic [7:0]            stream_frame,
  input  logic [3:0]            stream_subframe,
  input  logic [3:0]            stream_symbol,

  // sections of the current antenna-carrier and symbol
  output logic [3:0]            section_valid,
  output logic [3:0][11:0]      section_id,
  output logic [3:0][6:0]       section_start_prb,
  output logic [3:0][6:0]       section_end_prb,
  output logic [3:0][6:0]       section_num_prb,
  output logic [3:0][11:0]      section_payload_size,
  output logic [3:0][7:0]       section_beats,

  // status
  output logic [15:0]           dropped_descriptors,
  output logic [1:0][1:0]       table_state,
  output logic [1:0][7:0]       table_frame,
  output logic [1:0][3:0]       table_subframe
);

  localparam logic [1:0] TABLE_FREE = 2'd0;
  localparam logic [1:0] TABLE_OPEN = 2'd1;
  localparam logic [1:0] TABLE_CLOSED = 2'd2;
  localparam logic [1:0] TABLE_IN_USE = 2'd3;

  localparam logic signed [12:0] SLOTS = 13'sd2560;
  localparam logic signed [12:0] HALF_SLOTS = 13'sd1280;

  // slot number frameId * 10 + subframeId
  function automatic logic [11:0] slot_number(input logic [7:0] frame, input logic [3:0] subframe);
    return {1'b0, frame, 3'd0} + {3'd0, frame, 1'b0} + {8'd0, subframe};
  endfunction

  function automatic logic signed [12:0] slot_difference(input logic [11:0] a, input logic [11:0] b);
    return signed'({1'b0, a}) - signed'({1'b0, b});
  endfunction

  // slot a is low to 1279 slots after slot b, given difference = a - b
  function automatic logic slot_after(input logic signed [12:0] difference, input logic signed [12:0] low);
    return (difference >= low && difference < HALF_SLOTS)
        || (difference >= low - SLOTS && difference < HALF_SLOTS - SLOTS);
  endfunction

  // frame and subframe of the slot one or two steps ahead
  function automatic logic [11:0] slot_ahead(input logic [11:0] slot, input logic [3:0] steps);
    if (slot[3:0] + steps > 4'd9) begin
      return {slot[11:4] + 8'd1, slot[3:0] + steps - 4'd10};
    end
    return {slot[11:4], slot[3:0] + steps};
  endfunction

  // table state
  logic [1:0][1:0]       state;
  logic [1:0][7:0]       slot_frame;
  logic [1:0][3:0]       slot_subframe;
  logic [1:0][11:0]      slot_linear;
  logic [1:0][1:0]       epoch;
  logic [1:0]            retire;

  // section counts by {table, axc}
  logic [127:0][2:0]     section_count;

  for (genvar k = 0; k < 2; k++) begin : g_status
    assign table_state[k] = state[k];
    assign table_frame[k] = slot_frame[k];
    assign table_subframe[k] = slot_subframe[k];
  end

  // sram ports
  logic        ram_enable [2];
  logic        ram_write [2];
  logic [7:0]  ram_address [2];
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data [2];

  fhc_sram_256x64 u_table0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  fhc_sram_256x64 u_table1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  // lookup: the table of the stream's slot goes in use and its four entries of the axc are read
  logic [1:0] lookup_match;
  logic       read_busy;
  logic [1:0] read_index;
  logic [5:0] read_axc;
  logic [1:0] read_table;
  logic [1:0] reading;
  logic [5:0] reading_axc;
  logic [1:0] reading_index;

  for (genvar k = 0; k < 2; k++) begin : g_match
    assign lookup_match[k] = state[k] != TABLE_FREE
                             && slot_frame[k] == lookup_frame
                             && slot_subframe[k] == lookup_subframe;
    assign reading[k] = lookup_start ? lookup_match[k] : read_busy && read_table[k];
  end

  assign reading_axc = lookup_start ? lookup_axc : read_axc;
  assign reading_index = lookup_start ? 2'd0 : read_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_index <= 2'd0;
      read_table <= 2'b00;
    end else if (lookup_start) begin
      read_busy <= 1'b1;
      read_index <= 2'd1;
      read_table <= lookup_match;
    end else if (read_busy) begin
      read_busy <= read_index != 2'd3;
      read_index <= read_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      read_axc <= lookup_axc;
    end
  end

  // lookup data decode
  logic       data_busy;
  logic [1:0] data_index;
  logic [1:0] data_match;
  logic [1:0][2:0] data_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_busy <= 1'b0;
      data_index <= 2'd0;
    end else begin
      data_busy <= lookup_start || read_busy;
      data_index <= reading_index;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      data_match <= lookup_match;
      data_count[0] <= section_count[{1'b0, lookup_axc}];
      data_count[1] <= section_count[{1'b1, lookup_axc}];
    end
  end

  // stored word: start symbol, end symbol, section id, start prb, end prb, prb count, payload size, beats
  logic [63:0] data_word;
  logic [2:0]  data_count_match;
  logic        data_present;
  logic        data_valid;

  assign data_word = data_match[0] ? ram_read_data[0] : ram_read_data[1];
  assign data_count_match = data_match[0] ? data_count[0] : data_count[1];
  assign data_present = data_match != 2'b00 && {1'b0, data_index} < data_count_match;
  assign data_valid = data_present && stream_symbol >= data_word[63:60] && stream_symbol <= data_word[59:56];

  // first three sections wait for the fourth, so the packer sees one consistent set
  logic [2:0]  incoming_valid;
  logic [2:0][52:0] incoming_word;
  logic [3:0][52:0] active_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 3'd0;
      section_valid <= 4'd0;
    end else if (data_busy) begin
      case (data_index)
        2'd0: incoming_valid[0] <= data_valid;
        2'd1: incoming_valid[1] <= data_valid;
        2'd2: incoming_valid[2] <= data_valid;
        default: section_valid <= {data_valid, incoming_valid};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (data_busy) begin
      case (data_index)
        2'd0: incoming_word[0] <= data_word[55:3];
        2'd1: incoming_word[1] <= data_word[55:3];
        2'd2: incoming_word[2] <= data_word[55:3];
        default: begin
          active_word[0] <= incoming_word[0];
          active_word[1] <= incoming_word[1];
          active_word[2] <= incoming_word[2];
          active_word[3] <= data_word[55:3];
        end
      endcase
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_section
    assign section_id[i] = active_word[i][52:41];
    assign section_start_prb[i] = active_word[i][40:34];
    assign section_end_prb[i] = active_word[i][33:27];
    assign section_num_prb[i] = active_word[i][26:20];
    assign section_payload_size[i] = active_word[i][19:8];
    assign section_beats[i] = active_word[i][7:0];
  end

  // scheduler time and the next two slots
  // a time is taken once the same slot has been seen in four cycles in a row, so a slot that is still settling
  // when the time becomes known cannot release a table
  // two slots ahead, the subframe keeps its lowest bit, so that bit is not stored twice
  logic [11:0] schedule_slot;
  logic [11:0] schedule_sample;
  logic [1:0]  schedule_steady;
  logic        schedule_repeat;
  logic        time_known;
  logic        time_linear_known;
  logic [1:0][11:0] time_slot;
  logic [11:1]      time_slot_second;
  logic [11:0]      slot_second_ahead;
  logic [11:0] time_linear;

  assign schedule_slot = {schedule_frame, schedule_subframe};
  assign slot_second_ahead = slot_ahead(schedule_slot, 4'd2);
  assign schedule_repeat = schedule_known && schedule_slot == schedule_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_steady <= 2'd0;
      time_known <= 1'b0;
      time_linear_known <= 1'b0;
    end else begin
      if (!schedule_repeat) begin
        schedule_steady <= 2'd0;
      end else if (schedule_steady != 2'd3) begin
        schedule_steady <= schedule_steady + 2'd1;
      end
      if (!schedule_known) begin
        time_known <= 1'b0;
      end else if (schedule_repeat && schedule_steady >= 2'd2) begin
        time_known <= 1'b1;
      end
      time_linear_known <= time_known;
    end
  end

  always_ff @(posedge clk) begin
    schedule_sample <= schedule_slot;
    if (schedule_repeat && schedule_steady >= 2'd2) begin
      time_slot[0] <= schedule_slot;
      time_slot[1] <= slot_ahead(schedule_slot, 4'd1);
      time_slot_second <= slot_second_ahead[11:1];
    end
    time_linear <= slot_number(time_slot[0][11:4], time_slot[0][3:0]);
  end

  // c-plane input queue of two, so cpl_ready stays high while descriptors flow
  logic [1:0][63:8] queue_data;
  logic [1:0]       queue_last;
  logic [1:0]  queue_count;
  logic        queue_write;
  logic        queue_read;
  logic        cpl_ready_register;
  logic        accept;
  logic        take;

  assign cpl_ready = cpl_ready_register && port_rst_n;
  assign accept = cpl_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_data[queue_write] <= cpl_data[63:8];
      queue_last[queue_write] <= cpl_last;
    end
  end

  // head of the queue, derived
  logic [63:8] head;
  logic [7:0]  head_frame;
  logic [3:0]  head_subframe;
  logic [3:0]  head_start_symbol;
  logic [3:0]  head_symbols;
  logic [9:0]  head_start_prb;
  logic [7:0]  head_prbs;
  logic [5:0]  head_axc;
  logic [4:0]  head_symbol_limit;
  logic [10:0] head_prb_limit;
  logic        head_window;

  assign head = queue_data[queue_read];
  assign head_frame = head[63:56];
  assign head_subframe = head[55:52];
  assign head_start_symbol = head[51:48];
  assign head_symbols = head[47:44];
  assign head_start_prb = head[31:22];
  assign head_prbs = head[21:14];
  assign head_axc = head[13:8];
  assign head_symbol_limit = {1'b0, head_start_symbol} + {1'b0, head_symbols};
  assign head_prb_limit = {1'b0, head_start_prb} + {3'd0, head_prbs};
  assign head_window = !time_known
                       || head[63:52] == time_slot[0]
                       || head[63:52] == time_slot[1]
                       || head[63:52] == {time_slot_second, time_slot[0][0]};

  // placement stage
  logic        place_valid;
  logic [7:0]  place_frame;
  logic [3:0]  place_subframe;
  logic [5:0]  place_axc;
  logic        place_last;
  logic        place_good;
  logic [3:0]  place_start_symbol;
  logic [3:0]  place_end_symbol;
  logic [11:0] place_id;
  logic [6:0]  place_start_prb;
  logic [6:0]  place_end_prb;
  logic [6:0]  place_prbs;
  logic [11:3] place_prb_bytes;
  logic [1:0][2:0] place_count;
  logic [1:0]  place_slot_equal;
  logic [1:0]  place_full;

  logic [1:0]  open_match;
  logic [1:0]  blocked;
  logic [1:0]  table_free;
  logic        have_target;
  logic        target;
  logic [2:0]  target_count;
  logic        discard;
  logic        place;
  logic        wait_table;
  logic        done;
  logic        claim;
  logic [1:0]  close_table;
  logic [1:0]  commit;

  // slot comparison and full flags come registered from the queue head
  for (genvar k = 0; k < 2; k++) begin : g_place
    assign open_match[k] = place_slot_equal[k] && state[k] == TABLE_OPEN;
    assign blocked[k] = place_slot_equal[k] && (state[k] == TABLE_CLOSED || state[k] == TABLE_IN_USE);
    assign table_free[k] = state[k] == TABLE_FREE;
  end

  assign have_target = open_match != 2'b00 || table_free != 2'b00;
  assign target = open_match[0] ? 1'b0 : (open_match[1] ? 1'b1 : !table_free[0]);
  assign target_count = place_count[target];

  // a lookup start pauses placement for one cycle; the table it reads is in use from the next cycle
  always_comb begin
    discard = 1'b0;
    place = 1'b0;
    if (place_valid) begin
      if (!place_good || blocked != 2'b00 || (open_match != 2'b00 && place_full[target])) begin
        discard = 1'b1;
      end else if (have_target && !lookup_start && !retire[target] && !(read_busy && read_table[target])) begin
        place = 1'b1;
      end
    end
  end

  assign wait_table = place_valid && !discard && !have_target;
  assign done = discard || place;
  assign take = queue_count != 2'd0 && (!place_valid || done);
  assign claim = place && table_free[target];

  for (genvar k = 0; k < 2; k++) begin : g_commit
    assign commit[k] = place && target == 1'(k);
    assign close_table[k] = place_last && ((place && target == 1'(k)) || (discard && open_match[k]));
  end

  // the next descriptor sees this cycle's placement, claim and releases
  logic [1:0][2:0] head_count;
  logic [1:0] head_slot_equal;
  logic       head_same_slot;

  assign head_same_slot = head[63:52] == {place_frame, place_subframe};

  // 28 bytes a prb: a multiple of four whose bit 2 is the prb count's lowest bit, so only bits 11 to 3 are kept
  logic [11:0] head_prb_bytes;

  assign head_prb_bytes = {head_prbs[6:0], 5'd0} - {3'd0, head_prbs[6:0], 2'd0};

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (retire[k]) begin
        head_count[k] = 3'd0;
      end else if (commit[k] && place_axc == head_axc) begin
        head_count[k] = target_count + 3'd1;
      end else begin
        head_count[k] = section_count[{1'(k), head_axc}];
      end
      if (claim && target == 1'(k)) begin
        head_slot_equal[k] = head_same_slot;
      end else begin
        head_slot_equal[k] = head[63:52] == {slot_frame[k], slot_subframe[k]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (take) begin
      place_valid <= 1'b1;
    end else if (done) begin
      place_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      place_frame <= head_frame;
      place_subframe <= head_subframe;
      place_axc <= head_axc;
      place_last <= queue_last[queue_read];
      place_good <= head_window
                    && head_subframe <= 4'd9
                    && head_symbols != 4'd0
                    && head_symbol_limit <= 5'd14
                    && head_prbs != 8'd0
                    && head_prb_limit <= 11'd100;
      place_start_symbol <= head_start_symbol;
      place_end_symbol <= 4'(head_symbol_limit - 5'd1);
      place_id <= head[43:32];
      place_start_prb <= head_start_prb[6:0];
      place_end_prb <= 7'(head_prb_limit - 11'd1);
      place_prbs <= head_prbs[6:0];
      place_prb_bytes <= head_prb_bytes[11:3];
      for (int k = 0; k < 2; k++) begin
        place_count[k] <= head_count[k];
        place_full[k] <= head_count[k] == 3'd4;
        place_slot_equal[k] <= head_slot_equal[k];
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (retire[k]) begin
          place_count[k] <= 3'd0;
          place_full[k] <= 1'b0;
        end
        if (claim && target == 1'(k)) begin
          place_slot_equal[k] <= 1'b1;
        end
      end
    end
  end

  // ready prediction: the head waits if no table will be free and none will hold its slot
  // placement's own claim this cycle is guessed from registered flags, so ready falls with exactly one descriptor
  // queued behind a waiting one; a wrong guess costs one ready cycle, never a descriptor
  logic [1:0] claim_guess;
  logic [1:0] head_unplaceable;
  logic       head_waits;

  for (genvar k = 0; k < 2; k++) begin : g_guess
    assign claim_guess[k] = place_valid && place_good && place_slot_equal == 2'b00
                            && state[k] == TABLE_FREE && (k == 0 || state[0] != TABLE_FREE);
    assign head_unplaceable[k] = claim_guess[k] ? !head_same_slot
                                                : state[k] != TABLE_FREE && !retire[k]
                                                  && head[63:52] != {slot_frame[k], slot_subframe[k]};
  end

  assign head_waits = head_unplaceable == 2'b11;

  // queue pointers and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      cpl_ready_register <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, accept} - {1'b0, take};
      if (accept) begin
        queue_write <= !queue_write;
      end
      if (take) begin
        queue_read <= !queue_read;
      end
      // low once a descriptor waits for a table and another one is queued behind it
      if (queue_count + {1'b0, accept} - {1'b0, take} == 2'd0) begin
        cpl_ready_register <= 1'b1;
      end else if (queue_count + {1'b0, accept} - {1'b0, take} == 2'd1) begin
        cpl_ready_register <= !wait_table && !(take && head_waits);
      end else begin
        cpl_ready_register <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_descriptors <= 16'd0;
    end else if (discard) begin
      dropped_descriptors <= dropped_descriptors + 16'd1;
    end
  end

  // sram access
  logic unused_bits;

  assign unused_bits = ^{data_word[2:0], cpl_data[7:0]};

  logic [11:0] place_bytes;

  assign place_bytes = {place_prb_bytes, place_prbs[0], 2'b00};
  assign ram_write_data = {place_start_symbol, place_end_symbol, place_id, place_start_prb, place_end_prb,
                           place_prbs, place_bytes + 12'd14, 8'((place_bytes + 12'd33) >> 4), 3'd0};

  for (genvar k = 0; k < 2; k++) begin : g_port
    assign ram_write[k] = commit[k];
    assign ram_enable[k] = reading[k] || commit[k];
    // no placement in a lookup start cycle, so the address need not wait for the slot match
    assign ram_address[k] = (lookup_start || (read_busy && read_table[k])) ? {reading_axc, reading_index}
                                                                             : {place_axc, target_count[1:0]};
  end

  // release: a return stream of a later slot, or the scheduler past the slot after
  // the time comparison has even bounds only, so its difference keeps no lowest bit
  logic [11:0]        return_linear;
  logic               return_pending;
  logic               return_linear_valid;
  logic [1:0][1:0]    epoch_delayed;
  logic [1:0][12:0]   return_difference;
  logic [1:0][12:1]   time_difference_next;
  logic [1:0][12:1]   time_difference;
  logic               difference_return;
  logic               difference_known;
  logic [1:0][1:0]    difference_epoch;
  logic [1:0]         retire_request;
  logic [1:0][1:0]    retire_epoch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_pending <= 1'b0;
      return_linear_valid <= 1'b0;
      difference_return <= 1'b0;
      difference_known <= 1'b0;
      retire_request <= 2'b00;
    end else begin
      return_pending <= lookup_start;
      return_linear_valid <= return_pending;
      difference_return <= return_linear_valid;
      difference_known <= time_linear_known;
      for (int k = 0; k < 2; k++) begin
        retire_request[k] <= state[k] != TABLE_FREE
                             && ((difference_return && slot_after(return_difference[k], 13'sd1))
                                 || (difference_known && slot_after({time_difference[k], 1'b0}, 13'sd2)));
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_time_difference
    logic [12:0] difference;

    assign difference = slot_difference(time_linear, slot_linear[k]);
    assign time_difference_next[k] = difference[12:1];
  end

  always_ff @(posedge clk) begin
    return_linear <= slot_number(stream_frame, stream_subframe);
    for (int k = 0; k < 2; k++) begin
      slot_linear[k] <= slot_number(slot_frame[k], slot_subframe[k]);
      return_difference[k] <= slot_difference(return_linear, slot_linear[k]);
      time_difference[k] <= time_difference_next[k];
    end
    epoch_delayed <= epoch;
    difference_epoch <= epoch_delayed;
    retire_epoch <= difference_epoch;
  end

  // slot_linear follows a claim one cycle late, so the epoch is compared from one cycle before the difference
  // a release computed before a claim or release of the same table is void. Each claim and each release
  // steps the table's epoch count by one; the three cycles of the comparison hold at most two steps (a
  // release, then a claim), so a changed table never shows its old count
  for (genvar k = 0; k < 2; k++) begin : g_retire
    assign retire[k] = retire_request[k] && retire_epoch[k] == epoch[k];
  end

  // table state updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= TABLE_FREE;
      state[1] <= TABLE_FREE;
      epoch <= '0;
      for (int k = 0; k < 2; k++) begin
        for (int axc = 0; axc < 64; axc++) begin
          section_count[{1'(k), 6'(axc)}] <= 3'd0;
        end
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (retire[k]) begin
          state[k] <= TABLE_FREE;
          epoch[k] <= epoch[k] + 2'd1;
          for (int axc = 0; axc < 64; axc++) begin
            section_count[{1'(k), 6'(axc)}] <= 3'd0;
          end
        end else begin
          if (lookup_start && lookup_match[k]) begin
            state[k] <= TABLE_IN_USE;
          end else if (claim && target == 1'(k)) begin
            state[k] <= place_last ? TABLE_CLOSED : TABLE_OPEN;
            epoch[k] <= epoch[k] + 2'd1;
          end else if (close_table[k]) begin
            state[k] <= TABLE_CLOSED;
          end
          if (commit[k]) begin
            section_count[{1'(k), place_axc}] <= target_count + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (claim && target == 1'(k)) begin
        slot_frame[k] <= place_frame;
        slot_subframe[k] <= place_subframe;
      end
    end
  end

endmodule

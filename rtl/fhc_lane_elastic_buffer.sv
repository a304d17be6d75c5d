module fhc_lane_elastic_buffer
  import fhc_pkg::*;
(
  // write side, lane clock
  input  logic                     clk_lane,
  input  logic                     rst_lane_n,
  input  logic                     core_ready,
  input  logic                     write_enable,
  input  logic                     entry_valid,
  input  logic [2:0]               entry_axc,
  input  logic [POS_BITS-1:0]      entry_pos,
  input  logic                     entry_parity,
  input  logic [ENTRY_BITS-1:0]    entry_data,
  output logic [15:0]              overflow_count,

  // read side, core clock
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     flush,
  input  logic                     lane_idle,
  input  logic                     ready,
  input  logic [POS_BITS-1:0]      lane_pos,
  input  logic [HFN_BITS-1:0]      lane_hfn,
  input  logic [LANE_AXC-1:0]      take,
  output logic [LANE_AXC-1:0]      head_valid,
  output logic [ENTRY_BITS-1:0]    head_data [LANE_AXC],
  output logic [POS_BITS-1:0]      head_pos [LANE_AXC],
  output logic [HFN_BITS-1:0]      head_hfn [LANE_AXC],

  input  logic                     scan_en
);

  // pointers count modulo 2 x depth on the middle of a reflected gray code, which wraps with one bit changing
  localparam int MODULUS = 2 * EB_DEPTH;
  localparam int POINTER_BITS = $clog2(MODULUS);
  localparam int GRAY_OFFSET = ((1 << POINTER_BITS) - MODULUS) / 2;
  localparam int ROW_BITS = $clog2(EB_DEPTH);
  localparam int WORD_BITS = ENTRY_BITS + POS_BITS + 1;
  localparam int AHEAD_LIMIT = 32;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [ROW_BITS-1:0] row_t;

  function automatic pointer_t pointer_increment(input pointer_t pointer);
    if (pointer == pointer_t'(MODULUS - 1)) begin
      return '0;
    end
    return pointer + pointer_t'(1);
  endfunction

  function automatic pointer_t gray_encode(input pointer_t pointer);
    pointer_t shifted;
    shifted = pointer + pointer_t'(GRAY_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic pointer_t gray_decode(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary - pointer_t'(GRAY_OFFSET);
  endfunction

  function automatic logic pointer_lap(input pointer_t pointer);
    return pointer >= pointer_t'(EB_DEPTH);
  endfunction

  function automatic row_t pointer_row(input pointer_t pointer);
    return row_t'(pointer_lap(pointer) ? pointer - pointer_t'(EB_DEPTH) : pointer);
  endfunction

  // write side
  pointer_t                write_pointer [LANE_AXC];
  pointer_t                write_gray [LANE_AXC];
  pointer_t                read_gray_sync [LANE_AXC];
  pointer_t                read_pointer_lane [LANE_AXC];
  logic [LANE_AXC-1:0]     full;
  logic [LANE_AXC-1:0]     write;
  logic [WORD_BITS-1:0]    write_word;

  // read side
  pointer_t                read_pointer [LANE_AXC];
  pointer_t                read_gray [LANE_AXC];
  pointer_t                write_gray_sync [LANE_AXC];
  pointer_t                write_pointer_core [LANE_AXC];
  logic [LANE_AXC-1:0]     load;
  logic [WORD_BITS-1:0]    read_word [LANE_AXC];
  logic [POS_BITS-1:0]     reference_pos;
  logic [HFN_BITS-1:0]     reference_hfn;
  logic [HFN_BITS-1:0]     reference_next;
  logic [HFN_BITS-1:0]     reference_previous;

  assign write_word = {entry_parity, entry_pos, entry_data};

  for (genvar axc = 0; axc < LANE_AXC; axc++) begin : g_fifo
    logic [WORD_BITS-1:0]  rows [EB_DEPTH];

    // write pointer
    fhc_sync #(
      .WIDTH (POINTER_BITS)
    ) u_read_sync (
      .clk      (clk_lane),
      .async_in (read_gray[axc]),
      .sync_out (read_gray_sync[axc])
    );

    assign read_pointer_lane[axc] = gray_decode(read_gray_sync[axc]);
    assign full[axc] = (pointer_row(write_pointer[axc]) == pointer_row(read_pointer_lane[axc]))
                       && (pointer_lap(write_pointer[axc]) != pointer_lap(read_pointer_lane[axc]));
    assign write[axc] = entry_valid && entry_axc == 3'(axc) && write_enable && core_ready && !full[axc];

    // The pointers are registers of this generate block, not elements of the arrays above,
    // which are written here by continuous assignment: an unpacked array written from one
    // process per element is taken for a memory in synthesis, which then dropped the reset of
    // most read pointers (the netlist of commit 03dc738).
    pointer_t  write_pointer_reg;
    pointer_t  write_gray_reg;
    pointer_t  read_pointer_reg;
    pointer_t  read_gray_reg;

    assign write_pointer[axc] = write_pointer_reg;
    assign write_gray[axc] = write_gray_reg;
    assign read_pointer[axc] = read_pointer_reg;
    assign read_gray[axc] = read_gray_reg;

    // pointers stay at zero while the core side is in reset
    always_ff @(posedge clk_lane) begin
      if (!rst_lane_n || !core_ready) begin
        write_pointer_reg <= '0;
        write_gray_reg <= gray_encode('0);
      end else if (write[axc]) begin
        write_pointer_reg <= pointer_increment(write_pointer_reg);
        write_gray_reg <= gray_encode(pointer_increment(write_pointer_reg));
      end
    end

    // one clock gate per entry row
    for (genvar row = 0; row < EB_DEPTH; row++) begin : g_row
      logic                  row_clock;
      logic [WORD_BITS-1:0]  row_word;

      fhc_clock_gate u_gate (
        .clk       (clk_lane),
        .enable    (write[axc] && pointer_row(write_pointer[axc]) == row_t'(row)),
        .scan_en   (scan_en),
        .gated_clk (row_clock)
      );

      always_ff @(posedge row_clock) begin
        row_word <= write_word;
      end

      assign rows[row] = row_word;
    end

    // read pointer
    fhc_sync #(
      .WIDTH (POINTER_BITS)
    ) u_write_sync (
      .clk      (clk_core),
      .async_in (write_gray[axc]),
      .sync_out (write_gray_sync[axc])
    );

    assign write_pointer_core[axc] = gray_decode(write_gray_sync[axc]);
    assign load[axc] = !flush && write_pointer_core[axc] != read_pointer[axc] && (!head_valid[axc] || take[axc]);
    assign read_word[axc] = rows[pointer_row(read_pointer[axc])];

    // The fifo is emptied while the lane is down: the read pointer takes the write pointer.
    // The lane side reads this pointer through its own synchronizer, apart from core_ready, so
    // the pointer may move by more than one Gray step only while the lane cannot write: its run
    // has ended or it is in reset (lane_idle). Otherwise it moves one step at a time, as it
    // does while it follows a running lane's write pointer with core_ready high. A core reset
    // therefore holds the read pointer until the lane has seen core_ready fall and ended its run.
    always_ff @(posedge clk_core) begin
      if (!rst_core_n || flush) begin
        if (lane_idle || (rst_core_n && ready)) begin
          read_pointer_reg <= write_pointer_core[axc];
          read_gray_reg <= gray_encode(write_pointer_core[axc]);
        end
        head_valid[axc] <= 1'b0;
      end else if (load[axc]) begin
        read_pointer_reg <= pointer_increment(read_pointer_reg);
        read_gray_reg <= gray_encode(pointer_increment(read_pointer_reg));
        head_valid[axc] <= 1'b1;
      end else if (take[axc]) begin
        head_valid[axc] <= 1'b0;
      end
    end

    // head register; the hyperframe is rebuilt from its parity and the distance to the lane position
    always_ff @(posedge clk_core) begin
      if (load[axc]) begin
        head_data[axc] <= read_word[axc][ENTRY_BITS-1:0];
        head_pos[axc] <= read_word[axc][ENTRY_BITS +: POS_BITS];
        if (read_word[axc][WORD_BITS-1] == reference_hfn[0]) begin
          head_hfn[axc] <= reference_hfn;
        end else if (read_word[axc][ENTRY_BITS +: POS_BITS] - reference_pos < POS_BITS'(AHEAD_LIMIT)) begin
          head_hfn[axc] <= reference_next;
        end else begin
          head_hfn[axc] <= reference_previous;
        end
      end
    end

  end

  // lane position and its neighbours, taken together
  always_ff @(posedge clk_core) begin
    reference_pos <= lane_pos;
    reference_hfn <= lane_hfn;
    reference_next <= (lane_hfn == 8'd149) ? 8'd0 : lane_hfn + 8'd1;
    reference_previous <= (lane_hfn == 8'd0) ? 8'd149 : lane_hfn - 8'd1;
  end

  // one count per entry dropped
  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      overflow_count <= '0;
    end else if (entry_valid && write_enable && core_ready && full[entry_axc]) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

endmodule

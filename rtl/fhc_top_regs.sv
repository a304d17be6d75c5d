module fhc_top_regs
  import fhc_pkg::*;
(
  // ring side, from the top node
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,
  input  logic                      reg_request,
  input  logic                      reg_write,
  input  logic [REG_ADDR_BITS-1:0]  reg_address,
  input  logic [REG_DATA_BITS-1:0]  reg_write_data,
  output logic                      reg_done,
  output logic [REG_DATA_BITS-1:0]  reg_read_data,
  output logic                      reg_error,

  // core side
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      rst_ring_core_n,
  output logic                      uplane_enable,
  output logic [LANES-1:0]          lane_enable,
  input  logic [LANES-1:0]          lane_up,
  input  logic [LANES-1:0]          sweep_lanes,
  input  logic [31:0]               stale_entries,
  input  logic [15:0]               dropped_messages,
  input  logic [15:0]               dropped_descriptors,
  input  logic                      time_known,
  input  logic [7:0]                time_frame,
  input  logic [3:0]                time_subframe,
  input  logic [3:0]                time_symbol,
  input  logic [4:0]                time_burst,
  input  logic [1:0][1:0]           table_state,
  input  logic [1:0][7:0]           table_frame,
  input  logic [1:0][3:0]           table_subframe
);

  localparam logic [31:0] IDENTITY = 32'h4648_4301;

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LANE_MASK = 8'h02;
  localparam logic [7:0] ADDRESS_LANE_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_STALE_ENTRIES = 8'h04;
  localparam logic [7:0] ADDRESS_DROPPED_MESSAGES = 8'h05;
  localparam logic [7:0] ADDRESS_DROPPED_DESCRIPTORS = 8'h06;
  localparam logic [7:0] ADDRESS_SCHEDULER_TIME = 8'h07;
  localparam logic [7:0] ADDRESS_SECTION_TABLES = 8'h08;

  logic                      write_control;
  logic                      write_lane_mask;
  logic                      read_core;
  logic                      local_done;
  logic                      local_error;
  logic                      control_done;
  logic                      control_error;
  logic                      lane_mask_done;
  logic                      lane_mask_error;
  logic                      status_done;
  logic                      status_error;
  logic [REG_DATA_BITS-1:0]  status_read_data;
  logic [1:0]                control;
  logic                      send_enable;
  logic [LANES-1:0]          lane_mask;
  logic [31:0]               status_word;
  logic [31:0]               section_tables;
  logic [REG_DATA_BITS-1:LANES] unused_write_data;

  // access decode
  assign write_control = reg_write && reg_address == ADDRESS_CONTROL;
  assign write_lane_mask = reg_write && reg_address == ADDRESS_LANE_MASK;
  assign read_core = !reg_write
                     && reg_address >= ADDRESS_CONTROL
                     && reg_address <= ADDRESS_SECTION_TABLES;

  // reserved bits of a write are ignored
  assign unused_write_data = reg_write_data[REG_DATA_BITS-1:LANES];

  // ring-domain answers: identity, unmapped addresses and writes to read-only registers
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      local_done <= 1'b0;
      local_error <= 1'b0;
    end else begin
      local_done <= reg_request && !write_control && !write_lane_mask && !read_core;
      local_error <= reg_write || reg_address != ADDRESS_IDENTITY;
    end
  end

  // configuration registers
  fhc_cfg_handshake #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_control (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .request         (reg_request && write_control),
    .write_data      (reg_write_data[1:0]),
    .done            (control_done),
    .error           (control_error),
    .clk_dest        (clk_core),
    .rst_dest_n      (rst_core_n),
    .rst_ring_dest_n (rst_ring_core_n),
    .value           (control)
  );

  assign send_enable = control[0];
  assign uplane_enable = control[1];

  fhc_cfg_handshake #(
    .WIDTH       (LANES),
    .RESET_VALUE ({LANES{1'b1}})
  ) u_lane_mask (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .request         (reg_request && write_lane_mask),
    .write_data      (reg_write_data[LANES-1:0]),
    .done            (lane_mask_done),
    .error           (lane_mask_error),
    .clk_dest        (clk_core),
    .rst_dest_n      (rst_core_n),
    .rst_ring_dest_n (rst_ring_core_n),
    .value           (lane_mask)
  );

  // send enable acts as a mask of every lane
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      lane_enable <= '0;
    end else begin
      lane_enable <= lane_mask & {LANES{send_enable}};
    end
  end

  assign section_tables = {2'b00, table_state[1], table_subframe[1], table_frame[1],
                           2'b00, table_state[0], table_subframe[0], table_frame[0]};

  // core status words; the select is the held ring address, stable while the capture toggles
  always_comb begin
    status_word = '0;
    case (reg_address)
      ADDRESS_CONTROL: begin
        status_word[1:0] = control;
      end
      ADDRESS_LANE_MASK: begin
        status_word[LANES-1:0] = lane_mask;
      end
      ADDRESS_LANE_STATUS: begin
        status_word[15:0] = {sweep_lanes, lane_up};
      end
      ADDRESS_STALE_ENTRIES: begin
        status_word = stale_entries;
      end
      ADDRESS_DROPPED_MESSAGES: begin
        status_word[15:0] = dropped_messages;
      end
      ADDRESS_DROPPED_DESCRIPTORS: begin
        status_word[15:0] = dropped_descriptors;
      end
      ADDRESS_SCHEDULER_TIME: begin
        status_word[31] = time_known;
        status_word[23:0] = {time_frame, time_subframe, time_symbol, 3'b000, time_burst};
      end
      ADDRESS_SECTION_TABLES: begin
        status_word = section_tables;
      end
      default: begin
        status_word = '0;
      end
    endcase
  end

  fhc_status_capture #(
    .WIDTH (32)
  ) u_status (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .request         (reg_request && read_core),
    .done            (status_done),
    .error           (status_error),
    .read_data       (status_read_data),
    .clk_dest        (clk_core),
    .rst_dest_n      (rst_core_n),
    .rst_ring_dest_n (rst_ring_core_n),
    .status          (status_word)
  );

  // answer to the node, one source at a time
  assign reg_done = local_done || control_done || lane_mask_done || status_done;

  always_comb begin
    reg_error = status_error;
    reg_read_data = status_read_data;
    if (local_done) begin
      reg_error = local_error;
      reg_read_data = local_error ? '0 : IDENTITY;
    end else if (control_done) begin
      reg_error = control_error;
    end else if (lane_mask_done) begin
      reg_error = lane_mask_error;
    end
  end

endmodule

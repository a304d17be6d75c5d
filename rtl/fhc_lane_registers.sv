module fhc_lane_registers
  import fhc_pkg::*;
(
  // ring
  input  logic                  clk_ring,
  input  logic                  rst_ring_n,
  input  logic                  ring_in_valid,
  input  logic [RING_BITS-1:0]  ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_BITS-1:0]  ring_out_data,

  // lane domain
  input  logic                  clk_lane,
  input  logic                  rst_lane_n,
  input  logic                  rst_ring_lane_n,
  output logic                  lane_enable,
  output logic [7:0]            los_limit,
  input  logic [31:0]           lane_status,
  input  logic [15:0]           violation_count,
  input  logic [15:0]           sync_loss_count,
  input  logic [15:0]           overflow_count,

  // core domain
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  rst_ring_core_n,
  input  logic [31:0]           core_status,
  input  logic [31:0]           arrival
);

  localparam logic [7:0] ADDRESS_IDENTITY = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LANE_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_VIOLATIONS = 8'h03;
  localparam logic [7:0] ADDRESS_SYNC_LOSSES = 8'h04;
  localparam logic [7:0] ADDRESS_OVERFLOWS = 8'h05;
  localparam logic [7:0] ADDRESS_CORE_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_ARRIVAL = 8'h07;

  // "FL", version 1, elastic-buffer depth
  localparam logic [31:0] IDENTITY = {16'h464C, 8'h01, 8'(EB_DEPTH)};
  localparam logic [8:0] CONTROL_RESET = 9'h110;

  logic                      reg_request;
  logic                      reg_write;
  logic [REG_ADDR_BITS-1:0]  reg_address;
  logic [REG_DATA_BITS-1:0]  reg_write_data;
  logic                      reg_done;
  logic [REG_DATA_BITS-1:0]  reg_read_data;
  logic                      reg_error;

  logic                      lane_read;
  logic                      core_read;
  logic                      control_write;
  logic                      immediate;
  logic                      control_done;
  logic                      control_error;
  logic                      lane_done;
  logic                      lane_error;
  logic [31:0]               lane_data;
  logic                      core_done;
  logic                      core_error;
  logic [31:0]               core_data;
  logic [8:0]                control;
  logic [31:0]               lane_selected;
  logic [31:0]               core_selected;

  fhc_ring_node u_node (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .in_valid       (ring_in_valid),
    .in_data        (ring_in_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  // address decode
  assign control_write = reg_write && reg_address == ADDRESS_CONTROL;
  assign lane_read = !reg_write && reg_address >= ADDRESS_CONTROL && reg_address <= ADDRESS_OVERFLOWS;
  assign core_read = !reg_write && (reg_address == ADDRESS_CORE_STATUS || reg_address == ADDRESS_ARRIVAL);
  assign immediate = reg_request && !control_write && !lane_read && !core_read;

  // identity at once; unmapped addresses and writes to read-only registers fail at once
  assign reg_done = immediate || control_done || lane_done || core_done;
  assign reg_error = immediate ? !(reg_address == ADDRESS_IDENTITY && !reg_write)
                   : (control_done && control_error) || (lane_done && lane_error) || (core_done && core_error);
  assign reg_read_data = immediate && reg_address == ADDRESS_IDENTITY ? IDENTITY
                       : immediate ? '0
                       : lane_done ? lane_data
                       : core_done ? core_data
                       : '0;

  // control, lane domain
  fhc_cfg_handshake #(
    .WIDTH       (9),
    .RESET_VALUE (CONTROL_RESET)
  ) u_control (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .request         (reg_request && control_write),
    .write_data      (reg_write_data[8:0]),
    .done            (control_done),
    .error           (control_error),
    .clk_dest        (clk_lane),
    .rst_dest_n      (rst_lane_n),
    .rst_ring_dest_n (rst_ring_lane_n),
    .value           (control)
  );

  assign los_limit = control[7:0];
  assign lane_enable = control[8];

  // lane-domain reads; the address is held by the node from request to done
  always_comb begin
    case (reg_address)
      ADDRESS_CONTROL:     lane_selected = {23'd0, control};
      ADDRESS_LANE_STATUS: lane_selected = lane_status;
      ADDRESS_VIOLATIONS:  lane_selected = {16'd0, violation_count};
      ADDRESS_SYNC_LOSSES: lane_selected = {16'd0, sync_loss_count};
      default:             lane_selected = {16'd0, overflow_count};
    endcase
  end

  fhc_status_capture #(
    .WIDTH (32)
  ) u_lane_status (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .request         (reg_request && lane_read),
    .done            (lane_done),
    .error           (lane_error),
    .read_data       (lane_data),
    .clk_dest        (clk_lane),
    .rst_dest_n      (rst_lane_n),
    .rst_ring_dest_n (rst_ring_lane_n),
    .status          (lane_selected)
  );

  // core-domain reads
  assign core_selected = reg_address[0] ? arrival : core_status;

  fhc_status_capture #(
    .WIDTH (32)
  ) u_core_status (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .request         (reg_request && core_read),
    .done            (core_done),
    .error           (core_error),
    .read_data       (core_data),
    .clk_dest        (clk_core),
    .rst_dest_n      (rst_core_n),
    .rst_ring_dest_n (rst_ring_core_n),
    .status          (core_selected)
  );

endmodule

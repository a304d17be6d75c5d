module fhc_top_ring_master
  import fhc_top_check_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        ring_rx_valid,
  output logic [15:0] ring_rx_data,
  input  logic        ring_tx_valid,
  input  logic [15:0] ring_tx_data
);

  localparam int TIMEOUT_CYCLES = 3000;

  logic [15:0] received [3];
  int flit;
  logic frame_done;
  logic [15:0] frame_header;
  logic [31:0] frame_data;
  int frames_out;

  // power-on state, again before each test of a run
  function automatic void initialize();
    ring_rx_valid = 1'b0;
    ring_rx_data = '0;
    flit = 0;
    frame_done = 1'b0;
    frames_out = 0;
  endfunction

  initial initialize();

  logic trace;
  initial trace = $test$plusargs("ring_trace");

  // frames leaving the ring
  always @(posedge clk) begin
    if (trace && (ring_rx_valid || ring_tx_valid))
      $display("ring %0t rx %0d %h tx %0d %h", $time, ring_rx_valid, ring_rx_data, ring_tx_valid, ring_tx_data);
    frame_done <= 1'b0;
    if (!rst_n) begin
      flit = 0;
    end
    else if (ring_tx_valid) begin
      received[flit] = ring_tx_data;
      flit = flit + 1;
      if (flit == 3) begin
        flit = 0;
        frame_header <= received[0];
        frame_data <= {received[1], received[2]};
        frame_done <= 1'b1;
        frames_out <= frames_out + 1;
      end
    end
    else if (flit != 0) begin
      fail($sformatf("ring frame of %0d flits leaves ring_tx", flit));
      flit = 0;
    end
  end

  // frame onto ring_rx on three consecutive cycles, driven at the falling edge so that the rising edge after the
  // call's next falling edge samples the header
  task automatic send_frame(input logic [15:0] header, input logic [31:0] data);
    @(negedge clk);
    ring_rx_valid = 1'b1;
    ring_rx_data = header;
    @(negedge clk);
    ring_rx_data = data[31:16];
    @(negedge clk);
    ring_rx_data = data[15:0];
    @(negedge clk);
    ring_rx_valid = 1'b0;
    ring_rx_data = '0;
  endtask

  // one access, hop 0 is the top node, hop 1 + L lane L
  task automatic access(input logic write, input int hop, input logic [7:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output logic error, output logic answered);
    logic [15:0] header;
    int waited;

    header = {write ? 2'b01 : 2'b10, 4'(hop), 1'b0, 1'b0, address};
    send_frame(header, write ? write_data : 32'h0);
    answered = 1'b0;
    error = 1'b0;
    read_data = '0;
    waited = 0;
    while (!answered && waited < TIMEOUT_CYCLES) begin
      @(posedge clk);
      waited = waited + 1;
      if (frame_done) begin
        if (frame_header[15:14] != 2'b11) begin
          fail($sformatf("ring request %h to hop %0d address %h left unanswered", frame_header, hop, address));
          return;
        end
        if (frame_header[13:10] != 4'd0 || frame_header[8] != 1'b0 || frame_header[7:0] != address)
          fail($sformatf("ring response header %h for hop %0d address %h", frame_header, hop, address));
        if (write && !frame_header[9] && frame_data != write_data)
          fail($sformatf("ring write response data %h, written %h", frame_data, write_data));
        answered = 1'b1;
        error = frame_header[9];
        read_data = frame_data;
      end
    end
  endtask

  task automatic write_register(input int hop, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    logic answered;
    access(1'b1, hop, address, data, read_data, error, answered);
    if (!answered)
      fail($sformatf("ring write to hop %0d address %h not answered", hop, address));
    else if (error)
      fail($sformatf("ring write to hop %0d address %h answered with error", hop, address));
  endtask

  task automatic read_register(input int hop, input logic [7:0] address, output logic [31:0] data);
    logic error;
    logic answered;
    access(1'b0, hop, address, 32'h0, data, error, answered);
    if (!answered)
      fail($sformatf("ring read of hop %0d address %h not answered", hop, address));
    else if (error)
      fail($sformatf("ring read of hop %0d address %h answered with error", hop, address));
  endtask

endmodule

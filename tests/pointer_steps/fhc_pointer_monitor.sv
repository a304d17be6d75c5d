// A Gray pointer of the elastic buffer may change by one bit at an edge while the far side can take
// it. The simulation moves every synchronizer bit together, so a larger step is the only trace here
// of a code that the far side could capture half changed. Each code is sampled before the edge, so
// a step is judged against the far side's state at the edge that made it.
module fhc_pointer_monitor
  import fhc_pkg::*;
#(
  parameter int POINTER_BITS = $clog2(2 * EB_DEPTH)
) (
  input  logic                    clk_lane,
  input  logic                    rst_lane_n,
  input  logic                    write_enable,
  input  logic [POINTER_BITS-1:0] write_gray [LANE_AXC],
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    flush,
  input  logic [POINTER_BITS-1:0] read_gray [LANE_AXC]
);

  // A lane clock counts as running at a core edge when one of its rising edges lies within this
  // many periods before or after it. A step made while the clock seems stopped is held until the
  // next rising edge, which decides it.
  localparam real NEAR_PERIODS = 1.5;

  logic [POINTER_BITS-1:0] read_code [LANE_AXC];
  logic [POINTER_BITS-1:0] write_code [LANE_AXC];
  logic [POINTER_BITS-1:0] held_from [LANE_AXC];
  logic [POINTER_BITS-1:0] held_to [LANE_AXC];
  bit held [LANE_AXC];
  realtime held_edge [LANE_AXC];
  longint unsigned read_steps = 0;
  longint unsigned write_steps = 0;
  longint unsigned larger_steps = 0;

  // Each side is judged from the second edge after its reset is first seen, because the codes
  // before it hold random initial values.

  // lane clock activity
  realtime lane_rise = 0.0;
  realtime lane_period = 0.0;

  function automatic bit lane_edge_within(input realtime first, input realtime second);
    return lane_period == 0.0 || second - first <= NEAR_PERIODS * lane_period;
  endfunction

  // read pointer, against a lane side whose clock runs, out of reset and writing a run
  bit read_armed = 1'b0;
  bit core_reset_seen = 1'b0;
  bit lane_writing = 1'b0;
  bit lane_clock_near = 1'b0;
  realtime read_edge = 0.0;

  always @(posedge clk_core) begin
    for (int axc = 0; axc < LANE_AXC; axc++) begin
      if (read_armed && read_gray[axc] != read_code[axc]) begin
        read_steps++;
        if ($countones(read_gray[axc] ^ read_code[axc]) > 1) begin
          larger_steps++;
          if (lane_writing && lane_clock_near)
            $fatal(1, "read pointer of AxC %0d went from Gray %b to %b at the core edge at %.3f ns, lane writing",
                   axc, read_code[axc], read_gray[axc], read_edge);
          if (lane_writing) begin
            held[axc] = 1'b1;
            held_from[axc] = read_code[axc];
            held_to[axc] = read_gray[axc];
            held_edge[axc] = read_edge;
          end
        end
      end
      read_code[axc] = read_gray[axc];
    end
    read_edge = $realtime;
    lane_writing = rst_lane_n && write_enable;
    lane_clock_near = lane_edge_within(lane_rise, $realtime);
    read_armed = core_reset_seen;
    core_reset_seen = core_reset_seen || !rst_core_n;
  end

  // write pointer, against a core side that loads from the FIFO while lane_up is high
  bit write_armed = 1'b0;
  bit lane_reset_seen = 1'b0;
  bit core_loading = 1'b0;
  realtime write_edge = 0.0;

  always @(posedge clk_lane) begin
    for (int axc = 0; axc < LANE_AXC; axc++) begin
      if (held[axc] && lane_edge_within(held_edge[axc], $realtime))
        $fatal(1, "read pointer of AxC %0d went from Gray %b to %b at the core edge at %.3f ns, lane writing",
               axc, held_from[axc], held_to[axc], held_edge[axc]);
      held[axc] = 1'b0;

      if (write_armed && write_gray[axc] != write_code[axc]) begin
        write_steps++;
        if ($countones(write_gray[axc] ^ write_code[axc]) > 1) begin
          larger_steps++;
          if (core_loading)
            $fatal(1, "write pointer of AxC %0d went from Gray %b to %b at the lane edge at %.3f ns, lane_up high",
                   axc, write_code[axc], write_gray[axc], write_edge);
        end
      end
      write_code[axc] = write_gray[axc];
    end
    write_edge = $realtime;
    core_loading = !flush;
    write_armed = lane_reset_seen;
    lane_reset_seen = lane_reset_seen || !rst_lane_n;

    if (lane_rise > 0.0 && (lane_period == 0.0 || $realtime - lane_rise < lane_period))
      lane_period = $realtime - lane_rise;
    lane_rise = $realtime;
  end

  final
    $display("pointer steps: %0d read, %0d write, %0d of more than one Gray bit, none while the far side could take them",
             read_steps, write_steps, larger_steps);

endmodule

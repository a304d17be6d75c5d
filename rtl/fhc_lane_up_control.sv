module fhc_lane_up_control (
  // core side
  input  logic  clk_core,
  input  logic  rst_core_n,
  input  logic  lane_alive,
  input  logic  running,
  input  logic  numbers_valid,
  input  logic  moved,
  output logic  up,
  output logic  lane_up,
  output logic  lane_up_next,
  output logic  stalled,
  output logic  core_ready,

  // lane side
  input  logic  clk_lane,
  output logic  core_ready_lane,
  output logic  remote_los_lane
);

  localparam int WATCHDOG_BITS = 9;

  logic [WATCHDOG_BITS-1:0]  idle_cycles;
  logic                      expired;

  // the lane may write once it has stopped since the core reset
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else if (!running || !lane_alive) begin
      core_ready <= 1'b1;
    end
  end

  // position watchdog, 512 core cycles
  assign expired = (idle_cycles == '1) && !moved;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !up || moved) begin
      idle_cycles <= '0;
    end else begin
      idle_cycles <= idle_cycles + WATCHDOG_BITS'(1);
    end
  end

  // a stopped lane stays down until it has lost and regained sync. The stall is the only record
  // that the lane clock stopped, so a core reset leaves it: it ends with the lane's run, which the
  // lane ends once its clock runs again and it sees the stall, or with a lane reset.
  always_ff @(posedge clk_core) begin
    if (!running || !lane_alive) begin
      stalled <= 1'b0;
    end else if (up && expired) begin
      stalled <= 1'b1;
    end
  end

  logic up_next;

  always_comb begin
    up_next = up;
    if (!running || !lane_alive || expired) begin
      up_next = 1'b0;
    end else if (core_ready && numbers_valid && !stalled) begin
      up_next = 1'b1;
    end
  end

  // lane_up leaves the partition from the up flop, which a lane reset clears by the third core
  // edge through the alive synchronizer and a core reset at the first edge
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      up <= 1'b0;
    end else begin
      up <= up_next;
    end
  end

  assign lane_up = up;
  assign lane_up_next = up_next;

  // to the lane side
  fhc_sync u_ready_sync (
    .clk      (clk_lane),
    .async_in (core_ready),
    .sync_out (core_ready_lane)
  );

  fhc_sync u_los_sync (
    .clk      (clk_lane),
    .async_in (stalled),
    .sync_out (remote_los_lane)
  );

endmodule

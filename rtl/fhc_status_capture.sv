module fhc_status_capture #(
  parameter int WIDTH = 32
) (
  // ring side
  input  logic              clk_ring,
  input  logic              rst_ring_n,
  input  logic              request,
  output logic              done,
  output logic              error,
  output logic [31:0]       read_data,

  // destination side
  input  logic              clk_dest,
  input  logic              rst_dest_n,
  input  logic              rst_ring_dest_n,
  input  logic [WIDTH-1:0]  status
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_WAIT,
    RING_LAUNCHED
  } ring_state_t;

  ring_state_t       state;
  logic [4:0]        timer;
  logic              request_toggle;
  logic              acknowledge_sync;
  logic              aligned;

  logic              request_sync;
  logic              acknowledge_toggle;
  logic              acknowledge_out;
  logic              refused;
  logic              pending;
  logic [WIDTH-1:0]  held_status;

  // ring side
  // the acknowledge reaches the ring side gated by the ring reset's copy in the destination domain,
  // which asserts at once: after a ring reset both sides read 0, whether or not the destination clock
  // runs, and the next request is launched at once
  assign acknowledge_out = acknowledge_toggle && rst_ring_dest_n;

  fhc_sync u_acknowledge_sync (
    .clk      (clk_ring),
    .async_in (acknowledge_out),
    .sync_out (acknowledge_sync)
  );

  assign aligned = (acknowledge_sync == request_toggle);

  // a toggle left outstanding by a reset or a timeout must come back before the next launch
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      state <= RING_IDLE;
      timer <= 5'd0;
      request_toggle <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      timer <= timer + 5'd1;
      case (state)
        RING_IDLE: begin
          if (request) begin
            state <= RING_WAIT;
            timer <= 5'd0;
          end
        end
        RING_WAIT: begin
          if (aligned) begin
            state <= RING_LAUNCHED;
            request_toggle <= ~request_toggle;
          end else if (timer == 5'd31) begin
            state <= RING_IDLE;
            done <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
          end
        end
        default: begin
          if (aligned) begin
            state <= RING_IDLE;
            done <= 1'b1;
            error <= refused;
            read_data <= '0;
            if (!refused) begin
              read_data[WIDTH-1:0] <= held_status;
            end
          end else if (timer == 5'd31) begin
            state <= RING_IDLE;
            done <= 1'b1;
            error <= 1'b1;
            read_data <= '0;
          end
        end
      endcase
    end
  end

  // destination side
  fhc_sync u_request_sync (
    .clk      (clk_dest),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  assign pending = (request_sync != acknowledge_toggle);

  // the acknowledge follows the request, so a lone reset of the destination is never taken as a
  // new request; a ring reset clears it as it clears the request toggle (as in the configuration
  // handshake). During either reset the read is refused.
  always_ff @(posedge clk_dest) begin
    if (!rst_ring_dest_n) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_sync;
    end
    if (pending) begin
      refused <= !(rst_dest_n && rst_ring_dest_n);
      held_status <= status;
    end
  end

endmodule

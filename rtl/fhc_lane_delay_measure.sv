module fhc_lane_delay_measure
  import fhc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 up,
  input  logic                 wrapped,
  input  logic [HFN_BITS-1:0]  lane_hfn,
  output logic [31:0]          arrival
);

  logic [31:0] cycle_count;

  // core cycles since the core reset, common to every lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

  // radio-frame boundary: the position wraps into hyperframe 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= '0;
    end else if (up && wrapped && lane_hfn == '0) begin
      arrival <= cycle_count;
    end
  end

endmodule

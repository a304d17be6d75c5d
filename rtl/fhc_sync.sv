module fhc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_first;
  logic [WIDTH-1:0] sync_second;

  // two stages, no reset and no scan
  always_ff @(posedge clk) begin
    sync_first <= async_in;
    sync_second <= sync_first;
  end

  assign sync_out = sync_second;

endmodule

// kept as a module of its own: synchronizers with the same inputs that serve different corners
// of the die must not be merged by synthesis
(* keep_hierarchy *)
module fhc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_first;
  logic reset_second;

  // asserts at once, releases after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_first <= 1'b0;
      reset_second <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      reset_second <= reset_first;
    end
  end

  // in test mode the reset follows its port, so scan controls it
  assign rst_out_n = test_mode ? rst_in_n : reset_second;

endmodule

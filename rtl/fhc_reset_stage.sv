// kept as a module of its own, so that synthesis does not merge the stages of different units
(* keep_hierarchy *)
module fhc_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule

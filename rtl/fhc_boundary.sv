// kept as a module of its own: its ent_ready flop takes the same input and reset as the regroup
// write's first grant history bit, and synthesis would otherwise merge the two across the band
(* keep_hierarchy *)
module fhc_boundary
  import fhc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // partition outputs
  input  logic                     ent_valid,
  input  logic [2:0]               ent_axc,
  input  logic [ENT_POS_BITS-1:0]  ent_pos,
  input  logic [ENTRY_BITS-1:0]    ent_data,
  input  logic [HFN_BITS-1:0]      lane_hfn,
  input  logic [7:0]               lane_frame,
  input  logic                     lane_up,

  // partition input
  output logic                     ent_ready,

  // top side
  input  logic                     grant,
  output logic                     entry_valid,
  output logic [2:0]               entry_axc,
  output logic [ENT_POS_BITS-1:0]  entry_pos,
  output logic [ENTRY_BITS-1:0]    entry_data,
  output logic [HFN_BITS-1:0]      status_hfn,
  output logic [7:0]               status_frame,
  output logic                     status_up
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      status_up <= 1'b0;
      ent_ready <= 1'b0;
    end else begin
      entry_valid <= ent_valid;
      status_up <= lane_up;
      ent_ready <= grant;
    end
  end

  always_ff @(posedge clk) begin
    entry_axc <= ent_axc;
    entry_pos <= ent_pos;
    entry_data <= ent_data;
    status_hfn <= lane_hfn;
    status_frame <= lane_frame;
  end

endmodule

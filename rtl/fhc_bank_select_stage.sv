// One bank pair's stage of the read select: the pair's word where one of its banks was read in
// the previous cycle, ORed onto the partial word from the next pair out. It keeps its own copy
// of the pair's select, so that no select wire crosses the band.
(* keep_hierarchy *)
module fhc_bank_select_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       read_enable,
  input  logic [1:0][127:0] read_data,
  input  logic [127:0]     incoming,
  output logic [127:0]     partial
);

  logic [1:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= read_enable;
    end
  end

  assign partial = incoming | (read_data[0] & {128{select[0]}}) | (read_data[1] & {128{select[1]}});

endmodule

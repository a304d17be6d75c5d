// 16-bank read select: the word of the one bank read in the previous cycle, registered.
// The eight bank pairs lie along the band, so the select is a chain of one stage per pair:
// pairs 0 to 3 pass their partial word rightwards and pairs 7 to 4 leftwards, and the two
// halves meet in the output register between pairs 3 and 4. Each crossing of the band then
// carries one 128-bit partial word instead of every bank's word (the top's first global
// route had 63,551 gcells of overflow on the horizontal layers, over the bank pairs).
module fhc_bank_select
  import fhc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2*LANES-1:0]           read_enable,
  input  logic [2*LANES-1:0][127:0]    read_data,
  output logic [127:0]                 word
);

  logic [LANES-1:0][127:0] partial;

  for (genvar pair = 0; pair < LANES; pair++) begin : g_pair
    logic [127:0] incoming;
    if (pair == 0 || pair == LANES - 1) begin : g_end
      assign incoming = '0;
    end else if (pair < LANES / 2) begin : g_left
      assign incoming = partial[pair - 1];
    end else begin : g_right
      assign incoming = partial[pair + 1];
    end

    fhc_bank_select_stage u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .read_enable (read_enable[2*pair +: 2]),
      .read_data   (read_data[2*pair +: 2]),
      .incoming    (incoming),
      .partial     (partial[pair])
    );
  end

  // the sram read, the chain and this register fill the whole cycle, so add nothing to it
  always_ff @(posedge clk) begin
    word <= partial[LANES/2 - 1] | partial[LANES/2];
  end

endmodule

module fhc_bank_select
  import fhc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2*LANES-1:0]           read_enable,
  input  logic [2*LANES-1:0][127:0]    read_data,
  output logic [127:0]                 word
);

  logic [2*LANES-1:0] select;
  logic [127:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= read_enable;
    end
  end

  // the sram read, the wire to here and this select fill the whole cycle, so add nothing to it
  always_comb begin
    selected = '0;
    for (int bank = 0; bank < 2 * LANES; bank++) begin
      selected = selected | (read_data[bank] & {128{select[bank]}});
    end
  end

  always_ff @(posedge clk) begin
    word <= selected;
  end

endmodule

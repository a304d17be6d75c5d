module fhc_lane_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  symbols,
  output logic [31:0]  data,
  output logic [3:0]   control,
  output logic [3:0]   code_violation,
  output logic [3:0]   disparity_violation
);

  logic        disparity;
  logic [4:0]  chain;
  logic [31:0] decoded;
  logic [3:0]  decoded_control;
  logic [3:0]  decoded_code;
  logic [3:0]  decoded_disparity;

  assign chain[0] = disparity;

  // four symbols per word, first in time at the low end
  for (genvar index = 0; index < 4; index++) begin : g_symbol
    fhc_lane_symbol_decoder u_symbol (
      .symbol              (symbols[10*index +: 10]),
      .disparity_in        (chain[index]),
      .data                (decoded[8*index +: 8]),
      .control             (decoded_control[index]),
      .code_violation      (decoded_code[index]),
      .disparity_violation (decoded_disparity[index]),
      .disparity_out       (chain[index+1])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disparity <= 1'b0;
      control <= '0;
      code_violation <= '0;
      disparity_violation <= '0;
    end else begin
      disparity <= chain[4];
      control <= decoded_control;
      code_violation <= decoded_code;
      disparity_violation <= decoded_disparity;
    end
  end

  always_ff @(posedge clk) begin
    data <= decoded;
  end

endmodule

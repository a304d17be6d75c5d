module fhc_regroup_banks
  import fhc_pkg::*;
(
  input  logic                             clk,

  // burst reads, one-hot over the banks
  input  logic [2*LANES-1:0]               read_enable,
  input  logic [7:0]                       read_address,

  // regroup writes, one per lane into its bank pair
  input  logic [LANES-1:0]                 write_valid,
  input  logic [LANES-1:0]                 write_upper,
  input  logic [LANES-1:0][7:0]            write_address,
  input  logic [LANES-1:0][127:0]          write_data,
  output logic [LANES-1:0]                 write_accept,

  // read words, valid the cycle after the read
  output logic [2*LANES-1:0][127:0]        read_data
);

  // reads go first, so a write waits
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_accept[lane] = write_valid[lane] && !read_enable[2*lane + int'(write_upper[lane])];
    end
  end

  for (genvar bank = 0; bank < 2 * LANES; bank++) begin : g_bank
    localparam int LANE = bank / 2;
    localparam logic UPPER = (bank % 2) == 1;

    logic write_here;
    logic enable;
    logic [7:0] address;

    assign write_here = write_valid[LANE] && (write_upper[LANE] == UPPER) && !read_enable[bank];
    assign enable = read_enable[bank] || write_here;
    assign address = read_enable[bank] ? read_address : write_address[LANE];

    fhc_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write_here),
      .address    (address),
      .write_data (write_data[LANE]),
      .read_data  (read_data[bank])
    );
  end

endmodule

module fhc_lane_entry_port
  import fhc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     up,
  input  logic                     lane_up_next,
  input  logic [LANE_AXC-1:0]      head_valid,
  input  logic [ENTRY_BITS-1:0]    head_data [LANE_AXC],
  input  logic [POS_BITS-1:0]      head_pos [LANE_AXC],
  input  logic [HFN_BITS-1:0]      head_hfn [LANE_AXC],
  output logic [LANE_AXC-1:0]      take,
  output logic                     ent_valid,
  input  logic                     ent_ready,
  output logic [2:0]               ent_axc,
  output logic [ENT_POS_BITS-1:0]  ent_pos,
  output logic [ENTRY_BITS-1:0]    ent_data
);

  logic                  granted;
  logic                  accept;
  logic [LANE_AXC-1:0]   priority_mask;
  logic [LANE_AXC-1:0]   masked;
  logic [LANE_AXC-1:0]   candidates;
  logic [LANE_AXC-1:0]   grant;
  logic [2:0]            grant_index;
  logic [ENTRY_BITS-1:0] selected_data;
  logic [ENT_POS_BITS-1:0] selected_pos;

  // ent_ready is a grant from the top. It is captured by this flop alone, without a reset, so
  // that the port's input reaches no logic in the cycle it arrives: a grant seen at one edge lets
  // the port send one entry at the next. The port takes nothing while up is low.
  always_ff @(posedge clk) begin
    granted <= ent_ready;
  end

  // round robin: the lowest ready fifo at or above the mask, else the lowest
  assign masked = head_valid & priority_mask;
  assign candidates = (masked != '0) ? masked : head_valid;
  assign grant = candidates & (~candidates + LANE_AXC'(1));

  assign accept = up && granted;
  assign take = accept ? grant : '0;

  always_comb begin
    grant_index = '0;
    selected_data = '0;
    selected_pos = '0;
    for (int axc = 0; axc < LANE_AXC; axc++) begin
      if (grant[axc]) begin
        grant_index = grant_index | 3'(axc);
      end
      selected_data = selected_data | ({ENTRY_BITS{grant[axc]}} & head_data[axc]);
      selected_pos = selected_pos | ({ENT_POS_BITS{grant[axc]}} & {head_hfn[axc], head_pos[axc]});
    end
  end

  // one beat per entry: ent_valid is high for one cycle with each entry taken, and only while
  // lane_up is high, since both flops see the same next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= 1'b0;
      priority_mask <= '1;
    end else begin
      ent_valid <= accept && (grant != '0) && lane_up_next;
      if (accept && grant != '0) begin
        priority_mask <= ~((grant << 1) - LANE_AXC'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && grant != '0) begin
      ent_axc <= grant_index;
      ent_pos <= selected_pos;
      ent_data <= selected_data;
    end
  end

endmodule

module fhc_ring_node
  import fhc_pkg::*;
(
  input  logic                      clk_ring,
  input  logic                      rst_ring_n,

  // ring
  input  logic                      in_valid,
  input  logic [RING_BITS-1:0]      in_data,
  output logic                      out_valid,
  output logic [RING_BITS-1:0]      out_data,

  // local registers
  output logic                      reg_request,
  output logic                      reg_write,
  output logic [REG_ADDR_BITS-1:0]  reg_address,
  output logic [REG_DATA_BITS-1:0]  reg_write_data,
  input  logic                      reg_done,
  input  logic [REG_DATA_BITS-1:0]  reg_read_data,
  input  logic                      reg_error
);

  typedef enum logic [1:0] {
    FRAME_DROP,
    FRAME_PASS,
    FRAME_LOCAL
  } frame_mode_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_RESPOND
  } node_state_t;

  logic [1:0]   flit_index;
  logic         header_allowed;
  frame_mode_t  frame_mode;
  frame_mode_t  header_mode;
  frame_mode_t  current_mode;
  node_state_t  state;
  logic [1:0]   response_index;
  logic [1:0]   header_type;
  logic [3:0]   header_hop;
  logic [RING_BITS-1:0] passed_flit;

  // header decode
  assign header_type = in_data[15:14];
  assign header_hop = in_data[13:10];

  always_comb begin
    header_mode = FRAME_DROP;
    if (state == NODE_IDLE && header_allowed) begin
      if (header_type == RING_RESPONSE) begin
        header_mode = FRAME_PASS;
      end else if (header_type == RING_WRITE || header_type == RING_READ) begin
        if (header_hop == 4'd0) begin
          header_mode = FRAME_LOCAL;
        end else begin
          header_mode = FRAME_PASS;
        end
      end
    end
  end

  always_comb begin
    current_mode = frame_mode;
    if (flit_index == 2'd0) begin
      current_mode = header_mode;
    end
  end

  // requests for a later node leave with one hop less
  always_comb begin
    passed_flit = in_data;
    if (flit_index == 2'd0 && header_type != RING_RESPONSE) begin
      passed_flit[13:10] = header_hop - 4'd1;
    end
  end

  // a header needs a cycle without valid or the end of a frame before it; sampled also
  // during reset, so a frame cut by the reset release is never taken from its middle
  always_ff @(posedge clk_ring) begin
    header_allowed <= !in_valid || flit_index == 2'd2;
  end

  // framing: three flits on consecutive valid cycles, a gap restarts it
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      flit_index <= 2'd0;
      frame_mode <= FRAME_DROP;
    end else if (!in_valid || flit_index == 2'd2) begin
      flit_index <= 2'd0;
    end else if (flit_index == 2'd0 && !header_allowed) begin
      flit_index <= 2'd0;
    end else begin
      flit_index <= flit_index + 2'd1;
      if (flit_index == 2'd0) begin
        frame_mode <= header_mode;
      end
    end
  end

  // local access
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      state <= NODE_IDLE;
      reg_request <= 1'b0;
      response_index <= 2'd0;
    end else begin
      reg_request <= 1'b0;
      case (state)
        NODE_IDLE: begin
          if (in_valid && flit_index == 2'd2 && frame_mode == FRAME_LOCAL) begin
            state <= NODE_ACCESS;
            reg_request <= 1'b1;
          end
        end
        NODE_ACCESS: begin
          if (reg_done) begin
            state <= NODE_RESPOND;
            response_index <= 2'd1;
          end
        end
        default: begin
          response_index <= response_index + 2'd1;
          if (response_index == 2'd2) begin
            state <= NODE_IDLE;
          end
        end
      endcase
    end
  end

  // held frame, no reset needed
  always_ff @(posedge clk_ring) begin
    if (state == NODE_IDLE && in_valid && current_mode == FRAME_LOCAL) begin
      case (flit_index)
        2'd0: begin
          reg_write <= (header_type == RING_WRITE);
          reg_address <= in_data[7:0];
        end
        2'd1: begin
          reg_write_data[31:16] <= in_data;
        end
        default: begin
          reg_write_data[15:0] <= in_data;
        end
      endcase
    end
    if (state == NODE_ACCESS && reg_done && !reg_write) begin
      reg_write_data <= reg_read_data;
    end
  end

  // output register
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (state == NODE_ACCESS) begin
      out_valid <= reg_done;
      out_data <= {RING_RESPONSE, 4'd0, reg_error, 1'b0, reg_address};
    end else if (state == NODE_RESPOND) begin
      out_valid <= 1'b1;
      if (response_index == 2'd1) begin
        out_data <= reg_write_data[31:16];
      end else begin
        out_data <= reg_write_data[15:0];
      end
    end else begin
      out_valid <= in_valid && current_mode == FRAME_PASS;
      out_data <= passed_flit;
    end
  end

endmodule

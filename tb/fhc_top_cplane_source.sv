module fhc_top_cplane_source (
  input  logic        clk,
  input  longint      cycle,
  input  logic        cpl_ready,
  output logic        cpl_valid,
  output logic [63:0] cpl_data,
  output logic        cpl_last,
  output int          accepted,
  output longint      last_accept_cycle
);

  typedef struct {
    logic [63:0] data;
    logic last;
    int gap;
  } item_t;

  item_t items[$];
  int idle;
  logic holding;
  logic trace;

  initial trace = $test$plusargs("cpl_trace");

  // power-on state, again before each test of a run
  function automatic void initialize();
    items.delete();
    cpl_valid = 1'b0;
    cpl_data = '0;
    cpl_last = 1'b0;
    accepted = 0;
    last_accept_cycle = -1;
    idle = 0;
    holding = 1'b0;
  endfunction

  initial initialize();

  task automatic push(input logic [63:0] data, input logic last, input int gap);
    item_t item;
    item.data = data;
    item.last = last;
    item.gap = gap;
    items.push_back(item);
  endtask

  function automatic int pending();
    return items.size() + (holding ? 1 : 0);
  endfunction

  // the transfer at the rising edge
  always @(posedge clk) begin
    if (holding && cpl_ready) begin
      if (trace)
        $display("cpl %0t taken %h last %0d", $time, cpl_data, cpl_last);
      holding = 1'b0;
      accepted = accepted + 1;
      last_accept_cycle = cycle;
    end
  end

  // outputs change at the falling edge
  always @(negedge clk) begin
    item_t item;

    if (!holding && idle > 0) begin
      idle = idle - 1;
    end
    else if (!holding && items.size() > 0 && items[0].gap > 0) begin
      idle = items[0].gap - 1;
      items[0].gap = 0;
    end
    else if (!holding && items.size() > 0) begin
      item = items.pop_front();
      holding = 1'b1;
      cpl_data = item.data;
      cpl_last = item.last;
    end

    cpl_valid = holding;
  end

endmodule

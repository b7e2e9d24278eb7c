module request_counter
  import operand_store_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_reset_n,

  input  logic                     count_event,
  input  logic                     load,
  input  logic [CFG_DATA_BITS-1:0] load_value,

  output logic [CFG_DATA_BITS-1:0] count
);

  logic [CFG_DATA_BITS-1:0] base;
  logic [CFG_DATA_BITS-1:0] next;

  // an event that reaches the counter with a load is counted after it
  assign base = load ? load_value : count;
  assign next = (count_event & ~&base) ? base + 1'b1 : base;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      count <= '0;
    end else begin
      count <= next;
    end
  end

endmodule

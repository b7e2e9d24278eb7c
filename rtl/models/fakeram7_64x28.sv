// Simulation model of the kit macro, whose own model is empty. A write replaces the
// word, and every access, a write too, puts the old word on the read data one cycle later.
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [0:63];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule

module flow_control
  import operand_store_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset_n,

  input  logic [PARTITIONS-1:0] partition_stall,
  input  logic                  descriptor_write,
  input  logic                  req_valid,

  output logic                  hold,
  output logic                  req_ready,
  output logic                  accept
);

  logic run;

  // one gate at the crossing of the spine arms
  assign hold = |partition_stall;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      run <= 1'b0;
    end else begin
      run <= 1'b1;
    end
  end

  assign req_ready = run & core_reset_n & ~hold & ~descriptor_write;
  assign accept = req_valid & req_ready;

endmodule

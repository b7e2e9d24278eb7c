module request_events
  import operand_store_pkg::*;
(
  input  logic core_clk,
  input  logic core_reset_n,

  input  logic req_valid,
  input  logic req_ready,

  output logic accepted,
  output logic stalled
);

  logic [EVENT_STAGES-1:0] accepted_stage;
  logic [EVENT_STAGES-1:0] stalled_stage;

  // The first stage is placed beside the request port and the last beside the control port. Reset stages count
  // an edge with req_valid high at the end of a core reset as one stall, as the definition asks.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      accepted_stage <= '0;
      stalled_stage <= '0;
    end else begin
      accepted_stage <= {accepted_stage[EVENT_STAGES-2:0], req_valid & req_ready};
      stalled_stage <= {stalled_stage[EVENT_STAGES-2:0], req_valid & ~req_ready};
    end
  end

  assign accepted = accepted_stage[EVENT_STAGES-1];
  assign stalled = stalled_stage[EVENT_STAGES-1];

endmodule

module bank_arbiter
  import operand_store_pkg::*;
(
  input  logic [LANES-1:0]          candidates,
  input  logic [LANES*ROW_BITS-1:0] rows,
  input  logic [LANES*LANES-1:0]    same_word,
  output logic                      active,
  output logic [ROW_BITS-1:0]       leader_row,
  output logic [LANES-1:0]          grant,
  output logic [LANES-1:0]          writer
);

  logic [LANES-1:0]         leader;
  logic [ROW_BITS-1:0]      row_terms [LANES];

  assign active = |candidates;

  // one-hot leader, lowest candidate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_leader
    localparam logic [LANES-1:0] LOWER = (LANES'(1) << lane) - LANES'(1);
    assign leader[lane] = candidates[lane] & ~|(candidates & LOWER);
    assign row_terms[lane] = rows[lane*ROW_BITS +: ROW_BITS] & {ROW_BITS{leader[lane]}};
  end

  // leader row for the srams
  always_comb begin
    leader_row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leader_row = leader_row | row_terms[lane];
    end
  end

  // grants
  // The row compares against every other lane are made when the request is loaded, so a grant
  // is the leader ANDed with a stored match and the replay loop holds no comparator. Lanes on
  // one word are granted together, so the highest of them is found among the candidates.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_grant
    localparam logic [LANES-1:0] HIGHER = ~((LANES'(2) << lane) - LANES'(1));
    logic [LANES-1:0] word_lanes;

    assign word_lanes = same_word[lane*LANES +: LANES];
    assign grant[lane] = candidates[lane] & |(leader & word_lanes);
    assign writer[lane] = grant[lane] & ~|(candidates & word_lanes & HIGHER);
  end

endmodule

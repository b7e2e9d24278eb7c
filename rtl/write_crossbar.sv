module write_crossbar
  import operand_store_pkg::*;
(
  input  logic [BANKS_PER_PARTITION*LANES-1:0]     select,
  input  logic [LANES*WORD_BITS-1:0]               lane_wdata,
  output logic [BANKS_PER_PARTITION*WORD_BITS-1:0] bank_wdata
);

  logic [WORD_BITS-1:0] terms [BANKS_PER_PARTITION][LANES];

  for (genvar bank = 0; bank < BANKS_PER_PARTITION; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign terms[bank][lane] = lane_wdata[lane*WORD_BITS +: WORD_BITS] & {WORD_BITS{select[bank*LANES+lane]}};
    end

    always_comb begin
      bank_wdata[bank*WORD_BITS +: WORD_BITS] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bank_wdata[bank*WORD_BITS +: WORD_BITS] = bank_wdata[bank*WORD_BITS +: WORD_BITS] | terms[bank][lane];
      end
    end
  end

endmodule

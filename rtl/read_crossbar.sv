module read_crossbar
  import operand_store_pkg::*;
(
  input  logic [BANKS_PER_PARTITION*2*WORD_BITS-1:0] sram_rdata,
  input  logic [BANKS_PER_PARTITION-1:0]             half_select,
  input  logic [LANES*LOCAL_BANK_BITS-1:0]           lane_bank,
  output logic [LANES*WORD_BITS-1:0]                 lane_rdata
);

  logic [WORD_BITS-1:0] bank_rdata [BANKS_PER_PARTITION];

  // sram of each bank pair
  for (genvar bank = 0; bank < BANKS_PER_PARTITION; bank++) begin : g_bank
    assign bank_rdata[bank] = half_select[bank] ? sram_rdata[(2*bank+1)*WORD_BITS +: WORD_BITS] : sram_rdata[2*bank*WORD_BITS +: WORD_BITS];
  end

  // bank of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_rdata[lane*WORD_BITS +: WORD_BITS] = bank_rdata[lane_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS]];
  end

endmodule

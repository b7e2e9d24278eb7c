module pass_through
  import operand_store_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    scan_en,

  input  logic                    pt_in_valid,
  input  logic [TAG_BITS-1:0]     pt_in_tag,
  input  logic [PT_DATA_BITS-1:0] pt_in_data,
  output logic                    pt_out_valid,
  output logic [TAG_BITS-1:0]     pt_out_tag,
  output logic [PT_DATA_BITS-1:0] pt_out_data
);

  localparam int GROUPS = PT_DATA_BITS / WORD_BITS;

  logic                    first_valid;
  logic [TAG_BITS-1:0]     first_tag;
  logic [PT_DATA_BITS-1:0] first_data;

  // valid flops have no reset and no clock gate, so the delay stays two cycles through any reset
  always_ff @(posedge core_clk) begin
    first_valid <= pt_in_valid;
    pt_out_valid <= first_valid;
  end

  // first station
  // pt_in_valid comes straight from its port, and a gate's enable must settle ahead of the gate's clock, which runs
  // ahead of the registers by the tree behind the gate. The data is therefore gated a byte at a time, so that each
  // gate drives its registers with no buffer between and its clock comes late enough at 833 ps.
  gated_register #(
    .WIDTH (TAG_BITS)
  ) u_first_tag (
    .clk      (core_clk),
    .enable   (pt_in_valid),
    .scan_en  (scan_en),
    .data_in  (pt_in_tag),
    .data_out (first_tag)
  );

  for (genvar slice = 0; slice < PT_DATA_BITS / 8; slice++) begin : g_first
    gated_register #(
      .WIDTH (8)
    ) u_data (
      .clk      (core_clk),
      .enable   (pt_in_valid),
      .scan_en  (scan_en),
      .data_in  (pt_in_data[slice*8 +: 8]),
      .data_out (first_data[slice*8 +: 8])
    );
  end

  // second station
  gated_register #(
    .WIDTH (TAG_BITS)
  ) u_second_tag (
    .clk      (core_clk),
    .enable   (first_valid),
    .scan_en  (scan_en),
    .data_in  (first_tag),
    .data_out (pt_out_tag)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_second
    gated_register #(
      .WIDTH (WORD_BITS)
    ) u_data (
      .clk      (core_clk),
      .enable   (first_valid),
      .scan_en  (scan_en),
      .data_in  (first_data[group*WORD_BITS +: WORD_BITS]),
      .data_out (pt_out_data[group*WORD_BITS +: WORD_BITS])
    );
  end

endmodule

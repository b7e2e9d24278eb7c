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
  // Its registers take the load enable as a data select, not a clock gate: pt_in_valid comes straight from the port,
  // and a gate's enable would have to settle ahead of the gate's early clock, which 833 ps leaves no room for.
  always_ff @(posedge core_clk) begin
    if (pt_in_valid) begin
      first_tag <= pt_in_tag;
      first_data <= pt_in_data;
    end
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

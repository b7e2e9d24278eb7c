module request_input
  import operand_store_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_reset_n,
  input  logic                         scan_en,

  input  logic                         accept,
  input  logic                         hold,
  input  logic                         descriptor_write,

  // request port fields
  input  logic                         req_write,
  input  logic                         req_shared,
  input  logic [WARP_BITS-1:0]         req_warp,
  input  logic [TAG_BITS-1:0]          req_tag,
  input  logic [LANES-1:0]             req_mask,
  input  logic [LANES*OFFSET_BITS-1:0] req_addr,
  input  logic [LANES*WORD_BITS-1:0]   req_wdata,

  // descriptor read at the S1 load
  output logic                         descriptor_read,
  output logic [WARP_BITS-1:0]         in_warp,
  input  logic                         warp_loaded,
  input  logic [4:0]                   split,

  // S1 register
  output logic                         s1_valid,
  output logic                         s1_write,
  output logic                         s1_shared,
  output logic [WARP_BITS-1:0]         s1_warp,
  output logic [TAG_BITS-1:0]          s1_tag,
  output logic [LANES-1:0]             s1_mask,
  output logic [LANES*OFFSET_BITS-1:0] s1_addr,
  output logic [LANES*WORD_BITS-1:0]   s1_wdata,
  output logic                         s1_loaded,
  output logic [4:0]                   s1_split
);

  localparam int HEADER_BITS = 2 + WARP_BITS + TAG_BITS + LANES;
  localparam int LANE_BITS = OFFSET_BITS + WORD_BITS;

  logic                         in_valid;
  logic                         in_advance;
  logic                         s1_load;
  logic                         in_write;
  logic                         in_shared;
  logic [TAG_BITS-1:0]          in_tag;
  logic [LANES-1:0]             in_mask;
  logic [LANES*OFFSET_BITS-1:0] in_addr;
  logic [LANES*WORD_BITS-1:0]   in_wdata;

  // a descriptor write takes the SRAM, so IN waits one cycle and S1 gets a bubble
  assign in_advance = ~hold & ~descriptor_write;
  assign s1_load = in_advance & in_valid;
  assign descriptor_read = s1_load;

  // valid flags
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
    end else if (in_advance) begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      s1_valid <= 1'b0;
    end else if (!hold) begin
      s1_valid <= s1_load;
    end
  end

  // input register
  gated_register #(
    .WIDTH (HEADER_BITS)
  ) u_in_header (
    .clk      (core_clk),
    .enable   (accept),
    .scan_en  (scan_en),
    .data_in  ({req_write, req_shared, req_warp, req_tag, req_mask}),
    .data_out ({in_write, in_shared, in_warp, in_tag, in_mask})
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_in_lane
    gated_register #(
      .WIDTH (LANE_BITS)
    ) u_in_lane (
      .clk      (core_clk),
      .enable   (accept),
      .scan_en  (scan_en),
      .data_in  ({req_addr[lane*OFFSET_BITS +: OFFSET_BITS], req_wdata[lane*WORD_BITS +: WORD_BITS]}),
      .data_out ({in_addr[lane*OFFSET_BITS +: OFFSET_BITS], in_wdata[lane*WORD_BITS +: WORD_BITS]})
    );
  end

  // descriptor stage register
  gated_register #(
    .WIDTH (HEADER_BITS + 6)
  ) u_s1_header (
    .clk      (core_clk),
    .enable   (s1_load),
    .scan_en  (scan_en),
    .data_in  ({in_write, in_shared, in_warp, in_tag, in_mask, warp_loaded, split}),
    .data_out ({s1_write, s1_shared, s1_warp, s1_tag, s1_mask, s1_loaded, s1_split})
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_s1_lane
    gated_register #(
      .WIDTH (LANE_BITS)
    ) u_s1_lane (
      .clk      (core_clk),
      .enable   (s1_load),
      .scan_en  (scan_en),
      .data_in  ({in_addr[lane*OFFSET_BITS +: OFFSET_BITS], in_wdata[lane*WORD_BITS +: WORD_BITS]}),
      .data_out ({s1_addr[lane*OFFSET_BITS +: OFFSET_BITS], s1_wdata[lane*WORD_BITS +: WORD_BITS]})
    );
  end

endmodule

module address_stage
  import operand_store_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_reset_n,
  input  logic                                     scan_en,
  input  logic                                     hold,

  // S1 register and its descriptor
  input  logic                                     s1_valid,
  input  logic                                     s1_write,
  input  logic                                     s1_shared,
  input  logic [WARP_BITS-1:0]                     s1_warp,
  input  logic [TAG_BITS-1:0]                      s1_tag,
  input  logic [LANES-1:0]                         s1_mask,
  input  logic [LANES*OFFSET_BITS-1:0]             s1_addr,
  input  logic [LANES*WORD_BITS-1:0]               s1_wdata,
  input  logic                                     s1_loaded,
  input  logic [4:0]                               s1_split,
  input  logic [DESCRIPTOR_BITS-1:0]               descriptor,

  // error report, taken when the request moves into D
  output logic                                     error_found,
  output logic [WARP_BITS-1:0]                     error_warp,
  output logic [TAG_BITS-1:0]                      error_tag,

  // dispatch register
  output logic                                     d_valid,
  output logic                                     d_write,
  output logic [TAG_BITS-1:0]                      d_tag,
  output logic [PARTITIONS-1:0][LANES-1:0]         d_lane_mask,
  output logic [LANES*LOCAL_BANK_BITS-1:0]         d_bank,
  output logic [LANES*ROW_BITS-1:0]                d_row,
  output logic [LANES*WORD_BITS-1:0]               d_wdata
);

  localparam int HEADER_BITS = 1 + TAG_BITS + PARTITIONS * LANES;
  localparam int LANE_BITS = LOCAL_BANK_BITS + ROW_BITS + WORD_BITS;

  logic [ROW_BITS-1:0]                register_base;
  logic [ROW_BITS-1:0]                register_size;
  logic [3:0]                         shared_base;
  logic [3:0]                         shared_size;
  logic [1:0]                         swizzle_mode;
  logic [3:0]                         shared_start;
  logic [ROW_BITS+1:0]                register_room;
  logic [5:0]                         shared_room;
  logic [LANES-1:0]                   served;
  logic [LANES-1:0]                   error_lane;
  logic [LANES*BANK_BITS-1:0]         bank;
  logic [LANES*ROW_BITS-1:0]          row;
  logic [PARTITIONS-1:0][LANES-1:0]   lane_mask;
  logic                               d_load;

  // descriptor fields
  assign register_base = descriptor[8:0];
  assign register_size = descriptor[17:9];
  assign shared_base = descriptor[21:18];
  assign shared_size = descriptor[25:22];
  assign swizzle_mode = descriptor[27:26];

  // room left in each region above the window base (rows, or 32-row blocks when shared), negative past its end
  assign register_room = {1'b0, s1_split, 5'b00000} - {2'b00, register_base};
  assign shared_start = s1_split[3:0] + shared_base;
  assign shared_room = (6'd16 - {1'b0, s1_split}) - {2'b00, shared_base};

  // per lane checks and bank mapping
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_address u_lane (
      .requested     (s1_mask[lane]),
      .loaded        (s1_loaded),
      .shared        (s1_shared),
      .offset        (s1_addr[lane*OFFSET_BITS +: OFFSET_BITS]),
      .register_base (register_base),
      .register_size (register_size),
      .register_room (register_room),
      .shared_start  (shared_start),
      .shared_size   (shared_size),
      .shared_room   (shared_room),
      .swizzle_mode  (swizzle_mode),
      .served        (served[lane]),
      .error         (error_lane[lane]),
      .bank          (bank[lane*BANK_BITS +: BANK_BITS]),
      .row           (row[lane*ROW_BITS +: ROW_BITS])
    );

    for (genvar partition = 0; partition < PARTITIONS; partition++) begin : g_partition
      assign lane_mask[partition][lane] = served[lane] & (bank[lane*BANK_BITS+LOCAL_BANK_BITS +: 2] == partition[1:0]);
    end
  end

  // error report
  assign error_found = s1_valid & ~hold & (|error_lane);
  assign error_warp = s1_warp;
  assign error_tag = s1_tag;

  // dispatch register
  assign d_load = s1_valid & ~hold;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      d_valid <= 1'b0;
    end else if (!hold) begin
      d_valid <= s1_valid;
    end
  end

  gated_register #(
    .WIDTH (HEADER_BITS)
  ) u_d_header (
    .clk      (core_clk),
    .enable   (d_load),
    .scan_en  (scan_en),
    .data_in  ({s1_write, s1_tag, lane_mask}),
    .data_out ({d_write, d_tag, d_lane_mask})
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_d_lane
    gated_register #(
      .WIDTH (LANE_BITS)
    ) u_d_lane (
      .clk      (core_clk),
      .enable   (d_load),
      .scan_en  (scan_en),
      .data_in  ({bank[lane*BANK_BITS +: LOCAL_BANK_BITS], row[lane*ROW_BITS +: ROW_BITS], s1_wdata[lane*WORD_BITS +: WORD_BITS]}),
      .data_out ({d_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS], d_row[lane*ROW_BITS +: ROW_BITS], d_wdata[lane*WORD_BITS +: WORD_BITS]})
    );
  end

endmodule

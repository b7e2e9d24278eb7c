module response_merge
  import operand_store_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_reset_n,
  input  logic                                     scan_en,

  // tags in dispatch order
  input  logic                                     dispatch,
  input  logic [TAG_BITS-1:0]                      dispatch_tag,

  // partition output FIFO heads
  input  logic [PARTITIONS-1:0]                    partition_valid,
  input  logic [PARTITIONS-1:0][LANES*WORD_BITS-1:0] partition_rdata,
  output logic                                     rsp_pop,

  // response register
  output logic                                     rsp_valid,
  output logic [TAG_BITS-1:0]                      rsp_tag,
  output logic [LANES*WORD_BITS-1:0]               rsp_rdata
);

  localparam int TAG_ENTRIES = 8;
  localparam int POINTER_BITS = 3;
  localparam logic [POINTER_BITS:0] TAG_FULL = 4'(TAG_ENTRIES);

  logic [TAG_ENTRIES-1:0][TAG_BITS-1:0] tag_entry;
  logic [POINTER_BITS-1:0]              write_pointer;
  logic [POINTER_BITS-1:0]              read_pointer;
  logic [POINTER_BITS:0]                tag_count;
  logic                                 response_load;
  logic [LANES*WORD_BITS-1:0]           merged_rdata;

  // one gate at the crossing of the spine arms
  assign rsp_pop = &partition_valid;

  // tag FIFO
  for (genvar entry = 0; entry < TAG_ENTRIES; entry++) begin : g_tag
    gated_register #(
      .WIDTH (TAG_BITS)
    ) u_tag (
      .clk      (core_clk),
      .enable   (dispatch & (write_pointer == entry[POINTER_BITS-1:0])),
      .scan_en  (scan_en),
      .data_in  (dispatch_tag),
      .data_out (tag_entry[entry])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      write_pointer <= '0;
    end else if (dispatch) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
    end else if (rsp_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tag_count <= '0;
    end else if (dispatch & ~rsp_pop) begin
      tag_count <= tag_count + 1'b1;
    end else if (rsp_pop & ~dispatch) begin
      tag_count <= tag_count - 1'b1;
    end
  end

  // checks
  // Every partition holds each request once, so the FIFO never fills past its size. The checks start once reset
  // has been seen at an edge, because the state is arbitrary until then. The flag drives only the checks, so
  // synthesis removes it.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n & reset_seen & dispatch & ~rsp_pop) begin
      assert (tag_count != TAG_FULL);
    end
    if (core_reset_n & reset_seen & rsp_pop) begin
      assert (tag_count != 0);
    end
  end

  // response register
  always_comb begin
    merged_rdata = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      merged_rdata = merged_rdata | partition_rdata[partition];
    end
  end

  assign response_load = rsp_pop & core_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_pop;
    end
  end

  gated_register #(
    .WIDTH (TAG_BITS)
  ) u_rsp_tag (
    .clk      (core_clk),
    .enable   (response_load),
    .scan_en  (scan_en),
    .data_in  (tag_entry[read_pointer]),
    .data_out (rsp_tag)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rsp_lane
    gated_register #(
      .WIDTH (WORD_BITS)
    ) u_rsp_lane (
      .clk      (core_clk),
      .enable   (response_load),
      .scan_en  (scan_en),
      .data_in  (merged_rdata[lane*WORD_BITS +: WORD_BITS]),
      .data_out (rsp_rdata[lane*WORD_BITS +: WORD_BITS])
    );
  end

endmodule

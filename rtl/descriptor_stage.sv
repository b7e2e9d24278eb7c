module descriptor_stage
  import operand_store_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       scan_en,

  // request read, loaded into S1
  input  logic                       descriptor_read,
  input  logic [WARP_BITS-1:0]       in_warp,
  output logic                       warp_loaded,

  // control write
  input  logic                       descriptor_write,
  input  logic [WARP_BITS-1:0]       write_warp,
  input  logic [DESCRIPTOR_BITS-1:0] write_data,

  // entry of the request in S1
  input  logic                       s1_upper_half,
  output logic [DESCRIPTOR_BITS-1:0] descriptor
);

  localparam int SRAMS = 2;
  localparam int SRAM_ADDRESS_BITS = WARP_BITS - 1;

  logic [WARPS-1:0]                       loaded;
  logic                                   fresh;
  logic [SRAM_ADDRESS_BITS-1:0]           sram_address;
  logic [SRAMS-1:0][DESCRIPTOR_BITS-1:0] read_data;
  logic [DESCRIPTOR_BITS-1:0]             sram_descriptor;
  logic [DESCRIPTOR_BITS-1:0]             held_descriptor;

  // loaded flags
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      loaded <= '0;
    end else if (descriptor_write) begin
      loaded[write_warp] <= 1'b1;
    end
  end

  assign warp_loaded = loaded[in_warp];

  // descriptor SRAMs, warps 0-63 and 64-127
  assign sram_address = descriptor_write ? write_warp[SRAM_ADDRESS_BITS-1:0] : in_warp[SRAM_ADDRESS_BITS-1:0];

  for (genvar index = 0; index < SRAMS; index++) begin : g_sram
    logic chip_enable;

    assign chip_enable = descriptor_write ? (write_warp[WARP_BITS-1] == index[0]) : (descriptor_read & (in_warp[WARP_BITS-1] == index[0]));

    descriptor_sram u_sram (
      .clk          (core_clk),
      .chip_enable  (chip_enable),
      .write_enable (descriptor_write),
      .address      (sram_address),
      .write_data   (write_data),
      .read_data    (read_data[index])
    );
  end

  // SRAM output is valid only in the cycle after the read, so a held S1 uses the copy
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= descriptor_read;
    end
  end

  assign sram_descriptor = read_data[s1_upper_half];

  gated_register #(
    .WIDTH (DESCRIPTOR_BITS)
  ) u_held (
    .clk      (core_clk),
    .enable   (fresh),
    .scan_en  (scan_en),
    .data_in  (sram_descriptor),
    .data_out (held_descriptor)
  );

  assign descriptor = fresh ? sram_descriptor : held_descriptor;

endmodule

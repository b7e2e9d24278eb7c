module lane_address
  import operand_store_pkg::*;
(
  input  logic                   requested,
  input  logic                   loaded,
  input  logic                   shared,
  input  logic [OFFSET_BITS-1:0] offset,
  input  logic [ROW_BITS-1:0]    register_base,
  input  logic [ROW_BITS-1:0]    register_size,
  input  logic [ROW_BITS+1:0]    register_room,
  input  logic [3:0]             shared_start,
  input  logic [3:0]             shared_size,
  input  logic [5:0]             shared_room,
  input  logic [1:0]             swizzle_mode,

  output logic                   served,
  output logic                   error,
  output logic [BANK_BITS-1:0]   bank,
  output logic [ROW_BITS-1:0]    row
);

  logic [ROW_BITS-1:0] offset_row;
  logic [3:0]          offset_block;
  logic [ROW_BITS-1:0] register_row;
  logic [3:0]          shared_block;
  logic                register_ok;
  logic                shared_ok;
  logic [3:0]          swizzle;

  assign offset_row = offset[OFFSET_BITS-1:BANK_BITS];
  assign offset_block = offset[OFFSET_BITS-1:OFFSET_BITS-4];

  // region checks compare the offset against the room left above the base, so no sum is on the check path
  assign register_ok = (offset_row < register_size) & ~register_room[ROW_BITS+1] & ({1'b0, offset_row} < register_room[ROW_BITS:0]);
  assign shared_ok = (offset_block < shared_size) & ~shared_room[5] & ({1'b0, offset_block} < shared_room[4:0]);

  // physical row
  assign register_row = register_base + offset_row;
  assign shared_block = shared_start + offset_block;
  assign row = shared ? {shared_block, offset_row[4:0]} : register_row;

  assign served = requested & loaded & (shared ? shared_ok : register_ok);
  assign error = requested & ~served;

  // swizzle
  always_comb begin
    case (swizzle_mode)
      2'd1:    swizzle = row[3:0];
      2'd2:    swizzle = row[4:1];
      2'd3:    swizzle = row[5:2];
      default: swizzle = 4'b0000;
    endcase
  end

  assign bank = offset[BANK_BITS-1:0] ^ swizzle;

endmodule

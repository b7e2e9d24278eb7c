module control_port_core
  import operand_store_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       cfg_reset_n_in_core,
  input  logic                       scan_en,

  // crossing from the cfg_clk side
  input  logic                       xreq,
  input  logic [CFG_ADDR_BITS-1:0]   field_address,
  input  logic                       field_write,
  input  logic [CFG_DATA_BITS-1:0]   field_wdata,
  output logic                       xack,
  output logic [CFG_DATA_BITS-1:0]   read_data,

  // registers
  output logic [4:0]                 split,
  output logic                       descriptor_write,
  output logic [WARP_BITS-1:0]       descriptor_warp,
  output logic [DESCRIPTOR_BITS-1:0] descriptor_data,

  // error status
  input  logic                       error_found,
  input  logic [WARP_BITS-1:0]       error_warp,
  input  logic [TAG_BITS-1:0]        error_tag,

  // request events
  input  logic                       accepted,
  input  logic                       stalled
);

  localparam logic [CFG_ADDR_BITS-1:0] IDENTIFICATION_ADDRESS = 8'h00;
  localparam logic [CFG_ADDR_BITS-1:0] SPLIT_ADDRESS = 8'h01;
  localparam logic [CFG_ADDR_BITS-1:0] ERROR_ADDRESS = 8'h02;
  localparam logic [CFG_ADDR_BITS-1:0] ACCEPTED_ADDRESS = 8'h03;
  localparam logic [CFG_ADDR_BITS-1:0] STALLED_ADDRESS = 8'h04;

  logic                     xreq_seen;
  logic                     perform;
  logic                     register_write;
  logic                     split_write;
  logic                     error_clear;
  logic                     error_record;
  logic                     accepted_load;
  logic                     stalled_load;
  logic [CFG_DATA_BITS-1:0] accepted_count;
  logic [CFG_DATA_BITS-1:0] stalled_count;
  logic [4:0]               split_value;
  logic                     error_valid;
  logic [WARP_BITS-1:0]     error_status_warp;
  logic [TAG_BITS-1:0]      error_status_tag;
  logic [CFG_DATA_BITS-1:0] read_value;
  logic [7:0]               revision;

  sync_cell u_xreq_sync (
    .clk      (core_clk),
    .data_in  (xreq),
    .data_out (xreq_seen)
  );

  // handshake
  assign perform = xreq_seen & ~xack & core_reset_n & cfg_reset_n_in_core;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      xack <= 1'b0;
    end else if (perform) begin
      xack <= 1'b1;
    end else if (!xreq_seen) begin
      xack <= 1'b0;
    end
  end

  // write decode
  assign register_write = perform & field_write;
  assign split_write = register_write & (field_address == SPLIT_ADDRESS);
  assign error_clear = register_write & (field_address == ERROR_ADDRESS);

  assign descriptor_write = register_write & field_address[CFG_ADDR_BITS-1];
  assign descriptor_warp = field_address[WARP_BITS-1:0];
  assign descriptor_data = field_wdata[DESCRIPTOR_BITS-1:0];

  // register/shared split, saturating
  assign split_value = (field_wdata[4:0] > SPLIT_MAX) ? SPLIT_MAX : field_wdata[4:0];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      split <= SPLIT_RESET;
    end else if (split_write) begin
      split <= split_value;
    end
  end

  // error status, a new error wins over a clear in the same cycle
  assign error_record = error_found & (~error_valid | error_clear);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_valid <= 1'b0;
    end else if (error_record) begin
      error_valid <= 1'b1;
    end else if (error_clear) begin
      error_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      error_status_warp <= '0;
      error_status_tag <= '0;
    end else if (error_record) begin
      error_status_warp <= error_warp;
      error_status_tag <= error_tag;
    end else if (error_clear) begin
      error_status_warp <= '0;
      error_status_tag <= '0;
    end
  end

  // request counters
  assign accepted_load = register_write & (field_address == ACCEPTED_ADDRESS);
  assign stalled_load = register_write & (field_address == STALLED_ADDRESS);

  request_counter u_accepted_counter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .count_event  (accepted),
    .load         (accepted_load),
    .load_value   (field_wdata),
    .count        (accepted_count)
  );

  request_counter u_stalled_counter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .count_event  (stalled),
    .load         (stalled_load),
    .load_value   (field_wdata),
    .count        (stalled_count)
  );

  // revision byte, from tie cells that a metal ECO can reconnect
  revision_field #(
    .REVISION (IDENTIFICATION[7:0])
  ) u_revision (
    .revision (revision)
  );

  // read data
  always_comb begin
    read_value = '0;
    if (field_address == IDENTIFICATION_ADDRESS) begin
      read_value = {IDENTIFICATION[31:8], revision};
    end
    if (field_address == SPLIT_ADDRESS) begin
      read_value[4:0] = split;
    end
    if (field_address == ERROR_ADDRESS) begin
      read_value[31] = error_valid;
      read_value[8 +: WARP_BITS] = error_status_warp;
      read_value[TAG_BITS-1:0] = error_status_tag;
    end
    if (field_address == ACCEPTED_ADDRESS) begin
      read_value = accepted_count;
    end
    if (field_address == STALLED_ADDRESS) begin
      read_value = stalled_count;
    end
  end

  gated_register #(
    .WIDTH (CFG_DATA_BITS)
  ) u_read_data (
    .clk      (core_clk),
    .enable   (perform & ~field_write),
    .scan_en  (scan_en),
    .data_in  (read_value),
    .data_out (read_data)
  );

endmodule

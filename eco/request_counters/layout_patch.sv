// The ECO's new logic, as it is joined to the routed release-1.0 top. Every input is a net of that layout, named
// with _n where the layout holds the complement (the flops drive QN). The read multiplexer is built in front of
// the read data register's D pins, so the release-1.0 read logic stays in place and feeds read_value_old.
module layout_patch
  import operand_store_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       field_clk,

  input  logic                       core_reset_n_n,
  input  logic                       cfg_reset_n_in_core_n,
  input  logic                       xreq_seen_n,
  input  logic                       xack_n,
  input  logic                       field_write_n,
  input  logic [CFG_ADDR_BITS-1:0]   field_address_n,
  input  logic [DESCRIPTOR_BITS-1:0] field_wdata_n,
  input  logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] cfg_wdata_upper,

  input  logic                       req_valid,
  input  logic                       req_ready,

  input  logic [CFG_DATA_BITS-1:0]   read_value_old,
  output logic [CFG_DATA_BITS-1:0]   read_value
);

  logic                                   core_reset_n;
  logic                                   accepted;
  logic                                   stalled;
  logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] field_wdata_upper;

  assign core_reset_n = ~core_reset_n_n;

  request_events u_events (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .accepted     (accepted),
    .stalled      (stalled)
  );

  layout_patch_cfg u_control_cfg (
    .field_clk         (field_clk),
    .cfg_wdata_upper   (cfg_wdata_upper),
    .field_wdata_upper (field_wdata_upper)
  );

  layout_patch_core u_control_core (
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .cfg_reset_n_in_core_n (cfg_reset_n_in_core_n),
    .xreq_seen_n           (xreq_seen_n),
    .xack_n                (xack_n),
    .field_write_n         (field_write_n),
    .field_address_n       (field_address_n),
    .field_wdata_n         (field_wdata_n),
    .field_wdata_upper     (field_wdata_upper),
    .accepted              (accepted),
    .stalled               (stalled),
    .read_value_old        (read_value_old),
    .read_value            (read_value)
  );

endmodule

// upper data bits of the control field register, on its gated clock
module layout_patch_cfg
  import operand_store_pkg::*;
(
  input  logic                                   field_clk,
  input  logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] cfg_wdata_upper,
  output logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] field_wdata_upper
);

  layout_patch_field u_field (
    .field_clk         (field_clk),
    .cfg_wdata_upper   (cfg_wdata_upper),
    .field_wdata_upper (field_wdata_upper)
  );

endmodule

module layout_patch_field
  import operand_store_pkg::*;
(
  input  logic                                   field_clk,
  input  logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] cfg_wdata_upper,
  output logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] field_wdata_upper
);

  localparam int FIRST = CFG_ADDR_BITS + 1 + DESCRIPTOR_BITS;

  logic [FIRST+CFG_DATA_BITS-DESCRIPTOR_BITS-1:FIRST] data_out;

  always_ff @(posedge field_clk) begin
    data_out <= cfg_wdata_upper;
  end

  assign field_wdata_upper = data_out;

endmodule

// counters, load decode and the read multiplexer beside the control port
module layout_patch_core
  import operand_store_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_reset_n,
  input  logic                       cfg_reset_n_in_core_n,
  input  logic                       xreq_seen_n,
  input  logic                       xack_n,
  input  logic                       field_write_n,
  input  logic [CFG_ADDR_BITS-1:0]   field_address_n,
  input  logic [DESCRIPTOR_BITS-1:0] field_wdata_n,
  input  logic [CFG_DATA_BITS-1:DESCRIPTOR_BITS] field_wdata_upper,
  input  logic                       accepted,
  input  logic                       stalled,
  input  logic [CFG_DATA_BITS-1:0]   read_value_old,
  output logic [CFG_DATA_BITS-1:0]   read_value
);

  logic [CFG_ADDR_BITS-1:0] field_address;
  logic [CFG_DATA_BITS-1:0] field_wdata;
  logic                     register_write;
  logic [CFG_DATA_BITS-1:0] accepted_count;
  logic [CFG_DATA_BITS-1:0] stalled_count;

  assign field_address = ~field_address_n;
  assign field_wdata = {field_wdata_upper, ~field_wdata_n};
  assign register_write = ~xreq_seen_n & xack_n & core_reset_n & ~cfg_reset_n_in_core_n & ~field_write_n;

  request_counter u_accepted_counter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .count_event  (accepted),
    .load         (register_write & (field_address == 8'h03)),
    .load_value   (field_wdata),
    .count        (accepted_count)
  );

  request_counter u_stalled_counter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .count_event  (stalled),
    .load         (register_write & (field_address == 8'h04)),
    .load_value   (field_wdata),
    .count        (stalled_count)
  );

  // The release-1.0 logic reads 0x5452_4601 at address 0 and 0 at addresses 3 and 4.
  always_comb begin
    read_value = read_value_old;
    if (field_address == 8'h00) begin
      read_value[1:0] = IDENTIFICATION[1:0];
    end
    if (field_address == 8'h03) begin
      read_value = accepted_count;
    end
    if (field_address == 8'h04) begin
      read_value = stalled_count;
    end
  end

endmodule

module operand_store
  import operand_store_pkg::*;
(
  // clocks, resets and scan
  input  logic                          core_clk,
  input  logic                          cfg_clk,
  input  logic                          core_rst_n,
  input  logic                          cfg_rst_n,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  // request port
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic                          req_write,
  input  logic                          req_shared,
  input  logic [WARP_BITS-1:0]          req_warp,
  input  logic [TAG_BITS-1:0]           req_tag,
  input  logic [LANES-1:0]              req_mask,
  input  logic [LANES*OFFSET_BITS-1:0]  req_addr,
  input  logic [LANES*WORD_BITS-1:0]    req_wdata,

  // response port
  output logic                          rsp_valid,
  output logic [TAG_BITS-1:0]           rsp_tag,
  output logic [LANES*WORD_BITS-1:0]    rsp_rdata,

  // pass-through bus
  input  logic                          pt_in_valid,
  input  logic [TAG_BITS-1:0]           pt_in_tag,
  input  logic [PT_DATA_BITS-1:0]       pt_in_data,
  output logic                          pt_out_valid,
  output logic [TAG_BITS-1:0]           pt_out_tag,
  output logic [PT_DATA_BITS-1:0]       pt_out_data,

  // control port
  input  logic                          cfg_req,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]      cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]      cfg_wdata,
  output logic                          cfg_ack,
  output logic [CFG_DATA_BITS-1:0]      cfg_rdata
);

  logic                                       core_reset_n;
  logic                                       cfg_reset_n;
  logic                                       core_reset_n_in_cfg;
  logic                                       cfg_reset_n_in_core;

  logic                                       hold;
  logic                                       accept;
  logic [PARTITIONS-1:0]                      partition_stall;

  logic                                       descriptor_read;
  logic [WARP_BITS-1:0]                       in_warp;
  logic                                       warp_loaded;
  logic                                       descriptor_write;
  logic [WARP_BITS-1:0]                       descriptor_warp;
  logic [DESCRIPTOR_BITS-1:0]                 descriptor_data;
  logic [DESCRIPTOR_BITS-1:0]                 descriptor;
  logic [4:0]                                 split;

  logic                                       s1_valid;
  logic                                       s1_write;
  logic                                       s1_shared;
  logic [WARP_BITS-1:0]                       s1_warp;
  logic [TAG_BITS-1:0]                        s1_tag;
  logic [LANES-1:0]                           s1_mask;
  logic [LANES*OFFSET_BITS-1:0]               s1_addr;
  logic [LANES*WORD_BITS-1:0]                 s1_wdata;
  logic                                       s1_loaded;
  logic [4:0]                                 s1_split;

  logic                                       error_found;
  logic [WARP_BITS-1:0]                       error_warp;
  logic [TAG_BITS-1:0]                        error_tag;

  logic                                       d_valid;
  logic                                       d_write;
  logic [TAG_BITS-1:0]                        d_tag;
  logic [PARTITIONS-1:0][LANES-1:0]           d_lane_mask;
  logic [LANES*LOCAL_BANK_BITS-1:0]           d_bank;
  logic [LANES*ROW_BITS-1:0]                  d_row;
  logic [LANES*WORD_BITS-1:0]                 d_wdata;
  logic                                       dispatch;

  logic [PARTITIONS-1:0]                      partition_valid;
  logic [PARTITIONS-1:0][LANES*WORD_BITS-1:0] partition_rdata;
  logic                                       rsp_pop;

  logic                                       xreq;
  logic                                       xack;
  logic [CFG_ADDR_BITS-1:0]                   field_address;
  logic                                       field_write;
  logic [CFG_DATA_BITS-1:0]                   field_wdata;
  logic [CFG_DATA_BITS-1:0]                   read_data;

  logic                                       accepted;
  logic                                       stalled;

  // resets
  reset_synchronizer u_reset (
    .core_clk            (core_clk),
    .cfg_clk             (cfg_clk),
    .core_rst_n          (core_rst_n),
    .cfg_rst_n           (cfg_rst_n),
    .core_reset_n        (core_reset_n),
    .cfg_reset_n         (cfg_reset_n),
    .core_reset_n_in_cfg (core_reset_n_in_cfg),
    .cfg_reset_n_in_core (cfg_reset_n_in_core)
  );

  // request port and hold
  flow_control u_flow (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .partition_stall  (partition_stall),
    .descriptor_write (descriptor_write),
    .req_valid        (req_valid),
    .hold             (hold),
    .req_ready        (req_ready),
    .accept           (accept)
  );

  // input and descriptor stages
  request_input u_input (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .accept           (accept),
    .hold             (hold),
    .descriptor_write (descriptor_write),
    .req_write        (req_write),
    .req_shared       (req_shared),
    .req_warp         (req_warp),
    .req_tag          (req_tag),
    .req_mask         (req_mask),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .descriptor_read  (descriptor_read),
    .in_warp          (in_warp),
    .warp_loaded      (warp_loaded),
    .split            (split),
    .s1_valid         (s1_valid),
    .s1_write         (s1_write),
    .s1_shared        (s1_shared),
    .s1_warp          (s1_warp),
    .s1_tag           (s1_tag),
    .s1_mask          (s1_mask),
    .s1_addr          (s1_addr),
    .s1_wdata         (s1_wdata),
    .s1_loaded        (s1_loaded),
    .s1_split         (s1_split)
  );

  descriptor_stage u_descriptor (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .descriptor_read  (descriptor_read),
    .in_warp          (in_warp),
    .warp_loaded      (warp_loaded),
    .descriptor_write (descriptor_write),
    .write_warp       (descriptor_warp),
    .write_data       (descriptor_data),
    .s1_upper_half    (s1_warp[WARP_BITS-1]),
    .descriptor       (descriptor)
  );

  // address stage and dispatch register
  address_stage u_address (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .s1_valid     (s1_valid),
    .s1_write     (s1_write),
    .s1_shared    (s1_shared),
    .s1_warp      (s1_warp),
    .s1_tag       (s1_tag),
    .s1_mask      (s1_mask),
    .s1_addr      (s1_addr),
    .s1_wdata     (s1_wdata),
    .s1_loaded    (s1_loaded),
    .s1_split     (s1_split),
    .descriptor   (descriptor),
    .error_found  (error_found),
    .error_warp   (error_warp),
    .error_tag    (error_tag),
    .d_valid      (d_valid),
    .d_write      (d_write),
    .d_tag        (d_tag),
    .d_lane_mask  (d_lane_mask),
    .d_bank       (d_bank),
    .d_row        (d_row),
    .d_wdata      (d_wdata)
  );

  // partitions NW, NE, SW, SE
  assign dispatch = d_valid & ~hold;

  bank_partition u_partition0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (dispatch),
    .req_write     (d_write),
    .req_lane_mask (d_lane_mask[0]),
    .req_bank      (d_bank),
    .req_row       (d_row),
    .req_wdata     (d_wdata),
    .req_stall     (partition_stall[0]),
    .rsp_valid     (partition_valid[0]),
    .rsp_rdata     (partition_rdata[0]),
    .rsp_pop       (rsp_pop),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  bank_partition u_partition1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (dispatch),
    .req_write     (d_write),
    .req_lane_mask (d_lane_mask[1]),
    .req_bank      (d_bank),
    .req_row       (d_row),
    .req_wdata     (d_wdata),
    .req_stall     (partition_stall[1]),
    .rsp_valid     (partition_valid[1]),
    .rsp_rdata     (partition_rdata[1]),
    .rsp_pop       (rsp_pop),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  bank_partition u_partition2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (dispatch),
    .req_write     (d_write),
    .req_lane_mask (d_lane_mask[2]),
    .req_bank      (d_bank),
    .req_row       (d_row),
    .req_wdata     (d_wdata),
    .req_stall     (partition_stall[2]),
    .rsp_valid     (partition_valid[2]),
    .rsp_rdata     (partition_rdata[2]),
    .rsp_pop       (rsp_pop),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  bank_partition u_partition3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .req_valid     (dispatch),
    .req_write     (d_write),
    .req_lane_mask (d_lane_mask[3]),
    .req_bank      (d_bank),
    .req_row       (d_row),
    .req_wdata     (d_wdata),
    .req_stall     (partition_stall[3]),
    .rsp_valid     (partition_valid[3]),
    .rsp_rdata     (partition_rdata[3]),
    .rsp_pop       (rsp_pop),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  // response
  response_merge u_merge (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .dispatch        (dispatch),
    .dispatch_tag    (d_tag),
    .partition_valid (partition_valid),
    .partition_rdata (partition_rdata),
    .rsp_pop         (rsp_pop),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_rdata       (rsp_rdata)
  );

  // control port
  control_port_cfg u_control_cfg (
    .cfg_clk             (cfg_clk),
    .cfg_reset_n         (cfg_reset_n),
    .core_reset_n_in_cfg (core_reset_n_in_cfg),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .xreq                (xreq),
    .field_address       (field_address),
    .field_write         (field_write),
    .field_wdata         (field_wdata),
    .xack                (xack),
    .read_data           (read_data)
  );

  control_port_core u_control_core (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .cfg_reset_n_in_core (cfg_reset_n_in_core),
    .scan_en             (scan_en),
    .xreq                (xreq),
    .field_address       (field_address),
    .field_write         (field_write),
    .field_wdata         (field_wdata),
    .xack                (xack),
    .read_data           (read_data),
    .split               (split),
    .descriptor_write    (descriptor_write),
    .descriptor_warp     (descriptor_warp),
    .descriptor_data     (descriptor_data),
    .error_found         (error_found),
    .error_warp          (error_warp),
    .error_tag           (error_tag),
    .accepted            (accepted),
    .stalled             (stalled)
  );

  // request events, from the request port to the counters
  request_events u_events (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .accepted     (accepted),
    .stalled      (stalled)
  );

  // pass-through
  pass_through u_pass_through (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .pt_in_valid  (pt_in_valid),
    .pt_in_tag    (pt_in_tag),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_tag   (pt_out_tag),
    .pt_out_data  (pt_out_data)
  );

  // top chains are stitched in the layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule

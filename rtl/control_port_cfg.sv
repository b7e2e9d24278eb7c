module control_port_cfg
  import operand_store_pkg::*;
(
  input  logic                       cfg_clk,
  input  logic                       cfg_reset_n,
  input  logic                       core_reset_n_in_cfg,
  input  logic                       scan_en,

  // control port
  input  logic                       cfg_req,
  input  logic                       cfg_write,
  input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
  input  logic [CFG_DATA_BITS-1:0]   cfg_wdata,
  output logic                       cfg_ack,
  output logic [CFG_DATA_BITS-1:0]   cfg_rdata,

  // crossing to the core side
  output logic                       xreq,
  output logic [CFG_ADDR_BITS-1:0]   field_address,
  output logic                       field_write,
  output logic [CFG_DATA_BITS-1:0]   field_wdata,
  input  logic                       xack,
  input  logic [CFG_DATA_BITS-1:0]   read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ACKNOWLEDGE,
    RELEASE
  } state_t;

  state_t state;
  logic   xack_seen;
  logic   start;
  logic   complete;

  sync_cell u_xack_sync (
    .clk      (cfg_clk),
    .data_in  (xack),
    .data_out (xack_seen)
  );

  assign start = (state == IDLE) & cfg_req & ~xack_seen & cfg_reset_n & core_reset_n_in_cfg;
  assign complete = (state == REQUEST) & xack_seen & core_reset_n_in_cfg;

  // four-phase handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state <= IDLE;
      xreq <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= REQUEST;
            xreq <= 1'b1;
          end
        end
        REQUEST: begin
          // a core reset before the acknowledge drops the access, which starts again afterwards
          if (!core_reset_n_in_cfg) begin
            state <= IDLE;
            xreq <= 1'b0;
          end else if (xack_seen) begin
            state <= ACKNOWLEDGE;
            cfg_ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!cfg_req) begin
            state <= RELEASE;
            xreq <= 1'b0;
          end else if (!core_reset_n_in_cfg) begin
            xreq <= 1'b0;
          end
        end
        RELEASE: begin
          if (!xack_seen) begin
            state <= IDLE;
            cfg_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          xreq <= 1'b0;
          cfg_ack <= 1'b0;
        end
      endcase
    end
  end

  // access fields, held without reset so a cfg reset never changes what the core reads
  // The upper data bits come last, so that the fields of release 1.0 keep their places in the register.
  gated_register #(
    .WIDTH (CFG_ADDR_BITS + 1 + CFG_DATA_BITS)
  ) u_field (
    .clk      (cfg_clk),
    .enable   (start),
    .scan_en  (scan_en),
    .data_in  ({cfg_wdata[CFG_DATA_BITS-1:DESCRIPTOR_BITS], cfg_addr, cfg_write, cfg_wdata[DESCRIPTOR_BITS-1:0]}),
    .data_out ({field_wdata[CFG_DATA_BITS-1:DESCRIPTOR_BITS], field_address, field_write,
                field_wdata[DESCRIPTOR_BITS-1:0]})
  );

  // read data
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      cfg_rdata <= '0;
    end else if (complete & ~field_write) begin
      cfg_rdata <= read_data;
    end
  end

endmodule

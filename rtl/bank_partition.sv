module bank_partition
  import operand_store_pkg::*;
#(
  parameter int QUEUE_DEPTH_P = QUEUE_DEPTH
) (
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,

  // request from the dispatch register
  input  logic                                   req_valid,
  input  logic                                   req_write,
  input  logic [LANES-1:0]                       req_lane_mask,
  input  logic [LANES*LOCAL_BANK_BITS-1:0]       req_bank,
  input  logic [LANES*ROW_BITS-1:0]              req_row,
  input  logic [LANES*WORD_BITS-1:0]             req_wdata,
  output logic                                   req_stall,

  // output FIFO head
  output logic                                   rsp_valid,
  output logic [LANES*WORD_BITS-1:0]             rsp_rdata,
  input  logic                                   rsp_pop,

  // scan
  input  logic                                   scan_en,
  input  logic [PARTITION_CHAINS-1:0]            scan_in,
  output logic [PARTITION_CHAINS-1:0]            scan_out
);

  localparam int FIFO_DEPTH = QUEUE_DEPTH_P + 2;
  localparam int ENTRY_BITS = $clog2(FIFO_DEPTH);

  // service register
  logic                                 service_valid;
  logic                                 service_reserved;
  logic [LANES-1:0]                     service_pending;
  logic                                 service_write;
  logic [LANES*LOCAL_BANK_BITS-1:0]     service_bank;
  logic [LANES*ROW_BITS-1:0]            service_row;
  logic [LANES*WORD_BITS-1:0]           service_wdata;
  logic [LANES*LANES-1:0]               service_same_word;
  logic [LANES*LANES-1:0]               service_conflict;
  logic                                 service_header_clk;

  // request queue
  logic                                 queue_empty;
  logic                                 queue_full;
  logic                                 queue_push;
  logic                                 queue_pop;
  logic                                 queue_write;
  logic [LANES-1:0]                     queue_lane_mask;
  logic [LANES*LOCAL_BANK_BITS-1:0]     queue_bank;
  logic [LANES*ROW_BITS-1:0]            queue_row;
  logic [LANES*WORD_BITS-1:0]           queue_wdata;

  // next request for the service register
  logic                                 next_valid;
  logic                                 next_write;
  logic [LANES-1:0]                     next_lane_mask;
  logic [LANES*LOCAL_BANK_BITS-1:0]     next_bank;
  logic [LANES*ROW_BITS-1:0]            next_row;
  logic [LANES*WORD_BITS-1:0]           next_wdata;

  // arbitration
  logic                                 issue;
  logic                                 reserve;
  logic                                 done;
  logic                                 service_free;
  logic                                 service_load;
  logic [LANES-1:0]                     candidates [BANKS_PER_PARTITION];
  logic [LANES-1:0]                     grant [BANKS_PER_PARTITION];
  logic [BANKS_PER_PARTITION*LANES-1:0] writer;
  logic [ROW_BITS-1:0]                  leader_row [BANKS_PER_PARTITION];
  logic [BANKS_PER_PARTITION-1:0]       active;
  logic [LANES-1:0]                     granted;
  logic [LANES-1:0]                     pending_next;
  logic [LANES*LANES-1:0]               pending_conflict;

  // banks
  logic [BANKS_PER_PARTITION*WORD_BITS-1:0]   bank_wdata;
  logic [BANKS_PER_PARTITION*2*WORD_BITS-1:0] sram_rdata;

  // read stage
  logic                                 fill_valid;
  logic [ENTRY_BITS-1:0]                fill_entry;
  logic                                 fill_first;
  logic                                 fill_last;
  logic [LANES-1:0]                     fill_lanes;
  logic [LANES*LOCAL_BANK_BITS-1:0]     fill_bank;
  logic [BANKS_PER_PARTITION-1:0]       fill_half;
  logic [LANES*WORD_BITS-1:0]           fill_data;

  // output fifo
  logic [ENTRY_BITS-1:0]                fifo_tail;
  logic                                 fifo_full;

  // scan
  logic [PARTITION_CHAINS-1:0]          scan_unused;

  // The chains are stitched in the layout, so their outputs are tied low here.
  assign scan_out = '0;
  assign scan_unused = scan_in;

  // request queue
  partition_queue #(
    .DEPTH (QUEUE_DEPTH_P)
  ) u_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .load           (req_valid),
    .push           (queue_push),
    .in_write       (req_write),
    .in_lane_mask   (req_lane_mask),
    .in_bank        (req_bank),
    .in_row         (req_row),
    .in_wdata       (req_wdata),
    .pop            (queue_pop),
    .empty          (queue_empty),
    .full           (queue_full),
    .head_write     (queue_write),
    .head_lane_mask (queue_lane_mask),
    .head_bank      (queue_bank),
    .head_row       (queue_row),
    .head_wdata     (queue_wdata)
  );

  assign req_stall = queue_full;

  assign next_valid = ~queue_empty | req_valid;
  assign next_write = queue_empty ? req_write : queue_write;
  assign next_lane_mask = queue_empty ? req_lane_mask : queue_lane_mask;
  assign next_bank = queue_empty ? req_bank : queue_bank;
  assign next_row = queue_empty ? req_row : queue_row;
  assign next_wdata = queue_empty ? req_wdata : queue_wdata;

  // bank arbiters
  for (genvar bank = 0; bank < BANKS_PER_PARTITION; bank++) begin : g_arbiter
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign candidates[bank][lane] = service_pending[lane] & (service_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS] == LOCAL_BANK_BITS'(bank));
    end

    bank_arbiter u_arbiter (
      .candidates (candidates[bank]),
      .rows       (service_row),
      .same_word  (service_same_word),
      .active     (active[bank]),
      .leader_row (leader_row[bank]),
      .grant      (grant[bank]),
      .writer     (writer[bank*LANES +: LANES])
    );
  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
      granted = granted | grant[bank];
    end
  end

  // replay loop
  // A request is done when no two pending lanes share a bank on different rows. Taken from the
  // stored pair flags, this is the same as an empty next pending mask, but it is ready long
  // before the grants.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_conflict
    assign pending_conflict[lane*LANES +: LANES] = service_conflict[lane*LANES +: LANES] & service_pending & {LANES{service_pending[lane]}};
  end

  assign issue = service_valid & (service_reserved | ~fifo_full);
  assign reserve = issue & ~service_reserved;
  assign pending_next = service_pending & ~(granted & {LANES{issue}});
  assign done = issue & ~|pending_conflict;
  assign service_free = ~service_valid | done;
  assign service_load = service_free & next_valid;
  assign queue_pop = service_free & ~queue_empty;
  assign queue_push = req_valid & ~(service_free & queue_empty);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      service_valid <= 1'b0;
      service_reserved <= 1'b0;
      service_pending <= '0;
    end else if (service_free) begin
      service_valid <= next_valid;
      service_reserved <= 1'b0;
      service_pending <= next_lane_mask & {LANES{next_valid}};
    end else begin
      service_reserved <= service_reserved | issue;
      service_pending <= pending_next;
    end
  end

  // service payload
  clock_gate u_service_header_gate (
    .clk         (core_clk),
    .enable      (service_load),
    .test_enable (scan_en),
    .gated_clk   (service_header_clk)
  );

  always_ff @(posedge service_header_clk) begin
    service_write <= next_write;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_service_lane
    logic                        lane_clk;
    logic [LOCAL_BANK_BITS-1:0]  stored_bank;
    logic [ROW_BITS-1:0]         stored_row;
    logic [WORD_BITS-1:0]        stored_wdata;

    clock_gate u_lane_gate (
      .clk         (core_clk),
      .enable      (service_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      stored_bank <= next_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS];
      stored_row <= next_row[lane*ROW_BITS +: ROW_BITS];
      stored_wdata <= next_wdata[lane*WORD_BITS +: WORD_BITS];
    end

    assign service_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS] = stored_bank;
    assign service_row[lane*ROW_BITS +: ROW_BITS] = stored_row;
    assign service_wdata[lane*WORD_BITS +: WORD_BITS] = stored_wdata;
  end

  // lane pairs, compared on loading
  for (genvar lane = 0; lane < LANES; lane++) begin : g_pair
    for (genvar other = 0; other < LANES; other++) begin : g_other
      if (other > lane) begin : g_upper
        logic same_bank;
        logic same_row;
        logic stored_same_word;
        logic stored_conflict;

        assign same_bank = next_bank[lane*LOCAL_BANK_BITS +: LOCAL_BANK_BITS] == next_bank[other*LOCAL_BANK_BITS +: LOCAL_BANK_BITS];
        assign same_row = next_row[lane*ROW_BITS +: ROW_BITS] == next_row[other*ROW_BITS +: ROW_BITS];

        always_ff @(posedge service_header_clk) begin
          stored_same_word <= same_bank & same_row;
          stored_conflict <= same_bank & ~same_row;
        end

        assign service_same_word[lane*LANES+other] = stored_same_word;
        assign service_same_word[other*LANES+lane] = stored_same_word;
        assign service_conflict[lane*LANES+other] = stored_conflict;
        assign service_conflict[other*LANES+lane] = stored_conflict;
      end else if (other == lane) begin : g_diagonal
        assign service_same_word[lane*LANES+other] = 1'b1;
        assign service_conflict[lane*LANES+other] = 1'b0;
      end
    end
  end

  // write crossbar
  write_crossbar u_write_crossbar (
    .select     (writer),
    .lane_wdata (service_wdata),
    .bank_wdata (bank_wdata)
  );

  // srams
  // The write enable comes straight from the service register, off the arbiter paths, because
  // the chip enable alone starts an access.
  for (genvar bank = 0; bank < BANKS_PER_PARTITION; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      bank_sram u_sram (
        .clk          (core_clk),
        .scan_en      (scan_en),
        .chip_enable  (issue & active[bank] & (leader_row[bank][ROW_BITS-1] == 1'(half))),
        .write_enable (service_write),
        .address      (leader_row[bank][SRAM_ADDR_BITS-1:0]),
        .write_data   (bank_wdata[bank*WORD_BITS +: WORD_BITS]),
        .read_data    (sram_rdata[(2*bank+half)*WORD_BITS +: WORD_BITS])
      );
    end
  end

  // read stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_entry <= fifo_tail;
    fill_first <= ~service_reserved;
    fill_last <= done;
    fill_lanes <= granted & {LANES{issue & ~service_write}};
    fill_bank <= service_bank;
    for (int bank = 0; bank < BANKS_PER_PARTITION; bank++) begin
      fill_half[bank] <= leader_row[bank][ROW_BITS-1];
    end
  end

  // read crossbar
  read_crossbar u_read_crossbar (
    .sram_rdata  (sram_rdata),
    .half_select (fill_half),
    .lane_bank   (fill_bank),
    .lane_rdata  (fill_data)
  );

  // output fifo
  output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .reserve    (reserve),
    .advance    (done),
    .tail       (fifo_tail),
    .full       (fifo_full),
    .fill_valid (fill_valid),
    .fill_entry (fill_entry),
    .fill_first (fill_first),
    .fill_last  (fill_last),
    .fill_lanes (fill_lanes),
    .fill_data  (fill_data),
    .pop        (rsp_pop),
    .head_valid (rsp_valid),
    .head_data  (rsp_rdata)
  );

  // checks
  // The checks start once reset has been seen at an edge, because the state is arbitrary until then. The flag
  // drives only the checks, so synthesis removes it.
  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && reset_seen) begin
      assert (!(req_valid && req_stall));
      assert (service_valid || service_pending == '0);
      assert ((granted & ~service_pending) == '0);
      assert (done == (issue && pending_next == '0));
    end
  end

endmodule

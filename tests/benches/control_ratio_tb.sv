module control_ratio_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import operand_store_pkg::*;

  localparam logic [7:0] ERROR_ADDRESS = 8'h02;
  localparam logic [7:0] ACCEPTED_ADDRESS = 8'h03;
  localparam logic [7:0] STALLED_ADDRESS = 8'h04;
  localparam logic [7:0] CALIBRATION_ADDRESS = 8'hFF;
  localparam int EVENT_LAG = 3;
  localparam int HISTORY = 1024;
  localparam longint COUNTER_MAX = 64'hFFFF_FFFF;
  localparam real CFG_PERIOD = 8.0;
  localparam int ACCESS_CFG_CYCLES = 40;

  // run options
  string test_name = "clear_race";
  real core_period = 0.833;
  int phases = 0;
  int period_ps;

  // dut ports
  logic                         core_clk = 1'b0;
  logic                         cfg_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         cfg_rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]       scan_in = '0;
  logic [SCAN_CHAINS-1:0]       scan_out;
  logic                         req_valid = 1'b0;
  logic                         req_ready;
  logic                         req_write = 1'b0;
  logic                         req_shared = 1'b0;
  logic [WARP_BITS-1:0]         req_warp = '0;
  logic [TAG_BITS-1:0]          req_tag = '0;
  logic [LANES-1:0]             req_mask = '0;
  logic [LANES*OFFSET_BITS-1:0] req_addr = '0;
  logic [DATA_BITS-1:0]         req_wdata = '0;
  logic                         rsp_valid;
  logic [TAG_BITS-1:0]          rsp_tag;
  logic [DATA_BITS-1:0]         rsp_rdata;
  logic                         pt_in_valid = 1'b0;
  logic [TAG_BITS-1:0]          pt_in_tag = '0;
  logic [PT_DATA_BITS-1:0]      pt_in_data = '0;
  logic                         pt_out_valid;
  logic [TAG_BITS-1:0]          pt_out_tag;
  logic [PT_DATA_BITS-1:0]      pt_out_data;
  logic                         cfg_req = 1'b0;
  logic                         cfg_write = 1'b0;
  logic [CFG_ADDR_BITS-1:0]     cfg_addr = '0;
  logic [CFG_DATA_BITS-1:0]     cfg_wdata = '0;
  logic                         cfg_ack;
  logic [CFG_DATA_BITS-1:0]     cfg_rdata;

  operand_store dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_shared   (req_shared),
    .req_warp     (req_warp),
    .req_tag      (req_tag),
    .req_mask     (req_mask),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_tag      (rsp_tag),
    .rsp_rdata    (rsp_rdata),
    .pt_in_valid  (pt_in_valid),
    .pt_in_tag    (pt_in_tag),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_tag   (pt_out_tag),
    .pt_out_data  (pt_out_data),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata)
  );

  // verdict
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    $error("%s", message);
    if (errors >= 8) begin
      $finish;
    end
  endtask

  // core_clk runs at +period_ns, rounded to whole picoseconds so that the beat against cfg_clk repeats exactly
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("period_ns=%f", core_period));
    period_ps = int'(core_period * 1000.0);
    if (period_ps < 100) begin
      fail($sformatf("core period of %0d ps", period_ps));
      $finish;
    end
    if (phases <= 0 || phases > period_ps) begin
      phases = period_ps;
    end
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  longint core_edge = 0;
  event core_tick;

  always @(posedge core_clk) begin
    core_edge++;
    -> core_tick;
  end

  // cfg_clk at 8.0 ns. On request, one low phase is stretched so that the next rising edge comes exactly
  // align_ps after a core_clk rising edge, which sets the phase of the access that follows.
  bit align_pending = 1'b0;
  int align_ps = 0;
  longint align_edge = 0;
  event aligned;

  initial begin
    #(1.37);
    forever begin
      if (align_pending) begin
        @(core_tick);
        align_edge = core_edge;
        if (align_ps > 0) begin
          #(real'(align_ps) / 1000.0);
        end
        align_pending = 1'b0;
        cfg_clk = 1'b1;
        -> aligned;
      end else begin
        cfg_clk = 1'b1;
      end
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // request port: requests are planned by the edge that accepts them, driven between edges
  typedef struct packed {
    logic [WARP_BITS-1:0] warp;
    logic [TAG_BITS-1:0]  tag;
  } request_t;

  request_t planned [longint];
  bit ready_watch = 1'b0;
  longint ready_drop_edge = -1;

  // both counters as the rule gives them: events reach a counter EVENT_LAG edges after the port edge, and a load
  // at edge p is applied before the event that reaches the counter at p
  longint model_count [2] = '{0, 0};
  longint model_history [2][HISTORY];
  bit event_history [2][HISTORY];
  longint accepted_load [longint];

  task automatic plan_request(input longint accept_edge, input logic [WARP_BITS-1:0] warp,
                              input logic [TAG_BITS-1:0] tag);
    if (accept_edge <= core_edge + 1) begin
      fail($sformatf("request planned for edge %0d, which is already driven", accept_edge));
    end
    planned[accept_edge] = '{warp: warp, tag: tag};
  endtask

  function automatic longint counter_step(input int counter, input longint edge_number);
    longint base;
    base = model_count[counter];
    if (counter == 0 && accepted_load.exists(edge_number)) begin
      base = accepted_load[edge_number];
    end
    if (edge_number > EVENT_LAG && event_history[counter][int'((edge_number - EVENT_LAG) % HISTORY)] &&
        base < COUNTER_MAX) begin
      base++;
    end
    return base;
  endfunction

  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = core_edge + 1;

    // counters after edge core_edge
    if (core_rst_n) begin
      for (int counter = 0; counter < 2; counter++) begin
        model_count[counter] = counter_step(counter, core_edge);
        model_history[counter][int'(core_edge % HISTORY)] = model_count[counter];
      end
      if (accepted_load.exists(core_edge)) begin
        accepted_load.delete(core_edge);
      end
    end

    // drive the request for next_edge
    if (planned.exists(next_edge)) begin
      req_valid = 1'b1;
      req_warp = planned[next_edge].warp;
      req_tag = planned[next_edge].tag;
      req_mask = '1;
      req_write = 1'b0;
      planned.delete(next_edge);
    end else begin
      req_valid = 1'b0;
      req_warp = '0;
      req_tag = '0;
      req_mask = '0;
    end

    // events at next_edge
    if (core_rst_n && req_valid && req_ready !== 1'b1) begin
      fail($sformatf("planned request not accepted at edge %0d", next_edge));
    end
    event_history[0][int'(next_edge % HISTORY)] = core_rst_n && req_valid && req_ready === 1'b1;
    event_history[1][int'(next_edge % HISTORY)] = core_rst_n && req_valid && req_ready === 1'b0;
    if (ready_watch && req_ready === 1'b0) begin
      ready_watch = 1'b0;
      ready_drop_edge = next_edge;
    end
  end

  // control port host: drives and samples at the falling edge of cfg_clk
  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACCESS_CFG_CYCLES);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for the access to %02h", address));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACCESS_CFG_CYCLES);
    if (cfg_ack !== 1'b0) begin
      fail($sformatf("cfg_ack stays high after the access to %02h", address));
    end
  endtask

  // waits for the next cfg_clk rising edge at the given phase, and returns the core edge just before it
  task automatic align_cfg(input int phase_ps, output longint reference_edge);
    align_ps = phase_ps;
    align_pending = 1'b1;
    @(aligned);
    reference_edge = align_edge;
  endtask

  // the core edge p of an access raised after a cfg_clk edge at this phase, counted from that phase's
  // reference edge, from the req_ready drop of a descriptor write
  task automatic calibrate(input int phase_ps, output longint delta);
    longint reference_edge;
    logic [31:0] rdata;
    align_cfg(phase_ps, reference_edge);
    ready_watch = 1'b1;
    transfer(1'b1, CALIBRATION_ADDRESS, 32'h0, rdata);
    if (ready_watch) begin
      ready_watch = 1'b0;
      fail($sformatf("no req_ready drop for the descriptor write at phase %0d ps", phase_ps));
      delta = 0;
      return;
    end
    delta = ready_drop_edge - reference_edge;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic check_value(input string what, input logic [31:0] value, input logic [31:0] expected);
    checks++;
    if (value !== expected) begin
      fail($sformatf("%s: read %h, expected %h", what, value, expected));
    end
  endtask

  // error status: an error recorded at the edge of the clear is kept, and one recorded the edge before is
  // cleared. The status holds an older error before each clear, so the earlier error is never recorded.
  task automatic clear_race(input int phase_index, input int phase_ps, input longint delta);
    longint reference_edge;
    longint clear_edge;
    logic [31:0] rdata;
    logic [TAG_BITS-1:0] tag;
    tag = TAG_BITS'(phase_index);
    for (int same_edge = 0; same_edge < 2; same_edge++) begin
      plan_request(core_edge + 3, 7'd1, tag);
      wait_core_cycles(8);
      align_cfg(phase_ps, reference_edge);
      clear_edge = reference_edge + delta;
      plan_request(clear_edge - 3, 7'd2, tag);
      if (same_edge == 1) begin
        plan_request(clear_edge - 2, 7'd3, tag);
      end
      transfer(1'b1, ERROR_ADDRESS, 32'h0, rdata);
      wait_core_cycles(8);
      transfer(1'b0, ERROR_ADDRESS, 32'h0, rdata);
      check_value($sformatf("error status at phase %0d ps, %s", phase_ps,
                            same_edge == 1 ? "error at the edge of the clear" : "error one edge before the clear"),
                  rdata, same_edge == 1 ? {1'b1, 16'h0, 7'd3, tag} : 32'h0);
    end
  endtask

  // counters: a load with requests accepted at every edge around it, then a read placed the same way. The
  // model applies each access at its calibrated edge, so a read is compared exactly.
  task automatic counter_edge(input int phase_index, input int phase_ps, input longint delta);
    longint reference_edge;
    longint access_edge;
    logic [31:0] value;
    logic [31:0] rdata;
    value = phase_index % 4 < 2 ? 32'h4000_0000 + 32'(phase_index << 8) : 32'hFFFF_FFFD;

    align_cfg(phase_ps, reference_edge);
    access_edge = reference_edge + delta;
    for (longint offset = -6; offset <= 1; offset++) begin
      plan_request(access_edge + offset, 7'd4, TAG_BITS'(phase_index));
    end
    accepted_load[access_edge] = longint'(value);
    transfer(1'b1, ACCEPTED_ADDRESS, value, rdata);
    wait_core_cycles(6);

    align_cfg(phase_ps, reference_edge);
    access_edge = reference_edge + delta;
    for (longint offset = -6; offset <= 1; offset++) begin
      plan_request(access_edge + offset, 7'd4, TAG_BITS'(phase_index));
    end
    transfer(1'b0, ACCEPTED_ADDRESS, 32'h0, rdata);
    check_value($sformatf("accepted requests at phase %0d ps", phase_ps), rdata,
                32'(model_history[0][int'((access_edge - 1) % HISTORY)]));

    // stall cycles, with no events near the read
    wait_core_cycles(6);
    transfer(1'b0, STALLED_ADDRESS, 32'h0, rdata);
    check_value($sformatf("stall cycles at phase %0d ps", phase_ps), rdata, 32'(model_count[1]));
  endtask

  // phases from 0 to just under a core period in equal steps, by default every picosecond
  initial begin
    longint delta;
    longint first_delta;
    int phase_ps;

    #(0.1);
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    #(60.0);
    cfg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core_cycles(20);
    repeat (4) @(negedge cfg_clk);

    $display("%s: core_clk %0d ps, cfg_clk %0.1f ns, %0d phases", test_name, period_ps, CFG_PERIOD, phases);
    for (int phase_index = 0; phase_index < phases; phase_index++) begin
      phase_ps = phase_index * period_ps / phases;
      calibrate(phase_ps, delta);
      if (phase_index == 0) begin
        first_delta = delta;
      end
      if (delta != first_delta) begin
        $display("%s: phase %0d ps, the access acts %0d edges after the reference edge", test_name, phase_ps, delta);
      end
      if (test_name == "clear_race") begin
        clear_race(phase_index, phase_ps, delta);
      end else if (test_name == "counter_edge") begin
        counter_edge(phase_index, phase_ps, delta);
      end else begin
        fail({"unknown test ", test_name});
        break;
      end
    end
    $display("%s: %0d checks over %0d phases, the access at phase 0 acts %0d edges after the reference edge",
             test_name, checks, phases, first_delta);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, %0d checks", test_name, errors, checks);
    end
    $finish;
  end

  // watchdog, about twice the longest run
  initial begin
    #(1.0);
    #(10_000.0 + 1_000.0 * real'(phases));
    fail("watchdog: the run did not end");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule

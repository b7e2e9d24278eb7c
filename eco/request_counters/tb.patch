--- a/tb/operand_store_tb.sv
+++ b/tb/operand_store_tb.sv
@@ -27,8 +27,17 @@
   localparam real CORE_RESET_MIN_NS = 40.0;
   localparam real CFG_RESET_MIN_NS = 24.0;
 
+  // revision 1.1 registers
+  localparam logic [31:0] EXPECTED_IDENTIFICATION = 32'h5452_4602;
+  localparam logic [7:0] ACCEPTED_ADDRESS = 8'h03;
+  localparam logic [7:0] STALLED_ADDRESS = 8'h04;
+  localparam longint EVENT_LAG = 3;
+  localparam longint COUNTER_MAX = 64'hFFFF_FFFF;
+  localparam longint HISTORY = 8192;
+
   // run options
   string test_name = "workload";
+  string cases_folder = "tests/cases";
   int seed = 1;
   real core_period = 1.0;
   real cfg_period = 8.0;
@@ -151,7 +160,7 @@
 
   task automatic load_script(input string name);
     string path;
-    path = {"tests/cases/", name, ".hex"};
+    path = {cases_folder, "/", name, ".hex"};
     for (int i = 0; i < SCRIPT_WORDS; i++) begin
       script[i] = {OP_END, 56'h0};
     end
@@ -174,6 +183,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_folder));
     void'($value$plusargs("period_ns=%f", core_period));
     if (test_name == "resets") begin
       cfg_phase = 1.13 + 0.79 * real'(seed % 9);
@@ -354,6 +364,7 @@
       monitor_on = 1'b1;
     end
     check_pass_through();
+    count_events(sample_edge);
     if (!monitor_on) begin
       return;
     end
@@ -509,6 +520,7 @@
     end
     first_after_reset_pending = 1'b1;
     first_after_reset_seen = 1'b0;
+    flush_counters();
   endtask
 
   task automatic check_pass_through();
@@ -559,6 +571,131 @@
   real cfg_ack_time = 0.0;
   longint cfg_raise_edge = 0;
   int cfg_aborts = 0;
+  longint cfg_ack_edge = 0;
+
+  // request counters as seen at the ports: 0 accepted requests, 1 stall cycles
+  longint event_total [2] = '{0, 0};
+  longint event_history [2][HISTORY];
+  longint history_edge = 0;
+  bit history_missed = 1'b0;
+  longint counter_base [2] = '{0, 0};
+  longint counter_overwritten [2] = '{0, 0};
+  longint counter_after [2] = '{0, 0};
+  bit counter_unknown [2] = '{1'b0, 1'b0};
+  longint counter_lower = 0;
+  longint counter_upper = 0;
+  bit counter_calibrated = 1'b0;
+  longint access_delta = 0;
+
+  task automatic flush_counters();
+    for (int counter = 0; counter < 2; counter++) begin
+      counter_base[counter] = 0;
+      counter_overwritten[counter] = event_total[counter];
+      counter_after[counter] = event_total[counter];
+      counter_unknown[counter] = 1'b0;
+    end
+  endtask
+
+  // no event counts while the synchronized core reset is active
+  task automatic count_events(input longint sample_edge);
+    bit in_reset;
+    in_reset = sample_edge >= core_assert_edge + 2 && (core_release_edge < 0 || sample_edge <= core_release_edge + 1);
+    if (req_valid && !in_reset) begin
+      if (req_ready === 1'b1) begin
+        event_total[0]++;
+      end else if (req_ready === 1'b0) begin
+        event_total[1]++;
+      end
+    end
+    for (int counter = 0; counter < 2; counter++) begin
+      event_history[counter][int'(sample_edge % HISTORY)] = event_total[counter];
+    end
+    history_edge = sample_edge;
+  endtask
+
+  function automatic longint events_up_to(input int counter, input longint edge_number);
+    if (edge_number <= 0) begin
+      return 0;
+    end
+    if (edge_number > history_edge || edge_number <= history_edge - HISTORY) begin
+      history_missed = 1'b1;
+      return 0;
+    end
+    return event_history[counter][int'(edge_number % HISTORY)];
+  endfunction
+
+  function automatic longint saturate(input longint value);
+    return value > COUNTER_MAX ? COUNTER_MAX : value;
+  endfunction
+
+  function automatic logic [7:0] counter_address(input int counter);
+    return counter == 0 ? ACCEPTED_ADDRESS : STALLED_ADDRESS;
+  endfunction
+
+  // A counter access acts at the core edge p that performs it, between the raise of cfg_req and the
+  // acknowledge. p is known exactly once calibrated, else only its window is.
+  task automatic counter_access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                                input logic [31:0] rdata, input bit disturbed);
+    int counter;
+    longint first;
+    longint last;
+    if (address != ACCEPTED_ADDRESS && address != STALLED_ADDRESS) begin
+      return;
+    end
+    counter = address == ACCEPTED_ADDRESS ? 0 : 1;
+    if (disturbed) begin
+      counter_unknown[counter] = write | counter_unknown[counter];
+      return;
+    end
+    first = cfg_raise_edge + 1;
+    last = cfg_ack_edge;
+    if (counter_calibrated) begin
+      if (cfg_raise_edge + access_delta < first || cfg_raise_edge + access_delta > last) begin
+        fail($sformatf("calibrated access edge %0d outside %0d to %0d", cfg_raise_edge + access_delta, first,
+                       last));
+      end
+      first = cfg_raise_edge + access_delta;
+      last = first;
+    end
+    if (write) begin
+      counter_base[counter] = longint'(data);
+      counter_overwritten[counter] = events_up_to(counter, first - EVENT_LAG - 1);
+      counter_after[counter] = events_up_to(counter, last - EVENT_LAG - 1);
+      counter_unknown[counter] = 1'b0;
+      return;
+    end
+    counter_lower = saturate(counter_base[counter] +
+                             max_zero(events_up_to(counter, first - EVENT_LAG - 1) - counter_after[counter]));
+    counter_upper = saturate(counter_base[counter] +
+                             max_zero(events_up_to(counter, last - EVENT_LAG - 1) - counter_overwritten[counter]));
+    if (history_missed) begin
+      history_missed = 1'b0;
+      fail("the event history does not reach back to the access");
+    end
+    if (counter_unknown[counter]) begin
+      return;
+    end
+    if (longint'(rdata) < counter_lower || longint'(rdata) > counter_upper) begin
+      fail($sformatf("register %02h reads %h, the events at the ports give %h to %h", address, rdata,
+                     counter_lower, counter_upper));
+    end
+  endtask
+
+  // The transfer task is expanded at each of its many call sites, so it hands the access to this one process.
+  bit access_write;
+  logic [7:0] access_address;
+  logic [31:0] access_data;
+  logic [31:0] access_rdata;
+  bit access_disturbed;
+  event access_done;
+
+  always @(access_done) begin
+    counter_access(access_write, access_address, access_data, access_rdata, access_disturbed);
+  end
+
+  function automatic longint max_zero(input longint value);
+    return value < 0 ? 0 : value;
+  endfunction
 
   always @(negedge cfg_rst_n) begin
     cfg_assert_seen = 1'b1;
@@ -638,8 +775,44 @@
   endtask
 
   // one four-phase transfer; a cfg reset ends it and the host starts it again once the reset is over
+  // Every transfer is run by one process, so that the simulator builds its body once rather than at each call.
+  bit transfer_write;
+  logic [7:0] transfer_address;
+  logic [31:0] transfer_data;
+  logic [31:0] transfer_rdata;
+  bit transfer_in_reset;
+  event transfer_start;
+  event transfer_end;
+
   task automatic cfg_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                               output logic [31:0] rdata, output bit acknowledged_in_core_reset);
+    while (cfg_busy) begin
+      @(cfg_drive_point);
+    end
+    cfg_busy = 1'b1;
+    transfer_write = write;
+    transfer_address = address;
+    transfer_data = data;
+    -> transfer_start;
+    @(transfer_end);
+    rdata = transfer_rdata;
+    acknowledged_in_core_reset = transfer_in_reset;
+    cfg_busy = 1'b0;
+  endtask
+
+  initial begin
+    forever begin
+      @(transfer_start);
+      cfg_transfer_body(transfer_write, transfer_address, transfer_data);
+      -> transfer_end;
+    end
+  end
+
+  // The body hands its results back through the transfer variables. Run from an always block, the body lost its
+  // local variables across its waits in the simulator, so it runs in an initial block.
+  task automatic cfg_transfer_body(input bit write, input logic [7:0] address, input logic [31:0] data);
+    logic [31:0] rdata;
+    bit acknowledged_in_core_reset;
     bit done;
     bit aborted;
     int waited;
@@ -647,10 +820,6 @@
     done = 1'b0;
     rdata = '0;
     acknowledged_in_core_reset = 1'b0;
-    while (cfg_busy) begin
-      @(cfg_drive_point);
-    end
-    cfg_busy = 1'b1;
     while (!done) begin
       @(cfg_drive_point);
       while (cfg_rst_n !== 1'b1 && !cfg_host_holds) begin
@@ -695,6 +864,7 @@
       // acknowledged
       rdata = cfg_rdata;
       cfg_ack_time = $realtime;
+      cfg_ack_edge = core_edge;
       acknowledged_in_core_reset = core_rst_n !== 1'b1;
       if (acknowledged_in_core_reset && raised_at > core_assert_time + 2.0 * core_period &&
           core_release_time < core_assert_time) begin
@@ -706,6 +876,12 @@
       cfg_reading = 1'b0;
       cfg_transfers++;
       apply_cfg_effect(write, address, data, acknowledged_in_core_reset);
+      access_write = write;
+      access_address = address;
+      access_data = data;
+      access_rdata = rdata;
+      access_disturbed = acknowledged_in_core_reset || (core_assert_time > raised_at && core_assert_time <= cfg_ack_time);
+      -> access_done;
       @(cfg_drive_point);
       cfg_req = 1'b0;
       waited = 0;
@@ -722,8 +898,9 @@
       end
       done = 1'b1;
     end
+    transfer_rdata = rdata;
+    transfer_in_reset = acknowledged_in_core_reset;
     cfg_noise();
-    cfg_busy = 1'b0;
   endtask
 
   task automatic cfg_noise();
@@ -779,13 +956,15 @@
   end
 
   // sequencer
+  bit back_to_back = 1'b0;
+
   task automatic issue(input int pointer, input bit untimed);
     while (slot_full) begin
       @(core_sample_point);
     end
     slot_pointer = pointer;
     slot_untimed = untimed;
-    if (phase_first) begin
+    if (phase_first || back_to_back) begin
       slot_earliest = 0;
     end else begin
       slot_earliest = last_accept + 1 + longint'(script[pointer][15:0]);
@@ -1026,7 +1205,7 @@
       end
       default: begin
         cfg_transfer(1'b0, 8'h00, 32'h0, rdata, in_reset);
-        if (rdata !== IDENTIFICATION) begin
+        if (rdata !== EXPECTED_IDENTIFICATION) begin
           fail($sformatf("identification read across a core reset (delay %.2f ns) gave %h", delay, rdata));
         end
       end
@@ -1061,12 +1240,12 @@
     case (kind)
       0: begin
         cfg_transfer(1'b1, 8'h01, 32'(value), rdata, in_reset);
-        cfg_read_check(8'h00, IDENTIFICATION, 32'hFFFF_FFFF);
+        cfg_read_check(8'h00, EXPECTED_IDENTIFICATION, 32'hFFFF_FFFF);
         cfg_read_check(8'h01, 32'(value), 32'hFFFF_FFFF);
       end
       default: begin
         cfg_transfer(1'b0, 8'h00, 32'h0, rdata, in_reset);
-        if (rdata !== IDENTIFICATION) begin
+        if (rdata !== EXPECTED_IDENTIFICATION) begin
           fail($sformatf("identification read across a cfg reset (delay %.2f ns) gave %h", delay, rdata));
         end
         cfg_read_check(8'h01, 32'(shadow_split), 32'hFFFF_FFFF);
@@ -1353,6 +1532,337 @@
     end
   endtask
 
+  // request counters run
+  task automatic counter_read_exact(input int counter, input string where, output logic [31:0] value);
+    bit in_reset;
+    cfg_transfer(1'b0, counter_address(counter), 32'h0, value, in_reset);
+    if (counter_unknown[counter] || counter_lower != counter_upper) begin
+      fail($sformatf("%s: read of register %02h on an idle port is not exact (%h to %h)", where,
+                     counter_address(counter), counter_lower, counter_upper));
+    end
+  endtask
+
+  task automatic counters_exact(input string where, input longint accepted_least, input longint stalled_least);
+    logic [31:0] value;
+    counter_read_exact(0, where, value);
+    if (longint'(value) < accepted_least) begin
+      fail($sformatf("%s: %h accepted requests, expected at least %h", where, value, accepted_least));
+    end
+    counter_read_exact(1, where, value);
+    if (longint'(value) < stalled_least) begin
+      fail($sformatf("%s: %h stall cycles, expected at least %h", where, value, stalled_least));
+    end
+  endtask
+
+  task automatic counters_load(input logic [31:0] accepted, input logic [31:0] stalled);
+    cfg_write_register(ACCEPTED_ADDRESS, accepted);
+    cfg_write_register(STALLED_ADDRESS, stalled);
+  endtask
+
+  // the core cycle of a control access, from the req_ready drop of a descriptor write on an idle port
+  task automatic calibrate_access_edge();
+    if (cfg_period != 8.0 * core_period) begin
+      $display("counters: access edge not calibrated, clocks not in an 8 to 1 ratio");
+      return;
+    end
+    wait_idle();
+    watch_ready_drop = 1'b1;
+    cfg_write_register(8'hF8, 32'h0);
+    if (watch_ready_drop) begin
+      watch_ready_drop = 1'b0;
+      fail("no req_ready drop for a descriptor write");
+      return;
+    end
+    access_delta = ready_drop_edge - cfg_raise_edge;
+    counter_calibrated = 1'b1;
+    $display("counters: a control access is performed %0d core edges after cfg_req rises", access_delta);
+  endtask
+
+  // one accepted request placed against the edge p of a load or a read of the accepted requests
+  logic [31:0] edge_read_value = '0;
+
+  task automatic request_against_access(input bit write, input logic [31:0] value, input int offset);
+    bit in_reset;
+    fork
+      begin
+        cfg_transfer(write, ACCEPTED_ADDRESS, value, edge_read_value, in_reset);
+      end
+    join_none
+    while (cfg_req !== 1'b1) begin
+      @(core_sample_point);
+    end
+    issue_at(pool[0], cfg_raise_edge + access_delta - EVENT_LAG + longint'(offset));
+    while (cfg_busy) begin
+      @(cfg_sample_point);
+    end
+    wait_idle();
+  endtask
+
+  task automatic run_counters();
+    int stop;
+    logic [31:0] value;
+    logic [31:0] expected;
+    longint mark [2];
+    load_script("resets");
+    play(0, stop);
+    wait_idle();
+    scan_pool(stop);
+
+    // identification and idle reads after the scripted traffic
+    $display("counters: identification and idle reads");
+    cfg_read_check(8'h00, EXPECTED_IDENTIFICATION, 32'hFFFF_FFFF);
+    cfg_write_register(8'h00, 32'h0);
+    cfg_read_check(8'h00, EXPECTED_IDENTIFICATION, 32'hFFFF_FFFF);
+    counters_exact("scripted traffic", 1, 0);
+
+    // back-to-back traffic with replays and partition stalls
+    $display("counters: back-to-back traffic");
+    counters_load(32'h0, 32'h0);
+    back_to_back = 1'b1;
+    traffic_on = 1'b1;
+    wait_core_cycles(500);
+    stop_traffic();
+    counters_exact("back-to-back traffic", 200, 20);
+
+    // descriptor writes while requests arrive, from counts that carry into bit 28
+    $display("counters: descriptor writes in traffic");
+    counters_load(32'h0FFF_FF00, 32'h0FFF_FFF8);
+    traffic_on = 1'b1;
+    for (int write = 0; write < reload_pointer.size(); write++) begin
+      wait_core_cycles(15 + pick(20));
+      cfg_write_register(script[reload_pointer[write]][47:40], script[reload_pointer[write]][31:0]);
+    end
+    stop_traffic();
+    counters_exact("descriptor writes in traffic", 64'h0FFF_FF00 + 100, 64'h1000_0000);
+
+    // loads and reads in traffic, against the window at the ports
+    $display("counters: loads in traffic against the window");
+    traffic_on = 1'b1;
+    for (int trial = 0; trial < 6; trial++) begin
+      wait_core_cycles(10 + pick(40));
+      cfg_write_register(counter_address(trial % 2), 32'(next_random(misc_state)) & 32'h7FFF_FFFF);
+      cfg_read_check(counter_address(trial % 2), 32'h0, 32'h0);
+      cfg_read_check(counter_address(1 - trial % 2), 32'h0, 32'h0);
+    end
+    stop_traffic();
+    cfg_read_check(ACCEPTED_ADDRESS, 32'h0, 32'h0);
+    $display("counters: last accepted-requests read lies in %h to %h", counter_lower, counter_upper);
+    cfg_read_check(STALLED_ADDRESS, 32'h0, 32'h0);
+    counters_load(32'h0, 32'h0);
+    counters_exact("idle loads", 0, 0);
+
+    // events at the edge of a load or a read
+    calibrate_access_edge();
+    if (counter_calibrated) begin
+      $display("counters: events at the edge of a load and a read");
+      for (int offset = -2; offset <= 1; offset++) begin
+        for (int saturated = 0; saturated < 2; saturated++) begin
+          value = saturated == 1 ? 32'hFFFF_FFFF : 32'h4000_0000 + 32'(offset + 2);
+          request_against_access(1'b1, value, offset);
+          expected = offset < 0 ? value : 32'(saturate(longint'(value) + 1));
+          cfg_read_check(ACCEPTED_ADDRESS, expected, 32'hFFFF_FFFF);
+        end
+        cfg_write_register(ACCEPTED_ADDRESS, 32'h7);
+        request_against_access(1'b0, 32'h0, offset);
+        expected = offset < 0 ? 32'h8 : 32'h7;
+        if (edge_read_value !== expected) begin
+          fail($sformatf("read with a request %0d edges from the counter edge gave %h, expected %h", offset,
+                         edge_read_value, expected));
+        end
+      end
+
+      // loads and reads in traffic at the known edge are exact
+      $display("counters: loads and reads in traffic at the known edge");
+      traffic_on = 1'b1;
+      for (int trial = 0; trial < 12; trial++) begin
+        wait_core_cycles(5 + pick(30));
+        if (trial % 3 == 2) begin
+          cfg_write_register(counter_address(pick(2)), 32'hFFFF_FFFF - 32'(pick(6)));
+        end else if (trial % 3 == 1) begin
+          cfg_write_register(counter_address(pick(2)), 32'(next_random(misc_state)));
+        end
+        for (int counter = 0; counter < 2; counter++) begin
+          cfg_read_check(counter_address(counter), 32'h0, 32'h0);
+          if (counter_lower != counter_upper) begin
+            fail("a read at the known edge is not exact");
+          end
+        end
+      end
+      stop_traffic();
+      counters_exact("calibrated traffic", 0, 0);
+    end
+
+    // saturation of both counters, loaded just below it
+    $display("counters: saturation");
+    for (int round = 0; round < 2; round++) begin
+      counters_load(32'hFFFF_FFFF - 32'(5 * round + 4), 32'hFFFF_FFFF - 32'(2 * round + 1));
+      mark[0] = event_total[0];
+      mark[1] = event_total[1];
+      traffic_on = 1'b1;
+      wait_core_cycles(300);
+      stop_traffic();
+      if (event_total[0] - mark[0] < 64'(5 * round + 5) || event_total[1] - mark[1] < 64'(2 * round + 2)) begin
+        fail("too few events to pass saturation");
+      end
+      cfg_read_check(ACCEPTED_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
+      cfg_read_check(STALLED_ADDRESS, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
+    end
+
+    // saturation is found on every bit: a count of all ones but one bit still rises
+    $display("counters: saturation found on every bit");
+    for (int position = 0; position < 32; position++) begin
+      counters_load(~(32'h1 << position), ~(32'h1 << (31 - position)));
+      mark[0] = event_total[0];
+      mark[1] = event_total[1];
+      traffic_on = 1'b1;
+      wait_core_cycles(4);
+      cfg_write_register(8'hF8, 32'h0);
+      stop_traffic();
+      if (event_total[0] == mark[0] || event_total[1] == mark[1]) begin
+        fail("no accepted request or no stall cycle after a load of all ones but one bit");
+      end
+      counters_exact("all ones but one bit", 1, 1);
+    end
+
+    // counts that carry across byte and field boundaries
+    $display("counters: carries");
+    for (int position = 4; position <= 31; position += 3) begin
+      counters_load((32'h1 << position) - 32'(1 + pick(4)), (32'h1 << (35 - position)) - 32'(1 + pick(2)));
+      traffic_on = 1'b1;
+      wait_core_cycles(40);
+      stop_traffic();
+      counters_exact("carries", 1, 0);
+    end
+    back_to_back = 1'b0;
+  endtask
+
+  // counters through each reset alone and both
+  task automatic counter_reset_pulses(input int variant, input real extra_ns);
+    case (variant)
+      0: begin
+        core_reset_pulse(CORE_RESET_MIN_NS + extra_ns);
+      end
+      1: begin
+        cfg_reset_pulse(CFG_RESET_MIN_NS + extra_ns);
+      end
+      default: begin
+        cfg_reset_pulse(CFG_RESET_MIN_NS + extra_ns);
+        core_reset_pulse(CORE_RESET_MIN_NS);
+      end
+    endcase
+  endtask
+
+  task automatic run_counter_resets();
+    int stop;
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic [31:0] base [2];
+    bit in_reset;
+    load_script("resets");
+    play(0, stop);
+    wait_idle();
+    scan_pool(stop);
+
+    // one request held through the reset, then an access in the first cycle after it
+    $display("counter_resets: a request held through each reset");
+    back_to_back = 1'b1;
+    for (int variant = 0; variant < 3; variant++) begin
+      base[0] = 32'hDEAD_0000 + 32'(variant);
+      base[1] = 32'hF00D_0000 + 32'(variant);
+      counters_load(base[0], base[1]);
+      counter_reset_pulses(variant, 0.0);
+      wait_core_cycles(6);
+      fork
+        automatic int pointer = pool[variant];
+        begin
+          issue(pointer, 1'b1);
+        end
+      join_none
+      wait (core_rst_n === 1'b1 && cfg_rst_n === 1'b1);
+      cfg_transfer(1'b0, STALLED_ADDRESS, 32'h0, rdata, in_reset);
+      wait_idle();
+      counter_read_exact(0, "request held through a reset", value);
+      if (value !== (variant == 1 ? base[0] + 32'h1 : 32'h1)) begin
+        fail($sformatf("reset variant %0d: %h accepted requests after a request held through it", variant,
+                       value));
+      end
+      counter_read_exact(1, "request held through a reset", value);
+      if (value !== (variant == 1 ? base[1] : 32'h1)) begin
+        fail($sformatf("reset variant %0d: %h stall cycles after a request held through it", variant, value));
+      end
+      if (variant != 1) begin
+        check_after_core_reset();
+      end
+    end
+
+    // each reset in mid-traffic, with a load in the first cycle after it
+    $display("counter_resets: resets in traffic");
+    for (int episode = 0; episode < 6; episode++) begin
+      counters_load(32'h0, 32'h0);
+      traffic_on = 1'b1;
+      wait_core_cycles(30 + pick(40));
+      wait_ns(0.29 * real'(episode));
+      counter_reset_pulses(episode % 3, episode < 3 ? 0.0 : real'(pick(30)) + 0.5);
+      wait (core_rst_n === 1'b1 && cfg_rst_n === 1'b1);
+      cfg_write_register(counter_address(episode % 2), 32'h8000_0000 + 32'(episode));
+      cfg_read_check(counter_address(1 - episode % 2), 32'h0, 32'h0);
+      wait_core_cycles(40);
+      if (episode % 3 == 1) begin
+        stop_traffic();
+      end else begin
+        check_after_core_reset();
+      end
+      cfg_read_check(ACCEPTED_ADDRESS, 32'h0, 32'h0);
+      cfg_read_check(STALLED_ADDRESS, 32'h0, 32'h0);
+      if (episode % 3 == 1) begin
+        counters_load(32'h0, 32'h0);
+        traffic_on = 1'b1;
+        fork
+          begin
+            wait_ns(7.0);
+            cfg_reset_pulse(CFG_RESET_MIN_NS + real'(episode));
+          end
+        join_none
+        wait_core_cycles(120);
+        stop_traffic();
+        counters_exact("cfg reset in traffic", 20, 0);
+      end
+    end
+
+    // core reset in each cycle of a counter load, on an idle port
+    $display("counter_resets: core reset across a counter load");
+    for (int step = 0; step < 14; step++) begin
+      value = 32'h9000_0000 + 32'(step);
+      release_at = 1.0e9;
+      reset_over = 1'b0;
+      fork
+        begin
+          @(cfg_drive_point);
+          wait_ns(2.5 * real'(step) + 0.01);
+          core_rst_n = 1'b0;
+          release_at = $realtime + CORE_RESET_MIN_NS;
+          wait_ns(CORE_RESET_MIN_NS);
+          core_rst_n = 1'b1;
+          reset_over = 1'b1;
+        end
+      join_none
+      cfg_transfer(1'b1, counter_address(step % 2), value, rdata, in_reset);
+      while (!reset_over) begin
+        @(core_sample_point);
+      end
+      wait_core_cycles(8);
+      cfg_read_check(counter_address(step % 2), cfg_ack_time < release_at ? 32'h0 : value, 32'hFFFF_FFFF);
+      cfg_read_check(counter_address(1 - step % 2), 32'h0, 32'hFFFF_FFFF);
+    end
+    reload();
+    counters_load(32'h0, 32'h0);
+    traffic_on = 1'b1;
+    wait_core_cycles(100);
+    stop_traffic();
+    counters_exact("after the reset sweep", 20, 0);
+    back_to_back = 1'b0;
+  endtask
+
   // pass-through run: the bus at full and random load through both resets
   task automatic run_passthrough();
     pt_percent = 100;
@@ -1392,7 +1902,7 @@
   // watchdog
   initial begin
     #(1.0);
-    if (test_name == "resets") begin
+    if (test_name == "resets" || test_name == "counter_resets") begin
       watchdog_ns = 200_000.0;
     end
     #(watchdog_ns);
@@ -1434,6 +1944,12 @@
       "passthrough": begin
         run_passthrough();
       end
+      "counters": begin
+        run_counters();
+      end
+      "counter_resets": begin
+        run_counter_resets();
+      end
       default: begin
         fail({"unknown test ", test_name});
       end

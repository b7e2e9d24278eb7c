diff -ruN a/rtl/control_port_cfg.sv b/rtl/control_port_cfg.sv
--- a/rtl/control_port_cfg.sv
+++ b/rtl/control_port_cfg.sv
@@ -10,7 +10,7 @@
   input  logic                       cfg_req,
   input  logic                       cfg_write,
   input  logic [CFG_ADDR_BITS-1:0]   cfg_addr,
-  input  logic [DESCRIPTOR_BITS-1:0] cfg_wdata,
+  input  logic [CFG_DATA_BITS-1:0]   cfg_wdata,
   output logic                       cfg_ack,
   output logic [CFG_DATA_BITS-1:0]   cfg_rdata,
 
@@ -18,7 +18,7 @@
   output logic                       xreq,
   output logic [CFG_ADDR_BITS-1:0]   field_address,
   output logic                       field_write,
-  output logic [DESCRIPTOR_BITS-1:0] field_wdata,
+  output logic [CFG_DATA_BITS-1:0]   field_wdata,
   input  logic                       xack,
   input  logic [CFG_DATA_BITS-1:0]   read_data
 );
@@ -92,14 +92,16 @@
   end
 
   // access fields, held without reset so a cfg reset never changes what the core reads
+  // The upper data bits come last, so that the fields of release 1.0 keep their places in the register.
   gated_register #(
-    .WIDTH (CFG_ADDR_BITS + 1 + DESCRIPTOR_BITS)
+    .WIDTH (CFG_ADDR_BITS + 1 + CFG_DATA_BITS)
   ) u_field (
     .clk      (cfg_clk),
     .enable   (start),
     .scan_en  (scan_en),
-    .data_in  ({cfg_addr, cfg_write, cfg_wdata}),
-    .data_out ({field_address, field_write, field_wdata})
+    .data_in  ({cfg_wdata[CFG_DATA_BITS-1:DESCRIPTOR_BITS], cfg_addr, cfg_write, cfg_wdata[DESCRIPTOR_BITS-1:0]}),
+    .data_out ({field_wdata[CFG_DATA_BITS-1:DESCRIPTOR_BITS], field_address, field_write,
+                field_wdata[DESCRIPTOR_BITS-1:0]})
   );
 
   // read data
diff -ruN a/rtl/control_port_core.sv b/rtl/control_port_core.sv
--- a/rtl/control_port_core.sv
+++ b/rtl/control_port_core.sv
@@ -10,7 +10,7 @@
   input  logic                       xreq,
   input  logic [CFG_ADDR_BITS-1:0]   field_address,
   input  logic                       field_write,
-  input  logic [DESCRIPTOR_BITS-1:0] field_wdata,
+  input  logic [CFG_DATA_BITS-1:0]   field_wdata,
   output logic                       xack,
   output logic [CFG_DATA_BITS-1:0]   read_data,
 
@@ -23,12 +23,18 @@
   // error status
   input  logic                       error_found,
   input  logic [WARP_BITS-1:0]       error_warp,
-  input  logic [TAG_BITS-1:0]        error_tag
+  input  logic [TAG_BITS-1:0]        error_tag,
+
+  // request events
+  input  logic                       accepted,
+  input  logic                       stalled
 );
 
   localparam logic [CFG_ADDR_BITS-1:0] IDENTIFICATION_ADDRESS = 8'h00;
   localparam logic [CFG_ADDR_BITS-1:0] SPLIT_ADDRESS = 8'h01;
   localparam logic [CFG_ADDR_BITS-1:0] ERROR_ADDRESS = 8'h02;
+  localparam logic [CFG_ADDR_BITS-1:0] ACCEPTED_ADDRESS = 8'h03;
+  localparam logic [CFG_ADDR_BITS-1:0] STALLED_ADDRESS = 8'h04;
 
   logic                     xreq_seen;
   logic                     perform;
@@ -36,6 +42,10 @@
   logic                     split_write;
   logic                     error_clear;
   logic                     error_record;
+  logic                     accepted_load;
+  logic                     stalled_load;
+  logic [CFG_DATA_BITS-1:0] accepted_count;
+  logic [CFG_DATA_BITS-1:0] stalled_count;
   logic [4:0]               split_value;
   logic                     error_valid;
   logic [WARP_BITS-1:0]     error_status_warp;
@@ -68,7 +78,7 @@
 
   assign descriptor_write = register_write & field_address[CFG_ADDR_BITS-1];
   assign descriptor_warp = field_address[WARP_BITS-1:0];
-  assign descriptor_data = field_wdata;
+  assign descriptor_data = field_wdata[DESCRIPTOR_BITS-1:0];
 
   // register/shared split, saturating
   assign split_value = (field_wdata[4:0] > SPLIT_MAX) ? SPLIT_MAX : field_wdata[4:0];
@@ -107,6 +117,28 @@
     end
   end
 
+  // request counters
+  assign accepted_load = register_write & (field_address == ACCEPTED_ADDRESS);
+  assign stalled_load = register_write & (field_address == STALLED_ADDRESS);
+
+  request_counter u_accepted_counter (
+    .core_clk     (core_clk),
+    .core_reset_n (core_reset_n),
+    .count_event  (accepted),
+    .load         (accepted_load),
+    .load_value   (field_wdata),
+    .count        (accepted_count)
+  );
+
+  request_counter u_stalled_counter (
+    .core_clk     (core_clk),
+    .core_reset_n (core_reset_n),
+    .count_event  (stalled),
+    .load         (stalled_load),
+    .load_value   (field_wdata),
+    .count        (stalled_count)
+  );
+
   // read data
   always_comb begin
     read_value = '0;
@@ -121,6 +153,12 @@
       read_value[8 +: WARP_BITS] = error_status_warp;
       read_value[TAG_BITS-1:0] = error_status_tag;
     end
+    if (field_address == ACCEPTED_ADDRESS) begin
+      read_value = accepted_count;
+    end
+    if (field_address == STALLED_ADDRESS) begin
+      read_value = stalled_count;
+    end
   end
 
   gated_register #(
diff -ruN a/rtl/operand_store.sv b/rtl/operand_store.sv
--- a/rtl/operand_store.sv
+++ b/rtl/operand_store.sv
@@ -93,9 +93,12 @@
   logic                                       xack;
   logic [CFG_ADDR_BITS-1:0]                   field_address;
   logic                                       field_write;
-  logic [DESCRIPTOR_BITS-1:0]                 field_wdata;
+  logic [CFG_DATA_BITS-1:0]                   field_wdata;
   logic [CFG_DATA_BITS-1:0]                   read_data;
 
+  logic                                       accepted;
+  logic                                       stalled;
+
   // resets
   reset_synchronizer u_reset (
     .core_clk            (core_clk),
@@ -293,7 +296,7 @@
     .cfg_req             (cfg_req),
     .cfg_write           (cfg_write),
     .cfg_addr            (cfg_addr),
-    .cfg_wdata           (cfg_wdata[DESCRIPTOR_BITS-1:0]),
+    .cfg_wdata           (cfg_wdata),
     .cfg_ack             (cfg_ack),
     .cfg_rdata           (cfg_rdata),
     .xreq                (xreq),
@@ -321,7 +324,19 @@
     .descriptor_data     (descriptor_data),
     .error_found         (error_found),
     .error_warp          (error_warp),
-    .error_tag           (error_tag)
+    .error_tag           (error_tag),
+    .accepted            (accepted),
+    .stalled             (stalled)
+  );
+
+  // request events, from the request port to the counters
+  request_events u_events (
+    .core_clk     (core_clk),
+    .core_reset_n (core_reset_n),
+    .req_valid    (req_valid),
+    .req_ready    (req_ready),
+    .accepted     (accepted),
+    .stalled      (stalled)
   );
 
   // pass-through
diff -ruN a/rtl/operand_store_pkg.sv b/rtl/operand_store_pkg.sv
--- a/rtl/operand_store_pkg.sv
+++ b/rtl/operand_store_pkg.sv
@@ -23,10 +23,13 @@
   // control port
   localparam int CFG_ADDR_BITS = 8;
   localparam int CFG_DATA_BITS = 32;
-  localparam logic [31:0] IDENTIFICATION = 32'h5452_4601;
+  localparam logic [31:0] IDENTIFICATION = 32'h5452_4602;
   localparam logic [4:0] SPLIT_RESET = 5'd8;
   localparam logic [4:0] SPLIT_MAX = 5'd16;
 
+  // request counters: registered stages from the request port to the counters
+  localparam int EVENT_STAGES = 3;
+
   // pass-through bus
   localparam int PT_DATA_BITS = 256;
 
diff -ruN a/rtl/request_counter.sv b/rtl/request_counter.sv
--- a/rtl/request_counter.sv
+++ b/rtl/request_counter.sv
@@ -0,0 +1,29 @@
+module request_counter
+  import operand_store_pkg::*;
+(
+  input  logic                     core_clk,
+  input  logic                     core_reset_n,
+
+  input  logic                     count_event,
+  input  logic                     load,
+  input  logic [CFG_DATA_BITS-1:0] load_value,
+
+  output logic [CFG_DATA_BITS-1:0] count
+);
+
+  logic [CFG_DATA_BITS-1:0] base;
+  logic [CFG_DATA_BITS-1:0] next;
+
+  // an event that reaches the counter with a load is counted after it
+  assign base = load ? load_value : count;
+  assign next = (count_event & ~&base) ? base + 1'b1 : base;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      count <= '0;
+    end else begin
+      count <= next;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/request_events.sv b/rtl/request_events.sv
--- a/rtl/request_events.sv
+++ b/rtl/request_events.sv
@@ -0,0 +1,32 @@
+module request_events
+  import operand_store_pkg::*;
+(
+  input  logic core_clk,
+  input  logic core_reset_n,
+
+  input  logic req_valid,
+  input  logic req_ready,
+
+  output logic accepted,
+  output logic stalled
+);
+
+  logic [EVENT_STAGES-1:0] accepted_stage;
+  logic [EVENT_STAGES-1:0] stalled_stage;
+
+  // The first stage is placed beside the request port and the last beside the control port. Reset stages count
+  // an edge with req_valid high at the end of a core reset as one stall, as the definition asks.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      accepted_stage <= '0;
+      stalled_stage <= '0;
+    end else begin
+      accepted_stage <= {accepted_stage[EVENT_STAGES-2:0], req_valid & req_ready};
+      stalled_stage <= {stalled_stage[EVENT_STAGES-2:0], req_valid & ~req_ready};
+    end
+  end
+
+  assign accepted = accepted_stage[EVENT_STAGES-1];
+  assign stalled = stalled_stage[EVENT_STAGES-1];
+
+endmodule

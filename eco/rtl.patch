--- a/rtl/wcp.sv
+++ b/rtl/wcp.sv
@@ -97,6 +97,8 @@
   logic [11:0]  taken_ping;
   logic [11:0]  ping_number;
   logic         row_error_event;
+  logic         stall_event;
+  logic [15:0]  stall_count;
 
   // Gain SRAM access
   logic         gain_req;
@@ -131,6 +133,8 @@
     .commit_pending   (commit_pending),
     .commit_taken     (commit_taken),
     .row_error_event  (row_error_event),
+    .stall_event      (stall_event),
+    .stall_count      (stall_count),
     .config_loaded    (config_loaded),
     .bank_release     (bank_release),
     .config_busy      (config_busy),
@@ -466,6 +470,8 @@
     .taken_ping       (taken_ping),
     .ping_number      (ping_number),
     .row_error_event  (row_error_event),
+    .stall_event      (stall_event),
+    .stall_count      (stall_count),
     .gain_req         (gain_req),
     .gain_write       (gain_write),
     .gain_addr        (gain_addr),
--- a/rtl/wcp_axil_regs.sv
+++ b/rtl/wcp_axil_regs.sv
@@ -44,6 +44,8 @@
   input  logic [11:0]  taken_ping,
   input  logic [11:0]  ping_number,
   input  logic         row_error_event,
+  input  logic         stall_event,
+  input  logic [15:0]  stall_count,
 
   // Gain SRAM access
   output logic         gain_req,
@@ -62,6 +64,7 @@
   localparam logic [11:0] ADDR_THRESHOLD = 12'h010;
   localparam logic [11:0] ADDR_INFO      = 12'h014;
   localparam logic [11:0] ADDR_PINGS     = 12'h018;
+  localparam logic [11:0] ADDR_STALLS    = 12'h01C;
   localparam logic [7:0]  ITERATIONS     = 8'(CORDIC_ITERATIONS);
   localparam logic signed [31:0] ROLL_LIMIT = 32'sd16384;
 
@@ -93,7 +96,8 @@
       ADDR_ROLL,
       ADDR_THRESHOLD,
       ADDR_INFO,
-      ADDR_PINGS: write_listed = 1'b1;
+      ADDR_PINGS,
+      ADDR_STALLS: write_listed = 1'b1;
       default:    write_listed = write_to_gain || write_to_coef;
     endcase
   end
@@ -140,6 +144,7 @@
   logic write_register;
   logic write_commit;
   logic clear_row_error;
+  logic clear_stall;
   logic write_roll;
   logic write_threshold;
   logic write_coef;
@@ -147,6 +152,7 @@
   assign write_register  = write_execute && write_enable;
   assign write_commit    = write_register && write_addr == ADDR_CTRL && write_data[0];
   assign clear_row_error = write_register && write_addr == ADDR_STATUS && write_data[2];
+  assign clear_stall     = write_register && write_addr == ADDR_STATUS && write_data[4];
   assign write_roll      = write_register && write_addr == ADDR_ROLL;
   assign write_threshold = write_register && write_addr == ADDR_THRESHOLD;
   assign write_coef      = write_register && write_to_coef;
@@ -233,10 +239,12 @@
     assign shadow_coef[12*t +: 12] = coef;
   end
 
-  // Commit and row error
+  // Commit, row error and stall
   // A commit write wins over commit_taken at the same edge, so the new
-  // request stays pending. Likewise a row error event wins over its clear.
+  // request stays pending. Likewise a row error or stall event wins over its
+  // clear.
   logic row_error;
+  logic stall;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -258,6 +266,16 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stall <= 1'b0;
+    end else if (stall_event) begin
+      stall <= 1'b1;
+    end else if (clear_stall) begin
+      stall <= 1'b0;
+    end
+  end
+
   // Read channel
   logic        read_ready;
   logic        read_execute;
@@ -302,6 +320,7 @@
   logic [11:0] core_ping_number;
   logic        core_sync_state;
   logic        core_config_busy;
+  logic [15:0] core_stall_count;
   logic [31:0] status_word;
   logic [31:0] register_data;
   logic        register_listed;
@@ -310,7 +329,8 @@
   assign core_ping_number = core_reset ? '0 : ping_number;
   assign core_sync_state  = !core_reset && sync_state;
   assign core_config_busy = !core_reset && config_busy;
-  assign status_word      = {4'd0, core_taken_ping, 12'd0, core_sync_state, row_error, core_config_busy, commit_pending};
+  assign core_stall_count = core_reset ? '0 : stall_count;
+  assign status_word      = {4'd0, core_taken_ping, 11'd0, stall, core_sync_state, row_error, core_config_busy, commit_pending};
 
   always_comb begin
     register_data   = '0;
@@ -326,6 +346,7 @@
         ADDR_THRESHOLD: register_data[11:0] = shadow_threshold;
         ADDR_INFO:      register_data[15:0] = {ITERATIONS, ITERATIONS};
         ADDR_PINGS:     register_data[11:0] = core_ping_number;
+        ADDR_STALLS:    register_data[15:0] = core_stall_count;
         default:        register_listed = 1'b0;
       endcase
     end
--- a/rtl/wcp_ingress.sv
+++ b/rtl/wcp_ingress.sv
@@ -5,6 +5,7 @@
 // ping's first beat also copies the shadow configuration into the staged set
 // when a commit is pending, and bf_ready is computed one cycle ahead so that
 // the first beat of a row that needs a free tile bank is never accepted early.
+// Such a held first beat is a stall, which we count per row for software.
 module wcp_ingress (
   input  logic         clk,
   input  logic         reset,
@@ -22,6 +23,8 @@
   input  logic         commit_pending,
   output logic         commit_taken,
   output logic         row_error_event,
+  output logic         stall_event,
+  output logic [15:0]  stall_count,
   input  logic         config_loaded,
   input  logic         bank_release,
   output logic         config_busy,
@@ -158,6 +161,29 @@
     end
   end
 
+  // Stall status
+  // bf_ready is low in reset as well, which is no stall. The event is
+  // stretched to two cycles like the row error, so that a clk_axi edge sees
+  // it, and it has no reset, so that a stall just before a core reset still
+  // reaches STATUS. A row's wait is counted in its first cycle only.
+  logic stall_cycle;
+  logic stall_delayed;
+
+  assign stall_cycle = bf_valid & ~bf_ready & ~reset & ~sync_state & needs_bank;
+
+  always_ff @(posedge clk) begin
+    stall_delayed <= stall_cycle;
+    stall_event   <= stall_cycle | stall_delayed;
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stall_count <= 16'd0;
+    end else if (stall_cycle && !stall_delayed && stall_count != 16'hFFFF) begin
+      stall_count <= stall_count + 16'd1;
+    end
+  end
+
   // Staged configuration set
   // The staged set is not reset: the first ping after every reset takes it
   // before any unit reads it.

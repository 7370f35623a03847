Interface revision C: opcode 0x04, read and clear, sends a status packet as read status does and
restarts ERR_ACT, ERR_FILL and OVERFLOW from the events of the cycle in which the packet takes them.
Applied with patch -p1 to the grade's copy of the RTL after eco/revision_b.patch.

--- a/rtl/gemv_pkg.sv
+++ b/rtl/gemv_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [7:0] OP_WRITE = 8'h01;
   localparam logic [7:0] OP_STATUS = 8'h02;
   localparam logic [7:0] OP_MBIST = 8'h03;
+  localparam logic [7:0] OP_READ_CLEAR = 8'h04;
   localparam logic [7:0] KIND_STATUS = 8'h01;
   localparam logic [7:0] KIND_MBIST = 8'h02;
   localparam logic [7:0] KIND_REJECTED = 8'h03;
--- a/rtl/command_unit.sv
+++ b/rtl/command_unit.sv
@@ -61,10 +61,14 @@
   logic write_threshold;
   logic write_clear;
   logic command_error;
+  logic status_command;
+  logic read_clear;
+  logic restart;
   logic [1:0] act_events;
 
   // decode the command
   assign accepted = state == IDLE && command_valid;
+  assign status_command = command_opcode == OP_STATUS || command_opcode == OP_READ_CLEAR;
   assign write_register = accepted && command_opcode == OP_WRITE;
   assign write_threshold = write_register && command_address == REG_THRESHOLD;
   assign write_clear = write_register && command_address == REG_CLEAR;
@@ -72,7 +76,7 @@
                       && (command_framing
                           || (write_register && !write_threshold && !write_clear)
                           || (command_opcode != OP_WRITE
-                              && command_opcode != OP_STATUS
+                              && !status_command
                               && command_opcode != OP_MBIST));
 
   // wait, run and report
@@ -83,7 +87,7 @@
     end else begin
       case (state)
         IDLE: begin
-          if (accepted && command_opcode == OP_STATUS) begin
+          if (accepted && status_command) begin
             state <= STATUS_WAIT;
           end else if (accepted && command_opcode == OP_MBIST) begin
             state <= MBIST_WAIT;
@@ -128,7 +132,7 @@
   assign mbist_start = state == MBIST_WAIT && !tiles_pending && requests_idle;
   assign mbist_release = state == MBIST_SEND && status_sent;
   assign status_request = state == STATUS_LOAD || state == MBIST_LOAD;
-  assign command_done = (accepted && command_opcode != OP_STATUS && command_opcode != OP_MBIST)
+  assign command_done = (accepted && !status_command && command_opcode != OP_MBIST)
                      || (state == STATUS_LOAD && status_loaded)
                      || mbist_release;
 
@@ -144,11 +148,26 @@
   // count events up to 0xFFFF
   assign act_events = 2'(act_error) + 2'(command_error);
 
+  // A command beat stays in the ingress from its acceptance until command_done,
+  // at least two cycles, so read_clear, a copy of its opcode's decode one cycle
+  // old, marks a read and clear when its status beat loads; an MBIST beat
+  // never sets it. The counters then restart from that cycle's events, so that
+  // none is lost, and a reset in the same cycle wins (interface revision C).
+  always_ff @(posedge clk) begin
+    read_clear <= command_opcode == OP_READ_CLEAR;
+  end
+
+  assign restart = status_loaded && read_clear;
+
   always_ff @(posedge clk) begin
     if (!rst_n || write_clear) begin
       error_act <= '0;
       error_fill <= '0;
       overflow <= '0;
+    end else if (restart) begin
+      error_act <= 16'(act_events);
+      error_fill <= 16'(fill_error);
+      overflow <= 16'(overflow_count);
     end else begin
       error_act <= saturate(error_act, 5'(act_events));
       error_fill <= saturate(error_fill, 5'(fill_error));

diff -ruN a/rtl/fsync.sv b/rtl/fsync.sv
--- a/rtl/fsync.sv
+++ b/rtl/fsync.sv
@@ -140,6 +140,7 @@
     // Events and status
     logic        event_lock;
     logic        event_unlock;
+    logic        event_unlock_loss;
     logic        event_fail;
     logic [2:0]  status_state;
     logic [1:0]  status_snapshot;
@@ -173,7 +174,7 @@
     logic        first_snapshot;
     logic        last_snapshot;
     logic        pass_cycles_clear;
-    logic [9:0]  pass_current;
+    logic [9:0]  status_pass;
     logic [15:0] pass_cycles_max;
     logic        sweep_done;
     logic [12:0] best_offset;
@@ -274,6 +275,7 @@
         .sts_lock            (sts_lock),
         .sts_irq             (sts_irq),
         .clk                 (clk),
+        .core_reset_n        (core_reset_n),
         .core_cross_reset_n  (core_cross_reset_n),
         .command_start       (command_start),
         .command_stop        (command_stop),
@@ -286,6 +288,7 @@
         .config_probe_offset (config_probe_offset),
         .event_lock          (event_lock),
         .event_unlock        (event_unlock),
+        .event_unlock_loss   (event_unlock_loss),
         .event_fail          (event_fail),
         .status_state        (status_state),
         .status_locked       (locked),
@@ -293,7 +296,7 @@
         .status_tries        (status_tries),
         .status_iterations   (status_iterations),
         .status_edge         (status_edge),
-        .status_pass         (pass_current),
+        .status_pass         (status_pass),
         .status_best_offset  (best_offset),
         .status_best_score   (best_score),
         .status_lock_offset  (status_lock_offset),
@@ -351,6 +354,7 @@
         .confirm_iterations  (confirm_iterations),
         .event_lock          (event_lock),
         .event_unlock        (event_unlock),
+        .event_unlock_loss   (event_unlock_loss),
         .event_fail          (event_fail),
         .status_state        (status_state),
         .status_snapshot     (status_snapshot),
@@ -404,7 +408,7 @@
         .pass_first          (pass_first),
         .pass_last           (pass_last),
         .pass_cycles_clear   (pass_cycles_clear),
-        .pass_current        (pass_current),
+        .status_pass         (status_pass),
         .pass_cycles_max     (pass_cycles_max),
         .pass_issued         (pass_issued),
         .pass_issued_last    (pass_issued_last),
diff -ruN a/rtl/fsync_command_link.sv b/rtl/fsync_command_link.sv
--- a/rtl/fsync_command_link.sv
+++ b/rtl/fsync_command_link.sv
@@ -15,6 +15,7 @@
 
     // Core side
     input  logic             clk,
+    input  logic             core_reset_n,
     input  logic             core_cross_reset_n,
     output logic             arrived,
     output logic [WIDTH-1:0] arrived_data
@@ -70,15 +71,12 @@
             holding <= 1'b0;
             hold_count <= 2'd0;
             acknowledge <= 1'b0;
-            arrived <= 1'b0;
         end else begin
-            arrived <= 1'b0;
             if (holding) begin
                 hold_count <= hold_count + 2'd1;
                 if (hold_count == 2'd3) begin
                     holding <= 1'b0;
                     acknowledge <= 1'b1;
-                    arrived <= 1'b1;
                 end
             end else if (request_synced && !acknowledge) begin
                 holding <= 1'b1;
@@ -89,6 +87,17 @@
         end
     end
 
+    // The end of the hold is taken by one register that rst_n alone resets,
+    // as control is. hresetn clears the hold at any point of a cycle, so the
+    // command is then acted on whole or dropped whole.
+    always_ff @(posedge clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            arrived <= 1'b0;
+        end else begin
+            arrived <= holding && (hold_count == 2'd3);
+        end
+    end
+
     // Staging register
     always_ff @(posedge clk) begin
         if (!holding && request_synced && !acknowledge) begin
diff -ruN a/rtl/fsync_control.sv b/rtl/fsync_control.sv
--- a/rtl/fsync_control.sv
+++ b/rtl/fsync_control.sv
@@ -58,6 +58,7 @@
     // Events and status to the register slave
     output logic        event_lock,
     output logic        event_unlock,
+    output logic        event_unlock_loss,
     output logic        event_fail,
     output logic [2:0]  status_state,
     output logic [1:0]  status_snapshot,
@@ -292,10 +293,13 @@
         if (!rst_n) begin
             event_lock <= 1'b0;
             event_unlock <= 1'b0;
+            event_unlock_loss <= 1'b0;
             event_fail <= 1'b0;
         end else begin
             event_lock <= try_locks & ~restart & ~stop;
             event_unlock <= (state == LOCKED) & (restart | stop);
+            // A command in the same cycle is the cause, not the decoder
+            event_unlock_loss <= (state == LOCKED) & decoder_fail & ~command_start & ~command_stop;
             event_fail <= try_fails & ~tries_left & ~restart & ~stop;
         end
     end
diff -ruN a/rtl/fsync_event_link.sv b/rtl/fsync_event_link.sv
--- a/rtl/fsync_event_link.sv
+++ b/rtl/fsync_event_link.sv
@@ -3,16 +3,20 @@
 // Four-phase event handshake from clk to hclk
 // ============================================================================
 
-module fsync_event_link (
+module fsync_event_link #(
+    parameter bit CAUSE = 1'b0
+) (
     // Core side
     input  logic clk,
     input  logic core_cross_reset_n,
     input  logic event_pulse,
+    input  logic event_cause,
 
     // Bus side
     input  logic hclk,
     input  logic bus_cross_reset_n,
-    output logic arrived
+    output logic arrived,
+    output logic cause
 );
 
     // ------------------------------------------------------------------------
@@ -32,7 +36,25 @@
         .q     (acknowledge_synced)
     );
 
-    assign launch = pending & ~request & ~acknowledge_synced;
+    // With a cause, the launch waits for idle, a registered copy of request
+    // and acknowledge_synced both low. A reset then only clears the terms of
+    // the launch, so it can never load cause_held. A launch behind a
+    // finished handshake comes one cycle later than without a cause.
+    if (CAUSE) begin : g_idle
+        logic idle;
+
+        always_ff @(posedge clk or negedge core_cross_reset_n) begin
+            if (!core_cross_reset_n) begin
+                idle <= 1'b0;
+            end else begin
+                idle <= ~(launch | (request & ~acknowledge_synced)) & ~acknowledge_synced;
+            end
+        end
+
+        assign launch = pending & idle;
+    end else begin : g_no_idle
+        assign launch = pending & ~request & ~acknowledge_synced;
+    end
 
     always_ff @(posedge clk or negedge core_cross_reset_n) begin
         if (!core_cross_reset_n) begin
@@ -49,10 +71,34 @@
     end
 
     // ------------------------------------------------------------------------
+    // Cause, held beside the request
+    // ------------------------------------------------------------------------
+
+    logic cause_pending;
+    logic cause_held;
+
+    // Read only on arrival, so these need no reset. A reset of either side
+    // then cannot change the cause of an arrival that the bus side still sees.
+    if (CAUSE) begin : g_cause
+        always_ff @(posedge clk) begin
+            if (event_pulse) begin
+                cause_pending <= event_cause;
+            end
+            if (launch) begin
+                cause_held <= cause_pending;
+            end
+        end
+    end else begin : g_no_cause
+        assign cause_pending = 1'b0;
+        assign cause_held = 1'b0;
+    end
+
+    // ------------------------------------------------------------------------
     // Bus side acknowledge
     // ------------------------------------------------------------------------
 
     logic request_synced;
+    logic seen;
 
     fsync_sync u_request_sync (
         .clk   (hclk),
@@ -61,13 +107,18 @@
         .q     (request_synced)
     );
 
-    assign arrived = request_synced & ~acknowledge;
+    assign arrived = request_synced & ~seen;
+    assign cause = cause_held;
 
+    // seen follows acknowledge but resets to 1, so that a reset, which
+    // clears request_synced, can cut an arrival but never raise one
     always_ff @(posedge hclk or negedge bus_cross_reset_n) begin
         if (!bus_cross_reset_n) begin
             acknowledge <= 1'b0;
+            seen <= 1'b1;
         end else begin
             acknowledge <= request_synced;
+            seen <= request_synced;
         end
     end
 
diff -ruN a/rtl/fsync_regs.sv b/rtl/fsync_regs.sv
--- a/rtl/fsync_regs.sv
+++ b/rtl/fsync_regs.sv
@@ -29,6 +29,7 @@
 
     // Core clock domain
     input  logic        clk,
+    input  logic        core_reset_n,
     input  logic        core_cross_reset_n,
 
     output logic        command_start,
@@ -43,6 +44,7 @@
 
     input  logic        event_lock,
     input  logic        event_unlock,
+    input  logic        event_unlock_loss,
     input  logic        event_fail,
 
     input  logic [2:0]  status_state,
@@ -77,6 +79,7 @@
     localparam logic [3:0] INDEX_LOCK_OFFSET  = 4'd10;
     localparam logic [3:0] INDEX_PASS_CYCLES  = 4'd11;
     localparam logic [3:0] INDEX_PROBE_DATA   = 4'd12;
+    localparam logic [3:0] INDEX_LOSSES       = 4'd13;
 
     // Command codes
     localparam logic [1:0] CODE_START = 2'd1;
@@ -102,12 +105,13 @@
     always_comb begin
         address_mapped = (ahb_haddr[11:6] == 6'd0) && (ahb_haddr[1:0] == 2'd0);
         case (address_index)
-            4'd7, 4'd13, 4'd14, 4'd15: address_mapped = 1'b0;
+            4'd7, 4'd14, 4'd15: address_mapped = 1'b0;
             default: ;
         endcase
     end
 
-    assign address_writable = (address_index >= INDEX_CTRL) && (address_index <= INDEX_IRQ_ENABLE);
+    assign address_writable = ((address_index >= INDEX_CTRL) && (address_index <= INDEX_IRQ_ENABLE))
+                            || (address_index == INDEX_LOSSES);
     assign address_bad = (ahb_hsize != 3'd2) | ~address_mapped | (ahb_hwrite & ~address_writable);
 
     // ------------------------------------------------------------------------
@@ -122,15 +126,17 @@
     logic        data_write_probe;
     logic        data_write_irq_status;
     logic        data_write_irq_enable;
-    logic [12:0] read_select;
+    logic        data_write_losses;
+    logic [13:0] read_select;
     logic        ready_out;
     logic        response_error;
     logic        write_accept;
     logic [25:0] write_data;
 
     logic        command_busy;
+    logic        command_send;
+    logic        busy_seen;
     logic        mirror_valid;
-    logic        core_in_reset;
     logic        ctrl_several;
     logic        range_bad;
     logic        config_bad;
@@ -144,20 +150,25 @@
     // command is taken that the core side could drop or act on unseen
     logic core_settling;
 
-    always_ff @(posedge hclk or negedge bus_reset_n) begin
-        if (!bus_reset_n) begin
+    // rst_n clears command_busy and core_reset_bus_n at any point of a cycle,
+    // so each reaches the write verdict through one register of the ready
+    // logic's reset. A command sent in the cycle before counts as busy at
+    // once. The pin resets both, so that the refusal holds from the first
+    // cycle after an hresetn release.
+    always_ff @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
             core_settling <= 1'b0;
+            busy_seen <= 1'b0;
         end else begin
             core_settling <= ~core_reset_bus_n | (core_settling & ~mirror_valid);
+            busy_seen <= command_busy | command_send;
         end
     end
 
-    assign core_in_reset = ~core_reset_bus_n | core_settling;
-
     // Errors known from registers alone
     assign static_error = data_bad
-                        | (data_write_ctrl & (command_busy | core_in_reset))
-                        | ((data_write_range | data_write_config | data_write_probe) & command_busy);
+                        | (data_write_ctrl & (busy_seen | core_settling))
+                        | ((data_write_range | data_write_config | data_write_probe) & busy_seen);
 
     // Value checks on the write data, taken in the wait state
     assign ctrl_several = (ahb_hwdata[0] & ahb_hwdata[1]) | (ahb_hwdata[0] & ahb_hwdata[2]) | (ahb_hwdata[1] & ahb_hwdata[2]);
@@ -204,7 +215,8 @@
             data_write_probe <= 1'b0;
             data_write_irq_status <= 1'b0;
             data_write_irq_enable <= 1'b0;
-            read_select <= 13'd0;
+            data_write_losses <= 1'b0;
+            read_select <= 14'd0;
             ready_out <= 1'b1;
             response_error <= 1'b0;
             write_accept <= 1'b0;
@@ -219,9 +231,10 @@
                 data_write_probe <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_PROBE_OFFSET);
                 data_write_irq_status <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_IRQ_STATUS);
                 data_write_irq_enable <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_IRQ_ENABLE);
+                data_write_losses <= take & ahb_hwrite & ~address_bad & (address_index == INDEX_LOSSES);
                 // Read data count only in an OKAY read, so the select is the
                 // bare address decode and stays off the longer decode paths.
-                for (int index = 0; index < 13; index++) begin
+                for (int index = 0; index < 14; index++) begin
                     read_select[index] <= (address_index == 4'(index));
                 end
                 if (take && (ahb_hwrite || !release_seen)) begin
@@ -263,10 +276,12 @@
     logic [2:0]  irq_status;
     logic [2:0]  irq_enable;
     logic [1:0]  command_code;
-    logic        command_send;
     logic        probe_send;
     logic        arrived_lock;
     logic        arrived_unlock;
+    logic        unlock_arrival;
+    logic        unlock_cause;
+    logic        arrived_loss;
     logic        arrived_fail;
 
     assign command_send = write_accept & data_write_ctrl & (write_data[2:0] != 3'd0);
@@ -304,6 +319,19 @@
         end
     end
 
+    // One register takes the UNLOCK arrival for both the flag and the count.
+    // rst_n clears the link's hclk end at any point of the cycle; taken once,
+    // the arrival is one decision, and the 16-bit count can never be torn.
+    always_ff @(posedge hclk or negedge bus_reset_n) begin
+        if (!bus_reset_n) begin
+            unlock_arrival <= 1'b0;
+        end else begin
+            unlock_arrival <= arrived_unlock;
+        end
+    end
+
+    assign arrived_loss = unlock_arrival & unlock_cause;
+
     // Interrupts: an arriving event wins over a clear in the same cycle
     always_ff @(posedge hclk or negedge bus_reset_n) begin
         if (!bus_reset_n) begin
@@ -311,14 +339,43 @@
             sts_irq <= 1'b0;
         end else begin
             if (write_accept && data_write_irq_status) begin
-                irq_status <= (irq_status & ~write_data[2:0]) | {arrived_fail, arrived_unlock, arrived_lock};
+                irq_status <= (irq_status & ~write_data[2:0]) | {arrived_fail, unlock_arrival, arrived_lock};
             end else begin
-                irq_status <= irq_status | {arrived_fail, arrived_unlock, arrived_lock};
+                irq_status <= irq_status | {arrived_fail, unlock_arrival, arrived_lock};
             end
             sts_irq <= |(irq_status & irq_enable);
         end
     end
 
+    // Lock losses caused by the decoder, counted as their UNLOCK events arrive
+    logic [15:0] losses_count;
+    logic [15:0] losses_plus_one;
+    logic        losses_deferred;
+
+    // The increment comes from the count alone and the arrival only enables
+    // it, so that the path from the held cause, timed against the crossing's
+    // 10 ns, is a few gates long
+    assign losses_plus_one = losses_count + 16'd1;
+
+    // A loss that meets a LOSSES write is added one cycle later, so that the
+    // written value is what a read right after the write returns and the loss
+    // is still counted. Arrivals are several cycles apart, so a deferred loss
+    // never meets another one.
+    always_ff @(posedge hclk or negedge bus_reset_n) begin
+        if (!bus_reset_n) begin
+            losses_count <= 16'd0;
+            losses_deferred <= 1'b0;
+        end else if (write_accept && data_write_losses) begin
+            losses_count <= write_data[15:0];
+            losses_deferred <= arrived_loss;
+        end else begin
+            if (losses_deferred || arrived_loss) begin
+                losses_count <= losses_plus_one;
+            end
+            losses_deferred <= 1'b0;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Command crossing
     // ------------------------------------------------------------------------
@@ -339,6 +396,7 @@
         .send_data          (command_data),
         .busy               (command_busy),
         .clk                (clk),
+        .core_reset_n       (core_reset_n),
         .core_cross_reset_n (core_cross_reset_n),
         .arrived            (command_arrived),
         .arrived_data       (command_arrived_data)
@@ -358,27 +416,36 @@
         .clk                (clk),
         .core_cross_reset_n (core_cross_reset_n),
         .event_pulse        (event_lock),
+        .event_cause        (1'b0),
         .hclk               (hclk),
         .bus_cross_reset_n  (bus_cross_reset_n),
-        .arrived            (arrived_lock)
+        .arrived            (arrived_lock),
+        .cause              ()
     );
 
-    fsync_event_link u_unlock_link (
+    // The cause of a lock loss crosses with its UNLOCK event
+    fsync_event_link #(
+        .CAUSE (1'b1)
+    ) u_unlock_link (
         .clk                (clk),
         .core_cross_reset_n (core_cross_reset_n),
         .event_pulse        (event_unlock),
+        .event_cause        (event_unlock_loss),
         .hclk               (hclk),
         .bus_cross_reset_n  (bus_cross_reset_n),
-        .arrived            (arrived_unlock)
+        .arrived            (arrived_unlock),
+        .cause              (unlock_cause)
     );
 
     fsync_event_link u_fail_link (
         .clk                (clk),
         .core_cross_reset_n (core_cross_reset_n),
         .event_pulse        (event_fail),
+        .event_cause        (1'b0),
         .hclk               (hclk),
         .bus_cross_reset_n  (bus_cross_reset_n),
-        .arrived            (arrived_fail)
+        .arrived            (arrived_fail),
+        .cause              ()
     );
 
     // ------------------------------------------------------------------------
@@ -474,13 +541,13 @@
     assign candidates_field = 8'(CANDIDATES);
 
     // One AND-OR level behind the registered select
-    logic [31:0] read_value [13];
+    logic [31:0] read_value [14];
 
     always_comb begin
-        for (int index = 0; index < 13; index++) begin
+        for (int index = 0; index < 14; index++) begin
             read_value[index] = 32'd0;
         end
-        read_value[INDEX_ID] = {16'h4653, candidates_field, 8'h01};
+        read_value[INDEX_ID] = {16'h4653, candidates_field, 8'h02};
         read_value[INDEX_CTRL] = {23'd0, command_busy, 8'd0};
         read_value[INDEX_PASS_RANGE] = {6'd0, pass_last, 6'd0, pass_first};
         read_value[INDEX_ACQ_CONFIG] = {20'd0, tries, iterations, 1'b0, snapshots};
@@ -492,9 +559,10 @@
         read_value[INDEX_LOCK_OFFSET] = {19'd0, mirror_lock_offset};
         read_value[INDEX_PASS_CYCLES] = {16'd0, mirror_pass_cycles};
         read_value[INDEX_PROBE_DATA] = {mirror_probe_done & probe_ready, 15'd0, mirror_probe_score};
+        read_value[INDEX_LOSSES] = {16'd0, losses_count};
 
         ahb_hrdata = 32'd0;
-        for (int index = 0; index < 13; index++) begin
+        for (int index = 0; index < 14; index++) begin
             ahb_hrdata = ahb_hrdata | (read_value[index] & {32{read_select[index]}});
         end
     end
diff -ruN a/rtl/fsync_sweep.sv b/rtl/fsync_sweep.sv
--- a/rtl/fsync_sweep.sv
+++ b/rtl/fsync_sweep.sv
@@ -15,7 +15,7 @@
     input  logic [9:0]  pass_first,
     input  logic [9:0]  pass_last,
     input  logic        pass_cycles_clear,
-    output logic [9:0]  pass_current,
+    output logic [9:0]  status_pass,
     output logic [15:0] pass_cycles_max,
 
     // Score unit
@@ -803,6 +803,8 @@
     // Pass status
     // ------------------------------------------------------------------------
 
+    logic [9:0] pass_current;
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             pass_current <= 10'd0;
@@ -822,4 +824,8 @@
         end
     end
 
+    // pass_current loads PASS_FIRST two edges after control enters SWEEP, so
+    // until then the status takes it from control, in step with STATE
+    assign status_pass = (sweep_start || mode == MODE_START) ? pass_first : pass_current;
+
 endmodule

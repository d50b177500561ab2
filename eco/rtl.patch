--- a/rtl/bank_arbiter.sv
+++ b/rtl/bank_arbiter.sv
@@ -2,7 +2,10 @@
 // is the one register owner_q, which drives the op muxes of every bank lane.
 // A hand-over first stops the side that owns the banks, then waits out that
 // side's fixed pipeline latency until its last write has landed, and only
-// then moves owner_q. The saturation counter also lives here.
+// then moves owner_q. During a frame with 12 or more runs queued, the banks
+// turn between the two sides every 13 cycles: four deposit grants at the
+// decoder, four sweep reads, and the drains in between. The saturation
+// counter also lives here.
 module bank_arbiter (
   input  logic        clk,
   input  logic        rst_n,
@@ -25,6 +28,18 @@
   // R, A, decay, port 0 register and the landing cycle after the last sweep op
   localparam int SWEEP_DRAIN = 5;
 
+  // Turn of 13 cycles, counted down in drain from TURN_START. Deposits are
+  // granted at the decoder for the first four, and their beats reach the
+  // owner mux ten cycles after each grant. The sweep decides its four reads
+  // in between, so each side's last write lands before the other side's
+  // first read.
+  localparam logic [3:0] TURN_START = 4'd12;
+  localparam logic [3:0] TURN_SWEEP = 4'd11;
+  localparam logic [3:0] TURN_DEP_END = 4'd9;
+  localparam logic [3:0] TURN_SWEEP_END = 4'd7;
+  localparam logic [3:0] TURN_TO_DEP = 4'd3;
+  localparam logic [4:0] QUEUE_LONG = 5'd12;
+
   typedef enum logic [1:0] {
     SWEEP_OWNS,
     SWEEP_DRAINING,
@@ -34,6 +49,10 @@
 
   phase_t     phase;
   logic [3:0] drain;
+  logic       sharing;
+  logic       queue_long;
+
+  assign queue_long = (fifo_count >= QUEUE_LONG);
 
   // hand-over
   always_ff @(posedge clk) begin
@@ -43,6 +62,32 @@
       dep_grant <= 1'b0;
       sweep_grant <= 1'b1;
       drain <= 4'd0;
+      sharing <= 1'b0;
+    end else if (sharing) begin
+      drain <= (drain == 4'd0) ? TURN_START : drain - 4'd1;
+      case (drain)
+        TURN_START: begin
+          owner_q <= OWNER_SWP;
+        end
+        TURN_SWEEP: begin
+          sweep_grant <= 1'b1;
+          sharing <= dep_grant;
+        end
+        TURN_DEP_END: begin
+          dep_grant <= 1'b0;
+        end
+        TURN_SWEEP_END: begin
+          sweep_grant <= 1'b0;
+        end
+        TURN_TO_DEP: begin
+          owner_q <= OWNER_DEP;
+        end
+        4'd0: begin
+          dep_grant <= queue_long & sweep_request;
+        end
+        default: begin
+        end
+      endcase
     end else begin
       case (phase)
         SWEEP_OWNS: begin
@@ -50,6 +95,10 @@
             phase <= SWEEP_DRAINING;
             sweep_grant <= 1'b0;
             drain <= 4'(SWEEP_DRAIN - 1);
+          end else if (queue_long && owner_q == OWNER_SWP) begin
+            sharing <= 1'b1;
+            dep_grant <= 1'b1;
+            drain <= TURN_START;
           end
         end
         SWEEP_DRAINING: begin

--- a/rtl/cp_ahb_regs.sv
+++ b/rtl/cp_ahb_regs.sv
@@ -3,7 +3,9 @@
 // its data and ahb_hreadyout in flops for the first data cycle. A read right
 // after any write gets one wait state and then sees the written value. Switched
 // addresses run one four-phase transfer to the core with ahb_hreadyout low,
-// and end with ERROR if a core reset overlapped any part of the transfer.
+// and end with ERROR if a core reset overlapped any part of the transfer or
+// the core has not answered within TIMEOUT_CYCLES. A timed-out handshake is
+// finished in the background, and switched accesses get ERROR until it is.
 module cp_ahb_regs (
   input  logic        clk,
   input  logic        rst_n,
@@ -48,6 +50,7 @@
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4350_0001;
+  localparam int TIMEOUT_CYCLES = 32;
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_CTRL = 3'd1;
@@ -79,6 +82,11 @@
   logic        core_reset_seen;
   logic        core_reset_sync;
   logic        write_before;
+  logic        bridge_waiting;
+  logic        timeout;
+  logic        timeout_stale;
+  logic [4:0]  timeout_count;
+  logic        switched_ready;
 
   logic        transfer;
   logic        size_error;
@@ -118,6 +126,34 @@
   assign switched = (ahb_haddr[15:12] != 4'd0);
   assign address_index = ahb_haddr[4:2];
   assign aon_mapped = (ahb_haddr[11:5] == 7'd0) && (address_index <= REG_DOORBELL_STATUS);
+  assign switched_ready = switched_open && !timeout_stale;
+
+  // bridge time-out
+  // The count runs while the core owes an answer and restarts with each
+  // transfer. Its last value ends the transfer with ERROR.
+  assign bridge_waiting = (phase == PHASE_BRIDGE_REQUEST) || (phase == PHASE_BRIDGE_RELEASE);
+  assign timeout = bridge_waiting && (timeout_count == 5'(TIMEOUT_CYCLES - 1));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !bridge_waiting) begin
+      timeout_count <= '0;
+    end else begin
+      timeout_count <= timeout_count + 5'd1;
+    end
+  end
+
+  // The request of a timed-out transfer stays up until the core acknowledges
+  // it, so a late acknowledge can never answer the next transfer. The flag
+  // holds switched accesses off until both levels are low again.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      timeout_stale <= 1'b0;
+    end else if (timeout) begin
+      timeout_stale <= 1'b1;
+    end else if (!br_req && !ack_sync) begin
+      timeout_stale <= 1'b0;
+    end
+  end
 
   // read data
   function automatic logic [31:0] register_value(input logic [2:0] index);
@@ -213,7 +249,7 @@
             ahb_hresp <= 1'b0;
             ahb_hrdata <= '0;
             phase <= PHASE_IDLE;
-          end else if (size_error || (!switched && !aon_mapped) || (switched && !switched_open)) begin
+          end else if (size_error || (!switched && !aon_mapped) || (switched && !switched_ready)) begin
             ahb_hreadyout <= 1'b0;
             ahb_hresp <= 1'b1;
             ahb_hrdata <= '0;
@@ -244,6 +280,16 @@
           end
         end
       endcase
+
+      if (timeout) begin
+        ahb_hresp <= 1'b1;
+        phase <= PHASE_ERROR;
+      end
+
+      // A core reset, or a closed domain, ends a timed-out handshake
+      if (timeout_stale && (ack_sync || core_reset_sync || !switched_open)) begin
+        br_req <= 1'b0;
+      end
     end
   end
 

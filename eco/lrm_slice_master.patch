--- a/rtl/slice/lrm_slice_master.sv
+++ b/rtl/slice/lrm_slice_master.sv
@@ -1,9 +1,10 @@
 // Bank arbiters, index sweep and the slice's one pending insert.
 // After reset every bank is written with zero words, one address a cycle.
-// Then each arbiter serves its bank's request register, unless the pending
-// insert targets that bank, in which case the insert is written and the probe
-// is dropped. An insert's bucket is read like a probe, and the new bucket is
-// built from that word a cycle after the read and becomes the pending insert.
+// Then each arbiter serves its bank's request register. A probe to the bank
+// of the pending insert wins unless the insert has already waited two cycles,
+// in which case the insert is written and the probe is dropped. An insert's
+// bucket is read like a probe, and the new bucket is built from that word a
+// cycle after the read and becomes the pending insert.
 
 module lrm_slice_master
   import lrm_pkg::*;
@@ -68,6 +69,15 @@
   logic [127:0]                  pending_data;
   logic                          pending_clk;
   logic [BANKS-1:0]              insert_here;
+  logic [1:0]                    pending_wait;
+  logic                          pending_due;
+  logic                          pending_written;
+
+  // Each bank's permission is kept as its own net, so that synthesis does
+  // not share one select across the banks. A shared select puts a 16-way
+  // choice of the request valid bits on every SRAM address path.
+  (* keep *) logic [BANKS-1:0]   insert_allowed;
+  logic [BANKS-1:0]              insert_target;
 
   function automatic logic [3:0] aged(logic [3:0] age);
     return (age > 4'd1) ? age - 4'd1 : age;
@@ -143,16 +153,31 @@
     end
   end
 
-  // Pending insert. Its valid bit stays on the ungated clock next to the
-  // arbiters, where a wait count can join it later.
+  // Pending insert and its wait count, on the ungated clock next to the
+  // arbiters. The count must advance in every cycle in which the insert waits.
+  // It reads 3 in the cycle after the write, which is when the write is
+  // counted, so that the counter's adder starts from a register.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_valid <= 1'b0;
+      pending_wait <= 2'd0;
+    end else if (insert_raw) begin
+      pending_valid <= 1'b1;
+      pending_wait <= 2'd0;
+    end else if (pending_written) begin
+      pending_valid <= 1'b0;
+      pending_wait <= 2'd3;
+    end else if (pending_valid) begin
+      pending_wait <= pending_wait + 2'd1;
     end else begin
-      pending_valid <= insert_raw;
+      pending_wait <= 2'd0;
     end
   end
 
+  // While the insert is pending the count stops at 2, so its high bit alone
+  // marks the insert as due
+  assign pending_due = pending_wait[1];
+
   lrm_clock_gate u_pending_gate (
     .clk       (clk),
     .enable    (insert_raw | !rst_n),
@@ -174,10 +199,13 @@
     end
   end
 
-  // Arbiters: sweep, then the pending insert, then the probe
+  // Arbiters: sweep, then the probe, then the pending insert, which wins once
+  // it is due
   always_comb begin
     for (int bank = 0; bank < BANKS; bank++) begin
-      insert_here[bank] = pending_valid && pending_bank == 4'(bank);
+      insert_target[bank] = pending_valid && pending_bank == 4'(bank);
+      insert_allowed[bank] = pending_due || !request_valid[bank];
+      insert_here[bank] = insert_target[bank] && insert_allowed[bank];
       probe_granted[bank] = request_valid[bank] && !insert_here[bank] && !sweep_write;
       sram_enable[bank] = sweep_write || insert_here[bank] || request_valid[bank];
       sram_write[bank] = sweep_write || insert_here[bank];
@@ -193,8 +221,10 @@
 
   assign sram_write_data = pending_data;
 
+  assign pending_written = insert_here != '0;
+
   // Counter events
-  assign insert_written = pending_valid;
-  assign insert_dropped = (insert_here & request_valid) != '0;
+  assign insert_written = pending_wait == 2'd3;
+  assign insert_dropped = pending_due && (insert_target & request_valid) != '0;
 
 endmodule

--- a/rtl/lsu.sv
+++ b/rtl/lsu.sv
@@ -251,6 +251,7 @@
   logic                      read_error;
   logic [LINE_BITS-1:0]      read_error_line;
   logic                      write_error;
+  logic                      beat_dropped;
   logic                      no_entry_waiters;
   logic [8*5-1:0]            quota;
   logic                      resource_event;
@@ -443,6 +444,7 @@
     .entry_freed             (entry_freed),
     .read_error              (read_error),
     .read_error_line         (read_error_line),
+    .beat_dropped            (beat_dropped),
     .m_axi_arvalid           (m_axi_arvalid),
     .m_axi_arready           (m_axi_arready),
     .m_axi_arid              (m_axi_arid),
@@ -718,7 +720,8 @@
     .quota             (quota),
     .read_error        (read_error),
     .read_error_line   (read_error_line),
-    .write_error       (write_error)
+    .write_error       (write_error),
+    .beat_dropped      (beat_dropped)
   );
 
 endmodule
--- a/rtl/lsu_miss_table.sv
+++ b/rtl/lsu_miss_table.sv
@@ -81,6 +81,7 @@
   // Read error report
   output logic                          read_error,
   output logic [LINE_BITS-1:0]          read_error_line,
+  output logic                          beat_dropped,
 
   // AXI read address and data
   output logic                          m_axi_arvalid,
@@ -169,6 +170,9 @@
 
   assign r_accept = r_valid_q & (r_id_known ? entry_awaiting[r_id_q[IW-1:0]] : 1'b0);
 
+  // Report a dropped beat whose ID names an entry
+  assign beat_dropped = r_valid_q & r_id_known & ~r_accept;
+
   assign r_pair         = r_id_known ? entry_beats[r_id_q[IW-1:0]][1:0] : '0;
   assign beat_next      = r_valid_q;
   assign beat_next_pair = r_pair;
--- a/rtl/lsu_quota_regs.sv
+++ b/rtl/lsu_quota_regs.sv
@@ -14,7 +14,8 @@
   output logic [8*5-1:0] quota,
   input  logic           read_error,
   input  logic [33:0]    read_error_line,
-  input  logic           write_error
+  input  logic           write_error,
+  input  logic           beat_dropped
 );
 
   localparam logic [4:0]  QUOTA_RESET = 5'(MISS_ENTRIES);
@@ -32,8 +33,8 @@
   logic        config_hit;
   logic        access_error;
   logic        write_enable;
-  logic [1:0]  status;
-  logic [1:0]  status_clear;
+  logic [2:0]  status;
+  logic [2:0]  status_clear;
   logic [33:0] error_line;
   logic [31:0] read_data;
 
@@ -72,7 +73,7 @@
   // acknowledge data while the APB side still sees the old acknowledge.
   assign perform      = request_sync && !acknowledge && !request_stale;
   assign write_enable = perform && request_write && !access_error;
-  assign status_clear = (write_enable && status_hit) ? request_data[1:0] : 2'b00;
+  assign status_clear = (write_enable && status_hit) ? request_data[2:0] : 3'b000;
 
   // Select read data
   always_comb begin
@@ -86,7 +87,7 @@
         end
       end
     end else if (status_hit) begin
-      read_data[1:0] = status;
+      read_data[2:0] = status;
     end else if (address_low_hit) begin
       read_data[31:6] = error_line[25:0];
     end else if (address_high_hit) begin
@@ -136,14 +137,15 @@
     end
   end
 
-  // Sticky errors, where a new error wins over a clear in the same cycle
+  // Sticky status bits, where a new event wins over a clear in the same cycle
   always_ff @(posedge clk) begin
     if (!rst_sync_n) begin
-      status     <= 2'b00;
+      status     <= 3'b000;
       error_line <= '0;
     end else begin
       status[0] <= read_error || (status[0] && !status_clear[0]);
       status[1] <= write_error || (status[1] && !status_clear[1]);
+      status[2] <= beat_dropped || (status[2] && !status_clear[2]);
       if (read_error && (!status[0] || status_clear[0])) begin
         error_line <= read_error_line;
       end

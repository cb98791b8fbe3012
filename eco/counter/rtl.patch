--- a/rtl/sb_top_registers.sv
+++ b/rtl/sb_top_registers.sv
@@ -36,6 +36,7 @@
   localparam logic [5:0] ADDR_PARITY_INJECT = 6'h05;
   localparam logic [5:0] ADDR_OLDEST_ROB_TAG = 6'h06;
   localparam logic [5:0] ADDR_STATUS = 6'h07;
+  localparam logic [5:0] ADDR_PARITY_ERROR_COUNT = 6'h08;
 
   localparam logic [7:0] STORE_RESERVE_CEILING = 8'(STORE_RESERVE_MAX);
   localparam logic [7:0] FENCE_RESERVE_CEILING = 8'(FENCE_RESERVE_MAX);
@@ -56,6 +57,14 @@
   logic [BANKS-1:0] parity_status;
   logic [BANKS-1:0] status_clear;
   logic [BANKS-1:0] inject_arm;
+  logic [BANKS-1:0] parity_error_seen;
+  logic [2:0]       error_increment;
+  logic             count_write;
+  logic [8:0]       count_difference;
+  logic [7:0]       count_floor;
+  logic [7:0]       count_left;
+  logic [8:0]       count_sum;
+  logic [7:0]       error_count;
 
   // synchronize the request
   sb_sync u_request_sync (
@@ -115,6 +124,7 @@
       ADDR_PARITY_INJECT: read_value = {4'b0, inject_armed};
       ADDR_OLDEST_ROB_TAG: read_value = oldest_rob_tag;
       ADDR_STATUS: read_value = {7'b0, oldest_valid};
+      ADDR_PARITY_ERROR_COUNT: read_value = error_count;
       default: read_value = 8'h00;
     endcase
   end
@@ -158,4 +168,38 @@
     end
   end
 
+  // register the bank pulses
+  // Bank 0's pin is most of a core period away in wire, so the count
+  // starts one cycle after the pulses arrive.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_error_seen <= '0;
+    end else begin
+      parity_error_seen <= parity_error;
+    end
+  end
+
+  // count errors, up to four a cycle
+  assign error_increment = 3'(parity_error_seen[0]) + 3'(parity_error_seen[1]) + 3'(parity_error_seen[2]) + 3'(parity_error_seen[3]);
+
+  // subtract a written value, stopping at zero
+  // The difference is formed from every request's data, so that the address decode selects it at
+  // the end and stays off the subtraction's carry chain.
+  assign count_write = write_strobe && core_address == ADDR_PARITY_ERROR_COUNT;
+  assign count_difference = {1'b0, error_count} - {1'b0, core_write_data};
+  assign count_floor = count_difference[8] ? 8'd0 : count_difference[7:0];
+  assign count_left = count_write ? count_floor : error_count;
+
+  // An error in the cycle of a write is added after the subtraction, and
+  // the count saturates at 255.
+  assign count_sum = 9'(count_left) + 9'(error_increment);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_count <= 8'd0;
+    end else begin
+      error_count <= count_sum[8] ? 8'hff : count_sum[7:0];
+    end
+  end
+
 endmodule

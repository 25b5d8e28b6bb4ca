--- a/rtl/ltl_tracker.sv
+++ b/rtl/ltl_tracker.sv
@@ -473,6 +473,7 @@
   logic [10:0]        lead_width;
   logic signed [15:0] lead_peak;
   logic signed [10:0] lead_index;
+  logic [5:0]         lead_fraction;
   logic signed [31:0] lead_sum;
 
   assign lead_sum = 32'(product_low) + (32'(product_high) <<< 8) + ((32'(centre_lead) + 32'sd1) <<< 20);
@@ -484,31 +485,47 @@
       lead_width <= '0;
       lead_peak <= '0;
       lead_index <= '0;
+      lead_fraction <= '0;
     end else begin
       lead_valid <= product_valid;
       lead_centre <= product_centre;
       lead_width <= product_width;
       lead_peak <= product_peak;
       lead_index <= 11'(lead_sum >>> 21);
+      lead_fraction <= lead_sum[20:15];
     end
   end
 
+  // J-lead edge filter
+  // positions never decrease along a row, so the difference to the last record is not negative
+  logic        edge_filter;
+  logic        last_lead_valid;
+  logic [5:0]  last_lead;
+  logic [5:0]  last_fraction;
+  logic [12:0] lead_distance;
+  logic        lead_close;
+  logic        run_valid;
+
+  assign edge_filter = back_config[walk_slot].tracker_control[0];
+  assign lead_distance = {lead_index[6:0], lead_fraction} - {1'b0, last_lead, last_fraction};
+  assign lead_close = edge_filter & last_lead_valid & (lead_index[10:7] == 4'd0) & (lead_distance < 13'd16);
+  assign run_valid = lead_valid & ~lead_close;
+
   // range and duplicate checks, record write
   logic       lead_in_range;
   logic       lead_repeated;
   logic       lead_taken;
-  logic       last_lead_valid;
-  logic [5:0] last_lead;
   logic [9:0] walk_dropped;
 
   assign lead_in_range = ~lead_index[10] & (lead_index[9:6] == 4'd0) & ({1'b0, lead_index[5:0]} < lead_count);
   assign lead_repeated = last_lead_valid & (last_lead == lead_index[5:0]);
-  assign lead_taken = lead_valid & lead_in_range & ~lead_repeated;
+  assign lead_taken = run_valid & lead_in_range & ~lead_repeated;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_lead_valid <= 1'b0;
       last_lead <= '0;
+      last_fraction <= '0;
       record_write_enable <= 1'b0;
       record_write_address <= '0;
       record_write_data <= '0;
@@ -521,6 +538,9 @@
         last_lead_valid <= 1'b1;
         last_lead <= lead_index[5:0];
       end
+      if (lead_taken) begin
+        last_fraction <= lead_fraction;
+      end
       record_write_enable <= lead_taken;
       record_write_address <= {walk_row, lead_index[5:0]};
       record_write_data <= {10'd0, lead_centre, lead_width, lead_peak};
@@ -528,7 +548,7 @@
       // the count leaves at S + 519, one cycle after the check of the walk's last run
       if (walk_start) begin
         walk_dropped <= '0;
-      end else if (lead_valid && !lead_taken) begin
+      end else if (run_valid && !lead_taken) begin
         walk_dropped <= walk_dropped + 10'd1;
       end
       walk_end_valid <= walk_active & (walk_count == 10'd518);

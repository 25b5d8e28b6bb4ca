--- a/rtl/ltl_tracker.sv
+++ b/rtl/ltl_tracker.sv
@@ -488,6 +488,9 @@
   logic [10:0]        lead_width;
   logic signed [15:0] lead_peak;
   logic signed [10:0] lead_index;
+  logic [5:0]         lead_fraction;
+  logic [6:0]         lead_low;
+  logic [5:0]         lead_centre_product;
   logic signed [31:0] lead_sum;
 
   assign lead_sum = 32'(product_low) + (32'(product_high) <<< 8) + ((32'(centre_lead) + 32'sd1) <<< 20);
@@ -499,31 +502,62 @@
       lead_width <= '0;
       lead_peak <= '0;
       lead_index <= '0;
+      lead_fraction <= '0;
+      lead_low <= '0;
+      lead_centre_product <= '0;
     end else begin
       lead_valid <= product_valid;
       lead_centre <= product_centre;
       lead_width <= product_width;
       lead_peak <= product_peak;
       lead_index <= 11'(lead_sum >>> 21);
+      lead_fraction <= lead_sum[20:15];
+      lead_low <= lead_sum[14:8];
+      lead_centre_product <= product_centre[5:0] * pitch_inverse[5:0];
     end
   end
 
+  // J-lead edge filter
+  // the lead sum grows by 8 x pitch inverse for each step of centre2 within a walk, so it never falls behind the last
+  // record, and a run 16/64 lead on is closer only if its sum's bits 14 to 3 are lower; bits 7 to 3, which the base layout
+  // drops, are compared through centre2 x pitch inverse modulo 64, whose difference to the record's is then under 32
+  logic        edge_filter;
+  logic        last_lead_valid;
+  logic [5:0]  last_lead;
+  logic [5:0]  last_fraction;
+  logic [6:0]  last_low;
+  logic [5:0]  last_centre_product;
+  logic [12:0] lead_distance;
+  logic [5:0]  product_distance;
+  logic        low_below;
+  logic        lead_close;
+  logic        run_valid;
+
+  assign edge_filter = back_config[walk_slot].tracker_control[0];
+  assign lead_distance = {lead_index[6:0], lead_fraction} - {1'b0, last_lead, last_fraction};
+  assign product_distance = lead_centre_product - last_centre_product;
+  assign low_below = (lead_low < last_low) | ((lead_low == last_low) & (product_distance >= 6'd32));
+  assign lead_close = edge_filter & last_lead_valid & (lead_index[10:7] == 4'd0)
+                      & ((lead_distance < 13'd16) | ((lead_distance == 13'd16) & low_below));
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
+      last_low <= '0;
+      last_centre_product <= '0;
       record_write_enable <= 1'b0;
       record_write_address <= '0;
       record_write_data <= '0;
@@ -536,6 +570,11 @@
         last_lead_valid <= 1'b1;
         last_lead <= lead_index[5:0];
       end
+      if (lead_taken) begin
+        last_fraction <= lead_fraction;
+        last_low <= lead_low;
+        last_centre_product <= lead_centre_product;
+      end
       record_write_enable <= lead_taken;
       record_write_address <= {walk_row, lead_index[5:0]};
       record_write_data <= {10'd0, lead_centre, lead_width, lead_peak};
@@ -543,7 +582,7 @@
       // the count leaves at S + 519, one cycle after the check of the walk's last run
       if (walk_start) begin
         walk_dropped <= '0;
-      end else if (lead_valid && !lead_taken) begin
+      end else if (run_valid && !lead_taken) begin
         walk_dropped <= walk_dropped + 10'd1;
       end
       walk_end_valid <= walk_active & (walk_count == 10'd518);

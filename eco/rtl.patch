--- a/rtl/mv_bank.sv
+++ b/rtl/mv_bank.sv
@@ -20,7 +20,9 @@
   logic [27:0][4:0] count;
 
   logic        insert;
+  logic        repeat_record;
   logic [63:0] write_register;
+  logic        write_valid;     // write register holds an insert
   logic [3:0]  write_index;
   logic        write_enable;
 
@@ -31,8 +33,10 @@
 
   // INSERT
   // One net drives the pointer and count advance, the write register load
-  // and the delayed macro write, so a later change can gate all of them.
-  assign insert = update & update_record[61];
+  // and the delayed macro write. A record whose vector key and type equal
+  // the valid write register's is dropped before that net.
+  assign repeat_record = write_valid & (update_record[60:0] == write_register[60:0]);
+  assign insert = update & update_record[61] & ~repeat_record;
   assign insert_type = update_record[60:56];
 
   always_ff @(posedge clk) begin
@@ -40,6 +44,7 @@
       pointer <= '0;
       count <= '0;
       write_enable <= 1'b0;
+      write_valid <= 1'b0;
     end else begin
       for (int t = 0; t < 28; t++) begin
         if (bank_clear) begin
@@ -51,6 +56,11 @@
         end
       end
       write_enable <= insert;
+      if (bank_clear) begin
+        write_valid <= 1'b0;
+      end else if (insert) begin
+        write_valid <= 1'b1;
+      end
     end
   end
 

--- a/tb/napoli_model.sv
+++ b/tb/napoli_model.sv
@@ -1,7 +1,7 @@
 // Bit-exact reference model of the napoli candidate list builder, driven by the transfers seen at its ports.
 package napoli_model_pkg;
 
-  localparam bit REVISION_B = 1'b0;
+  localparam bit REVISION_B = 1'b1;
 
   typedef logic [63:0]         motion_t;
   typedef logic [127:0]        warp_t;
--- a/tb/napoli_tb.sv
+++ b/tb/napoli_tb.sv
@@ -163,6 +163,74 @@
   string       variant_names [$];
   int          variant_lists [$];
 
+  // Faults of the revision B insert, each to be told from the reference
+  class insert_fault extends napoli_model;
+    logic [55:0] key_mask = '1;
+    bit          compare_ref = 1'b1;
+    bit          intra_clears = 1'b0;
+    bit          drop_moves_pointer = 1'b0;
+    bit          drop_moves_count = 1'b0;
+    bit          kept_at_frame_start = 1'b0;
+    bit          kept_at_row_start = 1'b0;
+    bit          kept_at_reset = 1'b0;
+
+    function new(string fault);
+      super.new();
+      case (fault)
+        "flag kept at frame start": kept_at_frame_start = 1'b1;
+        "flag kept at row start":   kept_at_row_start = 1'b1;
+        "flag kept at clk reset":   kept_at_reset = 1'b1;
+        "drop moves pointer":       drop_moves_pointer = 1'b1;
+        "drop moves count":         drop_moves_count = 1'b1;
+        "drop moves pointer and count": begin
+          drop_moves_pointer = 1'b1;
+          drop_moves_count = 1'b1;
+        end
+        "type not compared":        compare_ref = 1'b0;
+        "second vector not compared": key_mask = 56'h000_0000_FFF_FFFF;
+        "intra answer clears flag": intra_clears = 1'b1;
+        default: ;
+      endcase
+    endfunction
+
+    virtual function void mv_insert(motion_t motion);
+      int ref_type;
+      ref_type = int'(motion[60:56]);
+      if (!motion[61]) begin
+        if (intra_clears) write_valid = 1'b0;
+        return;
+      end
+      if (!(write_valid && ((motion[55:0] ^ write_register[55:0]) & key_mask) == '0
+            && (!compare_ref || motion[60:56] == write_register[60:56]))) begin
+        super.mv_insert(motion);
+        return;
+      end
+      motions_dropped++;
+      if (drop_moves_pointer) mv_pointer[ref_type] = (mv_pointer[ref_type] + 1) % 16;
+      if (drop_moves_count && mv_count[ref_type] < 16) mv_count[ref_type]++;
+    endfunction
+
+    virtual function bit next_list(realtime now, output beat_t beat0, output beat_t beat1);
+      block_t upcoming;
+      bit     held;
+      bit     built;
+      held = write_valid;
+      upcoming = (headers.size() > 0) ? headers[0] : '0;
+      built = super.next_list(now, beat0, beat1);
+      if ((kept_at_frame_start && upcoming.frame_start && !upcoming.row_start)
+          || (kept_at_row_start && upcoming.row_start && !upcoming.frame_start))
+        write_valid = held;
+      return built;
+    endfunction
+
+    virtual function void clk_reset_begin(realtime now);
+      bit held;
+      held = write_valid;
+      super.clk_reset_begin(now);
+      if (kept_at_reset) write_valid = held;
+    endfunction
+  endclass
+
   function automatic void add_variant(napoli_model variant, string name);
     variants.push_back(variant);
     variant_names.push_back(name);
@@ -171,9 +239,17 @@
 
   function automatic void add_variants();
     napoli_model other;
+    string faults [9] = '{"flag kept at frame start", "flag kept at row start", "flag kept at clk reset",
+                          "drop moves pointer", "drop moves count", "drop moves pointer and count",
+                          "type not compared", "second vector not compared", "intra answer clears flag"};
     other = new();
     other.revision_b = !REVISION_B;
     add_variant(other, REVISION_B ? "revision A" : "revision B");
+    foreach (faults[k]) begin
+      insert_fault fault;
+      fault = new(faults[k]);
+      add_variant(fault, faults[k]);
+    end
   endfunction
 
   function automatic void compare_variants(beat_t beat0, beat_t beat1);

--- a/tb/mrn_ref.sv
+++ b/tb/mrn_ref.sv
@@ -220,7 +220,9 @@
 
     // HELPERS
     function automatic logic [11:0] hash_index(input logic [31:0] pc);
-        return pc[13:2] ^ pc[25:14] ^ {6'b0, pc[31:26]};
+        logic [11:0] fold;
+        fold = pc[13:2] ^ pc[25:14] ^ {6'b0, pc[31:26]};
+        return {fold[2:0], fold[8:3], fold[11:9]};    // bank from the fold's low bits
     endfunction
 
     function automatic logic [7:0] hash_ptag(input logic [31:0] pc);
--- a/tb/mrn_tb.sv
+++ b/tb/mrn_tb.sv
@@ -351,13 +351,16 @@
     int          workload_k;
     longint      store_serial;
 
+    // The index swaps the fold's top and bottom three bits, so the same swap gives the fold back
     function automatic logic [31:0] make_pc(input int bank, input int row, input int entry, input logic [7:0] ptag);
         logic [11:0] index;
+        logic [11:0] fold;
         logic [31:0] pc;
         index = {bank[2:0], row[6:0], entry[1:0]};
+        fold = {index[2:0], index[8:3], index[11:9]};
         pc = '0;
         pc[21:14] = ptag;
-        pc[13:2] = index ^ {4'b0, ptag};
+        pc[13:2] = fold ^ {4'b0, ptag};
         return pc;
     endfunction
 

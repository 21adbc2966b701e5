--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -247,11 +247,19 @@
 
 ::
 
-    index[11:0] = pc[13:2]  ^ pc[25:14] ^ {6'b0, pc[31:26]}
+    fold[11:0]  = pc[13:2]  ^ pc[25:14] ^ {6'b0, pc[31:26]}
+    index[11:0] = {fold[2:0], fold[8:3], fold[11:9]}
     ptag[7:0]   = pc[21:14] ^ pc[29:22] ^ {6'b0, pc[31:30]}
 
 The predictor bank is ``index[11:9]``, the row ``index[8:2]`` and the entry
-``index[1:0]``.
+``index[1:0]``. The bank is therefore ``fold[2:0]``, which is PC bits 4:2 folded
+with 16:14 and 28:26, the row is ``{fold[8:3], fold[11]}`` and the entry
+``fold[10:9]``. Eight consecutive instructions (PC + 4 each) ask for eight
+different banks unless they cross a 16 KB boundary, where PC bits 16:14 change.
+
+Releases 1.0 to 3.0 take the fold itself as the index. Their bank is PC bits
+13:11 folded with 25:23, so there the loads of a group of consecutive
+instructions ask for one bank unless the group crosses a 2 KB boundary.
 
 Predictor entry
 ---------------
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -72,7 +72,9 @@
 
 The hash moved into P0 from the start, because P1 is the deepest stage
 (compaction, arbitration and the wires to both predictor columns). A later lane
-on a bank that an earlier lane of its group took goes unpredicted.
+on a bank that an earlier lane of its group took goes unpredicted. The bank
+comes from the low bits of the PC fold (Interface specification, Hash), so the
+loads of a group of consecutive instructions ask for different banks.
 
 Ring read, group bypass and the remap decision fit in P4 (about 15 gate
 levels). The remap is decided against a registered tracker headroom, and the

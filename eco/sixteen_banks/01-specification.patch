--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -248,18 +248,22 @@
 ::
 
     fold[11:0]  = pc[13:2]  ^ pc[25:14] ^ {6'b0, pc[31:26]}
-    index[11:0] = {fold[2:0], fold[8:3], fold[11:9]}
+    index[11:0] = {fold[3:0], fold[9:4], fold[11:10]}
     ptag[7:0]   = pc[21:14] ^ pc[29:22] ^ {6'b0, pc[31:30]}
 
-The predictor bank is ``index[11:9]``, the row ``index[8:2]`` and the entry
-``index[1:0]``. The bank is therefore ``fold[2:0]``, which is PC bits 4:2 folded
-with 16:14 and 28:26, the row is ``{fold[8:3], fold[11]}`` and the entry
-``fold[10:9]``. Eight consecutive instructions (PC + 4 each) ask for eight
-different banks unless they cross a 16 KB boundary, where PC bits 16:14 change.
-
-Releases 1.0 to 3.0 take the fold itself as the index. Their bank is PC bits
-13:11 folded with 25:23, so there the loads of a group of consecutive
-instructions ask for one bank unless the group crosses a 2 KB boundary.
+The predictor has sixteen banks of 64 rows. The bank is ``index[11:8]``, the
+row ``index[7:2]`` and the entry ``index[1:0]``. The bank is therefore
+``fold[3:0]``, which is PC bits 5:2 folded with 17:14 and 29:26, the row is
+``fold[9:4]`` and the entry ``fold[11:10]``. Eight consecutive instructions
+(PC + 4 each) ask for eight different banks unless they cross a 16 KB boundary,
+where PC bits 17:14 change.
+
+Release 3.1 has eight banks of 128 rows and takes
+``index[11:0] = {fold[2:0], fold[8:3], fold[11:9]}``, with the bank in
+``index[11:9]`` and the row in ``index[8:2]``. Releases 1.0 to 3.0 take the fold
+itself as the index. Their bank is PC bits 13:11 folded with 25:23, so there the
+loads of a group of consecutive instructions ask for one bank unless the group
+crosses a 2 KB boundary.
 
 Predictor entry
 ---------------
@@ -336,9 +340,9 @@
 Sweep
 -----
 
-The sweep runs in reset and in the first 128 cycles after it. In cycle n + 1
-after reset (n = 0 to 127) it writes zero to row n of all eight predictor banks.
-``STATUS.ready`` reads 1 from the 129th cycle after reset. While the sweep runs,
+The sweep runs in reset and in the first 64 cycles after it. In cycle n + 1
+after reset (n = 0 to 63) it writes zero to row n of all sixteen predictor
+banks. ``STATUS.ready`` reads 1 from the 65th cycle after reset. While the sweep runs,
 groups are accepted, every lane whose P1 falls in it has hit 0, and training is
 dropped.
 
@@ -405,8 +409,8 @@
 ========
 
 A message presented in t reads record bank ``rid[1:0]`` row ``rid[6:2]`` in
-t+1, decides in t+3 and writes predictor bank ``index[11:9]`` row
-``index[8:2]`` with the write mask on entry ``index[1:0]`` only at the end of
+t+1, decides in t+3 and writes predictor bank ``index[11:8]`` row
+``index[7:2]`` with the write mask on entry ``index[1:0]`` only at the end of
 t+4. The port takes one message per cycle and has no ready.
 
 Record
@@ -501,8 +505,8 @@
 bits         response word
 ===========  ==============================================================
 31           error (unknown address)
-30:18        0
-17:0         the register's value after the access
+30:26        0
+25:0         the register's value after the access
 ===========  ==============================================================
 
 Handshake
@@ -542,8 +546,12 @@
                       [12]      read only   0      store table pipe 2 even
                       [13]      read only   0      store table pipe 2 odd
                       [17:14]   read only   0      record banks 0 to 3
+                      [25:18]   read only   0      predictor banks 8 to 15
 =======  ===========  ========  ==========  =====  =================================
 
+Bits 17:0 of BIST_FAIL name the macros that they name in release 1.0, so
+software written for 1.0 reads the same bit for every macro that 1.0 has.
+
 Bits not listed read 0 and ignore writes. A write to a read-only register is
 ignored, and the response shows its value without an error. Any other address
 answers with error 1 and value 0. A BIST_CMD write while BIST is busy or before
@@ -575,8 +583,8 @@
 =====
 
 A start executed in cycle c clears every verify table valid flop by the end of
-c+1, and a store-address write whose W1 falls in c is lost to that clear. BIST is busy in c+1 to c+1283, and ``BIST_STATUS.done`` and the final
-``BIST_FAIL`` read from c+1284. Operation n (n = 0 to 1279) is issued in c+1+n:
+c+1, and a store-address write whose W1 falls in c is lost to that clear. BIST is busy in c+1 to c+643, and ``BIST_STATUS.done`` and the final
+``BIST_FAIL`` read from c+644. Operation n (n = 0 to 639) is issued in c+1+n:
 
 =======  ===========  ===========================
 element  order        operations
@@ -589,7 +597,7 @@
 M5       up           r0
 =======  ===========  ===========================
 
-Each element runs over addresses 0 to 127, and the 32-row banks act only at
+Each element runs over addresses 0 to 63, and the 32-row banks act only at
 addresses 0 to 31. Backgrounds are all zeros and all ones with the write mask
 all ones. A read issued in k is compared in k+2 and its fail bit is set in k+3.
 At the end every macro holds zero. While BIST is busy, the collars cut the
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -13,8 +13,8 @@
 predictor.
 
 We build it as one flat block (top module ``mrn``) in ASAP7 at 850 MHz
-(1.176 ns) at the SS corner (0.63 V, 100 C). It holds about 48,000 cells and
-18 register-file macros. The 288-bit load-data bus of the L1 data cache passes
+(1.176 ns) at the SS corner (0.63 V, 100 C). It holds 26 register-file macros
+and about 50,700 synthesized cells. The 288-bit load-data bus of the L1 data cache passes
 through it with two register stages.
 
 Ports, registers, exact cycles and the outcome wherever requests meet are in
@@ -81,7 +81,7 @@
 tracker's match, allocation and count update (about 17 levels) happen in P5,
 off the output path.
 
-After reset a sweep writes zero rows to all eight predictor banks in 128
+After reset a sweep writes zero rows to all sixteen predictor banks in 64
 cycles while every lane stays unpredicted.
 
 Store ring
@@ -163,9 +163,9 @@
 
 32-bit request and response packets on valid/ready channels set the enables,
 the confidence rule and the training hysteresis, start BIST and read the
-results. One controller runs March C- over a 128-row address space and
-broadcasts it to all 18 collars at once. The 32-row banks act on rows 0 to 31
-only, so the test takes 1,280 operations plus 3 cycles of compare, far inside
+results. One controller runs March C- over a 64-row address space and
+broadcasts it to all 26 collars at once. The 32-row banks act on rows 0 to 31
+only, so the test takes 640 operations plus 3 cycles of compare, far inside
 the specification's limit of 12,000 cycles. Each collar is one 2:1 mux ahead of
 every address, data, mask and enable pin, and the compare reads the row
 register, never the macro's output net. The programming sequence is in the BIST
@@ -193,7 +193,7 @@
 ===================  =====  ==========  ========================================
 macro                count  size (um)   use
 ===================  =====  ==========  ========================================
-fakeregfile_128x64   8      8.36x33.6   predictor banks 0 to 7
+fakeregfile_64x64    16     8.36x28.0   predictor banks 0 to 15
 fakeregfile_32x46    6      6.08x16.8   store tables, pipe 0, 1, 2, even and odd
 fakeregfile_32x46    4      6.08x16.8   records, banks 0 to 3
 ===================  =====  ==========  ========================================
@@ -312,9 +312,12 @@
   M7 with the rungs.
 - Static IR drop within 3% per rail, fed at a 50 um grid of bump points on the
   M9 straps, each bump a 16 um pad.
-- Macro power for the drop is 1.6 mW per 128x64 and 0.7 mW per 32x46, 19.8 mW
-  for all 18, on top of the clock power that the macros' views state. Cell
+- Macro power for the drop is 1.1 mW per 64x64 and 0.7 mW per 32x46, 24.6 mW
+  for all 26, on top of the clock power that the macros' views state. Cell
   power comes from the workload run.
+- The specification gives no power for a 64x64. Its two figures, 1.6 mW for
+  the 128x64 (8,192 bits) and 0.7 mW for the 32x46 (1,472 bits), fitted
+  linearly in bits give 1.05 mW for 4,096 bits, which we round up to 1.1 mW.
 
 Floorplan
 =========
@@ -718,3 +721,88 @@
 straps under it at the middle of each third of the pad that lies on the strap. The power
 is about 1.1's in 20% less area, so the drop rises toward, but stays within, 3% on each
 rail.
+
+Sixteen predictor banks
+=======================
+
+Release 4.0 is release 3.1's function with the predictor's 4,096 entries in
+sixteen 64x64 banks instead of eight 128x64, so that the loads of a group meet a
+taken bank less often. With uniformly random PCs the lanes of a group that read
+their bank rise from 8(1 - (7/8)^4) = 3.31 to 16(1 - (15/16)^4) = 3.64. On
+straight-line code both give 4.00, less only for a group that crosses a 16 KB
+boundary. It is a new implementation from synthesis.
+
+- The bank takes the fold's four low bits (Interface specification, Hash). The
+  record keeps the 12-bit index, and T4 writes bank ``index[11:8]`` and row
+  ``index[7:2]`` with the mask on entry ``index[1:0]``.
+- The stages and the latencies of 5 and 4 cycles stay. P1 arbitrates 16 banks
+  among the 4 lanes with 4-bit compares and sends 6-bit rows to 16 banks, P2
+  reads into 16 row registers of 64 bits, and P3 selects the entry with a flat
+  64:1 AND-OR over {bank, entry}.
+- The predictor macros take 16 x 8.36 x 28.0 = 3,745 um2, against 8 x 8.36 x
+  33.6 = 2,247 um2 in release 3.1.
+- ``BIST_FAIL`` keeps the bits of release 1.0 and adds predictor banks 8 to 15
+  in bits 25:18 (Interface specification, Registers).
+
+Floorplan of release 4.0
+------------------------
+
+The sixteen banks stand in four columns of four, A to D from west to east, banks 0
+to 3 in column A, 4 to 7 in B, 8 to 11 in C and 12 to 15 in D, the lowest number
+to the north. Every column faces west (R0), and its row registers, collars and
+hold cells sit in a channel of 6.80 um on its west side, the width of a 32x46's
+pin face, because channels sized from the cell counts alone (5.58 um here) left
+router shorts at the pin edges in release 3.0. Column A's channel is the east edge
+of the west band. The record banks (R0) and the store tables (MY) stand east of
+the columns as in release 1.0. The columns are 112.3 um tall and centred in the
+core height, which leaves strips of about 57 um to the north and south for the bus
+stages, the configuration registers, the BIST controller and the frees.
+
+The place stage moves a collar cell (one that drives pins of one macro alone) back
+beside its pins when global placement has left it outside the macro's channel, and
+the repair and ECO stages repair slew, load and fanout again once the hold cells
+are in. Without both, a collar mux or hold cell drawn towards the training logic
+drove its pin through a wire round the macro (Design review, SB-5).
+
+The ports keep release 1.1's edges and order along each edge, their positions
+scaled to the new edges, each load-data bus bit at one x on both edges and
+``clk`` and ``rst_n`` at the middle of the west edge. 990 spare cells in 55
+clusters of release 2.1's mix stand on a grid of about 22 x 20 um, off the scan
+chains.
+
+A cluster stands neither on a macro nor in a pin channel, which holds the collars
+and hold cells, and the four columns with their channels leave no other room in a
+block 54 um wide and 112.3 um tall. The clusters stand around that block, so a cell
+half way up a channel between two columns lies up to about 33 um from the nearest
+cluster (32.6 um on the layout of run banks16-t6, a cell in column C's channel)
+where the plan's grid gives about 15 um. A later change in the predictor's channels
+takes wires of that length.
+
+We also tried two mirrored pairs, A and C mirrored to face B and D across shared
+channels of 13.60 um. Both arrangements routed without a router marker, and the
+mirrored one was slower on the free path into the tracker, the tracker update and
+``rn_flush``, so every column faces west (run record Sixteen predictor banks).
+
+RTL freeze
+----------
+
+The RTL of release 4.0 is frozen. The outline was computed again from the first
+full pass's routed area (run banks16-t1 at the trial outline of 108.27 x 216.54 um,
+scan, tree, repair and ECO included) by the rule of Outline above, and then fixed:
+
+==========================================  ====================
+figure                                      value
+==========================================  ====================
+standard cells, routed (banks16-t1)         8,345.7 um2
+taps                                        189.4 um2
+macros (16 x 64x64, 10 x 32x46)             4,766.7 um2
+routed cells, taps, macros and spares       13,301.7 um2
+smallest W with the rule above              114.75 um
+die                                         114.75 x 229.50 um
+core                                        112.59 x 227.34 um (25,596 um2)
+utilization of the freeze area              51.97%
+==========================================  ====================
+
+The standard cells include the 990 spares (124.3 um2). Later RTL changes need a
+reason from a report, a review or a failing test.
+

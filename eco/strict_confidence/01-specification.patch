diff --git a/doc/interface.rst b/doc/interface.rst
index 9063acb..bc3c399 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -258,13 +258,14 @@ Predictor entry
 
 Entry e of a 64-bit row occupies bits ``[e*16 +: 16]``:
 
-=====  =================  ==================================
+=====  =================  ==================================================
 bits   field              meaning
-=====  =================  ==================================
+=====  =================  ==================================================
 15:8   tag                partial tag of the load PC
 7:2    distance           stores between the store and load
-1:0    confidence         0 to 3, confident at 2 or more
-=====  =================  ==================================
+1:0    confidence         0 to 3, confident at 2 or more, or only at 3 with
+                          ``CTRL.strict_confidence``
+=====  =================  ==================================================
 
 Lanes and record ids
 --------------------
@@ -286,7 +287,9 @@ For lane i, with the entry word w of its row:
 
 - hit = (w.tag == ptag) and the lane won its bank. A bank read in a P1 cycle
   in which the sweep or BIST runs counts as a lost bank, so the lane has hit 0.
-- confident = hit and w.confidence >= 2.
+- confident = hit and w.confidence >= 2 while ``CTRL.strict_confidence`` is
+  0, and confident = hit and w.confidence == 3 while it is 1. The P3 decision
+  reads the field (see Registers for the first cycle after a write).
 - The load's store count is c = ``rn_ssn`` + (stores of the group in slots
   before the load), mod 256. The predicted store is s = c - 1 - w.distance,
   mod 256.
@@ -304,6 +307,11 @@ same cycle carries the candidate tag.
 ``rn_pred_tag`` is the candidate tag when remapped, else 0. ``rn_pred_ssn`` is s
 when hit, else 0.
 
+``CTRL.strict_confidence`` changes confident alone. Hit, ``rn_pred_ssn``, the
+record (which keeps w.confidence as read) and training are the same at both
+settings, so a hit at confidence 2 is presented with its s and remap 0 while
+the field is 1.
+
 Tracker room is 1 in a cycle when at least 8 of the tracker's 48 entries
 (``TRACKER_DEPTH``) are free in the tracker state that the cycle starts with. A group takes at most 4 entries, so this
 covers the group in P5 and the one in P4.
@@ -456,6 +464,11 @@ bits         request word
 15:0         write data
 ===========  ==============================================================
 
+Write data bits 15:3 carry no register field. CTRL takes bits 2:0 and
+BIST_CMD bit 0. Software must write the others as 0. Note that release 1.0
+ignored CTRL bit 2, so a CTRL write with all data bits set now also sets
+``strict_confidence``.
+
 ===========  ==============================================================
 bits         response word
 ===========  ==============================================================
@@ -483,6 +496,8 @@ address  name         bits      access      reset  meaning
 =======  ===========  ========  ==========  =====  =================================
 0x00     CTRL         [0]       read/write  1      predict_enable
                       [1]       read/write  1      train_enable
+                      [2]       read/write  0      strict_confidence, confident
+                                                   only at confidence 3
 0x01     STATUS       [0]       read only   live   idle
                       [1]       read only   0      ready, the sweep has finished
 0x02     BIST_CMD     [0]       write       0      start (write 1), reads 0
@@ -510,7 +525,13 @@ stages are empty and BIST is not busy.
 
 A CTRL write executed in c+1 acts on P4 lanes and T3 decisions from c+2 on,
 that is on predictions presented from c+3 and training messages presented from
-c-1.
+c-1. Its ``strict_confidence`` bit acts on P3 decisions from c+2 on, that is on
+predictions presented from c+4. A prediction presented in c+3 therefore takes
+the new ``predict_enable`` with the old confidence rule. A write that sets
+``predict_enable`` and ``strict_confidence`` together can thus remap the loads
+presented in c+3 at confidence 2. To predict under the strict rule from the
+first load on, software writes ``strict_confidence`` while ``predict_enable``
+is still 0, and sets ``predict_enable`` in a later write.
 
 MBIST
 =====
@@ -550,7 +571,7 @@ keep 0.
 
 No record, predictor or table write is made in a reset cycle. A BIST write may
 still land in the first reset cycle, and a reset during BIST leaves test
-patterns in the macros in any case. After reset CTRL is 2'b11, the sweep runs,
+patterns in the macros in any case. After reset CTRL is 3'b011, the sweep runs,
 the macros keep their contents and every ring, tracker and table valid bit is
 0. ``cfg_req_ready`` is 1 in the first cycle after reset, so a request can be
 accepted there.
@@ -695,6 +716,9 @@ Where requests meet
    * - enables changed with traffic in flight
      - The new value acts from c+2 on P4 lanes and T3 decisions. Lanes and
        messages already past those stages are not affected.
+   * - ``strict_confidence`` changed with traffic in flight
+     - The new value acts from c+2 on P3 decisions, so on predictions
+       presented from c+4. Lanes already past P3 keep the old rule.
    * - back-to-back requests with the response side stalled
      - The second request waits with ``cfg_req_ready`` 0 until the response is
        taken. The response holds its valid and data. Nothing is lost or
diff --git a/doc/specification.rst b/doc/specification.rst
index 17f3bc2..903c654 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -63,8 +63,8 @@ P1        loads compacted into 4 lanes in slot order, record ids,
           bank arbitration (first lane per bank), row address to the
           bank pins
 P2        bank read into the 64-bit row register of each bank
-P3        entry select, tag and confidence check, predicted SSN, record
-          write
+P3        entry select, tag and confidence check (threshold 2, or 3
+          with ``CTRL.strict_confidence``), predicted SSN, record write
 P4        ring read, group bypass, remap decision, output registers,
           ring write of the group's stores
 P5        ``rn_pred_*`` valid, tracker takes the group's references
@@ -157,14 +157,14 @@ free for predictions.
 Configuration and MBIST (``u_config``, ``u_bist``)
 --------------------------------------------------
 
-32-bit request and response packets on valid/ready channels set the enables,
-start BIST and read the results. One controller runs March C- over a 128-row
-address space and broadcasts it to all 18 collars at once. The 32-row banks act
-on rows 0 to 31 only, so the test takes 1,280 operations plus 3 cycles of
-compare, far inside the specification's limit of 12,000 cycles. Each collar is
-one 2:1 mux ahead of every address, data, mask and enable pin, and the compare
-reads the row register, never the macro's output net. The programming sequence
-is in the BIST programming note.
+32-bit request and response packets on valid/ready channels set the enables and
+the confidence rule, start BIST and read the results. One controller runs March
+C- over a 128-row address space and broadcasts it to all 18 collars at once.
+The 32-row banks act on rows 0 to 31 only, so the test takes 1,280 operations
+plus 3 cycles of compare, far inside the specification's limit of 12,000
+cycles. Each collar is one 2:1 mux ahead of every address, data, mask and
+enable pin, and the compare reads the row register, never the macro's output
+net. The programming sequence is in the BIST programming note.
 
 Load-data bus (``u_ldb``)
 -------------------------

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -205,9 +205,10 @@
 register ANDed with ``rst_n``. A lane with ``rn_pred_valid`` 0 shows 0 in every
 other ``rn_pred_`` field, ``ls_vfy_confirm`` is 0 where ``ls_vfy_done`` is 0,
 ``rt_free_keep`` is 0 for a slot without a free, and ``cfg_rsp_data`` holds the
-last response while ``cfg_rsp_valid`` is 0. The one exception is the second
-reset cycle, in which the ``rn_pred_`` fields of an invalid lane may still hold
-what the first reset cycle computed.
+last response while ``cfg_rsp_valid`` is 0. ``cfg_rsp_data`` is unknown after
+power-up until the first response. The one exception is the second reset cycle,
+in which the ``rn_pred_`` fields of an invalid lane may still hold what the
+first reset cycle computed.
 
 Timing of each interface
 ========================
@@ -329,9 +330,9 @@
 
 Every store of the group in P4 writes ring entry ``SSN[5:0]`` at the end of P4
 with {valid, epoch ``SSN[7:6]``, tag}. The valid bit is 0 when the store was
-invalidated by a free or the group is flushed in that cycle, and the entry is
-written all the same, so an older entry at that index never survives it. Reset
-clears every valid bit.
+invalidated by a free or the group is stopped by ``rn_flush`` in that cycle, and
+the entry is written all the same, so an older entry at that index survives only
+a group that the registered flush discards. Reset clears every valid bit.
 
 Sweep
 -----
@@ -370,11 +371,13 @@
   loads take no tracker reference, and its stores write their ring entries
   with valid 0.
 - In t+1 its registered copy discards the groups in P1 to P4, which are never
-  presented, and a group in P3 in t+1 writes no record.
+  presented, and a group in P3 in t+1 writes no record. The group in P4 writes
+  no ring entry, even when a second flush stops it.
 - At the end of t+1 it clears the valid bit of every ring entry and every
   verify table entry whose SSN {epoch, index} lies in [R, R+128) mod 256.
 - Store-address writes whose W1 falls in t+1 (presented in t) with an SSN in
-  that window are dropped.
+  that window are dropped. A write with an SSN outside the window is made, even
+  where the entry held an SSN inside it.
 
 Every prediction presented up to and including cycle t keeps its tracker
 reference.
@@ -387,7 +390,7 @@
 ``SSN[5:1]``) and sets that entry's {valid 1, epoch ``SSN[7:6]``}. The entry
 data is {size[1:0], addr[43:0]}, size in bits 45:44. A write is dropped when its
 SSN parity does not match its pipe (pipe 0 odd, pipe 1 even), when BIST is busy
-in its W1 cycle, when reset is asserted, and in the flush case above.
+in its W1 cycle, when it is presented in reset, and in the flush case above.
 
 A verify on pipe k presented in t reads its copy and samples the entry's valid
 and epoch in t+1, and answers in t+4 with ``ls_vfy_done[k]`` 1 and
@@ -474,7 +477,9 @@
 A beat presented in t is in stage 1 at the end of t and in stage 2 at the end
 of t+1, and ``ldb_out_valid`` is 1 in t+2. ``ldb_out_data`` holds the data of
 the last beat that reached stage 2, whatever ``ldb_out_valid`` shows, and reset
-does not change it. A beat presented during reset is dropped.
+does not change it. A beat presented during reset is dropped. A beat in stage 1
+in the first reset cycle still reaches ``ldb_out_data``, with ``ldb_out_valid``
+0.
 
 Configuration
 =============
@@ -551,7 +556,9 @@
 
 ``STATUS.idle`` is 1 when the tracker has no valid entry, no group is in P1 to
 P5, no verify is in V1 to V4, no training message is in T1 to T4, both bus
-stages are empty and BIST is not busy.
+stages are empty and BIST is not busy. Whether a group without loads, a group
+that a flush discards or stops, or a training message that has been dropped
+counts is free.
 
 A CTRL write executed in c+1 acts on P4 lanes and T3 decisions from c+2 on,
 that is on predictions presented from c+3 and training messages presented from
@@ -602,17 +609,29 @@
 
 ``rst_n`` is synchronous, and the minimum is 4 cycles. The unit needs 2, and
 the other 2 are margin. Every valid and state flop is cleared at the end of the
-first reset cycle, and every output but ``ldb_out_data`` shows its reset value
-from the second (see Ports for the payload fields). In the first reset cycle
-the outputs still show what the cycle before computed. A transfer presented in any reset cycle is dropped,
+first reset cycle, and every output but ``ldb_out_data`` and ``cfg_rsp_data``,
+which keep their data, shows its reset value from the second (see Ports for the
+payload fields). In the first reset cycle the outputs still show what the cycle
+before computed. A transfer presented in any reset cycle is dropped,
 ``cfg_req_ready`` is 0 throughout, and a free presented in reset is answered
 keep 0.
 
-No record, predictor or table write is made in a reset cycle. A BIST write may
-still land in the first reset cycle, and a reset during BIST leaves test
-patterns in the macros in any case. After reset CTRL is 4'b0011, the sweep runs,
-the macros keep their contents and every ring, tracker and table valid bit is
-0. ``cfg_req_ready`` is 1 in the first cycle after reset, so a request can be
+No record is written in any reset cycle. The predictor and the store tables can
+still be written in reset:
+
+- a training message whose T4 falls in the first reset cycle writes its
+  predictor entry
+- a store-address write whose W1 falls in the first reset cycle writes all
+  three table copies
+- the sweep writes zero to predictor row 0 of every bank in each reset cycle
+  from the second on
+
+None of these is seen at the ports, because the sweep rewrites every predictor
+row after reset and reset clears every table valid flop. A BIST write may still
+land in the first reset cycle, and a reset during BIST leaves test patterns in
+the macros in any case. Reset itself clears no macro. After reset CTRL is
+4'b0011, the sweep runs and every ring, tracker and table valid bit is 0.
+``cfg_req_ready`` is 1 in the first cycle after reset, so a request can be
 accepted there.
 
 Reset of the unit alone
@@ -734,7 +753,8 @@
    * - flush in the cycle of a group's P0
      - Not allowed (rename's rule). The unit ignores that cycle's group.
    * - flush while a group is in P1 or P2
-     - Discarded in t+1, never presented. Its record ids are spent.
+     - Discarded in t+1, never presented. Its record ids are spent, and no
+       record is written.
    * - flush while a group is in P3
      - Its records are written at the end of t, and it is discarded in t+1.
    * - flush while a group is in P4
@@ -743,7 +763,8 @@
    * - flush while a group is in P5
      - Presented and counted. Rename applies it before the squash.
    * - two flushes in consecutive cycles
-     - Each acts as above with its own restore point.
+     - Each acts as above with its own restore point, but the group in P4 in
+       the second cycle writes no ring entry (see Flush).
    * - training with a stale generation
      - Dropped, no predictor write.
    * - training with found 1 and a distance over 63
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -182,10 +182,11 @@
 -----
 
 ``rst_n`` is active low, synchronous and goes straight to the flops (no
-internal reset register). Every valid and state flop resets. Payload flops
-(tags, addresses, data) do not. The output payload of an invalid lane is
-forced to 0 ahead of its register. The minimum length
-and what a reset of the unit alone loses are in the Interface specification.
+internal reset register). It also gates the record write enables in P3, so that
+no record is written in a reset cycle. Every valid and state flop resets.
+Payload flops (tags, addresses, data) do not. The output payload of an invalid
+lane is forced to 0 ahead of its register. The minimum length and what a reset
+of the unit alone loses are in the Interface specification.
 
 Memories
 ========

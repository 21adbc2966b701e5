--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -425,9 +425,11 @@
 
 The message is dropped when the record's generation differs from
 ``rid[9:7]``, when ``CTRL.train_enable`` is 0, when BIST is busy, when the sweep
-runs or when reset is asserted, all in the T3 cycle. Otherwise, with the actual
-distance d = (c - 1 - ``ls_trn_ssn``) mod 256, the new entry follows the first
-row that matches:
+runs or when reset is asserted, all in the T3 cycle. It is also dropped when
+BIST is busy in its T1 cycle, because the collars cut the record read off and
+the read carries no record. Otherwise, with the actual distance
+d = (c - 1 - ``ls_trn_ssn``) mod 256, the new entry follows the first row that
+matches:
 
 =====  =====  ==============  ==========  ==========  ================================================
 found  hit    distance        confidence  hysteresis  new entry
@@ -584,7 +586,8 @@
 all ones. A read issued in k is compared in k+2 and its fail bit is set in k+3.
 At the end every macro holds zero. While BIST is busy, the collars cut the
 functional side off every macro pin, and a record, predictor or table write in
-those cycles is lost.
+those cycles is lost. A training message whose record read (T1) falls in one of
+those cycles is dropped, even when its T3 falls after the test.
 
 Reset
 =====
@@ -740,12 +743,14 @@
    * - BIST started with traffic in flight
      - Lanes whose P4 falls in a busy cycle are unpredicted, and those whose P1
        falls in one have hit 0. Verifies whose V3 falls in a busy cycle answer
-       confirm 0. Writes and training decisions in busy cycles are dropped.
+       confirm 0. Writes in busy cycles are dropped, and so is every training
+       message whose T1 or T3 falls in one.
        The tracker, frees, ring, bus and configuration run on.
    * - the end of BIST
      - Every macro holds zero and every table valid bit is 0. A training
-       message that read its record late in the test reads a zero row, the
-       same as the macro holds.
+       message whose T1 falls in one of the last two busy cycles is dropped,
+       although its T3 falls after the test. A message whose T1 falls after the
+       test reads the record as the macro holds it, a zero row.
    * - enables or ``train_hysteresis`` changed with traffic in flight
      - The new value acts from c+2 on P4 lanes and T3 decisions. Lanes and
        messages already past those stages are not affected.

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -426,18 +426,35 @@
 The message is dropped when the record's generation differs from
 ``rid[9:7]``, when ``CTRL.train_enable`` is 0, when BIST is busy, when the sweep
 runs or when reset is asserted, all in the T3 cycle. Otherwise, with the actual
-distance d = (c - 1 - ``ls_trn_ssn``) mod 256:
+distance d = (c - 1 - ``ls_trn_ssn``) mod 256, the new entry follows the first
+row that matches:
 
-=====  =====  ====================  =============================================
-found  hit    distance              new entry
-=====  =====  ====================  =============================================
-1      any    d > 63                none (dropped)
-1      1      d == predicted        same tag and distance, confidence + 1, at most 3
-1      1      d != predicted        same tag, distance d, confidence 0
-1      0      d <= 63               {ptag, d, confidence 1}
-0      1      any                   same tag and distance, confidence 0
-0      0      any                   none (dropped)
-=====  =====  ====================  =============================================
+=====  =====  ==============  ==========  ==========  ================================================
+found  hit    distance        confidence  hysteresis  new entry
+=====  =====  ==============  ==========  ==========  ================================================
+1      any    d > 63          any         any         none (dropped)
+1      1      d == predicted  any         any         same tag and distance, confidence + 1, at most 3
+1      1      d != predicted  0           any         same tag, distance d, confidence 0
+1      1      d != predicted  1 to 3      0           same tag, distance d, confidence 0
+1      1      d != predicted  1 to 3      1           same tag and predicted distance, confidence - 1
+1      0      d <= 63         any         any         {ptag, d, confidence 1}
+0      1      any             any         any         same tag and distance, confidence 0
+0      0      any             any         any         none (dropped)
+=====  =====  ==============  ==========  ==========  ================================================
+
+Hit, predicted distance and confidence are the record's, so they are the
+entry's as the load read it in P3, and hysteresis is ``CTRL.train_hysteresis``
+as the T3 decision reads it (see Registers for the first cycle after a write).
+The same tag and distance are the record's ptag and predicted distance.
+Confidence + 1 and - 1 count from the record's confidence, never from the
+entry as the predictor holds it at T4.
+
+With ``train_hysteresis`` 1, a load that hit at confidence 3 and forwarded from
+another store at a distance of 63 or less writes its own tag and predicted
+distance back with confidence 2, and one that hit at confidence 0 writes
+distance d with confidence 0. The field changes that one case alone. The drops,
+every other row, the message timing and the record are the same at both
+settings, and with the field at 0 training is that of release 1.1.
 
 Confirms do not train.
 
@@ -464,10 +481,11 @@
 15:0         write data
 ===========  ==============================================================
 
-Write data bits 15:3 carry no register field. CTRL takes bits 2:0 and
+Write data bits 15:4 carry no register field. CTRL takes bits 3:0 and
 BIST_CMD bit 0. Software must write the others as 0. Note that release 1.0
-ignored CTRL bit 2, so a CTRL write with all data bits set now also sets
-``strict_confidence``.
+ignored CTRL bit 2 and releases 1.1 and 2.0 ignored CTRL bit 3, so a CTRL
+write with all data bits set now also sets ``strict_confidence`` and
+``train_hysteresis``.
 
 ===========  ==============================================================
 bits         response word
@@ -498,6 +516,8 @@
                       [1]       read/write  1      train_enable
                       [2]       read/write  0      strict_confidence, confident
                                                    only at confidence 3
+                      [3]       read/write  0      train_hysteresis, a wrong store
+                                                   lowers the confidence by one
 0x01     STATUS       [0]       read only   live   idle
                       [1]       read only   0      ready, the sweep has finished
 0x02     BIST_CMD     [0]       write       0      start (write 1), reads 0
@@ -533,6 +553,14 @@
 first load on, software writes ``strict_confidence`` while ``predict_enable``
 is still 0, and sets ``predict_enable`` in a later write.
 
+Its ``train_hysteresis`` bit acts on T3 decisions from c+2 on, in the same
+cycle as ``train_enable``, that is on training messages presented from c-1. A
+message presented up to c-2 is decided under the old value. Unlike
+``strict_confidence``, the field needs no order of writes. A write that sets
+``train_enable`` and ``train_hysteresis`` together trains every message under
+the hysteresis rule from the first one that the new ``train_enable`` lets
+through.
+
 MBIST
 =====
 
@@ -571,7 +599,7 @@
 
 No record, predictor or table write is made in a reset cycle. A BIST write may
 still land in the first reset cycle, and a reset during BIST leaves test
-patterns in the macros in any case. After reset CTRL is 3'b011, the sweep runs,
+patterns in the macros in any case. After reset CTRL is 4'b0011, the sweep runs,
 the macros keep their contents and every ring, tracker and table valid bit is
 0. ``cfg_req_ready`` is 1 in the first cycle after reset, so a request can be
 accepted there.
@@ -657,6 +685,11 @@
    * - two training messages for one predictor entry
      - Each writes the entry from its own record, in message order, so the
        later one wins.
+   * - two messages with wrong stores for one entry, with
+       ``train_hysteresis`` 1
+     - Each takes its own record's confidence minus one. Two loads that read
+       the entry at confidence 3 both write confidence 2, and the entry does
+       not fall to 1.
    * - record write (P3) and training read (T1) of one row
      - The message reads the old record.
    * - verify and store-address write of one entry, presented in one cycle
@@ -713,7 +746,7 @@
      - Every macro holds zero and every table valid bit is 0. A training
        message that read its record late in the test reads a zero row, the
        same as the macro holds.
-   * - enables changed with traffic in flight
+   * - enables or ``train_hysteresis`` changed with traffic in flight
      - The new value acts from c+2 on P4 lanes and T3 decisions. Lanes and
        messages already past those stages are not affected.
    * - ``strict_confidence`` changed with traffic in flight
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -147,7 +147,9 @@
 T0     port registers
 T1     record read
 T2     record row register
-T3     generation and distance check, new entry
+T3     generation and distance check, new entry (with
+       ``CTRL.train_hysteresis`` a wrong store lowers a hit's
+       confidence by one instead of clearing it)
 T4     predictor write, mask on one 16-bit entry
 =====  ==============================================================
 
@@ -157,14 +159,15 @@
 Configuration and MBIST (``u_config``, ``u_bist``)
 --------------------------------------------------
 
-32-bit request and response packets on valid/ready channels set the enables and
-the confidence rule, start BIST and read the results. One controller runs March
-C- over a 128-row address space and broadcasts it to all 18 collars at once.
-The 32-row banks act on rows 0 to 31 only, so the test takes 1,280 operations
-plus 3 cycles of compare, far inside the specification's limit of 12,000
-cycles. Each collar is one 2:1 mux ahead of every address, data, mask and
-enable pin, and the compare reads the row register, never the macro's output
-net. The programming sequence is in the BIST programming note.
+32-bit request and response packets on valid/ready channels set the enables,
+the confidence rule and the training hysteresis, start BIST and read the
+results. One controller runs March C- over a 128-row address space and
+broadcasts it to all 18 collars at once. The 32-row banks act on rows 0 to 31
+only, so the test takes 1,280 operations plus 3 cycles of compare, far inside
+the specification's limit of 12,000 cycles. Each collar is one 2:1 mux ahead of
+every address, data, mask and enable pin, and the compare reads the row
+register, never the macro's output net. The programming sequence is in the BIST
+programming note.
 
 Load-data bus (``u_ldb``)
 -------------------------

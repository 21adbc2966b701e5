=====================
BIST programming note
=====================

The unit tests its 18 register-file macros with one March C- controller. The controller
broadcasts each operation to the collars of all banks at once. The eight 128x64
predictor banks act on rows 0 to 127, and the six store-table banks and four record
banks (32x46) act on rows 0 to 31 of the same sequence. Each bank compares its own row
register with the expected background, and the controller keeps one sticky fail bit per
macro. Software starts the test and reads the result with configuration packets, and
needs no other pin.

Packets
-------

Requests and responses are 32-bit words on the ``cfg_req_`` and ``cfg_rsp_`` valid/ready
channels (Interface specification, Configuration).

===========  ======================================================================
bits         request word
===========  ======================================================================
31           1 write, 0 read
30:24        reserved, written 0
23:16        register address
15:0         write data
===========  ======================================================================

===========  ======================================================================
bits         response word
===========  ======================================================================
31           1 for an unknown address, with value 0
30:18        0
17:0         the register's value after the access
===========  ======================================================================

A request accepted in cycle c (``cfg_req_valid`` and ``cfg_req_ready`` both 1) executes
in c+1, and its response is valid from c+2 until the cycle in which ``cfg_rsp_ready`` is
1. ``cfg_req_ready`` is 0 from c+1 and is 1 again in the cycle after the response is
taken, so one request is in flight at a time and responses come in request order. With
``cfg_rsp_ready`` held at 1, a request can be accepted every third cycle.

=======  ===========  ================================================  ==========
address  name         bits                                              access
=======  ===========  ================================================  ==========
0x01     STATUS       0 idle, 1 ready (predictor sweep finished)        read
0x02     BIST_CMD     0 start (reads 0)                                 write
0x03     BIST_STATUS  0 busy, 1 done, 2 any fail                        read
0x04     BIST_FAIL    17:0 one fail bit per macro                       read
=======  ===========  ================================================  ==========

Sequence
--------

====  ======================  ===========  ==============================================
step  action                  request      response
====  ======================  ===========  ==============================================
1     read STATUS             0x00010000   repeat until bit 1 (ready) is 1, that is
                                           0x00000002 or 0x00000003
2     write BIST_CMD.start    0x80020001   0x00000000
3     read BIST_STATUS        0x00030000   0x00000001 while busy, repeat until bit 1
                                           (done) is 1: 0x00000002 when every macro
                                           passed, 0x00000006 when any failed
4     read BIST_FAIL          0x00040000   0x00000000 when every macro passed, else one
                                           bit set for each failing macro
====  ======================  ===========  ==============================================

The test has passed when step 3 ends with 0x00000002 and step 4 reads 0x00000000. A
start written before ``STATUS.ready`` is 1 (the predictor sweep takes the first 128
cycles after reset) or while the test runs is ignored, and answered with 0x00000000 like
any other. Step 1 is therefore needed only after a reset. Reads during the test are
served as usual.

A failing macro
---------------

Each bit of BIST_FAIL names one macro, and the bit is set at the first read of that
macro that differs from the expected background. The test names the macro only, not the
row or the bit.

===========  ==========================================  ==============================
bits         macro                                       instance
===========  ==========================================  ==============================
7:0          predictor banks 0 to 7                      ``u_predict.u_bank_0`` to ``_7``
8            store table, load pipe 0, even SSN          ``u_verify.u_bank_p0_even``
9            store table, load pipe 0, odd SSN           ``u_verify.u_bank_p0_odd``
10           store table, load pipe 1, even SSN          ``u_verify.u_bank_p1_even``
11           store table, load pipe 1, odd SSN           ``u_verify.u_bank_p1_odd``
12           store table, load pipe 2, even SSN          ``u_verify.u_bank_p2_even``
13           store table, load pipe 2, odd SSN           ``u_verify.u_bank_p2_odd``
17:14        record banks 0 to 3                         ``u_train.u_bank_0`` to ``_3``
===========  ==========================================  ==============================

For example, a stuck bit in record bank 2 reads 0x00000006 from BIST_STATUS and
0x00010000 (bit 16) from BIST_FAIL. The testbench's MBIST run injects that fault, and
in run ``full6`` it read these two responses, as it did on release 1.1's patched RTL and
ECO netlist in its release run (sign-off ``bench`` and ``gatesim``). The start clears done and every
fail bit, and both then hold until the next start or reset.

Duration
--------

March C- issues one operation per cycle:

=======  =====  ===================  =====================
element  order  operations           cycles (128 rows)
=======  =====  ===================  =====================
M0       up     write 0              128
M1       up     read 0, write 1      256
M2       up     read 1, write 0      256
M3       down   read 0, write 1      256
M4       down   read 1, write 0      256
M5       up     read 0               128
=======  =====  ===================  =====================

The backgrounds are all zeros and all ones, with every bit of the write mask set. A
32-row bank sees the operations on addresses 0 to 31 only.

Let the start request be accepted in cycle c. It executes in c+1, and the 1,280
operations are issued in cycles c+2 to c+1281. The last read is compared two cycles
after it is issued and folded into the fail bits one cycle later, so busy is 1 in
cycles c+2 to c+1284 and done reads 1 from c+1285. A BIST_STATUS read that executes
there is answered from c+1286, so the first response that shows done is valid 1,286
cycles after the start is accepted (1.51 us at 850 MHz, 1.35 us at 950 MHz). The testbench polls
BIST_STATUS back to back and measured exactly 1,286 cycles in run ``full6``, with the
macro clock gates (commit ``0f19ee9``), and again on release 1.1 (run eco3 and its
release run). The ECO of 1.1 adds no BIST logic, and BIST neither reads nor writes
``CTRL.strict_confidence``. The 950 MHz grade of release 2.0 has the same BIST logic,
and its bench measured 1,286 cycles at 1.052 ns, in the gate-level runs of its
synthesized and final netlists too (run grade-s3). The compact derivative of release 3.0
has the same BIST logic and collars, and its bench measured 1,286 cycles at 1.176 ns, in
the gate-level runs of its synthesized and final netlists too (run compact-s2). The
specification's limit is 12,000 cycles.

Traffic during the test
-----------------------

The collars connect every macro to the controller for the whole time that busy is 1.
The rest of the unit keeps running and answers every port on time:

- Every load lane of a rename group is presented with remap 0.
- Every verify is answered 4 cycles after its request with confirm 0, so the load
  replays.
- Training messages and store-address writes are dropped, and so is a training message
  whose record read falls in one of the last two busy cycles, although its decision
  falls after the test (Integration notes, Erratum SP-13).
- The tracker, the retire frees and the store ring run on, so ``rt_free_keep`` stays
  exact.
- The load-data bus is not affected.
- Configuration packets are served, and CTRL keeps its value. STATUS.idle is 0.

The start also clears the valid bits of the store-address tables, so a verify of a
store whose address was written before the test replays until that address is written
again.

After the test
--------------

M4 writes zero to every row and M5 reads it back, so every macro holds zero when done
rises. A zero predictor entry has confidence 0, so no load is remapped until training
has raised an entry's confidence again.

A reset during the test ends it and clears busy, done and the fail bits, and the macros
can then hold a test background. The predictor sweep that follows every reset zeroes
the predictor banks, and a complete test returns all 18 macros to zero. Scan shift also
clocks the macros with the write enables that the shifting flops give them, so their
contents are lost after a scan test in the same way.

Sixteen predictor banks
-----------------------

Release 4.0 holds the predictor in sixteen 64x64 banks, so the controller tests 26
macros. The packets, registers and sequence are those above, with these differences:

- BIST_FAIL keeps bits 17:0 as in the table above and adds predictor banks 8 to 15 in
  bits 25:18 (``u_predict.u_bank_8`` to ``_15``). The response word carries the value in
  bits 25:0, and bits 30:26 read 0. Software written for release 1.0 therefore reads the
  same bit for every macro that 1.0 has.
- Every March element runs over addresses 0 to 63, and the 32-row banks act on
  addresses 0 to 31 as before. The 640 operations are issued in cycles c+2 to c+641
  after a start accepted in c, busy is 1 in cycles c+2 to c+644, and the first response
  that can show done is valid 646 cycles after the accept (0.76 us at 850 MHz). The
  testbench runs the test once for each macro with a stuck bit in that macro alone,
  polls BIST_STATUS back to back from a different cycle each time, and measured 646
  cycles on the RTL (sign-off ``bench`` of ``mrn_banks16``, run banks16-s6).
- The predictor sweep takes the first 64 cycles after reset, and STATUS.ready reads 1
  from the 65th. A complete test returns all 26 macros to zero.

=========  ============================  ========================================
bits       release 1.0 to 3.1            release 4.0
=========  ============================  ========================================
7:0        predictor banks 0 to 7        predictor banks 0 to 7
13:8       store tables                  store tables
17:14      record banks 0 to 3           record banks 0 to 3
25:18      0                             predictor banks 8 to 15
=========  ============================  ========================================

Memory test programming
=======================

The unit tests its 18 memory macros with one March C- controller. The controller
broadcasts each operation to the collars of all banks at once. The eight 128x64
predictor banks act on rows 0 to 127, and the six store-table banks and four record
banks (32x46) act on rows 0 to 31 of the same sequence. Each bank compares its own row
register with the expected background and reports a mismatch, and the controller keeps
one sticky fail bit per macro. Software starts the test and reads its result with
configuration packets.

Test sequence
-------------

One operation is issued per cycle, so a read and the write that follows it at the same
address take two consecutive cycles.

======= ========= =============== ========================
Element Order     Operations      Cycles (128-row banks)
======= ========= =============== ========================
M0      up        write 0         128
M1      up        read 0, write 1 256
M2      up        read 1, write 0 256
M3      down      read 0, write 1 256
M4      down      read 1, write 0 256
M5      up        read 0          128
======= ========= =============== ========================

The data backgrounds are all zeros and all ones, with every bit of the write mask set.
A 32-row bank sees the operations on addresses 0 to 31 only, which is 320 operations in
the same element order.

Running the test
----------------

The registers below are reached with the request and response words of the interface
specification. A request word holds the write bit in bit 31, the register address in
bits 23:16 and the write data in bits 15:0. A response holds the register value in bits
17:0.

======= =========== ================================================== ==========
Address Name        Bits                                               Access
======= =========== ================================================== ==========
0x01    STATUS      0 idle, 1 ready (predictor sweep finished)         read
0x02    BIST_CMD    0 start (reads 0)                                  write
0x03    BIST_STATUS 0 busy, 1 done, 2 any fail                         read
0x04    BIST_FAIL   17:0 one fail bit per macro                        read
======= =========== ================================================== ==========

Software runs the test in four steps:

#. Read STATUS (request 0x00010000) until ready is 1. A start written before the
   predictor sweep has finished is ignored.
#. Write BIST_CMD with start set (request 0x80020001). The response carries value 0.
#. Read BIST_STATUS (request 0x00030000) until done is 1. Busy is then 0.
#. Read BIST_FAIL (request 0x00040000). A bit set to 1 names a macro that failed, and
   BIST_STATUS bit 2 is the OR of all 18 bits.

Each BIST_FAIL bit belongs to one macro:

=========== ===================================
Bits        Macro
=========== ===================================
7:0         predictor banks 0 to 7
8           store table, load pipe 0, even SSN
9           store table, load pipe 0, odd SSN
10          store table, load pipe 1, even SSN
11          store table, load pipe 1, odd SSN
12          store table, load pipe 2, even SSN
13          store table, load pipe 2, odd SSN
17:14       record banks 0 to 3
=========== ===================================

The start clears done and all fail bits. Done and the fail bits then hold until the next
start or reset. A start written while the test runs is ignored and answered as usual.

Duration
--------

The figures below are derived from the controller's RTL and are not a measurement.
Let E be the cycle in which the start request executes, which is the cycle after the
request is accepted. The controller is busy from cycle E+1 and issues its 1,280
operations in cycles E+1 to E+1280. The last read is compared two cycles after it is
issued, and its result is folded into the fail bits one cycle later, in E+1283. Busy is
therefore 1 for 1,283 cycles, and done is 1 from cycle E+1284.

The response to the start write is valid from cycle E+1, so software sees done at the
earliest 1,283 cycles after that response. At 850 MHz this is 1.51 us, well within the
specification's limit of 12,000 cycles.

Traffic during the test
-----------------------

The collars connect every macro to the controller for the whole time that busy is 1.
The rest of the unit keeps running and answers every port on time:

- Every load lane of a rename group is presented with remap 0.
- Every verify is answered 4 cycles after its request with confirm 0, so the load
  replays.
- Training messages and store-address writes are dropped.
- The tracker, the retire frees and the store ring run on, so rt_free_keep stays exact.
- The load-data bus is not affected.
- Configuration packets are served, and CTRL keeps its value. STATUS.idle is 0.

The start also clears the valid bits of the store-address tables, so a verify of a
store whose address was written before the test replays until that address is written
again.

After the test
--------------

M4 writes zero to every row and M5 reads it back, so every macro holds zero when done
rises. A zero predictor entry has confidence 0, so no load is remapped until training has
raised an entry's confidence again.

A reset during the test ends it and clears busy, done and the fail bits. The macros can
then hold a test background. The predictor sweep that follows every reset zeroes the
predictor banks, and a complete test returns all 18 macros to zero.

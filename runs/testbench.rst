Testbench runs and known weaknesses
===================================

The testbench (``tb/``) was written from the specification by an engineer who did not write
the RTL, with its own reference model. In run ``full3`` (RTL of ``aa89cce``) all twelve runs
passed on the RTL in 1.5 s together, and all 24 runs on the synthesized and final netlists
from random and all-ones starts. The workload run measured 4.00 predictions and 3.00
verifies per cycle with latencies of 5 and 4 cycles; MBIST took 1,286 cycles from the start
packet to BIST_STATUS.done (measured by polling, so good to 3 cycles), and the planted stuck
bit in record bank 2 showed as BIST_FAIL bit 16 alone.

How the bench came to pass
--------------------------

The first runs on the RTL failed everywhere. Four of the five causes were the model's
readings of the specification (response word held while no response is valid, tracker
depth 48 rather than the planned 32, hit decided at P1 and not at P3, sweep cycle counting)
and were fixed in the model. A case added later, ``reset_in_execute``, found a real fault:
the configuration response word changed when a request's execute cycle fell in the first
reset cycle. It was fixed in the RTL (``aa89cce``). Surviving mutants in the tracker got
three new cases (``ring_sweep``, ``tracker_reuse``, ``tracker_churn``).

Known weaknesses
----------------

- The one surviving mutant, ``u_predict.u_bank_2.row_load`` stuck at 1, reloads a row
  register with the macro's unchanged read data, which no port can see.
- The workload covers every distance from 30 to 63 with no replay of a correct prediction,
  but only because each store's address is written 8 cycles after its rename. When the
  address of store s+64 is written before the verify of a load predicted onto s, the table
  entry names s+64 and the load replays, as the specification states.
- The store-queue rule for confirms (second review, case 2) is exercised only by the
  ``drained_store`` case; random traffic never produced a drained store. The ordering replay
  of DR-2 is driven by hand in ``ordering_replay``; the random runs did produce 54 such
  replays with seed 2.
- The 128-store limit is driven directly in ``window_128``; in the random runs the models
  peaked at 106 stores in flight.
- A training message for a load presented before BIST, arriving after it, reads a zeroed
  record, and records of loads renamed while BIST runs are not written because the collar
  holds the macros. Such a message can write one predictor entry with confidence 1, which
  costs prediction quality only, since a remap needs confidence 2 and every remap is
  verified.
- The model and the RTL agreeing does not rule out a reading of the specification that both
  share.
- The protocol models leave out the verify pipeline's timing (V0 to V4, W0, W1) and scale the
  epoch to one bit (Protocol models).

Release 1.1
-----------

The bench of release 1.1 is the patch ``eco/strict_confidence/02-bench.patch``, applied to
a copy of this bench. It keeps the 12 runs and adds five directed cases to the config run
(``strict_register``, ``strict_decision``, ``strict_set_in_flight``,
``strict_cleared_in_flight``, ``strict_with_enable``). The workload runs once with the field
at 0, with the figures of 1.0, and once at 1 after a warm-up (figures ``*_strict``: 4.00
predictions, 3.00 verifies and 3.00 remaps per cycle, run eco3). The random runs write
CTRL values 0 to 7, so the reference model checks the field there too.

- No drawn mutant fell in the new logic. The directed cases failed on five faulty copies of
  the RTL patch and on an enable delayed by one cycle, which were made by hand and not
  committed.
- The power check's window now covers both workload passes, so the power of the ECO's
  layout (46.44 mW) is not directly comparable with 1.0's (46.08 mW).
- At field 1 the workload measures the steady state after its entries reach confidence 3,
  not the warm-up.

Protocol models
===============

The remap, free, keep, flush, store-address write and verify protocol is checked
with two explicit-state Murphi models before the RTL. ``make model`` generates
each verifier with rumur, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it
on 2 threads under ``build/model/``. The target fails on any error, invariant
violation, deadlock or time-out (300 s a model). It does not run in CI.

Message model
-------------

``model/mrn_messages.m`` treats rename, retire, the unit and the load-store unit
as agents exchanging messages, each step atomic. It contains:

- rename of stores (data register, SSN, ring write) and loads (own destination
  register, prediction at distance 0 or 1, remap when the ring entry is valid
  with the right epoch and the tracker has room)
- in-order retire, which frees the overwritten mapping, and squash from any
  reorder-buffer position (a mispredict or a replay), which frees the squashed
  mappings, a remapped load freeing both the shared register and its own
- free messages answered with keep by the tracker, each free invalidating the
  ring entries of its tag, and keep 0 returning the register to the free list
- the flush with its restore point, clearing ring and verify-table entries in
  the window of half the SSN space
- store-address writes into the verify table, verifies answered confirm or
  replay, and the load-store unit's rules: a confirm is taken only while the
  predicted store is in the store queue and no known store between it and the
  load overlaps, a later overlapping store replays a confirmed load, and no
  squashed store's address is presented after the flush

A keep 0 for a register already on the free list is an error. Checks:

=========== ==========================================================
property    check
=========== ==========================================================
ownership   a register on the free list is named by no mapping, current
            or overwritten and not yet retired, and has no free in flight
ownership   every tracked count equals the live mappings of its register
            less one, and a tag has at most one tracker entry
data        a remapped load that retires after an accepted confirm was
            predicted onto the youngest older store to its address, the
            ring gave that store's data register, and the register was
            not reallocated in between
order       stores in flight hold consecutive SSNs
deadlock    from every state a state is reachable in which every verify
            is answered, and one in which the tracker is empty
=========== ==========================================================

Sizes: 3 physical registers, 1 architectural register, 2 addresses, 4 SSNs, a
2-entry ring and verify table (1 epoch bit), at most 2 stores in flight, a
reorder buffer of 3, a tracker of 2 entries and 1 load pipe.

Pipeline model
--------------

``model/mrn_pipeline.m`` steps the prediction pipeline and the free path
cycle by cycle. One rule firing is one cycle, and its parameters are the
cycle's inputs: a group (a store, a load, or a store followed by a load of
the same group) or a flush with its restore point, one free at F0, and the
retirement of the oldest store. It contains the ring with its epochs, the
tracker table with its registered room, the F0 to F2 free path, and only
these stalls and bypasses:

- the group bypass at P4 when the predicted SSN is the earlier store of the
  group, unless that store was invalidated
- F1 frees invalidating ring entries and the stores in P1 to P4, and blocking
  a P4 lane whose tag equals a free of the same cycle
- the P5 group's references added before the F1 frees of that cycle
- remap only while the registered free-entry count is at least the room
  threshold
- the flush gating the P4 output and ring write in its own cycle, and its
  registered copy discarding P1 to P4 and clearing the ring window one cycle
  later

P1 to P3 are one delay stage in the model. Nothing in them reads the ring or
the tracker, and the F1 invalidation and the flush discard act on all four
stages alike, so the boundaries that matter stay as in the plan. A store
presented at rename in the cycle of an F1 free is not yet in P1 and escapes
that free, and a store at P4 writes its ring entry with valid 0 when a free
of its tag is in F1. A group reaches P4 two cycles after rename instead of
four, so at most two groups sit between rename and the ring.

The core side is adversarial within rename's rules. It frees any live mapping
at any cycle, allocates a store's data register from the free list (at the
earliest in the cycle in which keep 0 arrives), and presents a store only on a
live or newly allocated register. Every modelled load is predicted at
distance 0 or 1, because an unpredicted load changes no state. Checks:

=========== ==========================================================
property    check
=========== ==========================================================
ownership   a P5 remap never names a register on the free list or one
            reallocated since the store, and keep 0 arrives only when no
            mapping names the register
ownership   every tracked count equals the live mappings of its register
            less one, and a tag has at most one tracker entry
data        a P4 ring hit never names a squashed store or an older store
            of the same SSN
deadlock    from every state a state is reachable in which the tracker is
            empty
=========== ==========================================================

Sizes: 2 registers (a scalarset), 4 SSNs, a 2-entry ring (1 epoch bit), a
tracker of 2 entries (a scalarset) with a room threshold of 2 (one load lane
at P4 and one at P5), one load and one store a group, one free a cycle and at
most 2 stores in flight. At these sizes at most 3 mappings of one register
are live, and the model asserts that bound rather than assume it. Fields of
an empty stage, ring entry, tracker entry and free are undefined, so that
idle contents do not multiply the states.

Runs
----

The figures below come from one run of ``make model`` on 2 threads.

============== ========== =========== ======= ========
model          states     rules fired time    result
============== ========== =========== ======= ========
mrn_messages   1,288,924  8,833,352   78 s    no error
mrn_pipeline   153,420    9,194,936   73 s    no error
============== ========== =========== ======= ========

The whole target took 2 min 39 s, compiling included. About 40 s of the
pipeline model's 73 s is the single-threaded pass that proves the tracker
drain from every state.

We checked that the pipeline model's checks see a fault. ``make model_fault``
builds a copy under ``build/model/`` with the F1 compare taken out of the P4
remap decision, and passes only when that copy stops with the keep 0 error.
It stopped after 6,005 states, in under a second, with this trace:

#. A store of register r and a load at distance 0 form one group, and r is
   newly allocated.
#. Rename frees r, its only mapping, at F0.
#. The group is at P4 and the free at F1. The load is bypassed onto the
   store and, without the compare, remapped onto r. The tracker holds no
   entry for r, so the free is answered keep 0.
#. The remap moves to P5 while keep 0 is on its way.
#. The core applies the remap onto r and returns r to the free list in the
   same cycle.

A second fault, the P5 references added after the F1 frees instead of
before, was run by hand from a copy and broke the count invariant after 2,526
states. It is not part of the make target.

What the models leave out
-------------------------

The message model finishes in well under five minutes at the sizes above.
Larger sizes (8 SSNs with 2 epoch bits, 4 registers and 2 architectural
registers) ran for more than five minutes on 2 threads without an error and
without finishing, and are not part of ``make model``.

The first pipeline model kept P1 to P3 as separate stages and modelled
unpredicted loads. With 3 registers it found the rename rule below after
1,076,652 states. With 2 registers and the rule in place it had not finished
after more than 2 million states and 280 s, so we cut it to the model above.
The present model with 3 registers had explored 400,000 states in 158 s
with 86,076 queued and no error reported, and was stopped at 280 s without
finishing, so 3 registers are not part of ``make model``.

- The 1-bit epoch means 2 stores in flight already reach the limit at which the
  table aliases. The plan's 2 bits with 128 stores keep a margin that the
  model does not have, so the model checks the window and the epoch at the
  edge rather than at the plan's ratio.
- One load and one store a group, so two lanes of one group onto one tag (one
  take of count 2) and two frees of one tag in one cycle are not in the
  pipeline model. The message model covers repeated takes and frees of one
  tag in any order.
- P1 to P3 are one stage in the pipeline model, as described above.
- The predictor, training, record ids, BIST, reset and narrow loads are not
  modelled. The predictor is any distance that the ring can hold.
- The verify pipeline's timing (V0 to V4, W0 and W1) is in neither model, and
  the verify table is only in the message model, with atomic steps.
- Rename's frees in flight are bounded in the message model (rename waits
  while more than one is outstanding), as the fixed two-cycle free path
  bounds them. The pipeline model takes one free a cycle.

Findings and decisions
----------------------

- Rename must never present a store whose data register has no live mapping
  and is not newly allocated, that is, between the last free of the register
  and its reallocation. The first pipeline model allowed it and failed. A
  store whose register's last free is in F1 in the store's rename cycle is
  not in P1 yet, so it escapes the invalidation, the same group's load is
  bypassed onto it, and the register is on the free list when the load's
  remap reaches P5. The present model, with the rule taken out of its
  rename, finds the same trace in 6 cycles (31,084 states). A correct rename
  never does this, so we state it as an interface rule for rename.
- Verifies of squashed loads are still answered, and the load-store unit
  discards those answers. The load-store unit's verifies in flight are
  bounded by its load pipes.
- A remapped load that is squashed frees both the shared register and its own
  destination register, and the tracker counts only the shared one.
- Rename applies a presented prediction in its P5 cycle, and can reallocate a
  register in the cycle in which its keep 0 arrives. Both are the earliest
  that the ports allow.
- The room threshold of 2 is the plan's 8 scaled to one load lane a group.
  The registered free-entry count is the tracker as it stood at the clock
  edge.

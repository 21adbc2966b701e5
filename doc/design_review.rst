=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it
step by step, looking for three kinds of fault: in ordinary operation, at
limits, errors and mode changes, and in the budgets (area, pins, timing, clock
and power). Every row below came with a failing case and was checked against
the plan, and the plan was fixed as the row says. A second pass over the fixed
plan found six more cases (SR-1 to SR-6). Both passes worked from the documents
alone, and nothing was run for them. The macro clock gates, added after the first
full pass for the static IR drop, were worked through the same way (CG-1 to
CG-5), and so was the power grid that the drop called for (PG-1). The
strict-confidence field of release 1.1 and its gate-level change were worked
through from the patched specification, RTL and ECO script (SC-1 to SC-7). The 950 MHz
grade of release 2.0 was worked through from the plan's timing budget (SG-1 to SG-5), and
the faults that its runs found are the rows after them (SG-6 to SG-9). The spare cells and
the metal-only change of release 2.1 were worked through from the plan (SP-1 to SP-7), and
the faults that the runs and the bench found are the rows after them (SP-8 to SP-13). The
compact derivative of release 3.0 was worked through from the plan (CD-1 to CD-5), and the
faults that its runs found are the rows after them (CD-6 to CD-7). The bank interleave of
release 3.1 starts from a fault found by reading release 3.0 (BI-0); its plan was worked
through (BI-1 to BI-5), and the faults that its runs and readings found are the rows after
them (BI-6 to BI-8). The sixteen-bank derivative of release 4.0 was worked through from the
plan (SB-1 to SB-4), and the faults that its full passes and own checks found are the
rows after them (SB-5, SB-6). A fault in the record write, found later by reading 3.1
and 4.0 against their Interface, is RW-1.

The last column names what covers each row. Testbench runs are ``+test=NAME``,
and a directed case prints ``CASE name ok``. Results are in runs/, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 10 7 27 27 23

   * - id
     - kind
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - operation, limits
     - high
     - Two loads of one group remap onto the data register of one store at
       distance 0. With one reference per entry, two frees return the register
       while the second load still maps it. A 4-bit count also wraps when two
       lanes join at 14.
     - Each remapped lane is one reference, so n lanes add n. The count is 10
       bits, more than the live mappings of one register, and cannot overflow.
     - ``+test=tracker``: ``two_loads_one_store``, ``four_loads_one_store``,
       ``two_stores_one_register``, ``frees_spread``, ``frees_one_cycle``. In
       every run the model checks each count against the outstanding remaps.
   * - DR-2
     - operation
     - high
     - Stores 40 to A and 41 to p, then a load of A trained at distance 1. When
       p equals A the unit confirms store 40 and the load takes the wrong
       value, because the unit cannot see store 41.
     - A confirm covers the predicted store only. The load-store unit's
       ordering check replays a confirmed load when a store between the
       predicted store and the load overlaps it (Interface, rules for the
       neighbours).
     - ``+test=verify``: ``ordering_replay`` (the unit confirms, the
       load-store model replays).
   * - DR-3
     - operation
     - high
     - With one epoch bit beside the verify table, store s+128 at the load's
       address confirms a load predicted onto s.
     - The flops beside the table hold SSN bits 7:6, as the ring does.
     - ``+test=verify``: ``epoch_128``, ``epoch_192`` (a verify of s after
       stores s+128 and s+192 wrote the same address, expect replay).
   * - DR-4
     - operation
     - medium
     - Clearing a table entry at the store's rename kills entries that the
       ring still predicts. At two stores a cycle every distance of about 44
       or more replays.
     - No clear at rename. Each address write sets {valid, epoch}, so an entry
       names store s until store s+64 writes. A flush clears the entries from
       its restore point on.
     - ``+test=workload`` with distances 30 to 63: no replay of a correct
       prediction, replays printed by distance.
   * - DR-5
     - operation, budgets
     - medium
     - Record ids wrap every 32 cycles at full rate, so a load trained 40
       cycles late trains another load's record and predictor entry.
     - The record id carries 3 generation bits, kept in the record. T3 drops a
       message whose generation differs or whose distance exceeds 63. The port
       takes one message a cycle and the load-store unit queues the rest.
     - ``+test=train``: ``stale_33``, ``stale_129`` (no predictor write),
       ``three_replays`` (three trainings in order).
   * - DR-6
     - limits
     - high
     - With the flush registered at P0, a group in P4 in the flush cycle has
       taken its tracker reference, rename drops the prediction and the
       register leaks.
     - The flush gates the P4 group's output valid and ring writes in its own
       cycle. Predictions presented up to the flush cycle keep their
       references, and rename applies them before the squash.
     - ``+test=flush``: ``flush_after_remap`` (flush 3 to 6 cycles after a
       remapped load, then the frees). Every run ends with ``STATUS.idle``.
   * - DR-7
     - limits
     - high
     - A valid bit behind a clock gate gets no edge while its enable is low
       and never resets, so ``ldb_out_valid`` repeats a beat and a stale
       tracker tag keeps a register.
     - Valid and state flops stay on the free-running clock, and only payload
       is gated. Bus stage 2 data is gated by stage 1 valid.
     - Four-state simulation after reset with idle inputs (no unknown control
       output). ``+test=bus``: ``single_beat`` (exactly one output cycle).
   * - DR-8
     - limits
     - high
     - A reset of the unit alone in mid-traffic leaves a verify unanswered, and
       a free answered keep 0 in reset returns a shared register twice.
     - The Interface specification states what a reset alone loses and the
       sequence that software runs before one. The unit is normally reset with
       the core.
     - ``+test=reset``: ``alone_drained``, ``alone_mid_traffic``,
       ``first_cycle_access``. ``+test=reset_random``: minimum-length resets
       from a random state and in each cycle of a packet transfer.
   * - DR-9
     - limits
     - high
     - A squashed store's address write arriving after the flush revalidates
       a reused SSN, and a new load confirms against the squashed address.
     - The flush clears the entries from its restore point on and drops such
       writes presented in the flush cycle. The load-store unit presents no
       squashed store's address from the flush cycle on (interface rule).
     - ``+test=flush``: ``squashed_address`` (squashed writes from 3 cycles
       before the flush up to the flush cycle, then a verify of the reused SSN
       before its new write, expect replay).
   * - DR-10
     - budgets
     - medium
     - P4 with ring read, bypass and the whole tracker update is about 25 gate
       levels, past the 0.95 ns left at SS.
     - P4 keeps ring read, bypass and the remap decision against a registered
       headroom of 8 free entries. The tracker's match, allocation and count
       update move to P5, and F1 frees check the P5 group's tags.
     - Placed and routed timing at SS (Placement and the sign-off runs in
       runs/: the P5/F1 update is the worst path, +29.0 ps placed, and P4
       does not appear among the worst paths). Sign-off run full6 at SS:
       +34.7 ps, worst on input paths (``rn_flush``, ``rt_free_tag``) and the
       P5 count update (+43.7 ps), with P4 not among the 20 worst ends.
       ``+test=tracker``: ``room_8``,
       ``room_7``, ``free_after_p4`` (a free of the tag in each of the two
       cycles after P4).
   * - DR-11
     - budgets
     - medium
     - 2 um halos cannot hold the hold buffers (about 5 a pin at 144 and 104
       input pins a macro), and the budgets left out their delay.
     - Pin-side channels sized from pin, collar, row-register and buffer
       counts (about 5 um and 7 um). Write data and mask are broadcast, so
       their hold buffers sit on shared trunks. Hold fixes go on the write and
       BIST paths, which have setup slack.
     - Placed timing at SS, with P1 to column B's address pins at +371 ps
       (Placement in runs/). Hold buffers per macro and channel density after
       the tree and hold repair: 0 to 5 a predictor bank, 5 to 85 a 32x46,
       densest channel 80.8% (First layout pass in runs/). Run full6, with the
       macro clock gates: 64 hold buffers on macro inputs, densest channel
       64.4%, macro input pins +87.7 ps of setup at SS and +24.9 ps of hold at
       FF.
   * - DR-12
     - budgets
     - low
     - A minimum input delay of 0 looked as if it forced 6 to 10 hold buffers
       on each of about 1,074 input bits.
     - No change. The budgets count from the mean clock arrival, so a minimum
       delay of 0 costs only skew and hold time at the port registers.
     - Routed timing at FF: 1,632 hold buffers behind about 1,074 input
       bits, about 1.5 a bit (First layout pass in runs/). Run full6: 1,351
       behind the inputs, and sign-off hold at FF +14.9 ps.
   * - SR-1
     - operation
     - high
     - A narrow load is confirmed although its register holds more than the
       extended load result.
     - Fixed in the design. Only a full 8-byte load confirms. Narrow loads
       replay and are trained with found 0.
     - ``+test=verify``: ``narrow_replay``. The load-store model trains
       narrow loads with found 0.
   * - SR-2
     - operation
     - high
     - A store drained to the cache and overwritten there by another core is
       still confirmed.
     - Interface rule. The load-store unit accepts a confirm only while the
       predicted store is in its store queue.
     - ``+test=verify``: ``drained_store`` (the unit confirms, the load-store
       model replays and trains with found 0).
   * - SR-3
     - operation
     - high
     - The ring hands out the original destination register of a load that
       was itself remapped, after rename returned that register.
     - Interface rule. A remapped load still writes its own register, which
       rename frees only when the load's mapping is freed.
     - ``+test=tracker``: ``remapped_load_register``. In every run the rename
       model checks that no mapped register is handed out again.
   * - SR-4
     - limits
     - high
     - The 2-bit epoch and the 128-SSN flush window hold for 128 stores in
       flight, not for the 191 the plan allowed.
     - Interface rule. At most 128 stores are renamed and not retired.
     - The bench's models assert the limit in every run. ``+test=flush``:
       ``window_128`` (128 stores in flight, flush at the oldest).
   * - SR-5
     - limits
     - high
     - A squashed store's ring entry is used after its SSN is reused.
     - Fixed in the design. The flush also clears the ring valid bits of its
       window, and an invalidated store still writes its entry with valid 0.
     - ``+test=flush``: ``ring_after_flush``. ``+test=tracker``:
       ``invalidated_store``.
   * - SR-6
     - limits
     - medium
     - The wait for ``STATUS.idle`` before a unit reset may never end, because
       an architectural register that is never overwritten keeps its tracker
       entry.
     - Interface rule. Software overwrites every architectural register
       before it waits.
     - ``+test=reset``: ``alone_drained`` (the whole sequence) and
       ``idle_needs_overwrite`` (idle stays 0 without the overwrite).
   * - CG-1
     - budgets
     - high
     - A macro port's clock gate closes its latch at the rising edge, so its
       enable (the port enable after the collar mux) must settle before the
       gate's own clock, which arrives ahead of the macro's. A read enable
       from P1's bank arbitration arrives late in the cycle.
     - The enable is timed at SS against the gate's clock arrival, as a setup
       check on the gate, and at FF for hold. The gates sit in the pin-side
       channels beside their macros.
     - Sign-off slack at SS and FF in every mode (run full6: the macro ports'
       gate enables at +207.5 ps of setup at SS).
   * - CG-2
     - modes
     - medium
     - During scan shift the port enables carry scan data, so a gate could
       stop a macro clock in the middle of a shift and leave the chains'
       timing to chance.
     - The gate's test enable is ``scan_en``, which holds every macro clock
       running while scan shifts. Macro contents are not kept through scan, as
       before the gates.
     - Scan flush through all 16 chains on the final netlist. Shift mode
       timing at 10 ns (run full6).
   * - CG-3
     - modes
     - medium
     - In MBIST the controller drives reads and writes on consecutive cycles,
       and a gate that missed a BIST access would read back stale data.
     - The enables come after the collar muxes, so a BIST access opens the
       gate exactly like a functional one.
     - ``+test=bist``: March C- over all 18 macros, clean and with a planted
       stuck bit, on RTL and the routed netlist (run full6).
   * - CG-4
     - operation
     - medium
     - A stopped read port holds its last read data. A row register that
       loaded in a cycle without a read would take a stale row.
     - The row register loads only in the cycle after a read (by the
       registered read enable), and the held data is that read's own result.
     - Every bench run compares each prediction and verify outcome with the
       reference model (``+test=all`` and the directed runs, run full6).
   * - CG-5
     - operation
     - low
     - A read and a write of one row in one cycle return the old row only if
       both ports are clocked together. With two gates the two clocks can
       arrive apart.
     - Both gates are sinks of the same register tree and sit side by side in
       the macro's channel. The macros' views state no check between the two
       clocks, so the spread of the arrivals is reported from the layout.
     - Clock arrival at the 36 macro clock pins from the final stage (run
       full6: a macro's read and write clocks at most 7.4 ps apart at SS).
   * - PG-1
     - budgets
     - high
     - The macro grid reaches the macros' M4 bars by via stacks from M9, and
       the grid generator cuts every core M8 strap over a macro to make room
       for them. A column's current can then leave it only along M9, to the
       column's ends: 16.40% of drop on VSS at the store tables (run full4).
     - Each macro takes M7 rungs, the bars stack to the rungs and the rungs
       to the core's M8, which then crosses every column. The macro clocks
       are gated as well (CG-1 to CG-5).
     - Sign-off ``ir`` with the views' own macro power: 1.46% on VDD and
       1.51% on VSS (run full6). runs/ir_grid.rst splits the earlier drop.

   * - SC-1
     - operation
     - low
     - A write of 0x7 over CTRL 0x2 sets ``predict_enable`` and
       ``strict_confidence`` together. The enable acts on predictions
       presented from c+3 and the field on those from c+4, so the loads
       presented in c+3 can be remapped at confidence 2 while CTRL already
       reads strict.
     - Kept, since moving either bit would change 1.0's enable latency. The
       interface states the cycles and the programming rule (write the field
       while ``predict_enable`` is 0, enable in a later write).
     - ``+test=config``, ``CASE strict_with_enable ok``, and
       ``CASE strict_set_in_flight ok`` and ``strict_cleared_in_flight`` for the
       field alone (run eco3).
   * - SC-2
     - operation
     - low
     - Release 1.0 ignored CTRL bit 2, so 1.0 software that writes CTRL with
       all data bits set now also sets the field and loses the remaps of
       confidence-2 entries.
     - The interface says that write data bits other than CTRL 2:0 and
       BIST_CMD 0 must be written as 0, and names the change from 1.0.
     - ``CASE strict_register ok`` (a write of 0xFFFC reads back 4).
   * - SC-3
     - budgets
     - medium
     - The field's register is at the north edge with the configuration
       registers, and the four lanes' confidence registers are 60 um south.
       Its net reaches each lane's P3 decision in one 1.176 ns cycle, and the
       decision gains one gate after the entry word's 32-way select.
     - No exception: the field is timed as any register. The OA21 of each
       lane stands after the old logic beside the lane's register, where 1.0
       had 199 to 272 ps of setup at SS.
     - Sign-off ``slack`` in func and mbist, and the paths through the new
       cells before and after (runs/eco_strict_confidence.rst).
   * - SC-4
     - modes
     - low
     - In shift the new registers shift on their scan inputs, and ``scan_en``
       is now timed there. A chain that gains registers could leave the 10%
       balance, and a scan input fed straight from a neighbour's output can
       miss hold at FF.
     - Both registers join the chain that passes the configuration registers
       (354 to 357 flops over the 16 chains). Their scan inputs are timed at
       FF in shift like every other.
     - ``make eco_checks`` scan flush on the ECO's netlist, sign-off
       ``slack`` in shift, the Pin order (Scan chains) from the ECO's layout.
   * - SC-5
     - operation
     - low
     - The record keeps the entry's confidence as read, so a confidence-2 hit
       left unremapped under the strict rule must still train as before.
     - Nothing to change: training reads hit and confidence from the record,
       never the decision.
     - ``CASE strict_decision ok`` trains such an entry to 3 and sees it
       remapped under the strict rule.
   * - SC-6
     - limits
     - low
     - Reset must clear the field in the first reset cycle with bits 1:0, and
       no request may load it in reset.
     - The field's next-state gate takes the reset term of bit 1 and the
       write enable of bits 1:0, which is 0 in reset.
     - ``CASE strict_register ok`` (reads 3 after reset from 7), the
       four-state reset check on the patched RTL and the ECO's netlist
       (``make eco_checks``), sign-off ``gatesim`` (run eco3).
   * - SC-7
     - modes
     - low
     - BIST must neither read nor change the field, and the field must not
       change BIST.
     - Nothing to change: BIST_CMD reads write data bit 0 alone, and a load
       has no hit while BIST runs.
     - ``+test=mbist`` on the patched RTL and, in sign-off ``gatesim``, on the
       ECO's netlist (1,286 cycles, run eco3).
   * - SG-1
     - budgets
     - high
     - The plan counted on LVT as a new lever, but release 1.0 already mixed LVT and
       RVT, with SLVT barred. The only new threshold lever is SLVT, about 15% on cell
       delay over LVT, which does not give the 176 ps that 1 GHz costs on a 24-cell
       path.
     - Grade lowered to 950 MHz (1.052 ns, 124 ps shorter). SLVT comes in as swap
       stages of the grade (after placement and on the routed database), with the
       count held within 25% of the cells; repair adds no SLVT.
     - Placed timing at SS before and after the swap, SLVT share and the gain on the
       worst paths: runs/speed_grade_950.rst (runs grade-trial, grade-t6).
   * - SG-2
     - budgets
     - high
     - The P5 tracker update (+29 ps at placement in 1.0, a loop through the tracker's
       own state) loses the whole period change and is the worst register-to-register
       path. Useful skew cannot help a loop.
     - The tracker update is the first named risk. ``TRACKER_DEPTH`` stays 48; its
       levers are SLVT, sizing and placement; no restructuring was needed.
     - Named tracker paths at placement and sign-off in runs/speed_grade_950.rst; the
       locked bench on the grade's RTL and netlist (sign-off ``bench``, ``gatesim``).
   * - SG-3
     - budgets
     - high
     - A draft scaled every port budget by 1.000/1.176, as if each neighbour sped up in
       proportion; a neighbour's clock to output and wires do not shrink.
     - The locked budgets stay those of 850 MHz, and the inside of every port path
       loses the full 124 ps.
     - Sign-off ``slack`` and ``sdc`` in func and mbist at 1.052 ns; make's
       ``grade_sdc_check`` holds the grade's SDCs equal to 850 MHz's but for the
       period.
   * - SG-4
     - budgets
     - high
     - The ECO's patched design file keeps ``period_ns`` 1.176, so the bench and the
       workload activity behind power and IR would run at 850 MHz while the SDC says
       1.052 ns.
     - The grade has its own design file, made by make from the ECO's, with
       ``period_ns`` and ``target_ns`` 1.052.
     - Sign-off ``bench`` and ``power`` of the grade.
   * - SG-5
     - budgets
     - low
     - The comment in the limits read ``cells`` as a ceiling, while the size check
       allows 1.5 times the setting.
     - Value kept at twice the planned 48,000; the fixed outline bounds growth.
     - Synthesized and placed counts against 1.1's in runs/speed_grade_950.rst.
   * - SG-6
     - budgets
     - high
     - Found in the trial: the ``rst_n`` to ``cfg_req_ready`` path, pin to pin across
       130 um, has 127 ps at 1.052 ns, and the clock derate on the budgets' reference
       register takes some 40 ps more; it came out at -46.5 ps at placement and
       -36.8 ps routed, with every other path met. Dropping the port buffer failed the
       sign-off check that every port has a buffer.
     - A planned net: an SLVT inverter at the ``rst_n`` pin, one wire on M6 and M7,
       and an SLVT NOR2 of the complements with an SLVT port buffer at the
       ``cfg_req_ready`` pin, kept from repair.
     - Sign-off ``slack`` and ``electrical`` of the grade; named path in
       runs/speed_grade_950.rst.
   * - SG-7
     - layout
     - medium
     - Found in the first routes: the detailed router ended its first call with 291 to
       378 violations at the macros' pins (DRT-9910), where release 1.0 closed in one.
     - The droute stage calls the router again while violations are left, up to three
       calls; 1.0's and 1.1's layouts are unchanged, since their first call closes.
     - Sign-off ``routing`` and ``drc`` of the grade; 1.0's and 1.1's DEFs byte for
       byte in the release run.
   * - SG-8
     - floorplan
     - high
     - Found in the grade's pin order: the floorplan's pin placer, given the grade's own
       netlist, put ``ls_``, ``rt_`` and ``scan_out`` pins up to 10 um from 1.1's, so the
       grade would not drop into 1.1's place.
     - The grade's floorplan takes 1.1's ports from a file written from 1.1's routed DEF
       (flow/mrn_950mhz/pins_1_1.tcl).
     - Sign-off ``frozen`` (ports, pins, pin order, outline); the floorplan check with
       the frozen ports (seen failing with one pin moved); ``grade_pin_order``.
   * - SG-9
     - budgets
     - medium
     - Found in run grade-t5: the SLVT swap on the routed database took some ends'
       hold under the ECO's margin, and the ECO's 841 hold buffers, once routed, cost
       the tracker update 60 ps of setup.
     - The routed swap leaves cells whose output has under 25 ps of hold slack.
     - Run grade-t6 and the sign-off of the grade.

   * - SP-1
     - ordinary operation
     - high
     - One flip-flop for CTRL bit 3 is not enough. Write data is caught in
       ``request_data`` in the accept cycle c and CTRL loads from it in c+1, while
       ``cfg_req_data`` is valid in c only: a flop loading in c+1 takes the next word's
       bit, one loading in c acts on T3 a cycle early.
     - Two registers from spares, ``request_data[3]`` (a port register) and
       ``control[3]``, with an input buffer, load-or-hold and reset logic, two hold
       buffers and the read-back: 14 of the 26 spares that the change uses. Both join
       chain 5 ahead of ``control[2]``.
     - Gate-level plan in runs/eco_train_hysteresis.rst; sign-off ``equiv`` of the ECO
       with the resynthesis; the bench cases ``hysteresis_set_in_flight`` and
       ``hysteresis_cleared_in_flight`` (T3 in c+1 and c+2, the next word's bit 3
       opposite), seen failing on the faults ``bit_early`` and ``bit_late``.
   * - SP-2
     - modes
     - high
     - A spare flop with a tied clock pin is an unclocked register to the timer, so the
       constraint check would fail on every unused spare flop.
     - The spare flops are clocked in the base from free-running leaves, with D, SI and
       SE tied, and listed under ``except`` on ``clock_tree`` in the spare base's
       ``[frozen]`` table. The ECO needs no clock hookup.
     - Sign-off of the spare base in every mode (``constrained``, ``clocks``); skew and
       clock power against 2.0 in runs/spare_cells.rst.
   * - SP-3
     - budgets
     - high
     - The grade's ECO stage calls repair whenever the flow's slack is under its margins,
       and 2.0's flow figures (-0.7 ps setup on the feedthrough) are under them, so
       repair would add or resize cells on every pass.
     - Neither new level runs repair or the ECO stage: the spare stage places, ties,
       clocks and routes; the ECO edits and then routes the touched nets alone. Each
       stops if any cell of its start moved or changed. Timing is judged at sign-off's
       0 ps and spare buffers are the only hold fix.
     - Sign-off ``frozen`` (placement in the spare base, base layers in the ECO) and the
       ECO's goals (cells added, removed, moved and resized 0).
   * - SP-4
     - ordinary operation
     - high
     - Skipping spares by name breaks the own checks: the scan flush and the floorplan
       check count every scan flop and require it on a chain, and the used spares keep
       their names, so an X in ``control[3]`` after reset would go unseen.
     - The own checks tell a spare by its connections (every input but a flop's clock
       on a tie net, outputs open); the ECO keeps the list of the spares that it used
       and the reset run reports each used flop.
     - ``make spares_checks`` and ``make hysteresis_checks``: scan flush, floorplan
       check, four-state reset run and BIST path check on both layouts, each seen
       failing on a spare fault (unchained used flop, half-tied flop and NAND2, flop
       alone in a chain, used flop without reset, spare as a second BIST mux level).
   * - SP-5
     - layout
     - high
     - An ``except`` for the fill that the spares displace fails the frozen check, since
       sign-off does not count fill under placement and an ``except`` that matches
       nothing fails.
     - No ``except`` for fill; the spare flops alone are excepted, on the clock tree.
     - Sign-off ``frozen`` of the spare base.
   * - SP-6
     - budgets
     - low
     - The claim that 2.0's timing changes only by the ties was neither held nor
       measured, while many tie and clock pins go into a routed block and the router
       moves neighbours.
     - Nets rerouted and clock nets touched are counted, and 2.0's timing before and
       after is compared in every mode, the shift hold among it.
     - Before-and-after table in runs/spare_cells.rst (runs grade-s3 and spares-s1).
   * - SP-7
     - ordinary operation
     - low
     - 1.1's bench case that writes all upper CTRL data bits expects them to read 0, and
       1.1's interface says bits 15:3 carry no field and CTRL resets to 3'b011; both are
       false once bit 3 exists.
     - This ECO's bench and interface patches change them (bits 15:4, reset 4'b0011);
       1.1's ``strict_register`` case, which wrote 0xFFFC and expected 4, changes with
       them. The locked files stay as they are.
     - ``make hysteresis_bench`` on the twice-patched copy; ``make grade_bench`` (the
       locked bench) on 2.0's RTL, which the spare base keeps.
   * - SP-8
     - budgets
     - high
     - Found in run spares-t1: spare flops hung on the leaf nearest to each flop put
       eight of them on one leaf, whose launch came 20 ps later and cost a tracker path
       29 ps of setup by the flow's extraction.
     - Each cluster's two flops share one leaf, chosen among the leaves whose registers
       have 15 ps of setup slack at their outputs and 10 ps of hold slack at their
       inputs; at most two clusters share a leaf where no unused one is in reach.
     - Runs spares-t2 to spares-t9 and the sign-off of the spare base (``clocks``,
       ``slack``).
   * - SP-9
     - layout
     - medium
     - Found in runs spares-t2 and spares-t5: the detailed router rerouted 1,324 nets
       beyond the 168 that it was given, and a neighbour on the predictor-to-record
       write path went from 3.8 to 9.3 fF (-11.7 ps at the flow's extraction).
     - Clusters keep 2 um from the pin faces of the record and store table banks as
       well as the predictor's channels. Holding all other nets left pins of the new
       cells without access (DRT-0073), so the spare stage leaves neighbours free and
       sign-off times the result; the ECO, whose spares are already reached, holds
       every net but those it changes.
     - Sign-off ``slack`` of the spare base; ``nets_rerouted`` of the ECO at the plan's
       55.
   * - SP-10
     - budgets
     - medium
     - Found in run spares-t5: a cluster with no qualified leaf in reach took one 40 um
       away, and its flops' clock pins had a slew of 145 ps; the port registers' spread
       reached 31.4 ps.
     - The flops of a cluster stand up to 14 um from its centre toward their leaf's
       nearest register, within 40 um.
     - Run spares-t9: clock-pin slew 57.7 ps, port registers within 21.1 ps of the mean
       by the flow; the sign-off's ``clocks``.
   * - SP-11
     - budgets
     - medium
     - Found in run eco2-e1: the new found select, from the same-distance compare, drove
       twelve mux pins and an inverter, and the distance bits missed by 38 ps at the
       flow's extraction.
     - One of the two found pins of each AO32 moves (their product is the new select),
       and the complement comes from the compare's complement, a gate earlier.
     - Run eco2-e2 and the ECO's path table in runs/eco_train_hysteresis.rst.
   * - SP-12
     - budgets
     - medium
     - Found in run eco2-s1: ``train_hysteresis`` crosses some 120 um from the
       configuration registers to the training decision, and the spare flop's QN
       alone gave 346 ps of slew at the far end (320 ps allowed).
     - A spare port buffer beside ``control[3]`` drives the long wire (26 spares).
     - Run eco2-e4 (104 ps at the far pin by the flow) and the ECO's sign-off
       ``electrical``.
   * - SP-13
     - limits
     - low
     - Found while writing the ECO's bench: a training message whose T1 falls in the
       last two cycles in which BIST is busy is dropped by the RTL
       (``access_valid_next`` in ``mrn_train``), while the interface says that it reads
       a zero row and trains index 0 as a miss. The locked bench never reaches it.
     - Closed in release 3.0 as an erratum. The drop is the intended behaviour, as for
       every message that meets a busy cycle, because a read cut off by the collars
       carries no record. The frozen interface stays as it is (CD-3); the erratum's patch
       set states the drop in the interface and makes the reference model drop the
       message at T1, and the integration notes list it for releases 1.0 to 2.1.
     - ``+test=config``, case ``bist_end_training`` on the compact level's copy:
       messages whose T1 falls in the last two busy cycles train nothing, and one a
       cycle later trains index 0. Seen failing on a faulty RTL patch that trains the
       zero row (``make compact_bench_faults``).
   * - CD-1
     - limits
     - high
     - 1.0's stitch stage collects every SDFH instance and joins its SI to the previous
       flop's QN and its SE to a scan-enable leaf. Designed-in spare flops are SDFHx1, so
       they would be chained, their inputs would leave the tie nets, and the own checks
       would no longer see them as spares.
     - A spare stage of the derivative's own between the scan swap and global placement;
       stitch skips flops whose D is on a tie net (``scan_skip_tie_cells``, empty by
       default), so 1.0's chains and DEF stay byte for byte.
     - Census of spares by connection on the compact layout; 16 chains of 355 without
       spare flops (run compact-s2); 1.0's final DEF byte for byte in the working build
       and the release run.
   * - CD-2
     - budgets
     - medium
     - A 2:1 core of 91.1 x 182.2 um gives a die of 93.26 x 184.36 um, an aspect of
       1.977, which fails the locked 1.99 to 2.01; a 2:1 die at exactly 65% on the
       0.27 um grid (92.88 um wide) is 17,253 um2, over the 17,200 ceiling.
     - Die 92.61 x 185.22 um (17,153 um2), 65.2% of the core with 1.0's freeze area and
       about 66% with spares.
     - ``die_area_um2`` and ``die_aspect`` goals of the compact sign-off; utilization
       by the floorplan check.
   * - CD-3
     - limits
     - medium
     - The sentence of the interface that SP-13 changes is the leading context of the
       first hunk of 2.1's specification patch, so editing the frozen interface makes
       that patch fail and 2.1 and 3.0 stop building.
     - The frozen interface stays as it is; the erratum is a patch set of its own
       applied after the others to the compact level's copy.
     - Every earlier patch applies unchanged in the release run; the erratum's case
       seen failing on an RTL patch that trains the zero row.
   * - CD-4
     - limits
     - medium
     - A locked open-list row ``*`` matches every key, so rows for earlier levels would
       pass the lock and a regression there from shared script changes would end
       SIGNOFF OPEN unseen.
     - The locked open list has ``mrn_compact:*`` and ``compact_*`` only.
     - ``lock`` in every configuration.
   * - CD-5
     - budgets
     - medium
     - 2.1's rule that applies both patch sets rewrites the design file to the grade's
       1.052 ns and SDC; a derivative that took that copy would run its bench and
       workload at 1.052 ns against an SDC at 1.176 ns.
     - The derivative makes its own copy from 1.0's sources with both patch sets and
       the erratum's, keeping 1.176 ns and the 850 MHz SDC; make checks the period.
     - ``design`` and ``power`` of the compact sign-off; ``make compact_period_check``,
       seen failing on a copy at 1.052 ns.
   * - CD-6
     - limits
     - medium
     - Found in the first compact layout: stitch left 136 flops off the chains, not
       112, since 24 flops of the design have their D tied by synthesis. A flop of the
       design that no chain reaches loses its scan load.
     - A spare flop is a flop whose D is on a tie net and whose QN drives nothing; a
       flop of the design keeps its load and its chain.
     - Run compact-t2: 112 flops left off, 16 chains of 355 (5,680 registers).
   * - CD-7
     - budgets
     - medium
     - Found in run compact-s1: the bump grid of 1.0, centred on the smaller die, puts
       the outer thirds of the top VSS and bottom VDD pads 0.22 um past the die edge,
       and sign-off's IR check stops on a feed point on no wire.
     - The final stage writes a feed point only where the pad lies on its strap; 1.0 to
       2.1 keep every point, since their pads lie inside the die.
     - Run compact-s2 ``ir``; the power files of 1.0 to 2.1 unchanged.
   * - BI-0
     - operation
     - medium
     - Found by reading release 3.0: the bank is ``index[11:9]``, PC bits 13:11 folded
       with 25:23. The loads of a rename group lie in one 2 KB window, so in
       straight-line code they all ask for one bank and every lane but the first goes
       unpredicted. The workload run reaches four lookups a cycle only because its PCs
       are built for bank ``lane * 2``.
     - Release 3.1 takes the bank from the fold's low bits, ``index = {f[2:0], f[8:3],
       f[11:9]}``, in metal alone on 3.0's routed database. Releases 1.0 to 3.0 keep
       the old bank as a known limitation (integration notes).
     - ``+test=train``, case ``straight_line``: 4.00 lookups a group on 3.1's copy,
       1.01 on a bench-only copy of 3.0's function; seen failing on an RTL patch that
       keeps the old bank bits.
   * - BI-1
     - limits
     - medium
     - Moving the loads of the fold nets touches six index D pins a slot and every
       decode pin of the bank bits (176 pins on 3.0's netlist), and a goal of "about 70"
       nets rerouted would let the router move neighbours unseen.
     - Swap the drivers of each slot's six fold nets, so that every load stays. Goals
       of 0 cells added, removed, moved or resized and at most the gate-level plan's
       exact net count (73 with the spare buffers of BI-6 and BI-7).
     - The ECO's sign-off ``frozen`` and ``goals``; the gate-level table in
       runs/eco_bank_interleave.rst; the route stage stops on any net outside the plan
       (seen failing on a plan without one of its nets).
   * - BI-2
     - limits
     - medium
     - Had synthesis merged the fold into the decode, rebuilding three-input folds
       would take 48 spare XOR2 where the die has 56 and the clusters beside the
       ``rn_pc`` logic have 6.
     - The plan reads 3.0's netlist first. It found the decode on the fold's nets:
       each bit of slots 0 to 7 comes from one XOR2x2 (bits 11:9) or one full adder's
       inverted sum (bits 2:0, eight of them through an inverter), and the decode's
       AND and NOR gates hang on those nets.
     - The netlist reading in runs/eco_bank_interleave.rst; the edit checks every
       swapped net by the cells' Liberty functions; ``equiv`` of the ECO's sign-off.
   * - BI-3
     - budgets
     - low
     - The decode moves behind the three-input fold, and index bits 2:0 lose a level of
       hold delay.
     - 3.0's setup at SS of every ``want`` register and hold at FF of index bits 11:9
       and 2:0 read before the edit. The plan's 9 ps by which the flow was thought to
       read hold above sign-off compared two paths in two modes (BI-8); on paths that
       both time the flow reads 0.2 to 1.3 ps above sign-off.
     - The ECO's sign-off at SS and FF; the path table before and after
       (``make interleave_paths``).
   * - BI-4
     - operation
     - medium
     - Lookups per cycle count every measured cycle, so 3.9 would need a group in
       97.5% of cycles, and nothing ran the case on 3.0's function.
     - The figure is per group (``straight_line_lookups_per_group``), the case reports
       groups per cycle, and a bench-only copy of 3.0's function prints the figure
       before the change.
     - ``make interleave_bench`` (4.00, goal at least 3.9) and ``make
       interleave_before_bench`` (1.01).
   * - BI-5
     - budgets
     - low
     - CI ran its steps one after another and took 19 min 35 s beside a release run,
       so new steps would pass 20 minutes.
     - CI runs four chains of steps side by side at pinned thread counts (6, 3, 3 and
       3), and its time is measured on a clean clone.
     - CI time in runs/release.rst.
   * - BI-6
     - budgets
     - medium
     - Found in run interleave-e1: after the swap a full adder's sum output (FAx1) drove
       the 110 um net from the PC pins to slot 1's decode, 21.9 fF, in 745 ps at SS;
       nine ``want`` registers missed setup by up to 474 ps.
     - A decode net that a sum output would drive over more than 20 um takes a spare
       buffer (BUFx4, BUFx4f or BUFx2) beside the adder: 12 spares, the nearest first.
     - Run interleave-e2 (least setup through the moved nets +30.6 ps by the flow) and
       the ECO's sign-off ``slack``.
   * - BI-7
     - budgets
     - medium
     - Found in run interleave-t1: three decode nets driven by an INVx1 over 80 to 92 um
       had 0.356 ns of slew at SS, where sign-off allows 0.32 ns.
     - An INVx1 that would drive a decode net over more than 60 um takes a spare
       buffer as well: 18 spares in all, 73 nets.
     - Run interleave-e3 and the ECO's sign-off ``electrical``.
   * - BI-8
     - budgets
     - low
     - Found by reading 3.0's reports: the least hold, ``scan_en`` in shift at FF
       (+3.2 ps at sign-off), is never timed by the flow, whose stages read only the
       functional SDC, where ``scan_en`` is held at 0. The flow's 12.2 ps is another
       path in func, which sign-off reads at +12.0 ps; the 15 ps ECO margin of run
       compact-t4 could not reach ``scan_en``.
     - Open for the next layout: time shift as a mode of its own in the flow's repair
       and ECO stages, mend ``scan_en`` with one delay cell at its port, and read
       parasitics before and after the SDC. 3.0 and 3.1 keep their settings.
     - The reading in runs/eco_bank_interleave.rst (the flow with the shift SDC reads
       +2.6 ps on the path; one BUFx2 at the port gave +23.6 ps there, an estimate on
       an unrouted net).
   * - SB-1
     - budgets
     - medium
     - The 64x64 has 208 signal pins on M4 at a 0.096 um pitch. Channels sized from
       the cell counts give 3.6 to 5.6 um, and such channels (2.62 um in run
       compact-t3) routed clean globally and left shorts at the pin edges after
       detailed routing. A mirrored pair puts 416 pins into one channel, and the plan
       chose the arrangement by the congestion map, which missed compact-t3.
     - Each 64x64 pin face takes at least 6.80 um (a shared channel twice that), the
       width budget counts them, and the arrangement is chosen by a detailed route.
     - Runs banks16-t1 (west) and banks16-m1 (mirrored) routed in detail with no
       marker anywhere; router markers 0 in runs banks16-t2 and banks16-t3
       (runs/banks16.rst).
   * - SB-2
     - budgets
     - medium
     - The only timing fallback of the plan, the hash in P0, is taken since 1.0. The
       tight paths are ``rt_free_tag`` through the F0 ranking into the tracker, the
       tracker update and ``rn_flush``, and the new floorplan moves the west band and
       the strips where they run.
     - If P1 misses, each slot's bank is decoded one-hot in P0. The arrangement is
       judged on the tracker, ``rt_`` and ``rn_flush`` paths as well as P1 and P3, and
       the tracker gets a region beside the ``rt_`` pins if it spreads.
     - Path classes of both arrangements at placement and global route (P1 kept +233 ps
       or more; each slot's bank is decoded one-hot in P0 already, into the ``want``
       registers); the tracker region of run banks16-r1 made the tracker
       update -47.1 ps and was dropped; setup +23.8 ps at SS in run banks16-s3.
   * - SB-3
     - operation
     - low
     - 16(1 - (15/16)^4) is 3.64, not 3.59, so a record would show an unexplained gap.
     - Corrected to 3.64 in the plan and in the limits' comment; the goal stays at
       least 3.5.
     - ``random_lookups_per_group`` 3.64 in the level's bench and in run banks16-s3.
   * - SB-4
     - budgets
     - low
     - The area base took 11,170 um2 where 3.0's census gives 10,783 and gave a core as
       the die; eight collars alone are about 2,070 cells, so about 3,000 cells added was
       low; the limits' comment called ``cells`` a ceiling.
     - A base of 10,783 um2, about 4,700 cells and 550 um2 added, about 51,000 cells, a
       die of about 113 x 226 um; ``cells`` = 102,000 without the word ceiling.
     - First synthesis 50,667 cells, 4,490 over 3.1 (cells by unit in
       runs/banks16.rst); the freeze run's routed area 13,301.7 um2 gives 114.75 x
       229.50 um.
   * - SB-5
     - budgets
     - medium
     - Found in runs banks16-s1 to banks16-s3: the bands share the free width by the
       named cells of their units, and with 512 more predictor row registers the
       training band between column D and the record banks comes out 1.40 to 1.78 um
       wide. Cells between the write data and a macro pin then leave the macro's pin
       channel, drawn to drivers in the training logic: a collar mux of bank 2 in column
       B's channel (145 um to its pin, s1), hold cells 35 um from record bank 1 (s2),
       two collar muxes of bank 12 behind their macro (86 um, s3), at 0.335 to 0.414 ns
       of slew at SS (0.32 allowed). The flow repairs slew before the hold cells and
       never after.
     - The place stage moves each collar cell (one that drives pins of one macro
       alone) that global placement left outside its macro's pin channel back beside
       its pins (694 of 2,852), and the repair and ECO stages repair slew, load and
       fanout again after hold repair with 10% of each limit in hand. The training
       band keeps its width: with the collars held, the training logic drives the
       collar inputs, which the repair buffers, and a wider band would come out of the
       west band.
     - Runs banks16-t4 and banks16-t6: the worst slew at SS over the 3,312 nets into
       macro input pins went from 0.346 ns (banks16-t3, 2 over 0.32) to 0.205 ns (0
       over 0.288), and sign-off ``electrical`` passes in every mode and corner
       (worst 0.257 ns, run banks16-s5; ``make banks16_macro_slew``). The same on
       the mended layout of run banks16-t7: 0.201 ns into the macros, 0.262 ns at
       sign-off (run banks16-s6).
   * - SB-6
     - budgets
     - medium
     - Found by the clock-slew check on every pin of the clock network at each corner
       and mode: the tree built to the libraries' limits meets 60 ps at the register
       pins but not inside it at SS. Run banks16-t3 read 66.2 ps at a clock gate's
       input (16 pins over), run banks16-t4 74.5 ps at the root buffer's input behind
       the ``clk`` port's wire (17 pins over). Sign-off reads clock slew at TT only
       (32.0 ps on banks16-t3).
     - The clock stage aims the tree at 45 ps over the whole network at SS
       (``set_max_transition -clock_path`` before the tree is built). The deeper tree
       clocks the macros' gated branches up to 47 ps ahead of the registers that
       launch into them, and setup fell to +3.9 ps by the flow (run banks16-t5), so
       the ECO stage repairs setup to 25 ps on the routed block.
     - ``make banks16_clock_slew`` on run banks16-t6: 44.5 ps at SS, 31.5 at TT, 25.8
       at FF in every mode; setup +29.6 ps at SS in run banks16-s5. On run
       banks16-t7, 45.8 ps at SS and setup +38.7 ps (run banks16-s6). The released
       levels' trees are not rebuilt: the same script reads 64.6 ps (1.0) and
       69.1 ps (3.1) at SS inside their trees.
   * - RW-1
     - operation
     - low
     - Found by reading releases 3.1 and 4.0 against their Interface (Flush, Record,
       Reset): the record write enable is ``record_lane & p3_valid`` and takes neither
       the registered flush nor ``rst_n``. A group in P2 when ``rn_flush`` comes, or a
       group whose P3 is the first reset cycle, is never presented but writes its
       records, so the load 128 record ids older loses its training message (load A
       with ``rn_ssn`` 30 at record id 0, load B at id 128 discarded, a message for id 0
       with SSN 22: A shows ``rn_pred_ssn`` 0 where 22 is due). Every release has it.
     - The enable takes ``~flush & rst_n`` in 3.1 and 4.0 (eco/record_write): in 4.0
       from synthesis, in 3.1 in metal alone on five spares after the interleave edit.
       The predictor and table writes keep no reset term, and the Interface says which
       of them can land in reset, unseen at the ports. Releases 1.0 to 3.0 keep the
       fault as an erratum (Integration notes).
     - ``+test=flush`` case ``record_write_flush`` and ``+test=reset`` case
       ``record_write_reset`` on the copies of 3.1 and 4.0, each seen failing without
       the mend and on its own fault patch (``make record_write_bench_faults``); runs
       interleave-s3 and banks16-s6 (SIGNOFF PASS).

We did not add a load-store input carrying its own store-queue result into the
confirm (DR-2). The unit's verify is table based by design, and the ordering
check already belongs to the load-store unit.

=================
Integration notes
=================

``mrn`` is delivered as one flat, routed block with its 18 register-file macros
inside, on a die of 103.68 x 207.36 um fixed at RTL freeze. It has one clock, a
synchronous reset, full scan on 16 chains and the two register stages of the
load-data bus, which passes through from the north edge to the south edge. Signals use
M1 to M7. The block's own power straps are on M8 and M9, and the chip feeds it through
bumps on the M9 straps.

These notes describe release 1.1, which is release 1.0's layout with one ECO: CTRL bit 2,
``strict_confidence`` (Interface specification, Registers). The ECO adds 14 cells and
keeps every port, pin, the outline and the place of every cell of 1.0
(runs/eco_strict_confidence.rst). Figures below are from the ECO's sign-off, run eco3,
unless they name another run.

Edges and pins
==============

Pins on the north and south edges are on M5, and pins on the west and east edges on
M4. The Pin order, generated from the routed layout, gives every pin's layer and
position and lists the scan chains.

=========================  ======  ========================  ================================
neighbour                  edge    ports                     place on the edge
=========================  ======  ========================  ================================
rename                     west    ``rn_*``                  beside the predictor columns
clock and reset            west    ``clk``, ``rst_n``        middle of the edge
load-store unit            east    ``ls_*``                  beside the store tables
retire                     south   ``rt_*``                  west of the bus window
configuration              north   ``cfg_*``                 west of the bus window
L1 data cache              north   ``ldb_in_*``              bus window
vector register file       south   ``ldb_out_*``             bus window, same x as the input
scan                       north   ``scan_en``, ``scan_in``  east of the bus window
scan                       south   ``scan_out``              east of the bus window
=========================  ======  ========================  ================================

The load-data bus leaves the south edge at the same x, bit for bit, as it enters the
north edge, so the chip routes it straight through. A beat presented at the north edge
in cycle t leaves at the south edge in t+2.

Nothing of the chip may route over the block. M1 to M7 carry the block's signals. M8
holds a strap in every gap between two cell rails (0.15 um wide, 0.27 um apart, VDD and
VSS in turn), and the gaps between them hold the via stacks down to the rails. M9 holds
0.98 um straps every 1.5 um, VDD and VSS in turn, and a gap of 0.52 um cannot take a
wire beside metal of that width. The LEF abstract therefore closes every layer from M1
to M9 over the whole die.

Clock
=====

There is one clock, ``clk`` (SDC clock ``core_clk``), at 850 MHz (1.176 ns) in func and
mbist and 100 MHz (10 ns) in shift. Nothing inside is asynchronous, and no clock leaves
the block. The block's tree runs from ``clk`` to every register. Payload registers sit
behind clock gates (ASAP7 ICG cells with ``scan_en`` as test enable), and each
macro port's clock pin (``rclk``, ``wclk``) has a gate of its own, opened by that port's
enable after the BIST collar, so a macro port is clocked only in the cycles that use it.

============================================  =======================  =======================
figure                                        SS                       FF
============================================  =======================  =======================
mean insertion, ``clk`` pin to the registers  290.0 ps                 151.0 ps
clock skew at the registers                   23.6 ps                  15.0 ps
port registers, furthest from the mean        7.3 ps                   9.8 ps
============================================  =======================  =======================

Insertion, the skew at SS and the port registers come from sign-off on the ECO's layout
(run eco3), the skew at FF from the flow's final stage. The port registers are those of
func and mbist. In shift every register meets a port through ``scan_en`` and the
furthest lies 15.2 ps from the mean, against 500 ps allowed.

The port budgets count from the block's mean clock arrival at its registers, so the
chip's tree must take the ``clk`` pin as a sink with the block's mean insertion as its
pin delay, balanced against the neighbours' registers. The hand-off SDC states each
port delay against the clock at the ``clk`` pin instead, with the insertion of its
corner folded in (see Constraints).

Reset
=====

``rst_n`` is active low and synchronous to ``clk``, and goes straight to the flops. It
must be held for at least 4 cycles. The unit needs 2, and the other 2 are margin.

- Every valid and state flop is cleared at the end of the first reset cycle, and every
  output but ``ldb_out_data`` and ``cfg_rsp_data``, which keep their data, shows its
  reset value from the second. In the first reset cycle the outputs still show what the
  cycle before computed.
- A transfer presented in any reset cycle is dropped, ``cfg_req_ready`` is 0 throughout
  and a free presented in reset is answered keep 0.
- After reset CTRL is 3'b011 and every ring, tracker and table valid bit is 0. Reset
  clears no macro. The sweep then writes zeros to all 128 predictor rows, and loads
  stay unpredicted until ``STATUS.ready`` reads 1, from the 129th cycle after reset.
  ``cfg_req_ready`` is 1 in the first cycle after reset.

The unit is normally reset with the core. A reset of the unit alone while the core runs
loses pending verify answers, training messages, the tracker's references, the ring and
table contents, the bus beats in the two stages and a configuration request in flight.
Before one, software clears ``CTRL.predict_enable``, has every architectural register
written with a newly computed result and waits for ``STATUS.idle`` (Interface
specification, Reset).

``cfg_req_ready`` is its register ANDed with ``rst_n``, so ``rst_n`` has one
combinational path to a port, from the west edge to the north edge.

Port budgets
============

Budgets are input and output delays against the block's mean clock arrival at its
registers, with a minimum delay of 0. Every input goes straight into a register and
every output comes straight from one, except ``cfg_req_ready`` above.

=====================================  ======  ====================  ======================
ports                                  edge    func and mbist (ps)   shift (ps)
=====================================  ======  ====================  ======================
``rn_*``                               west    420                   4,000
``ls_*``                               east    600                   4,000
``rt_*``                               south   530                   4,000
``cfg_*``                              north   470                   4,000
``ldb_in_*``                           north   590                   4,000
``ldb_out_*``                          south   590                   4,000
``rst_n``                              west    420                   4,000
``scan_en``, ``scan_in``               north   420                   4,000
``scan_out``                           south   420                   4,000
=====================================  ======  ====================  ======================

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 3 fF on every port.
In run ``full6`` the least hold at an input port at FF was +18.5 ps (``rn_pc[152]``) and
at a scan input +18.8 ps (``scan_in[7]``). The ECO's one new input path, from
``cfg_req_data[2]`` to ``request_data[2]``, holds +23.4 ps at FF (``make eco_paths``),
and ``scan_en`` in shift +6.8 ps. The chip's drivers of the inputs must be no faster
than that buffer, or bring their own hold margin.

Scan
====

The block has 16 scan chains from ``scan_in[i]`` on the north edge to ``scan_out[i]``
on the south edge, the bus stages included. The Pin order (Scan chains) lists each
chain's length and whether it inverts, traced in the routed netlist. On the ECO's
layout the chains hold 354 to 357 flops. The two registers of the ECO sit in chain 5.

Shift runs at 100 MHz, and in shift every port has a budget of 4,000 ps. ``scan_en``
is held at 0 in func and mbist by case analysis and is free in shift, where its own
change, the shift paths and the capture paths are timed against the 10 ns clock. It
fans out through a buffer tree to every scan flop and clock gate. ``make eco_views``
(with the SDC's 5% derates and no driving cell) found its 5,911 sinks from 51.8 to
1,210.8 ps after the pin at SS and from 30.3 to 586.4 ps at FF. In shift, sign-off
read the least hold at +6.8 ps at FF, from ``scan_en`` to the scan enable of
``u_ldb.stage1_data[130]``, and the least setup at +1,819.7 ps (run eco3). A change of
``scan_en`` must therefore be presented within the shift mode's 4,000 ps budget after
the mean clock arrival, and no earlier than the clock edge. It must not be switched
between two 850 MHz cycles, because its slowest sinks are later than one cycle.

Scan shift holds every clock gate open, so the macros are clocked on every shift edge
with the write enables that the shifting flops give them, and their contents are lost.
After a scan test the unit needs a reset, and a BIST run if the tables must be clean.

Power
=====

The block has one supply, ``VDD`` at 0.63 V at the SS corner, and ground ``VSS``.

- Cell rails on M1 with M2 follow-pins.
- Straps on M8 (horizontal) and M9 (vertical), with via stacks from every rail to M9.
  The M8 straps run across the whole core, the macro columns included.
- Over each macro, upright M7 rungs (0.16 um, one per net every 3 um) take the macro's
  M4 supply bars up to the M8 straps. Signals share M7 with them.
- The M9 straps span the die's height and are the abstract's ``VDD`` and ``VSS`` pins.
- The bump plan assumed: each supply has a bump every 50 um with a 16 um pad on M9, on
  a grid centred on the die, and the VSS grid is set off from the VDD grid by half a
  pitch in height. On the fixed die this puts VDD bumps at x = 1.84, 51.84 and
  101.84 um and y = 16.18, 66.18, 116.18 and 166.18 um, and VSS bumps at the same x
  and y = 41.18, 91.18, 141.18 and 191.18 um. Each pad feeds every M9 strap of its net
  under it. The feed points stand in the sign-off configuration
  (``signoff/mrn.power.toml``), written from the routed straps.

The block's static IR drop limit is 3% per rail of the 0.7 V nominal supply (21 mV), as
the sign-off analysis measures it, from the bump pads on its M9 straps to every cell, with the macros drawing 1.6 mW per 128x64 and 0.7 mW per
32x46 beside the clock power that their views state. In a hierarchy the drops add, so
the chip's own drop from its supply to these pads must fit in the chip's budget less
the block's 3%. Run eco3 read 1.49% on VDD and 1.55% on VSS (10.8 mV) at 46.4 mW
of workload power, 39.2 mW of it in the macros (estimates, typical-only macro views).

Constraints
===========

The committed SDC of each mode counts the port budgets from the mean clock arrival
through procedures of the sign-off command, which the chip does not have. The hand-off
SDC is generated from it for each mode and corner (``mrn_func_ss.sdc`` and so on): the
same clock, case analysis, drivers, loads and derates, and every port delay restated
as a plain number against the clock at the ``clk`` pin. An input delay is its budget
plus the clock arrival at the register nearest the mean, and an output delay its budget
less that arrival. The arrival is the late one for input maximum and output minimum
delays and the early one for the others, as the sign-off timer takes it from the
reference pin. Each file's comments name the register and the arrivals.

Input slacks under the hand-off SDC equal those under the mode's own, and output slacks
are lower by the clock reconvergence credit that a plain delay cannot earn. ``make
eco_views`` on the ECO's layout found at most 35.4 ps at SS, 12.1 ps at TT and
12.6 ps at FF, so the hand-off SDC is the stricter.

OpenSTA passes no rising edge through a clock gate whose test enable is held at 1.
Release 1.0's shift SDC held ``scan_en`` at 1 and so left 5,749 endpoints behind the
clock gates untimed in OpenSTA. Release 1.1's leaves it free, and the flow's timer found
no unconstrained endpoint in shift on the ECO's layout.

Estimates
=========

The register-file macros have typical timing views only, which serve every corner, and
their views state clock power that stands in for a real figure. These figures rest on
them and are estimates:

- setup and hold at the macros' pins, and the read paths from the macros to their row
  registers, at every corner (the SDC adds 10% to the macros' delays and checks)
- the block's internal setup and hold slack wherever a macro is on the path, which the
  Liberty models leave out, since no arc of them passes through a macro
- the block's power and the static IR drop

The port arcs of the Liberty models and the hand-off SDC's port delays pass through no
macro and rest on the kit's SS, TT and FF cell libraries alone.

Views
=====

``make eco`` writes the hand-off set of release 1.1 from the ECO's final database into
``build/mrn_eco1/views``, by the same rules with which ``make views`` writes release
1.0's into ``build/mrn/views``.

=============================  ==============================================================
view                           contents and how it is made
=============================  ==============================================================
``mrn.gds``                    the routed block, with the kit's cell layouts merged into the
                               final DEF by KLayout. The kit has no layout of the register-file
                               macros, so they stay empty cells of their names.
``mrn.lef``                    the abstract (class BLOCK) at the routed size: every signal pin
                               on its routed layer and shape, ``clk`` as a clock pin, ``VDD``
                               and ``VSS`` on the M9 straps, and an obstruction of the whole
                               die on every layer that the block uses, M1 to M9 included. It
                               has no antenna figures.
``mrn_ss.lib``, ``_tt``,       timing model of each corner, written in a session of its own
``_ff``                        from the functional SDC without its driving cells, since the
                               writer counts the clock port's driving cell into every arc.
                               Setup and hold at every input and clock to output at every
                               output, against ``clk``. Inputs that drive nothing, outputs tied
                               to a constant and ``scan_en`` (held at 0) have no arc. The
                               library comment notes the macros.
``mrn.v``                      the routed netlist with scan, without taps and fillers
``mrn_ss.spef``, ``_tt``,      extracted parasitics of each corner. The kit's extraction rules
``_ff``                        hold one model, so the three files are the same extraction.
``mrn_<mode>_<corner>.sdc``    the hand-off SDC of each mode (func, shift, mbist) and corner,
                               generated as above
=============================  ==============================================================

``make views`` also checks the set against the final database and fails on any fault:

- the abstract's size, every pin's layer and shape, the supply pins against the M9
  straps, and the obstruction of M1 to M9
- every port's arcs in each Liberty model, and clock to output falling from SS to TT to
  FF
- each hand-off SDC against the mode's own on the layout, port by port, and read by
  OpenSTA against ``mrn.v`` in a session where the sign-off procedures are not defined:
  it must source nothing, read without a warning and define ``core_clk`` alone

``make views_check_bad`` and ``make views_sdc_check_bad`` show each check failing on a
spoilt copy of one view. ``make eco_pin_order`` writes the Pin order from the ECO's
final DEF (``make pin_order`` from 1.0's).

The block is flat, so its sign-off timing is flat timing of the whole block with its own
parasitics. A chip that reads the block through its Liberty leaves out the paths inside
it, which the block's sign-off covers. A flat chip run reads ``mrn.v`` and the corner's
SPEF at the block's instance path.

Release 2.0: the 950 MHz grade
==============================

Release 2.0 adds a second implementation of release 1.1, closed at 950 MHz, that drops
into the same place in the core: the outline (103.68 x 207.36 um), the ports, the pin
positions and the Pin order of 1.1 (sign-off ``frozen``: 0 changes to ports, pins, pin
order and outline; ``make grade_pin_order`` finds every pin table of doc/pin_order.rst
equal). Its function is 1.1's, including CTRL.strict_confidence. Figures are from the
grade's sign-off, run grade-s3 (runs/speed_grade_950.rst); those that rest on the macros'
typical-only views are estimates.

- Clock: ``clk`` at 1.052 ns in func and mbist, 10 ns in shift; uncertainty 35 ps setup and
  8 ps hold. Mean insertion at SS 283.0 ps (flow's final stage), port registers within
  10.6 ps of the mean at SS (30 ps allowed), clock-pin slew 27.2 ps at TT.
- Port budgets: those of 850 MHz (``rn_`` 420 ps, ``ls_`` 600, ``rt_`` 530, ``cfg_`` 470,
  ``ldb_`` 590, others 420; 4.0 ns in shift), against the mean clock arrival as for 1.1.
  The inside of each port path is 124 ps shorter (Specification, Timing budget of the
  950 MHz grade). The ``rst_n`` to ``cfg_req_ready`` path keeps +39.0 ps of setup and
  +32.7 ps of hold at sign-off.
- Constraints: ``constraints/mrn_950mhz_func.sdc``, ``_shift.sdc`` and ``_mbist.sdc``,
  equal to 850 MHz's but for the period (``make grade_sdc_check``).
- Power: 51.71 mW at the workload (TT, the bench's workload test at 1.052 ns, macro power
  of 1.79 and 0.79 mW from the limits), against 46.44 mW for 1.1. SLVT is 427 cells (0.74%)
  and about 28% of the leakage at TT. Static IR drop 1.66% on VDD and 1.72% on VSS on 1.1's
  grid and bumps, so the bump plan above holds unchanged.
- Scan: 16 chains of 354 to 355 flops, stitched on the grade's own placement: the chains'
  order differs from 1.1's, the scan ports do not. ``scan_en`` is timed in shift; its least
  hold is +6.4 ps at FF.
- Views: ``make grade`` writes the same set as ``make views`` from the grade's final
  database into ``build/mrn_950mhz/views`` (``mrn.gds``, ``mrn.lef``, ``mrn_ss.lib``,
  ``_tt``, ``_ff``, ``mrn.v``, the SPEF of each corner and ``mrn_<mode>_<corner>.sdc``
  from the grade's SDCs), each Liberty corner in a session of its own, and checks them as
  for 1.0. The LEF has 1.1's size and pins. Clock to output at SS on ``rn_pred_valid[0]``
  is 427.0 ps.

Release 2.1: spare cells and the train-hysteresis change
========================================================

Release 2.1 is the 950 MHz grade with spare cells in its base and one change made on
them in metal alone, CTRL bit 3 ``train_hysteresis`` (Interface, Registers and
Training). With the field at 0, which is its reset value, the block behaves as release
1.1 and 2.0 cycle for cycle. The outline, ports, pin positions and Pin order are 2.0's
(sign-off ``frozen`` of both levels; the pin tables of the Pin order written from each
layout equal doc/pin_order.rst), and so are the clock, the port budgets and the SDCs.

- Spares: 56 clusters of 18 cells (1,008 in all, 1.8% of the placed cells), each with two
  SDFHx1 scan flops, two NAND2x1, two NOR2x1, two INVx1, three AO22x1, an OA22x2, an
  XOR2x1, a BUFx4, a BUFx4f that can drive a port, a BUFx2 hold buffer and its own
  TIEHIx1 and TIELOx1 (Specification, Spare cells of the 950 MHz grade). Their names
  start with ``spare_c<cluster>_``; they are dont_touch, every input is tied through the
  cluster's tie cells and every output is open. The spare flops are clocked from
  free-running leaves of the tree, so a change that uses one needs no clock hookup; its
  D, SI and SE are then taken off the tie net. A later change finds the spares by their
  connections, takes the nearest of each kind, keeps the list of those it used, and
  routes only the nets whose pins it changed (eco/train_hysteresis/edit.tcl and
  route.tcl show how). 982 spares are left after release 2.1.
- Masks: the change needs the twelve masks from V1 to M7, and none of the front-end
  layers, V0, M1, V7, M8, V8 or M9 (a KLayout XOR of the two GDS files,
  runs/eco_train_hysteresis.rst).
- Timing, power and IR drop of 2.1 (run eco2-s2): setup +14.9 ps at SS in func and
  mbist, hold +14.4 ps at FF and +40.4 ps at SS, shift hold +6.7 ps at FF
  (``scan_en``); port registers within 18.4 ps at SS, clock-pin slew 38.6 ps at TT;
  51.89 mW at the workload and 1.73% of IR drop on the worst rail, both estimates. The
  spare base alone reads +14.9 ps, +14.3 ps, +6.9 ps and 51.89 mW (run spares-s1),
  against 2.0's +15.9, +15.1, +6.4 ps and 51.71 mW.
- Scan: the two new flops sit in chain 5 ahead of ``control[2]``: 16 chains of 354 to 357
  flops, each inverting as before.
- Views: ``make hysteresis`` writes the same set as ``make views`` from the ECO's final
  database into ``build/mrn_950mhz_eco1/views`` (GDS, LEF, Liberty at SS, TT and FF, each
  corner in a session of its own, netlist, SPEF of each corner and the three modes' SDC at
  each corner, from the grade's SDCs); ``make spares`` writes the spare base's.

Release 3.0: the compact derivative
===================================

Release 3.0 is release 2.1's function (CTRL bits 2 and 3, reset value 4'b0011) at 850
MHz in a die 20% smaller, for cores with less room for the block. The clock, the port
budgets, the modes and the SDCs are release 1.0's (constraints/mrn_func.sdc,
mrn_shift.sdc, mrn_mbist.sdc), and so is every target but the outline.

- Outline: 92.61 x 185.22 um (17,153 um2), 2:1, against 1.0's 103.68 x 207.36 um, with
  the core 1.08 um inside the die on every side. 64 copies give back 0.278 mm2.
- Ports: 1.1's names, edges and order along each edge, on the same layers and with the
  same shapes. Positions along an edge are 1.1's scaled by 0.8932 and snapped to the
  0.048 um tracks, at least 0.096 um apart. Each load-data bit leaves the south edge at
  the x at which it enters the north edge. ``clk`` stands at y 92.604 um and ``rst_n`` at
  91.740 um on the west edge. doc/pin_order_compact.rst gives every position; the order
  of its tables is doc/pin_order.rst's, so a neighbour's wiring keeps its order and only
  shrinks with the edge.
- Spares: 2.1's mix and count designed in (1,008 cells in 56 clusters, names
  ``spare_c<cluster>_``, dont_touch, inputs tied, outputs open), spread over the core
  from the first layout (Specification, The compact derivative). The spare flops are
  sinks of the clock tree and on no chain.
- Scan: 16 chains of 355 flops, each inverting; the scan ports and their order are
  1.1's.
- Timing, power and IR drop (run compact-s2): setup +29.2 ps at SS in func and mbist,
  hold +11.1 ps at FF and +24.1 ps at SS, shift hold +3.2 ps at FF (``scan_en``, the
  least margin of the block); port registers within 14.4 ps of the mean at SS,
  clock-pin slew 33.1 ps at TT; 46.49 mW at the workload and 1.33% of IR drop on the
  worst rail, both estimates. The block is fed by bumps at a 50 um pitch, two columns
  of four a supply on this die (signoff/mrn_compact.power.toml).
- Views: ``make compact`` writes the hand-off set into ``build/mrn_compact/views``:
  GDS, LEF, Liberty at SS, TT and FF (each corner in a session of its own), netlist,
  SPEF of each corner and the three modes' SDC at each corner.

Erratum SP-13
-------------

This erratum holds for releases 1.0, 1.1, 2.0 and 2.1, whose hardware behaves as release
3.0's. A training message whose record read (T1) falls in one of the last two cycles in
which BIST is busy is dropped and makes no predictor write, although its decision (T3)
falls after the test. The Interface of those releases (Training, and the end of BIST)
says instead that it reads a zero row and trains index 0. The drop is the intended
behaviour, as for every other message that meets a busy cycle, since a read cut off by
the collars carries no record. A dropped message costs one training and the load-store
unit needs no change. Release 3.0's Interface states the drop; its bench shows it in
``+test=config`` (case ``bist_end_training``).

Erratum on the record write
---------------------------

Releases 1.0, 1.1, 2.0, 2.1 and 3.0 write the record of two groups that are never
presented: the group in P3 that the registered copy of a flush discards (the group in P2
in the flush cycle), and a group whose P3 is the first reset cycle. Their Interface
(Flush, Record and Reset) says that neither writes a record. Such a group has spent its
record ids, so each of its loads overwrites the record row of the load 128 record ids
older, and that load's training message is then dropped because the record holds another
generation. The older load loses one training. No prediction, confirm or register goes
wrong, and the neighbours and software need no change. The reset case is seen only after
a reset of the unit alone, when messages still come for loads predicted before it.
Releases 3.1 and 4.0 write no record in either case (Interface of their copies, Record and
Reset).

Release 3.1: predictor banks interleaved by the low PC bits
===========================================================

Release 3.1 is release 3.0 with the predictor bank taken from the low bits of the PC
fold, made in metal alone on 3.0's routed layout. The index of a load is

::

    fold[11:0]  = pc[13:2] ^ pc[25:14] ^ {6'b0, pc[31:26]}
    index[11:0] = {fold[2:0], fold[8:3], fold[11:9]}

so the bank ``index[11:9]`` is PC bits 4:2 folded with 16:14 and 28:26, the row
``{fold[8:3], fold[11]}`` and the entry ``fold[10:9]`` (Interface, Hash, of 3.1's
copy). Eight consecutive instructions ask for eight different banks unless they cross a
16 KB boundary. The mapping is fixed in the metal, with no configuration bit. The record
write is mended (Erratum on the record write), and training, the sweep, BIST, the
registers and the packet formats are 3.0's.

- Lookups: on straight-line code (groups of eight consecutive instructions with four
  loads) 4.00 lanes of a group read their bank, against 1.01 with 3.0's mapping; 3.28
  with random PCs (runs/eco_bank_interleave.rst).
- Pins and Pin order: 3.0's, unchanged (sign-off ``frozen``: 0 changes to ports, pins,
  pin order and outline; the Pin order written from 3.1's layout equals 3.0's line for
  line), so doc/pin_order_compact.rst holds for 3.1. The clock, port budgets, modes and
  SDCs are 3.0's.
- Spares: 23 of the 1,008 are used, 18 buffers of clusters 30, 31, 35, 36, 37, 40 and 41
  for the interleave and an OA22 and four AO22s of clusters 32 and 33 for the record
  write (both listed in the run records); 985 are left.
- Masks: the change needs the twelve masks from V1 to M7, and none of the front-end
  layers, V0, M1, V7, M8, V8 or M9.
- Timing, power and IR drop of 3.1 (run interleave-s3): setup +28.9 ps at SS in func and
  mbist, hold +10.3 ps at FF and +24.3 ps at SS, shift hold +3.5 ps at FF (``scan_en``);
  port registers within 14.6 ps of the mean at SS, clock-pin slew 33.1 ps at TT; 46.50
  mW at the workload and 1.33% of IR drop on the worst rail, both estimates. 3.0's
  bumps and power file serve 3.1.
- Views: ``make interleave`` writes the hand-off set into ``build/mrn_compact_eco1/views``
  as ``make compact`` does for 3.0.

Straight-line lookups of releases 1.0 to 3.0
--------------------------------------------

Releases 1.0, 1.1, 2.0, 2.1 and 3.0 take the fold itself as the index, so their bank is
PC bits 13:11 folded with 25:23. The loads of a rename group of consecutive instructions
lie in one 2 KB window and ask for one bank, so only the first load of such a group is
predicted: 1.01 lanes a group read their bank on straight-line code, where 3.1 reads 4.00.
Code whose loads a group apart spread over different 2 KB windows, as the workload run's
PCs do, reaches four lookups a cycle on every release. This is a known limitation of
those releases and needs no change in the neighbours.

Release 4.0: sixteen predictor banks
====================================

Release 4.0 is release 3.1's function with the predictor's 4,096 entries in sixteen 64x64
banks instead of eight 128x64, so that the loads of a rename group meet a taken bank less
often. It is a new implementation from synthesis at 850 MHz, the level ``mrn_banks16``.
The clock, the port budgets, the modes and the SDCs are release 1.0's
(constraints/mrn_func.sdc, mrn_shift.sdc, mrn_mbist.sdc). The registers, packets and
rules for the neighbours are 3.1's, but for the width of BIST_FAIL and the shorter sweep
and test. Figures that depend on the layout are from the level's sign-off, run
banks16-s6, on the layout of run banks16-t7 (run record Record write under a flush and in
reset), which ends SIGNOFF PASS in every mode; those that rest on the macros'
typical-only views are estimates.

The index of a load is

::

    fold[11:0]  = pc[13:2] ^ pc[25:14] ^ {6'b0, pc[31:26]}
    index[11:0] = {fold[3:0], fold[9:4], fold[11:10]}

so the bank ``index[11:8]`` is PC bits 5:2 folded with 17:14 and 29:26, the row
``index[7:2]`` is ``fold[9:4]`` and the entry ``index[1:0]`` is ``fold[11:10]``
(Interface, Hash, of 4.0's copy). Eight consecutive instructions still ask for eight
different banks unless they cross a 16 KB boundary.

- Outline: 114.75 x 229.50 um (26,335 um2), 2:1, with the core 1.08 um inside the die on
  every side. It was fixed at RTL freeze from the first full pass's routed area at 52%
  (Specification of 4.0, RTL freeze). The die is 22% larger than 1.0's 21,499 um2 and 54%
  larger than 3.1's 17,153 um2, so 64 copies take 0.31 mm2 more than 1.0's and 0.59 mm2
  more than 3.1's.
- Ports: 1.1's names, edges, layers, shapes and order along each edge. Positions along an
  edge are 1.1's scaled by 1.1068 (114.75 / 103.68, and 229.50 / 207.36 on the east and
  west edges) and snapped to the 0.048 um tracks, at least 0.096 um apart. Neighbouring
  bits of a bus therefore stand 0.096 or 0.144 um apart, and the Pin order gives each bus
  as runs of one pitch. Each load-data bit leaves the south edge at the x at which it
  enters the north edge (the valid bits at x 56.652 um, data bits 0 to 287 from 56.748 to
  87.228 um). ``clk`` stands at y 114.780 um, 0.030 um above the middle of the west edge,
  and ``rst_n`` at 113.772 um. The Pin order of 4.0 (``doc/pin_order_banks16.rst``,
  written from the final DEF by ``make banks16_pin_order_doc``) gives every position and
  the scan chains. Its pin tables keep doc/pin_order.rst's order, so a neighbour's wiring
  keeps its order and stretches with the edge. ``make banks16_pin_order_doc_check``
  compares it with one written from the DEF of the build.
- Rename, the load-store unit, retire, the L1 data cache and the vector register file keep
  3.1's protocols and budgets at their ports. On random PCs 3.64 lanes of a group read
  their bank (3.28 in 3.1), and 4.00 on straight-line code as in 3.1. Predictions,
  verifies and latencies stay 4 and 3 a cycle and 5 and 4 cycles.
- Configuration and MBIST: the controller tests 26 macros. BIST_FAIL keeps bits 17:0 of
  release 1.0 and takes predictor banks 8 to 15 in bits 25:18, so the response word
  carries its value in bits 25:0 and bits 30:26 read 0 (3.1: value in bits 17:0, bits
  30:18 read 0). Software written for 1.0 reads the same bit for every macro that 1.0
  has. Software that keeps only bits 17:0 of BIST_FAIL misses a fail in banks 8 to 15,
  although ``BIST_STATUS`` bit 2 (any fail) still shows it. March C- runs over addresses 0
  to 63, so the first response that can show done is valid 646 cycles after the start is
  accepted (0.76 us), against 1,286 cycles in 3.1, and a program that waits a fixed 1,286
  cycles still works. The sweep after reset writes 64 rows, so ``STATUS.ready`` reads 1
  from the 65th cycle after reset (3.1: the 129th). The BIST programming note (Sixteen
  predictor banks) gives the map and the cycles.
- Macro power: the specification gives no figure for a 64x64. Its figures for the 128x64
  (1.6 mW for 8,192 bits) and the 32x46 (0.7 mW for 1,472 bits), fitted linearly in bits,
  give 1.05 mW for 4,096 bits, which is rounded up to 1.1 mW (Specification of 4.0,
  Power). The IR analysis draws 1.1 mW per 64x64 and 0.7 mW per 32x46 beside the clock
  power that the macros' views state, 24.6 mW for the 26 macros against 19.8 mW for the
  18 of releases 1.0 to 3.1. The block's limit stays 3% per rail, and in a hierarchy the
  drops add as for 1.1 (Power).
- Bumps: each supply has a bump every 50 um with a 16 um pad on M9, on a grid centred on
  the die, the VSS grid set off from the VDD grid by half a pitch in height. On this die
  that is three columns of five a supply, VDD at x = 7.375, 57.375 and 107.375 um and
  y = 2.25, 52.25, 102.25, 152.25 and 202.25 um, VSS at the same x and y = 27.25, 77.25,
  127.25, 177.25 and 227.25 um. The pads of the lowest and highest rows reach past the
  die edge and feed only the straps under them. The feed points stand in the sign-off
  configuration (``signoff/mrn_banks16.power.toml``), written from the routed straps.
- Scan: 16 chains of 402 to 403 flops (355 in 3.0 and 3.1), the bus stages included and
  the spare flops on none. Chains 0 and 8 hold 402 flops and do not invert, and the other
  14 invert (Pin order of 4.0, Scan chains). Each layout is stitched on its own
  placement, so the inverting chains differ from release to release. The scan ports and
  their order are 1.1's, and the rules for ``scan_en`` in shift are 1.1's (Scan).
- Spares: 990 cells in 55 clusters of 2.1's mix (names ``spare_c<cluster>_``,
  dont_touch, inputs tied, outputs open), designed in as in 3.0, and none used. The four
  predictor columns and their channels hold no cluster, so the farthest standard cell
  lies 32.5 um from a cluster (a cell in column C's channel, census of run banks16-t7)
  and a later change in the predictor's channels needs longer wires than in 2.1 or 3.0
  (Specification of 4.0, Floorplan of release 4.0).
- Erratum SP-13: release 4.0's Interface states the drop, as 3.0's does.
- Views: ``make banks16`` writes the hand-off set into ``build/mrn_banks16/views`` as
  ``make compact`` does for 3.0, with the 64x64's views in place of the 128x64's.

=====================================  ==========================  ==========================
figure                                 3.1 (interleave-s3)         4.0 (banks16-s6)
=====================================  ==========================  ==========================
setup, SS, func and mbist              +28.9 ps                    +38.7 ps
hold, FF and SS, func and mbist        +10.3 ps, +24.3 ps          +11.6 ps, +39.3 ps
least hold in shift, FF                +3.5 ps (``scan_en``)       +11.6 ps (a scan path)
``scan_en`` hold in shift, FF          +3.5 ps                     +53.1 ps
port registers from the mean, SS       14.6 ps                     10.6 ps
clock-pin slew, TT                     33.1 ps                     25.0 ps
clock network slew, SS                 not read                    45.8 ps
slew, SS                               met, 0.290 ns               met, 0.262 ns
power at the workload, TT              46.50 mW                    53.19 mW, 45.19 in macros
static IR drop, VDD and VSS            1.25%, 1.33%                1.41%, 1.43% (10.0 mV)
=====================================  ==========================  ==========================

The ``scan_en`` hold of 4.0 was read by the layout tool on run banks16-s6's FF
parasitics, and the clock network slew at SS by the level's own check on the final
layout. Power and IR drop are estimates, and so is every figure through a macro. In run
banks16-s6 the mean insertion from the ``clk`` pin to the registers is 372.8 ps at SS,
261.2 ps at TT and 197.6 ps at FF, about 55 ps more than in the first full passes
because the tree is built to 45 ps of slew over the whole network at SS, and the chip's
tree takes the pin as a sink with that insertion as its pin delay, as for 1.1 (Clock).
The least output setup at SS is +96.8 ps (``ldb_out_data[98]``), so the path from
``rst_n`` to ``cfg_req_ready``, the one feedthrough from the west edge to the north edge,
keeps at least that on the wider die.

Power at the workload rises by 6.69 mW over 3.1 (runs banks16-s6 and interleave-s3),
6.02 mW of it in the macros: the
specification's 1.1 mW for each of sixteen 64x64 banks against 1.6 mW for each of eight
128x64 (4.80 mW), and the leakage that the views give eight more macros (1.03 mW). The
clock tree, registers and logic add 0.68 mW together (0.32, 0.22 and 0.14 mW).

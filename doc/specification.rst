==================================
Memory-renaming unit specification
==================================

The memory-renaming unit sits beside rename in each core of the processor.
For every load that rename sends it, the unit predicts how many stores back the
load's data was written, finds that store's data register in a ring of recent
stores and, when the prediction is confident, remaps the load's destination
onto that register. A tracker counts the extra references that remapping
creates, so that retirement does not free a register that a load still maps.
The load-store unit later checks each remapped load against the predicted
store's address and answers confirm or replay, and replays retrain the
predictor.

We build it as one flat block (top module ``mrn``) in ASAP7 at 850 MHz
(1.176 ns) at the SS corner (0.63 V, 100 C). It holds about 48,000 cells and
18 register-file macros. The 288-bit load-data bus of the L1 data cache passes
through it with two register stages.

Ports, registers, exact cycles and the outcome wherever requests meet are in
the Interface specification.

Function and throughput
=======================

Each cycle brings one rename group of up to 8 ops, with at most 4 loads and 2
stores. The limits are at least 4 predictions and 3 verifies per cycle, at most
5 cycles from a load PC to its remapped destination and at most 4 from a load
address to confirm or replay, both without a bank conflict. The pipelines below
give exactly 4, 3, 5 and 4, and take one training message per cycle. The
testbench's workload run measures all four figures.

Parameters
----------

=================  =========  ==============================================
name               value      meaning
=================  =========  ==============================================
``TAG_W``          9          physical register tag
``SSN_W``          8          store sequence number (SSN)
``RID_W``          10         record id, 3 generation and 7 index bits
``TRACKER_DEPTH``  48         tracker entries, accepted range 24 to 48
=================  =========  ==============================================

``TRACKER_DEPTH`` moves area most and sets renaming coverage, not throughput.
The plan was 32, to be set within 24 to 48 after the first synthesis so that
the block comes nearest 48,000 cells. Trial synthesis gave 34,005 cells at 24
and 42,301 at 48, so the depth is 48, the deepest accepted (runs/, trial
synthesis and the tracker depth).

Units and pipelines
===================

Prediction (``u_predict``)
--------------------------

========  ============================================================
stage     work
========  ============================================================
P0        hash of every slot's PC (12-bit index, 8-bit partial tag)
          on the port inputs, then the port registers
P1        loads compacted into 4 lanes in slot order, record ids,
          bank arbitration (first lane per bank), row address to the
          bank pins
P2        bank read into the 64-bit row register of each bank
P3        entry select, tag and confidence check, predicted SSN, record
          write
P4        ring read, group bypass, remap decision, output registers,
          ring write of the group's stores
P5        ``rn_pred_*`` valid, tracker takes the group's references
========  ============================================================

The hash moved into P0 from the start, because P1 is the deepest stage
(compaction, arbitration and the wires to both predictor columns). A later lane
on a bank that an earlier lane of its group took goes unpredicted.

Ring read, group bypass and the remap decision fit in P4 (about 15 gate
levels). The remap is decided against a registered tracker headroom, and the
tracker's match, allocation and count update (about 17 levels) happen in P5,
off the output path.

After reset a sweep writes zero rows to all eight predictor banks in 128
cycles while every lane stays unpredicted.

Store ring
----------

64 flop entries {valid, SSN bits 7:6, tag}, indexed by SSN bits 5:0. A read
hits only when the entry is valid and its epoch equals the predicted SSN's bits
7:6. The group in P4 writes its stores at the end of P4, so the ring always
holds exactly the stores older than the group in P4.

Tracker and frees (``u_tracker``)
---------------------------------

``TRACKER_DEPTH`` entries {valid, tag, count}, where count is the number of
extra references. Each remapped lane is one reference. The count is 10 bits,
more than the live mappings that the core can hold of one register, so it
never overflows and P4 needs no count check. Up to 8 frees arrive per cycle.

=====  ==============================================================
stage  work
=====  ==============================================================
F0     port registers
F1     tracker update (after the P5 group's references, frees in slot
       order), ring and in-flight store invalidation
F2     ``rt_free_keep``
=====  ==============================================================

Every free also invalidates the ring entries and the stores still in P1 to P4
that hold its tag, because a freed register can be reallocated while the ring
still names it.

Verify and store-address writes (``u_verify``)
----------------------------------------------

Each of the three load pipes reads the predicted store's {size, address} from
its own copy of a 64-store table. A copy is two 32x46 banks (even and odd SSN).
Store-address pipe 0 carries even SSNs and pipe 1 odd ones, so each pipe writes
one bank of every copy. Beside the tables, 64 flop triples {valid, epoch} are
set by each store-address write, so an entry names store s until store s+64
writes.

=====  ==============================================================
stage  work
=====  ==============================================================
V0     port registers
V1     read address to the bank, valid and epoch sampled
V2     row register
V3     compare of {size, address}, valid, epoch and full width
V4     ``ls_vfy_done`` and ``ls_vfy_confirm``
W0     port registers
W1     write to the three copies and to the flop triple
=====  ==============================================================

Training (``u_train``)
----------------------

A 128-load record of four 32x46 banks keeps each load's hash and prediction.
Record bank is record id bits 1:0, so the 4 loads of a group write 4 different
banks in P3. The record id carries 3 generation bits, so a message for a record
that a later load has taken is dropped.

=====  ==============================================================
stage  work
=====  ==============================================================
T0     port registers
T1     record read
T2     record row register
T3     generation and distance check, new entry
T4     predictor write, mask on one 16-bit entry
=====  ==============================================================

Training reads only the record, never the predictor, so P1's read port stays
free for predictions.

Configuration and MBIST (``u_config``, ``u_bist``)
--------------------------------------------------

32-bit request and response packets on valid/ready channels set the enables,
start BIST and read the results. One controller runs March C- over a 128-row
address space and broadcasts it to all 18 collars at once. The 32-row banks act
on rows 0 to 31 only, so the test takes 1,280 operations plus 3 cycles of
compare, far inside the specification's limit of 12,000 cycles. Each collar is
one 2:1 mux ahead of every address, data, mask and enable pin, and the compare
reads the row register, never the macro's output net. The programming sequence
is in the BIST programming note.

Load-data bus (``u_ldb``)
-------------------------

Two register stages with a valid bit each, in at the north edge and out at the
south edge two cycles later. The valid bits are on the free-running clock and
reset, and only the data stages are gated.

Reset
-----

``rst_n`` is active low, synchronous and goes straight to the flops (no
internal reset register). Every valid and state flop resets. Payload flops
(tags, addresses, data) do not. The output payload of an invalid lane is
forced to 0 ahead of its register. The minimum length
and what a reset of the unit alone loses are in the Interface specification.

Memories
========

===================  =====  ==========  ========================================
macro                count  size (um)   use
===================  =====  ==========  ========================================
fakeregfile_128x64   8      8.36x33.6   predictor banks 0 to 7
fakeregfile_32x46    6      6.08x16.8   store tables, pipe 0, 1, 2, even and odd
fakeregfile_32x46    4      6.08x16.8   records, banks 0 to 3
===================  =====  ==========  ========================================

Each macro has one read and one write port with a bit write mask. A read and a
write of one row in the same cycle return the old row. Each sits in
``mrn_bank`` with its collar and row register, behind a wrapper with its own
behavioural model, because the kit's model has other ports.

==================  ===================================  ==================================
bank                read port                            write port
==================  ===================================  ==================================
predictor           P1 (row address), P2 (row register)  sweep after reset, T4 training
store table         V1, V2 of its load pipe              W1 of the pipe of its parity
record              T1, T2                               P3
==================  ===================================  ==================================

BIST takes every port of every macro for the length of the test.

Clocks and modes
================

There is one clock, port ``clk``, SDC clock ``core_clk``. Nothing is
asynchronous.

======  ==========  =============================================================
mode    period      what is timed
======  ==========  =============================================================
func    1.176 ns    functional paths, collar select held at functional
shift   10.0 ns     scan shift at 100 MHz, ``scan_en`` held at 1
mbist   1.176 ns    BIST paths through the collars, collar select held at BIST
======  ==========  =============================================================

In func and mbist ``scan_en`` is held at 0. The collar select is the BIST
controller's active register, held by case analysis so that each mode times
its own side of the 2:1 muxes.

- Uncertainty is 35 ps for setup and 8 ps for hold. Setup is checked at SS and
  hold at SS and FF.
- Derates are 5% early and late on cells and nets, and 10% on the macros,
  whose timing views are typical only. Figures that rest on those views are
  estimates.
- The macros need 50 ps of setup and 50 ps of hold at every corner (55 ps each
  with the derate) and give read data 218 ps after the clock (240 ps derated).
- Clock slew at every register clock pin is at most 60 ps at the typical corner.
- The registers on port paths are clocked within 30 ps of the mean clock
  arrival, since the port budgets count from that mean.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``mrn_clock_gate``, with the test
enable on ``scan_en``. Only payload is gated:

- bus stage 1 data (by ``ldb_in_valid``) and stage 2 data (by stage 1 valid)
- each bank's row register (by the registered read enable)
- ring and tracker tags and counts (by their write enables)
- the BIST controller's datapath
- each macro port's clock, ``rclk`` by the port's read enable and ``wclk`` by
  its write enable, both taken after the collar mux

Valid and state flops never sit behind a gate, so a synchronous reset reaches
them in any cycle. The macros' views charge clock power on every edge of
``rclk`` and ``wclk``, which with free-running macro clocks came to about
4.6 mW a macro. Gated, the 18 macros draw 19.2 mW by their views on the
workload, against 84.7 mW free running (runs full3 and full6).

Macro clock arrival
-------------------

The clock gate of each macro port is a sink of the register tree, and the
macro's clock pin hangs on the gate's output. An earlier macro clock gives the
read data more of the cycle into the row register and takes margin from the
setup of the address, data and enable pins. A later one does the reverse and
needs hold buffers on those pins, since the macros need 50 ps of hold. We keep
the arrival the gate gives, close to the register mean:

====================================  ====================  ====================
figure                                full3 (clock leaves)  full6 (clock gates)
====================================  ====================  ====================
macro clock pins at SS                +31.4 to +46.6 ps     -6.1 to +4.6 ps
macro clock pins at FF                +14.5 to +23.4 ps     -7.9 to +4.4 ps
read and write clock of one macro     one net               at most 7.4 ps apart
hold buffers on macro inputs          298                   64 (repair stage)
setup at SS into a macro input pin    --                    +87.7 ps
setup at SS, read data to row         --                    +791.9 ps
hold at FF at a macro input pin       --                    +24.9 ps
setup at SS at a macro port's gate    --                    +207.5 ps
setup at SS, whole block              +38.8 ps              +34.7 ps
hold at FF, whole block               +2.1 ps               +14.9 ps
====================================  ====================  ====================

The arrivals are the flow's final-stage figures relative to the register mean,
the slacks are sign-off's, and every figure through a macro is an estimate
(typical-only views). The read paths have most of a cycle to spare and the
input pins 88 ps, so neither side needs the arrival moved, and a later macro
clock would only add hold buffers.

Scan
----

Full scan with 16 chains, ``scan_in[15:0]`` at the north edge and
``scan_out[15:0]`` at the south edge. The bus stages are in the chains. The
longest chain is at most 10% longer than the shortest. Chains are stitched by
location after the first global placement. No scan flop has an asynchronous
reset, and none is needed.

Power
=====

- Cell rails on M1 with M2 follow-pins.
- Straps on M8 (horizontal) and M9 (vertical), with via stacks from every
  rail to M9. The M8 straps cross every macro column.
- Over each macro, upright M7 rungs (0.16 um, one per net every 3 um) join the
  macro's M4 supply bars to the M8 straps. Signals stay on M1 to M7 and share
  M7 with the rungs.
- Static IR drop within 3% per rail, fed at a 50 um grid of bump points on the
  M9 straps, each bump a 16 um pad.
- Macro power for the drop is 1.6 mW per 128x64 and 0.7 mW per 32x46, 19.8 mW
  for all 18, on top of the clock power that the macros' views state. Cell
  power comes from the workload run.

Floorplan
=========

The die is 103.68 x 207.36 um, twice as tall as wide, fixed at RTL freeze
from 52% utilization (cells, taps and macros over the core). Data flows from
west (rename) to east (load-store unit).

::

    north: cfg_ pins | ldb_in pins (x 33.8..78.9) | scan_en, scan_in
   +--------------------------------------------------------------------+
   | config, BIST controller         | bus stage 1                      |
   |------+--+----+--+----+-------+--+------+------+------+--+----------|
   | west |cA|col |cB|col |train- |cR|record| back |store |cS| LSU band |
   | band |  | A  |  | B  |ing    |  |banks | side |tables|  | V0..V4,  |
   | P0.. |  |0..3|  |4..7|logic  |  |0..3  |      |MY    |  | W0, W1,  |
   | P4,  |  |R0  |  |R0  |T0..T4 |  |R0    |      |      |  | T0       |
   | ring,|  |    |  |    |       |  |      |      |      |  |          |
   | P5   |  |    |  |    |       |  |      |      |      |  |          |
   |------+--+----+--+----+-------+--+------+------+------+--+----------|
   | tracker frees F0..F2            | bus stage 2                      |
   +--------------------------------------------------------------------+
    south: rt_ pins | ldb_out pins (x 33.8..78.9) | scan_out
    west edge: rn_ pins, clk, rst_n    east edge: ls_ pins

Outline
-------

The core lies 1.08 um inside the die on every side (4 rows, 20 sites). The die
width W is the smallest multiple of 0.27 um with

.. math::

   0.52\,(W - 2.16)(2W - 2.16) \ge A_{cells} + A_{taps} + A_{macros}

and the height is 2W, so both core edges fall on the row (0.27 um) and site
(0.054 um) grids. A_macros is 8 x 8.36 x 33.6 + 10 x 6.08 x 16.8 = 3,269 um2.

The trial outline took A_cells and A_taps from the first synthesis (97.47 x
194.94 um). At RTL freeze the outline was computed again from the first full
pass's routed area (run full3, scan, tree and repair included), and then fixed:

==========================================  ====================
figure                                      value
==========================================  ====================
routed cells, taps and macros (full3)       10,790 um2
smallest W with the rule above              103.68 um
die                                         103.68 x 207.36 um
core                                        101.52 x 205.20 um
die area                                    21,499 um2
==========================================  ====================

At W = 103.41 um the rule gives 10,775 um2, short of 10,790. The floorplan takes
this outline as fixed, reports the share of the core that the synthesized
cells, taps and macros take (45.77%), and stops when it passes 52%. The routed
block of run full6 takes 51.89%.

Macro columns
-------------

All macro pins are on the left edge on M4 (210 signal pins at 0.144 um pitch on
a 128x64, 152 at 0.096 um on a 32x46). From west to east:

=================  ======  ===========  ========================================
column             macros  orientation  pins face
=================  ======  ===========  ========================================
predictor A        0 to 3  R0           west band (P1, P2 logic)
predictor B        4 to 7  R0           channel between A and B
records            0 to 3  R0           training logic
store tables       6       MY           LSU band
=================  ======  ===========  ========================================

Banks are numbered from south to north within a column. The store tables run
pipe 0 even, pipe 0 odd, pipe 1 even, pipe 1 odd, pipe 2 even, pipe 2 odd. In a
column the macros are stacked at 125 rows (33.75 um) for a 128x64 and 63 rows
(17.01 um) for a 32x46, so every macro sits on the row grid. The columns are
centred in height and end short of the core edges, leaving the north and south
strips for the bus stages, configuration and the free path. The 288 bus wires
run north to south on M5 and M7 over the columns, since the macros block only
M1 to M4.

Pin-side channels
-----------------

Each macro's pin side has a channel for its collar muxes, its row register and
the hold buffers on its inputs. The macros need 50 ps of hold at every corner,
which takes up to about five buffers a pin. We size the channel at 50% cell
density over the macro's height:

=========================  ===========================  ===========================
item                       128x64 (33.6 um tall)        32x46 (16.8 um tall)
=========================  ===========================  ===========================
collar muxes (AO22x1)      144 x 0.131 = 18.9 um2       104 x 0.131 = 13.6 um2
row register (SDFHx1)      64 x 0.365 = 23.3 um2        46 x 0.365 = 16.8 um2
hold buffers (HB1xp67)     5 x 144 x 0.058 = 42.0 um2   5 x 104 x 0.058 = 30.3 um2
total                      84.2 um2                     60.7 um2
width at 50%               5.0 um (93 sites)            7.2 um (134 sites)
=========================  ===========================  ===========================

The counts are the macros' input pins without the two clocks. Channel cB, east
of column A, is sized for column B, whose pins face it. Predictor write data
and mask are one bus broadcast to all eight banks, so their hold buffers can
sit on the shared trunk and the channels have room to spare. Hold fixes go on
the write and BIST paths, which have setup slack, and P1's read address keeps
its logic depth as minimum delay.

Timing budget
=============

At SS a stage has 1,176 - 35 = 1,141 ps after setup uncertainty. With the
kit's SS Liberty for the LVT scan flop (about 75 ps clock to output and 25 ps
setup at typical loads), about 10 ps of clock derate past the common path and
5% on the data path:

===========================  ============================  =======================
stage kind                   fixed costs                   left for logic and wire
===========================  ============================  =======================
register to register         75 + 25 + 10 ps               about 980 ps
register to macro pin        75 + 55 (setup) + 10 ps       about 950 ps, less hold
                                                           buffers on the pin
macro to row register        240 (read) + 25 + 10 ps       about 825 ps, wire only
===========================  ============================  =======================

P1 (about 20 levels with the wires to column B) is the tightest, and it is
the first path we read in each placed timing report.

Port budgets (Interface specification, Ports) count from the mean clock
arrival at the port registers. Every input goes straight into a register
(``rn_pc`` through the 3-input XOR of the hash) and every output comes straight
from one, so the time inside the block at an edge is 1,141 ps less the edge's
budget:

==================  ==================  =====================================
edge                inside the block    path
==================  ==================  =====================================
west (``rn_``)      721 ps              pin, hash XOR, P0 register
east (``ls_``)      541 ps              pin to V0, W0, T0 registers
south (``rt_``)     611 ps              pin to F0 registers
north (``cfg_``)    671 ps              pin to request register
bus (``ldb_``)      551 ps              pin to stage 1, stage 2 to pin
==================  ==================  =====================================

``cfg_req_ready`` is the one output with a combinational term, the AND of its
register with ``rst_n``, so that no request is accepted in the first reset
cycle. That path from the ``rst_n`` pin has 1,141 - 420 - 470 = 251 ps. The
``rst_n`` net also fans out to every state flop within one cycle, so it enters
beside ``clk`` at the middle of the west edge, nearest the registers' centre,
and gets its own buffer tree. The path to ``cfg_req_ready`` on the north edge
still meets its budget there (runs/).

A minimum input delay of 0 costs only clock skew and hold time at the port
registers, because the budgets count from the mean arrival.

At most 25% of the cells are SLVT, counted in each run record.

Timing budget of the 950 MHz grade
==================================

Release 2.0 is the same block, with release 1.1's function, closed at 950 MHz
(1.052 ns at SS, 0.63 V, 100 C) as a second implementation that takes 1.1's place in
the core: the same outline, ports, pin positions and pin order. The uncertainty (35 ps
setup, 8 ps hold), the derates and the port budgets of 850 MHz stay, because a
neighbour's launch, clock to output and wires to our pins do not shrink with our
period. Each stage therefore loses the whole 124 ps:

===========================  ============================  =======================
stage kind                   fixed costs                   left for logic and wire
===========================  ============================  =======================
register to register         75 + 25 + 10 ps               about 856 ps
register to macro pin        75 + 55 (setup) + 10 ps       about 826 ps, less hold
                                                           buffers on the pin
macro to row register        240 (read) + 25 + 10 ps       about 701 ps, wire only
===========================  ============================  =======================

==================  ========================  =====================================
edge                inside the block          path
==================  ========================  =====================================
west (``rn_``)      1,017 - 420 = 597 ps      pin, hash XOR, P0 register
east (``ls_``)      1,017 - 600 = 417 ps      pin to V0, W0, T0 registers
south (``rt_``)     1,017 - 530 = 487 ps      pin to F0 registers
north (``cfg_``)    1,017 - 470 = 547 ps      pin to request register
bus (``ldb_``)      1,017 - 590 = 427 ps      pin to stage 1, stage 2 to pin
==================  ========================  =====================================

The path from the ``rst_n`` pin to ``cfg_req_ready`` has 1,017 - 420 - 470 = 127 ps.
Both of its budgets count from the clock at one reference register, which sign-off
times late at the input and early at the output: with about 290 ps of insertion at
SS, the 5% derates take some 40 ps more, and about 86 ps are left for a path of
about 130 um between the pins on the west and north edges. The grade builds this
path by plan after placement: an SLVT inverter at the ``rst_n`` pin drives one
wire on M6 and M7 to an SLVT NOR2 of the two complements beside the
``cfg_req_ready`` pin, whose port buffer is SLVT too. The reset tree keeps its own
input buffer.

``rn_flush`` gates the P0 slots, the P4 output valids and the ring writes in the
cycle that it arrives. The grade gives it a planned tree: an SLVT buffer at the
pin and one SLVT driver for each group of its sinks, at the group's centre.

The P5 tracker update is a loop through the tracker's own state (24 cells from an
entry tag to ``free_count``, ``entry_valid`` and the counts), so useful skew cannot
help it, and ``TRACKER_DEPTH`` stays 48. Its levers are SLVT, sizing and placement.
SLVT (NAND2x1 at SS with 20 ps of slew and about 3 fF: 19.8 ps, against 23.4 ps in
LVT and 29.3 ps in RVT) comes in as a swap stage of the grade after placement, on the
paths that miss a target slack, and again on the routed database ahead of the ECO
stage; repair adds no SLVT. At most 25% of the cells are SLVT.

Hold, with SLVT, is checked at FF and SS as for 850 MHz, with the macros' 50 ps
and the ``scan_en`` hold of the shift mode.

Spare cells of the 950 MHz grade
================================

Release 2.1 adds spare cells to the grade's routed base, so that a later change can be
made in metal alone, and makes its first change (``CTRL.train_hysteresis``) on them.
The plan of the spares follows from the changes that this block has needed:

- Release 1.1's strict-confidence change took 14 cells: two scan flops (the request
  data and control bits of a new CTRL field), a next-state gate, an input buffer, an
  inverter, an AND-OR select, two hold buffers, one gate per prediction lane and two
  read-back gates.
- The train-hysteresis change takes about 25: the same configuration part (two flops,
  input buffer, load-or-hold, two hold buffers, next state with reset, read-back) and
  about 10 gates at the training decision, 90 um away.

A change to control logic therefore needs, in one place, two flops, a handful of
two-input gates, AND-OR selects and one or two buffers, and it may need the same again
elsewhere. We give every cluster that mix, and more clusters where changes are most
likely: the configuration registers at the north edge, the training decision between
the predictor's east column and the record banks, and the verify result logic east of
the store tables.

=====================  =====================  =====  ==========================
kind                   cell                   count  inputs tied
=====================  =====================  =====  ==========================
scan flop              SDFHx1 (RVT)           2      D, SI, SE low; CLK on a leaf
NAND2                  NAND2x1                2      high
NOR2                   NOR2x1                 2      low
inverter               INVx1                  2      low
AND-OR select          AO22x1                 3      low
OR-AND                 OA22x2                 1      low
XOR2                   XOR2x1                 1      low
buffer                 BUFx4                  1      low
port buffer            BUFx4f                 1      low
hold buffer            BUFx2                  1      low
tie cells              TIEHIx1, TIELOx1       2      
=====================  =====================  =====  ==========================

The 18 cells of a cluster take about 4.5 um2. Clusters stand on a grid of 20.3 by 20.5
um over the core (5 by 10), so that a cell is about 15 um from the nearest one at most,
and six more stand beside the configuration registers, the training decision and the
verify result logic: 56 clusters, 1,008 cells, 1.8% of the grade's 57,371 placed cells.
A grid point inside a keep-out moves to the nearest free point. The keep-outs are the
macros with a margin of two rows, the whole pin-side channel of each predictor bank
(5 um) and 2 um on the pin side of each record and store table bank, where the
collars and the hold buffers of the macro pins crowd.

Each cell's inputs are tied through its cluster's own tie cells and its output is
open. The cells are dont_touch and their names start with ``spare_c<cluster>_``. The
spare flops are clocked from the tree, since a flop with a tied clock pin is an
unclocked register to the timer: both flops of a cluster hang on one free-running leaf
(a leaf reached from the clock port through buffers alone, without a clock gate), and
stand up to 14 um from the cluster's centre toward that leaf's nearest register. A
leaf takes spare flops only if each of its registers has 15 ps of setup slack at its
output and 10 ps of hold slack at its inputs by the flow's extraction, and at most two
clusters share one leaf where no unused leaf has a register within 40 um.

The spare stage places the cells in free sites on the grade's final database, in place
of fillers, joins the ties and clocks, and routes only those nets. No cell of 2.0 moves
or changes, and neither repair nor the ECO stage runs. The router also moves
neighbouring wires of those nets, which sign-off counts.

A metal-only change on the spares joins them by wires on M2 to M7 alone. Its edit
script finds the spares by their connections (every input but a flop's clock on a tie
net, output open), and the change keeps a list of the spares that it used; a used
spare keeps its name. Its route stage routes the nets whose pins changed with every
other net held, so that nothing else moves.

The compact derivative
======================

Release 3.0 is the block for cores with less room: release 2.1's function (CTRL bits 2
and 3) at 850 MHz, as a new implementation from synthesis, in a die 20% smaller than
1.0's. The clock, modes, port budgets, SDCs and every target but the outline are 1.0's.
The level is ``mrn_compact``; its stages run 1.0's scripts with the settings of
flow/mrn_compact/settings.tcl read over 1.0's, and a spare stage of its own.

Outline
-------

The die stays 2:1 on 1.0's 0.27 um grid with 1.0's core margin of 1.08 um, and holds
1.0's routed cells, taps and macros at its freeze (10,790 um2) at about 65% of the core,
where 1.0 has 52%. The widest die whose area stays under the ceiling of 17,200 um2 is

==========================================  ====================
figure                                      value
==========================================  ====================
die                                         92.61 x 185.22 um
aspect                                      2.000
die area                                    17,153 um2 (1.0: 21,499)
core                                        90.45 x 183.06 um, 16,558 um2
1.0's freeze area over the core             65.2%
next step of the grid (W = 92.88 um)        17,253 um2, over the ceiling
==========================================  ====================

The floorplan reports 57.3% for the synthesized cells, taps and macros and stops above
66%, the share that 1.0's freeze area and the spares take together.

Floorplan
---------

The arrangement is 1.0's, since the data flow is unchanged, and the 20% comes out of the
standard-cell area between the macros. The same 18 macros (3,269 um2) stand in the same
columns and orientations, stacked at the same pitches and centred in height, so the
predictor columns (135 um) leave strips of 23.1 um north and 22.7 um south for the bus
stages, configuration, BIST controller and tracker frees (1.0: 35 um). The bus crosses
the columns on M5 and M7.

=================  ==============  ==============
item               1.0             compact
=================  ==============  ==============
column A           x 39.47 um      x 31.70 um
column B           x 52.87 um      x 45.09 um
records            x 71.87 um      x 63.23 um
store tables       x 79.22 um      x 70.58 um
west band          38.29 um        30.35 um
training band      3.56 um         2.81 um
channel cB         4.70 um         4.70 um
channels cR, cS    6.80 um         6.80 um
=================  ==============  ==============

The ports are 1.1's, on the same edges and in the same order along each edge. Each
position along its edge is scaled by 0.8932 (92.61 / 103.68, and 185.22 / 207.36 on the
east and west edges), snapped to the pin layer's tracks (0.048 um) and held at least two
tracks from its neighbour, and each port keeps its distance from its edge
(scripts/scale_pins.tcl). The 288 load-data bits and their valid come out at the same x
on the north and south edges, and ``clk`` stays at the middle of the west edge (y 92.604
um) with ``rst_n`` 0.86 um below it.

Pin-side channels
-----------------

The channels carry the collar muxes, row registers and hold cells of each macro's inputs,
and the routing into its pins. Sized from the counts alone, with the hold cells that the
compact layout put at macro inputs (at most 44 on one 32x46, 0.42 a pin, run compact-t2),
one cell a pin gives 2.62 um beside a 128x64 and 3.77 um beside a 32x46. With those
widths global routing was clean and setup read +45.7 ps there, but the router left 36
violations after three calls, shorts on M6 at the pin edges of predictor columns A and B
(run compact-t3). The channels therefore keep 1.0's widths, 4.70 and 6.80 um, which the
routing into the pins needs rather than the cells; the densest channel is 68.7% full
(1.0: 64.4%).

Spare cells
-----------

The derivative carries release 2.1's spares from its first layout: the same mix of 18
cells a cluster (Spare cells of the 950 MHz grade) in 56 clusters, 1,008 cells of
126.6 um2. 50 clusters stand on a 5 by 10 grid over the core at 18.09 by 18.31 um, so
that no point of the core is more than 12.9 um from a grid centre, and six more stand
beside the configuration registers, the training decision and the verify result logic.
The keep-outs are 2.1's (macros with two rows, the predictor banks' whole pin-side
channel, 2 um beside a record or store table bank).

The spare stage runs after the scan swap and before global placement: it places each
cell as a fixed cell in free sites within 8 um of its centre, with a free site on each
side, ties every input but a flop's clock to the cluster's own tie cells, and joins the
flops' clock pins to the clock net, so that the tree builder takes them as ordinary
sinks. The cells are dont_touch and named ``spare_c<cluster>_``. The stitch stage leaves
a flop off the chains when its D is on a tie net and its QN drives nothing, a setting
empty in 1.0's settings.

Hold plan
---------

The repair stages aim at 12 ps of hold, where 1.0 aims at 15: the flow's extraction read
hold at FF up to 9 ps above sign-off's on 1.0's layouts, and the SDC's 8 ps of hold
uncertainty stands apart from the margin. Hold is repaired with the kit's hold cells,
which the dont-use list bars elsewhere, since they give the most delay per area:

============  ============  ===========  ==============
cell (RVT)    area (um2)    delay at FF  ps per um2
============  ============  ===========  ==============
BUFx2         0.073         16.7 ps      229
HB1xp67       0.058         14.8 ps      254
HB2xp67       0.073         21.7 ps      298
HB3xp67       0.087         29.4 ps      336
HB4xp67       0.102         37.8 ps      371
============  ============  ===========  ==============

Delays are the Liberty's at its second slew and load. Port registers keep their clock
within 30 ps of the mean, so an input needs only the skew, the hold time and the margin.
The hold cells saved against 1.1 pay for the spares (runs/compact.rst).

Power grid
----------

The grid is 1.0's structure laid again for the die: M1 rails with M2 follow-pins, M8
straps between rail pairs, M9 straps of 0.98 um at a 3 um pitch set off to the channel
between the predictor columns, and M7 rungs over the macros. Each supply has bumps on a
50 um grid with 16 um pads, two columns by four rows on this die; a pad feeds the M9
straps under it at the middle of each third of the pad that lies on the strap. The power
is about 1.1's in 20% less area, so the drop rises toward, but stays within, 3% on each
rail.

=================
Integration notes
=================

``mrn`` is delivered as one flat, routed block with its 18 register-file macros
inside. It has one clock, a synchronous reset, full scan on 16 chains and the
two register stages of the load-data bus. Signals use M1 to M7. Power straps are
on M8 and M9, and the chip connects to the M9 straps.

Edges and pin groups
====================

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. Positions are in die coordinates from the south-west corner.

=====================  ======  ============================  ======================================
neighbour              edge    ports                         place on the edge
=====================  ======  ============================  ======================================
rename                 west    ``rn_*``                      beside the predictor column
clock and reset        west    ``clk``, ``rst_n``            middle of the edge
load-store unit        east    ``ls_*``                      beside the store tables
retire                 south   ``rt_*``                      west of the bus window
configuration          north   ``cfg_*``                     west of the bus window
load-data bus in       north   ``ldb_in_*``                  bus window
load-data bus out      south   ``ldb_out_*``                 bus window, same x as the input
scan                   north   ``scan_en``, ``scan_in``      east of the bus window
scan                   south   ``scan_out``                  east of the bus window
=====================  ======  ============================  ======================================

The bus window is x = 30 to 70 um of the plan's 92 um die, scaled with the die's
width. On the trial outline the bus pins lie at x = 46.5 to 74.1 um. ``rst_n``
enters beside ``clk`` because it reaches every state flop within one cycle. Its
path to ``cfg_req_ready`` still meets the budgets.

The load-data bus enters and leaves at the same x range, so the chip routes it
straight through. A beat presented at the north edge in cycle t leaves at the
south edge in t+2.

Pin order
=========

Along each edge the bits of a bus are together and in ascending order,
counted from the die's south-west corner: northward on the west and east edges,
eastward on the north and south edges. The load-data bus leaves the south edge
at the same x, bit for bit, as it enters the north edge. The pin order
(generated from the routed DEF) lists every pin with its layer and place.

Budgets
=======

The input and output delays of every port are in the Interface specification
(Ports). They count from the block's mean clock arrival at its port registers.
The routed run
gives the mean arrival and the insertion delay (runs/), and the chip's clock
tree should be balanced to it. The budgets assume a ``BUFx4_ASAP7_75t_R``
driver and a 3 fF load at every port, and a minimum delay of 0. In shift every
port has 4 ns.

Reset
=====

``rst_n`` is normally asserted with the core's reset, for at least 4 cycles.
After it the unit clears its predictor (Interface specification, Sweep), and
``STATUS.ready`` then reads 1. The configuration channel takes a request from the first cycle
after reset.

A reset of the unit alone while the core runs loses pending verify answers and
the tracker's references, among others. The software sequence that must come
before one is in the Interface specification (Reset).

MBIST
=====

BIST is started by a write of ``BIST_CMD.start``. The result is read from
``BIST_STATUS`` and ``BIST_FAIL``. The BIST programming note gives the sequence
and its timing.

Power
=====

The block's static IR drop limit, its feed points on the M9 straps and the
macro power it assumes are in the specification (Power). That limit is this
block's share, and any drop above the M9 straps comes on top.

Hand-off
========

==============  =================================================
view            contents
==============  =================================================
GDS             the routed block, macros and cells merged
LEF             outline, pins on their layers, obstructions
Liberty         one file for each corner (SS, TT, FF)
netlist         the final routed netlist, with scan
SPEF            extracted parasitics for each corner
SDC             one file for each mode (func, shift, mbist)
==============  =================================================

Each corner's Liberty is written in a session of its own, from constraints
without the driving cells, so that no view takes another corner's clock to
output.

The block is flat, so its sign-off timing is flat timing of the whole block
with its own parasitics. A chip that reads the block through its Liberty leaves
out the paths inside it, which the block's own sign-off covers. A flat chip run
reads the block's netlist and SPEF at its instance path.

First layout pass to GDS
========================

The first pass took the placed block through the clock tree, repair, routing, fill and the
GDS merge. It needed thirteen runs of the flow (8 threads, about 3 to 5 minutes each from the
floorplan to the GDS); the five causes below decided the flow as committed in ``be6b143``.
Figures are the stages' own summaries (setup at SS, hold at FF, in ps). The sign-off figures
of the result are in ``signoff_first_run.rst``.

Macro clocked from a gated leaf
-------------------------------

The first clock stage joined each macro's clock pins to the nearest leaf net of the register
tree. One such leaf sat behind the clock gate of bus stage 1 (enabled by ``ldb_in_valid``),
so a predictor bank was clocked by a gated clock, and the two macro pins (50 fF) pushed that
leaf's slew to 164 ps and its flops 55 ps late of the mean (hold WNS -45.6 ps at the clock
stage).

Fix: each macro gets its own buffer on the net one level above the nearest free-running
leaf. At the next run the register arrivals at SS spread 264 to 319 ps, the macro pins
26 to 42 ps after the register mean, and the worst clock-pin slew was 58 ps.

Supply grid against the rails' via stacks
-----------------------------------------

With M8 straps of 0.15 um, detailed routing left 45,572 markers, all on the supply grid::

    30,048  M8 Min Step
    15,524  V8 Cut Spacing

pdngen's offset runs to a strap's centre line, so the straps sat on the rails rather than in
the gaps between them, and their two-row V8 arrays met the rails' stack cuts 0.02 um away.
Fix: an offset of half a row and one row of V8 cuts per strap. A check of the rebuilt grid
alone (``detailed_route -check_only``) found no M8 or V8 marker, and the next full run routed
with 0 markers.

IR drop in the channel between the predictor columns
----------------------------------------------------

With M9 straps of 0.96 um at 3.6 um the flow's own analysis at SS (default activity, 1.6 and
0.7 mW per macro) gave VDD 3.20% and VSS 3.77%. The worst VSS drop lay at the far row ends
of the channel between the predictor columns, 2.5 um of rail from the nearest VSS strap,
whose neighbour straddled the row ends and lost its rail vias.

Fix: M9 straps of 0.98 um at 3.0 um, placed so that a VDD strap runs down the middle of that
channel and a VSS strap along each of its edges, with rail stacks two cuts wide. The drop fell
to VDD 2.56% and VSS 1.71% at SS by the same analysis. These figures use default activity
and rest on the macros' typical-only power, so they are estimates; the sign-off figure is
measured on the workload.

Macro column off its access tracks
----------------------------------

When the netlist grew to 46,752 cells the outline grew to 97.47 x 194.94 um and detailed
routing left 1,802 markers, 1,271 of them at x = 35.1 um, the pin edge of predictor column
A (M4 spacing to the macro's first supply bar, V5 cut spacing, shorts). Extraction then
refused the layout (RCX-0577) and setup read -53.4 ps. Putting back the previous channel
straps still gave 1,439 markers at the same place, so the grid was not the cause.

Column A then put an M5 track 6 nm inside its pins, so each via into a pin had its M4
landing toward the supply bar; column B, with a track 6 nm outside its pins, routed clean.
Fix: each macro column starts on a site that puts an M5 track 1 to 12 nm outside its pins;
column A moved 0.108 um east. The next run routed with 0 markers.

Port registers against the tree's balance
-----------------------------------------

After the macros joined the tree, port registers arrived up to 31.2 ps from the register
mean at SS, 7 of them beyond the 30 ps that sign-off allows at this period. Fix: the tree is
evened out against that limit after the join (a hook of the layout tool). The final run has
them within 25.1 ps at SS and 11.5 ps at FF.

Before and after
----------------

==========================  ==========================  =========================
figure                      first routed run (run 5)    final run (run 13)
==========================  ==========================  =========================
router markers              45,572                      0
setup WNS at SS             +34.7 (global route)        +23.5
hold WNS at FF              +10.2 (global route)        +11.5
global-route overflow       0                           0
hold buffers                2,108                       3,153
densest pin-side channel    68.9%                       80.8% (``u_verify.u_bank_p1_odd``)
utilization                 58.67%                      59.19%
IR drop VDD / VSS at SS     not analysed                2.56% / 1.71% (estimate)
==========================  ==========================  =========================

The 3,153 hold buffers of the final run lie 298 on the macros' own inputs (0 to 5 on each
predictor bank, 5 to 85 on each 32x46), 193 on shared trunks, 1,632 behind input ports
(about 1.5 per input bit, DR-12) and 1,030 between registers.

Not checked in this pass: timing, IR and power with sign-off's own parasitics and workload,
DRC and LVS of the GDS, which the first sign-off run covers.

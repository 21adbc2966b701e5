Spare cells of the 950 MHz grade (release 2.1)
==============================================

Release 2.1's base is release 2.0's routed layout with 1,008 spare cells in 56 clusters
(Specification, Spare cells of the 950 MHz grade). The stage
``flow/mrn_950mhz_spares/spares.tcl`` runs on the grade's final database in
``build/mrn_950mhz_spares``, with the grade's settings and
``flow/mrn_950mhz_spares/settings.tcl`` over them, and then 1.0's final stage. It places
the cells in place of fillers, ties their inputs, hangs each cluster's two flops on a
free-running clock leaf and routes only the nets that it made or re-pinned. It runs no
repair, and it stops if a cell of 2.0 moved or changed. The base is signed off by
``signoff/mrn_950mhz_spares.toml``: 2.0's function, design file and SDCs, and a
``[frozen]`` table on 2.0's final DEF that keeps placement, clock tree (the spare flops
excepted), ports, pins, pin order and outline. Timing into and out of the macros, power
and IR drop rest on the macros' typical-only views and are estimates.

Result
------

Run spares-s1, ``signoff run signoff/mrn_950mhz_spares.toml`` on the layout of run
spares-t9 (commit ``c0e9eff``): every check passed but ``record``, which had no row for
the new level yet (``SIGNOFF FAIL ... failed: record``); frozen 0 changes in placement,
clock tree, ports, pins, pin order and outline, with 1,008 cells added and 472 nets
rerouted. The release run signs it off with ``--record`` (runs/release.rst).

2.0 (run grade-s3) against the spare base (run spares-s1), by sign-off:

=====================================  ====================  ====================
figure                                 2.0, grade-s3         spare base, spares-s1
=====================================  ====================  ====================
setup, SS, func and mbist              +15.9 ps              +14.9 ps
hold, FF, func and mbist               +15.1 ps              +14.3 ps
hold, SS, func and mbist               +40.4 ps              +40.4 ps
setup, SS, shift                       +1,877 ps             +1,877 ps
hold, FF, shift (``scan_en``)          +6.4 ps               +6.9 ps
hold, SS, shift                        +26.5 ps              +26.3 ps
clock skew, SS                         23.2 ps               27.1 ps
port registers' skew, SS               10.6 ps               18.4 ps (30 by the spec)
clock-pin slew, TT                     27.2 ps               38.5 ps (60 by sign-off)
clock power, TT                        2.49 mW               2.55 mW
power at the workload, TT              51.71 mW              51.89 mW
IR drop, VDD and VSS                   1.66%, 1.72%          1.66%, 1.73%
placed cells                           57,371                58,379
utilization of the core                51.98%                52.59%
wire length                            581,788 um            583,346 um
=====================================  ====================  ====================

The worst clock-pin slew is at the spare flop ``spare_c22_dff1``, and the port
register furthest from the mean is ``u_bist.bist_active``, whose leaf took a cluster's
flops. The shift hold from ``scan_en``, the block's smallest margin, moved by +0.5 ps.

The spare stage's own figures (``build/mrn_950mhz_spares/spares/summary.txt``): 56
clusters, 1,008 cells (112 SDFHx1, 112 NAND2x1, 112 NOR2x1, 112 INVx1, 168 AO22x1, 56
each of OA22x2, XOR2x1, BUFx4, BUFx4f, BUFx2, TIEHIx1 and TIELOx1), 4,623 fillers
removed and refilled, 112 tie nets added, 49 clock leaves re-pinned and rerouted, router
0 violations. Sign-off counts 472 nets rerouted, so the router moved some 311 neighbours
of those nets.

Census of the final DEF by the spares' connections (``scripts/spare_census.tcl``, make
``spares_checks``), by thirds of the die:

==========  ======  ======  ======
            west    centre  east
==========  ======  ======  ======
north       128     72      114
middle      144     143     137
south       104     62      104
==========  ======  ======  ======

No cell is half tied. The farthest standard cell from a cluster's centroid is 17.5 um
away (``rebuffer2216``), over the plan's 15 um, because a cluster's flops stand up to
14 um toward their leaf and pull its centroid with them, and the clusters beside the
predictor's columns move out of their channels.

The own checks on the final layout (``make spares_checks``): floorplan check with 2.0's
1,559 ports frozen, 1,008 spares by their connections, every one of 5,678 scan flops on
16 chains of 354 to 355 (112 spare flops left out), every chain inverting as 2.0's Pin
order lists; scan flush through every chain; four-state reset run on the final netlist;
BIST paths of all 18 macros; SLVT 0.73% of the cells; Pin order tables equal to 1.1's
and 2.0's. Each check is seen failing on a spare fault: an unchained used flop, a flop
and a NAND2 each with one input untied, a flop alone in a chain, a used flop without
reset, a spare as a second BIST mux level.

Runs
----

spares-t1
  Each spare flop on the leaf with the nearest register. Eight flops fell on
  ``clknet_leaf_169_clk``, whose fanout went from 5 to 13: the launch of
  ``u_tracker.entry_valid[1]`` came 20.5 ps later and the tracker path to
  ``g_entry[32].count[0]`` read -12.4 ps by the flow (+16.3 on 2.0). Two earlier tries
  stopped in the script (a connection to a dont_touch cell, a centre search that
  swung between two keep-outs).

spares-t2
  One leaf a cluster, among leaves whose registers have 40 ps of setup and 20 ps of
  hold by the flow (57 of 134). The clock was clean, but a record write path read
  -11.7 ps: the router had moved 1,324 nets beyond the 168 that it was given (67 of them
  grew by over 5%, one by 34 um), and on ``u_predict.u_bank_7.row[60]`` to
  ``u_train.u_bank_0`` wdata[28] the output net of ``_76208_`` went from 3.8 to 9.3 fF.

spares-t3 and spares-t4
  Every other net held as special wiring: the new cells' pins had no access
  (DRT-0073). Held but for the 2,270 nets with a shape over a new cell on M1 to M3:
  6 violations were left after three router calls and the extraction refused the
  layout. Holding was dropped for the spare stage; the ECO holds (its spares are
  already reached).

spares-t5
  Clusters 2 um clear of the record and store tables' pin faces too: the write path
  read -7.2 ps by the flow. A sign-off of timing and frozen alone (--only) passed
  slack in every mode, but the flow's clock report showed 145 ps of slew at a
  cluster's flops 40 um from their leaf and a port register 31.4 ps from the mean.

spares-t6 to spares-t8
  Guards lowered to 15 and 10 ps (118 leaves qualify) and a reach of 10, 20 and 30 um
  from a cluster's centre: each stopped where no free-running leaf was in reach, at the
  south-west corner, the tracker's gated region and the north edge.

spares-t9
  Reach 40 um, at most two clusters a leaf (seven leaves took two), the flops up to
  14 um toward their leaf: setup -0.7 ps by the flow as on 2.0 (the feedthrough, which
  sign-off reads at +39 ps), clock-pin slew 57.7 ps at SS, port registers within
  21.1 ps of the mean by the flow. Signed off as run spares-s1.

Unchecked
---------

- The spare flops' clock pins and the tie nets were routed with the neighbours free;
  sign-off times the result, but the 311 neighbours were not listed one by one.
- DRC samples the deck's windows, and the macros are black boxes in DRC and LVS.

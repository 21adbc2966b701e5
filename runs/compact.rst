Compact derivative (release 3.0)
================================

Release 3.0 is release 2.1's function at 850 MHz in a die of 92.61 x 185.22 um (17,153
um2), a new implementation from synthesis with spares designed in (Specification, The
compact derivative). The layout of run compact-t2 is the one signed off: ``SIGNOFF PASS
mrn_compact: 28 passed`` in run compact-s2 (commit ``fb90db1``, ``--record``), final DEF
sha256 ``e5141e96...``. No outline attempt failed, so the ceiling was never in question.

.. image:: mrn_compact_beside_1_1.png
   :alt: release 1.1 and the compact derivative side by side at one scale

Area against release 1.1
------------------------

From the final databases by ``make compact_area_census compact_hold_census``; wire length
and synthesized cells from sign-off (1.1: runs/signoff.csv, run eco3; 3.0: run
compact-s2). Overflow is the global route's.

===========================================  ==================  ==================
figure                                       1.1                 3.0
===========================================  ==================  ==================
die                                          103.68 x 207.36 um  92.61 x 185.22 um
die area                                     21,499 um2          17,153 um2
core area                                    20,832 um2          16,558 um2
utilization (cells, taps, macros / core)     51.90%              65.12%
standard-cell density outside the macros     42.95%              56.54%
synthesized cells                            46,241              46,084
logic                                        44,975, 4,737.5     45,074, 4,754.4
registers                                    5,678, 2,083.2      5,680, 2,090.8
clock tree (buffers, inverters, gates)       592, 153.0          622, 158.0
port buffers                                 1,506, 120.1        1,400, 100.3
hold cells                                   3,493, 299.1        2,196, 145.5
spares                                       --                  1,008, 126.6
taps                                         5,170, 150.8        4,758, 138.7
macros                                       18, 3,268.6         18, 3,268.6
wire length                                  556,347 um          561,519 um
global route overflow                        0                   0
===========================================  ==================  ==================

Counts are cells and um2. The wire is about the same length in 21% less core, so the
wire per unit area rose 27%, not the plan's 12%; the global route still has no overflow,
and its tightest spot asks for 112% of what detailed routing fills with ease (1.2% of the
die over 100%), at the north end of column A.

Hold cells by kind (``hold<N>`` cells of the repair and ECO stages):

===================  ================  ================
kind                 1.1               3.0
===================  ================  ================
input ports          1,902, 174.9      724, 56.5
macro inputs         39, 2.8           338, 20.7
between registers    1,552, 121.4      1,134, 68.3
total                3,493, 299.1      2,196, 145.5
cells                BUFx2 1,969,      HB1xp67 1,526, HB2xp67 278,
                     BUFx4 1,524       HB3xp67 243, HB4xp67 140,
                                       BUFx2 9
===================  ================  ================

The hold cells take 153.6 um2 less than 1.1's, more than the spares' 126.6 um2. Most of
the saving is at the input ports: 12 ps of margin in place of 15, and a hold cell of 0.058
um2 for most pads in place of two buffers.

Timing, power and IR drop
-------------------------

Sign-off of run compact-s2. Timing into and out of the macros, power and IR drop rest on
the macros' typical-only views and are estimates.

===================================  ==================  ==================
figure                               1.1 (eco3)          3.0 (compact-s2)
===================================  ==================  ==================
setup, SS, func and mbist            +33.9 ps            +29.2 ps
hold, FF, func and mbist             +14.9 ps            +11.1 ps
hold, SS                             +43.6 ps            +24.1 ps, shift +15.9 ps
hold, FF, shift                      +6.8 ps             +3.2 ps
clock insertion, SS                  --                  299.8 ps
clock skew                           --                  24.2 ps
port registers from the mean, SS     7.3 ps              14.4 ps
clock-pin slew, TT                   --                  33.1 ps
power at the workload, TT            46.44 mW            46.49 mW
IR drop, VDD / VSS                   1.49% / 1.55%       1.25% / 1.33%
===================================  ==================  ==================

The worst setup path is the tracker's free port, ``rt_free_tag[51]`` to
``u_tracker.free_group[12]``. The least hold is ``scan_en`` to
``u_ldb.ldb_out_data[229]`` in shift at FF (+3.2 ps), as in every layout of the block
the smallest margin; the flow read 12.2 ps there. The drop is at the store-table banks
of pipe 1, midway between two rows of bumps.

Runs
----

**compact-t1** (trial, floorplan to global route). The floorplan, spare stage and
placement ran as planned: 57.3% of the core for the synthesized cells, taps and macros,
placed setup +24.6 ps, overflow 0. The stitch stage left 136 flops off the chains, not the
112 spare flops: 24 flops of the design have a D that synthesis tied (CD-6). Fixed by
asking also that the flop's QN drives nothing.

**compact-t2** (the layout signed off). With the spares' test fixed, hold repaired to
12 ps with the kit's hold cells: 16 chains of 355, 1,113 hold cells at the repair stage
(155 at macro inputs, 463 behind ports), global route +16.0 ps and overflow 0, routed
+13.4 ps of setup and +12.2 ps of hold by the flow, router 0, no ECO edit, 65.12%.

**compact-s1** (sign-off of compact-t2). 27 checks passed; ``ir`` stopped on feed points
off the die (``['M9', 15.574, -0.223] lies on no wire of VDD``), since 1.0's bump grid
centred on this die puts two rows of pads 0.22 um past the edge (CD-7), and ``record``
had no row yet. Setup +29.2 ps, shift hold +3.2 ps.

**compact-t3** (trial, channels). Pin-side channels sized from the counts with one hold
cell a pin, 2.62 and 3.77 um: west band 36.18 um, global route +45.7 ps and overflow 0,
densest channel 60.5%. The router left 36 violations after three calls, 31 of them
shorts on M6 at x 38.0 to 38.4 and 49.7 to 55.7 um, the pin edges of predictor columns A
and B, and the run stopped before the ECO stage. The channels keep 1.0's widths.

**compact-t4** (routed ECO at 15 ps of hold). To lift ``scan_en`` in shift, the ECO stage
repaired hold to 15 ps: it added 1,135 hold cells and took utilization to 65.51%. The ECO
went back to 12 ps, since +3.2 ps holds at sign-off with the SDC's 8 ps of uncertainty.

**compact-s2** (commit ``fb90db1``, the layout of compact-t2 with the feed points fixed).
``SIGNOFF PASS mrn_compact: 28 passed``, ``--record``:

::

    PASS  slack        54 of 54 items passed, 487 s
    PASS  clocks       15 of 15 items passed
    PASS  ir           2 of 2 items passed, 838 s
    PASS  drc          3 of 3 items passed, 698 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS mrn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

**compact-r1** (``--release`` on the working build of ``3c41c96``, whose compact layout
is that of compact-s2). ``SIGNOFF PASS mrn_compact: 29 passed``; the release bars found
nothing open, and ``record`` passed against the rows of compact-s2 (26 minutes).

Own checks
----------

``make compact_checks`` on the final layout of compact-t2 passed: die 92.61 x 185.22 um,
17,153.2 um2, aspect 2.0000; netlist, taps, macros and spares 58.09% of the core (at most
66%); every port on its scaled place; 16 chains of 355, each inverting, with the 112 spare
flops left out; SLVT 0%; the Pin order with 1.1's order on every edge (491, 374, 301 and
393 pins west, north, east and south), the 289 bus bits at one x, ``clk`` 0.006 um and
``rst_n`` 0.870 um from the middle of the west edge; scan flush, four-state reset of the
netlist and of the RTL, BIST paths. Each new check was seen failing on a copy with one
fault, and the five spare faults of 2.1 failed as before.

Spare census by connection (final DEF): 56 clusters of 18 cells, the mix of the settings,
none half tied.

======================  ======  ======  ======
region                  west    centre  east
======================  ======  ======  ======
north                   126     72      108
middle                  144     180     108
south                   108     54      108
======================  ======  ======  ======

The farthest standard cell stands 16.4 um from a cluster centroid, over the plan's about
15 um: it lies in column B's pin-side channel, which the spares keep clear, so its
nearest clusters stand across the columns (2.1: 17.5 um).

Unchecked
---------

- DRC runs on the deck's sampled windows, and the macros are black boxes in DRC and LVS.
- The mutant ``u_predict.u_bank_2.row_load`` stuck at 1 survives, as in every release.
- The wire per area is 27% above 1.1's; no region overflowed, so no floorplan answer was
  needed.

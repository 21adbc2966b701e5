Sixteen predictor banks (release 4.0), first full pass and RTL freeze
===================================================================

Release 4.0 holds the predictor's 4,096 entries in sixteen 64x64 banks, a new
implementation from synthesis beside the seven released levels (Specification, Sixteen
predictor banks). This record takes it from the first synthesis through the trial
floorplans to a first full pass, the RTL freeze and full passes at the outline fixed
then. The level is not signed off. Its sign-off run on the committed layout, banks16-s3,
passes 27 checks and leaves ``electrical`` (two collar-mux outputs over the slew limit at
SS) and ``record`` (no row before sign-off) open, both listed in ``tb/pending`` under the
locked row ``mrn_banks16:*``: ``SIGNOFF OPEN``. Slack is met in every mode and corner. The
function passes with both lookup figures at their goals.

.. image:: mrn_banks16.png
   :alt: routed layout of the sixteen-bank level, four predictor columns of four banks facing west, record banks and store tables to the east

The RTL has not changed since the first synthesis (commit ``371ee26`` holds it). Runs
banks16-t1, -m1, -r1 and -s1 ran at the trial outline, before commit ``f230482`` fixed
the outline; banks16-t2 and -s2 ran on commit ``371ee26``, and banks16-t3 and -s3 add the
``rst_n`` pin of commit ``9f02c2c``. Timing into and out of the macros, power and IR drop
rest on the macros' typical-only views and are estimates.

First synthesis
---------------

``make banks16_synth`` at 1.176 ns and SS gives 50,667 cells (50,641 standard cells and
26 macros), 6,446 registers and 11,231.5 um2 by Liberty, with the estimate met by 2 ps.
``make banks16_units`` counts the cells by unit. Synthesis keeps the names of registers,
clock gates, collar muxes and macros only, so every other cell counts for the unit of the
nearest named cell that its output reaches. Areas are the LEF's.

=============  ================  ================  =========
unit           3.1 (cells, um2)  4.0 (cells, um2)  change
=============  ================  ================  =========
u_predict      19,744, 2,669.5   24,354, 3,311.8   +4,610
u_tracker      19,346, 2,343.9   19,152, 2,345.2   -194
u_verify       3,915, 597.1      3,849, 595.7      -66
u_train        1,458, 213.3      1,552, 226.2      +94
u_ldb          871, 181.9        871, 181.9        0
u_config       197, 25.3         228, 29.4         +31
u_bist         203, 26.8         216, 29.1         +13
not reached    425, 19.4         419, 18.9         -6
macros         18, 3,268.6       26, 4,766.7       +8
total          46,177, 9,345.8   50,667, 11,504.9  +4,490
=============  ================  ================  =========

The plan expected about 4,700 more cells and 51,000 in all (design review SB-4); the
first synthesis adds 4,490, nearly all in the predictor (512 row-register flops, the
16-bank arbitration and the 64:1 select). The eight new collars are inside u_predict.

Trial outline
-------------

The floorplan stage at the plan's 113.40 x 226.80 um read the netlist's 6,738.2 um2 of
standard cells, 4,766.7 um2 of macros and 189.5 um2 of taps. With 55 spare clusters of
2.1's mix (990 cells, 124.3 um2) that is 11,819 um2, which at 52% asks for a core of
22,729 um2. On 1.0's 0.27 um grid and 1.08 um core margin the smallest 2:1 die is
108.27 x 216.54 um (core 22,748 um2).

Arrangements
------------

Both arrangements of the plan were laid out from the same netlist at the trial outline,
through detailed routing (runs banks16-t1 and banks16-m1). Each 64x64 pin face has a
6.80 um channel; the mirrored pairs share channels of 13.60 um.

==============================================  ===================  ===================
figure                                          west (banks16-t1)    mirrored (banks16-m1)
==============================================  ===================  ===================
column x (A, B, C, D), um                       20.90, 36.07,        14.69, 36.88,
                                                51.57, 66.74         46.60, 68.85
west band, training band                        19.49, 1.40 um       13.07, 0.97 um
global route overflow                           0                    0
router markers (whole die, three passes)        0                    0
placed worst setup, SS                          +16.1 ps             +12.3 ps
==============================================  ===================  ===================

Worst setup at SS by class of path (``make banks16_path_classes``), placed and with the
global route's parasitics after the tree and repair:

=============================================  ===========  ===========  ===========  ===========
class                                          west, place  mirr, place  west, route  mirr, route
=============================================  ===========  ===========  ===========  ===========
P1, hash and arbitration to read address       +287.1       +259.4       +232.9       +219.7
P3, row registers through the 64:1 select      +157.6       +106.4       +40.0        +79.6
T4, predictor write                            +355.9       +371.9       +25.2        +169.6
``rt_free_tag`` through the F0 ranking         +16.1        +12.3        +29.0        +8.1
P4 and P5 into the tracker                     +94.8        +61.2        +30.9        +18.1
``rn_flush``                                   +78.7        +81.1        +30.4        +14.5
every path                                     +16.1        +12.3        +7.6         +4.1
=============================================  ===========  ===========  ===========  ===========

.. image:: mrn_banks16_arrangements.png
   :alt: west arrangement (left) and mirrored arrangement (right) at the trial outline, routed cells and the congestion map of each

- Neither arrangement leaves a router marker, at the pin edges or elsewhere, so the
  channel width of design review SB-1 holds in both and the routes do not decide. The
  congestion maps show the channels and the band over the columns hottest in both. In
  the mirrored one the two shared channels run hotter along their whole height.
- The west arrangement is faster on the three paths that the new floorplan moves (the
  free path, the tracker update and ``rn_flush``) and on every path together; the
  mirrored one is faster on P3 and the write, which have margin in both.
- We chose the west arrangement: every column faces west, as column B of 1.0.

The tracker spreads over the south strip and into the channels (its named cells span x
20 to 106 um and y 3 to 88 um at placement, against ``rt_`` pins at x 19.7 to 31.2 um).
Run banks16-r1 held the tracker's named cells (1,214, mostly registers) in an inclusive
region of the south-west strip (1.08 to 80.0 by 1.08 to 52.0 um) before global
placement. Placed setup fell to -47.1 ps (P4 and P5 into the tracker, ``rn_pred_tag[32]``
to ``entry_valid[36]``) and the free path to -4.4 ps, because the registers left their
unnamed logic and the ring behind. We dropped the region; both paths met without it.

First full pass and sign-off
----------------------------

Run banks16-t1 continued the west arrangement to the final stage: scan (16 chains),
clock tree, repair over func and shift (BI-8), global and detailed routing with no
marker, a routed ECO that added 1,106 hold cells and resized 79, fill and the final
reports. Sign-off run banks16-s1 (at the trial outline, final DEF sha256 ``4880da99...``)
ended::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 4 pins over; worst u_predict.u_bank_2.u_wr_data_mux._052_/Y 0.4015 ns (at most 0.32), hold15125/Y 0.3677 ns (at most 0.32)
    PASS  slack        54 of 54 items passed
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mrn_banks16 (not signed off): 27 passed; failed: electrical, record

Setup at SS +18.3 ps (``rt_free_tag[49]`` to ``u_tracker.free_group[28]``), hold at FF
+15.4 ps, IR drop 1.49% VDD and 1.51% VSS, 53.95 mW, 700,140 um of wire. The slew misses
are a collar mux of predictor bank 2 placed in column B's channel, east of its own
column, whose net to ``wdata_in[49]`` runs 145 um, and three HB1xp67 hold cells about
50 um from record bank 2's write pins.

RTL freeze
----------

No path of the first full pass called for an RTL change: P1 kept +233 ps. The RTL already
decodes each slot's bank one-hot in P0 (``slot_want`` into the ``want`` registers, as
since 1.0), so the fallback of design review SB-2 is in place and was not needed further. The RTL of the first synthesis is frozen (Specification,
RTL freeze). ``make banks16_area_census`` on banks16-t1's final database:

======================  ==========  ===========
kind                    cells       area (um2)
======================  ==========  ===========
macros                  26          4,766.7
taps                    6,496       189.4
spares                  990         124.3
hold cells              3,503       223.9
clock tree              967         269.0
port buffers            1,517       105.0
registers               6,446       2,374.2
logic                   49,500      5,249.2
total                               13,301.7
======================  ==========  ===========

At 52% that asks for a core of 25,580 um2, and the smallest 2:1 die on the grid is
114.75 x 229.50 um (core 112.59 x 227.34 um, 25,596 um2, 51.97%; 114.48 um gives 25,474
um2, too little). The plan estimated about 113 x 226 um. This is the level's fixed
outline in ``flow/mrn_banks16/settings.tcl`` and joins the locked limits next.

Full pass at the fixed outline
------------------------------

Run banks16-t2 (commit ``371ee26``, final DEF sha256 ``3f308de5...``) is the same flow
at 114.75 x 229.50 um with the ports scaled again.

=================================  =====================================================
stage                              figures (flow)
=================================  =====================================================
placed                             -35.6 ps (``rst_n`` to ``cfg_req_ready``, port to port);
                                   every other path +14.2 ps or more; 6% of the die over
                                   100% in a trial route, tightest 115% in column A's channel
repair (func and shift)            +6.9 ps; hold 11.9 ps in both modes; 1,424 hold cells
global route                       +27.7 ps, overflow 0
detailed route                     +24.8 ps, 0 markers, 0 antenna violations
ECO                                nothing to repair (hold 12.4 ps, margin 12 ps)
final                              51.21% utilization; flow IR 0.70% VDD, 0.71% VSS
=================================  =====================================================

The placed miss is the feedthrough from ``rst_n`` at the middle of the west edge to
``cfg_req_ready`` on the north edge, which the wider die made longer; repair buffers it.
Placed timing is within 5% of the period (58.8 ps) on every path.

Sign-off run banks16-s2 (the same build, every mode)::

    FAIL  electrical   16 of 19 items passed, 564 s
            fail slew/func/SS: 3 pins over; worst hold14523/Y 0.4136 ns (at most 0.32), hold14167/Y 0.393 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst hold14523/Y 0.4136 ns (at most 0.32), hold14167/Y 0.393 ns (at most 0.32)
            fail slew/mbist/SS: 3 pins over; worst hold14523/Y 0.4136 ns (at most 0.32), hold14167/Y 0.393 ns (at most 0.32)
    PASS  slack        54 of 54 items passed, 565 s
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mrn_banks16 (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

====================================  ============================================================
figure (banks16-s2)                   value
====================================  ============================================================
setup, func and mbist, SS             +29.1 ps (``rn_is_store[0]`` to ``u_lanes.store_tag[13]``);
                                      TT +204.6, FF +300.4
setup to outputs, SS                  +59.4 ps (``ldb_out_data[157]``)
hold, func and mbist                  FF +11.2 ps (``u_write_0.write_data[1]`` to
                                      ``u_pipe_2.compare_addr[42]/SI``), SS +36.6 ps
shift, SS setup and FF hold           +4,271 ps; +11.2 ps (the same scan path)
``scan_en`` hold in shift, FF         +40.1 ps (layout tool on sign-off's FF parasitics)
port registers' clock skew            11.1 ps SS, 8.7 TT, 7.7 FF (at most 30)
clock-pin slew, TT                    31.5 ps (at most 60)
slew at SS                            3 pins over 0.32 ns (hold cells, below)
static IR drop                        1.41% VDD, 1.43% VSS (at most 3%)
power at the workload, TT             53.20 mW (3.1: 46.50 mW)
wire length                           651,480 um
cells                                 50,352 (size check, buffers and ties aside); 68,039 placed
router, DRC, LVS                      0 markers, opens and shorts; deck passes; traced
equivalence                           6,498 registers and 3,364 macro inputs proved equal
gate-level runs                       24 of 24 on the synthesized and the final netlist
coverage, mutants                     100%, 99.4%; 30 of 30, 20 of 20
goals                                 4 and 3 a cycle, latencies 5 and 4, MBIST 646 cycles,
                                      random 3.64, straight-line 4.00
====================================  ============================================================

Worst slack by mode and corner in run banks16-s2 (ps):

======  ============  ============  ============  ============  ============  ============
mode    setup SS      hold SS       setup TT      hold TT       setup FF      hold FF
======  ============  ============  ============  ============  ============  ============
func    +29.1         +36.6         +204.6        +22.7         +300.4        +11.2
shift   +4,271.4      +36.6         +4,846.6      +22.7         +5,156.2      +11.2
mbist   +29.1         +36.6         +204.6        +22.7         +300.4        +11.2
======  ============  ============  ============  ============  ============  ============

Hold cells by kind (``hold<N>`` cells of the final database): 1,435 behind input ports
(103.8 um2), 168 on macro inputs (10.2 um2) and 1,553 between registers (93.4 um2), 3,156
in all (207.4 um2): HB1xp67 1,878, HB2xp67 995, HB3xp67 227, HB4xp67 23, BUFx4 23, BUFx2
9, BUFx3 1.

Timing scan shift beside the functional mode in the repair, ECO and final stages (design
review BI-8) did what 3.0 and 3.1 lacked: ``scan_en`` no longer holds the least margin
(+40.1 ps in banks16-s2 and +22.0 ps in banks16-s3, against +3.2 ps in 3.0 and +3.7 ps
in 3.1). No delay cell at the port was needed.

In banks16-s2 the slew misses are three HB1xp67 hold cells that drive 61 to 70 um to
record bank 1's write pins (``waddr_in[0]``, ``waddr_in[2]``, ``wdata_in[29]``). The bank's collar muxes
stand about 35 um west and 35 um north of the macro, because the training band between
column D and the record banks is 1.78 um wide (design review SB-5). The flow repairs slew
before the hold cells go in and never after.

Full pass with ``rst_n`` at the middle
--------------------------------------

The level's Pin order check failed on banks16-t2: scaling 1.1's ports to the taller west
edge put ``rst_n`` 1.122 um from the middle, where the Pin order allows 1.0 um. Since commit
``9f02c2c``, scripts/scale_pins.tcl keeps 1.1's distance from the middle for ``clk`` and
``rst_n`` when an edge grows (0.978 um; release 3.0's pins, which shrink, are unchanged).
Run banks16-t3 is the flow again with that one pin moved (final DEF sha256
``e9af9d2e...``): placed +26.0 ps, after repair +16.3 ps, global route +7.5 ps with no
overflow, detailed route +14.8 ps with 0 markers, nothing for the ECO to repair, final
+16.9 ps (flow figures), 51.15% utilization. It is the level's layout in this checkout.

Sign-off run banks16-s3 on it::

    OPEN  electrical   16 of 19 items passed, 790 s
            fail slew/func/SS: 2 pins over; worst u_predict.u_bank_12.u_wr_data_mux._006_/Y 0.3466 ns (at most 0.32), u_predict.u_bank_12.u_wr_data_mux._018_/Y 0.3345 ns (at most 0.32)
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN mrn_banks16 (not signed off): 27 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Worst slack by mode and corner in run banks16-s3 (ps):

======  ============  ============  ============  ============  ============  ============
mode    setup SS      hold SS       setup TT      hold TT       setup FF      hold FF
======  ============  ============  ============  ============  ============  ============
func    +23.8         +29.8         +213.4        +20.1         +312.9        +11.5
shift   +4,524.7      +29.8         +4,994.5      +20.1         +5,240.7      +11.5
mbist   +23.8         +29.8         +213.4        +20.1         +312.9        +11.5
======  ============  ============  ============  ============  ============  ============

- Setup at SS: ``rn_is_store[0]`` to ``u_predict.u_lanes.store_tag[6]``. Hold at FF:
  ``u_verify.g_entry[7].epoch[1]`` to ``g_entry[42].epoch[0]/SI``, a scan path.
- ``scan_en`` in shift at FF: +22.0 ps (the layout tool on sign-off's FF parasitics).
- Port registers' clock skew 8.9 ps at SS, clock-pin slew 32.0 ps at TT.
- IR drop 1.42% VDD and 1.43% VSS; 53.13 mW at the workload; 656,767 um of wire; 50,352
  cells by the size check and 68,133 placed; router, DRC (56 of 276 windows), LVS,
  equivalence, the 24 gate-level runs, coverage and mutants pass.
- Hold cells: 981 behind input ports (72.5 um2), 134 on macro inputs (7.8 um2), 1,488
  between registers (88.0 um2), 2,603 in all (168.3 um2): HB1xp67 1,841, HB2xp67 460,
  HB3xp67 208, HB4xp67 82, BUFx2 12.

The slew misses moved with the pin: now two AO22x1 collar muxes of predictor bank 12 stand
east of column D, behind their own macro, and their nets to ``wdata_in[3]`` and
``wdata_in[15]`` run 86 um round it. In banks16-s1 it was a collar mux of bank 2 in column
B's channel (145 um), and in banks16-s2 hold cells 35 um from record bank 1. Each time a
cell between the write data and a macro pin left the macro's pin channel, drawn by drivers
in the training logic, whose band is 1.40 to 1.78 um wide (design review SB-5). Closure
will keep the collars in their channels and repair slew after hold.

Own checks
----------

``make banks16_placed_checks`` (in CI) and ``make banks16_checks`` pass on banks16-t3's
placed and final layouts:

- floorplan: the fixed outline, 2:1; 16 predictor banks R0 in four columns of four from
  west to east with the lowest number to the north, record banks R0, store tables MY;
  halos and pin-side channels of 26 macros (narrowest 64x64 channel 6.81 um against
  6.80); every port at its line of ``flow/mrn_banks16/pins.tcl``; 990 spares, none half
  tied, clear of the macros and their channels; 46.20% of the core for the netlist, taps,
  macros and spares (52% allowed); 16 chains of 402 to 403 flops, every one of 6,446
  scan flops chained, 110 spare flops left out;
- SLVT 0%; Pin order against 1.1's along every edge, each bus bit at one x, ``clk`` and
  ``rst_n`` at the middle of the west edge; spare census (55 clusters of 18); scan flush
  through 16 chains; four-state reset of the netlist and the RTL; BIST paths over 26
  macros (read data straight into the row registers, at most one mux ahead of each pin);
  2.1's spare faults.

Each check that the level adds was seen failing on a copy with one fault: the die 0.27 um
wider, a bus pin a track off, a spare in bank 13's channel, a spare flop in a chain, banks
5 and 6 exchanged, bank 9 1 um toward column B (channel 6.14 um), columns A and C
mirrored (and, with the mirrored arrangement in the settings, a shared channel of 6.81
um against 13.6), the utilization setting under the layout's, two ``rn_pc`` pins swapped,
``rst_n`` 2 um off, a cluster dropped, a BIST gate on bank 15's read data, a second mux
level ahead of its address and the check run for 18 macros. The farthest standard cell
lies 32.6 um from a spare cluster (``u_predict.u_bank_9.row[40]``), over the plan's 15
um, because the four columns and their channels hold no cluster; the census reports it
and, as in 3.0, does not fail on it.

Released layouts
----------------

The flow's shared stages changed only through settings that are empty for the released
levels. ``make layouts`` on a clean clone of commit ``cad6234`` with an empty build folder
and home rebuilt the seven released layouts in 34.6 minutes, and each final DEF came out
byte for byte (sha256): 1.0 ``c0e444c9...``, 1.1 ``8f325075...``, 2.0 ``a31240df...``,
2.1's spare base ``ec30e2e7...``, 2.1 ``402b8c5e...``, 3.0 ``e5141e96...``, 3.1
``b0fcccbc...``. A first attempt on commit ``c2b2ea0`` stopped in 2.1's spare stage, which
loads its database without the flow's loader and met the mode flag unset; commit
``d17b2d1`` gives the flag a default. ``make banks16_layout`` on the same clone rebuilt
banks16-t3's final DEF byte for byte (``e9af9d2e...``).

Continuous integration
----------------------

CI adds a fifth chain for the level at 3 threads (the grade's drops to 4 and the function
checks' to 2, 15 in all): the lock, design and bench checks of its copy, its four-state
reset run, synthesis and the stages through placement, equivalence of the placed netlist
with the copy's RTL, the early sign-off on the placed DEF and the placed checks. On a clean
clone of commit ``ef6b88e`` with an empty home, ``.ci/run`` passed 26 steps and failed none
in 519 s (8 min 39 s). The level's steps took 105, 0, 46, 16, 299 and 39 s.

Not run or not judged
---------------------

- The level is not signed off; closure and the release follow separately.
- DRC is judged on sampled windows, the macros are black boxes in DRC and LVS, and every
  figure through a macro is an estimate on its typical-only view.
- The mirrored arrangement and the tracker region were judged at the trial outline only.

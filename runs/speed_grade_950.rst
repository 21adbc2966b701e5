950 MHz grade (release 2.0)
===========================

Release 2.0 is release 1.1's function closed at 950 MHz (1.052 ns at SS, 0.63 V, 100 C)
as a second implementation at 1.1's outline, ports, pin positions and pin order. The grade
is signed off by ``signoff/mrn_950mhz.toml`` (the locked ``mrn_950mhz.limits.toml``, its
own feed points, and a ``[frozen]`` table on 1.1's final DEF that keeps ports, pins, pin
order and outline). Its stages run 1.0's flow scripts in ``build/mrn_950mhz`` with the
settings file ``flow/mrn_950mhz/settings.tcl`` read over 1.0's, and add three stages of
their own: ``plan`` (planned nets), ``vtswap`` (SLVT after placement) and
``vtswap_routed`` (SLVT on the routed database, ahead of the ECO stage). Timing into and
out of the macros, power and IR drop rest on the macros' typical-only views and are
estimates.

Result
------

Run grade-s3, ``signoff run signoff/mrn_950mhz.toml --record`` on the layout of commit
``4ef46f0`` (run grade-t7): ``SIGNOFF PASS mrn_950mhz: 29 passed`` (antenna, rebuilt,
levels and faults not applicable; record written). Figures of the sign-off:

=================================  ==========================================================
figure                             grade-s3
=================================  ==========================================================
setup, SS, func and mbist          +15.9 ps, ``rn_flush`` to ``u_predict.u_lanes.store_tag[5]``
rst_n to cfg_req_ready, SS         +39.0 ps setup, +57.3 ps hold
hold, FF, func and mbist           +15.1 ps (``u_verify.u_pipe_1`` to ``u_write_0``, scan input)
hold, SS, func and mbist           +40.4 ps
hold, FF, shift                    +6.4 ps, ``scan_en`` to ``u_ldb.stage1_data[181]/SE``
setup, SS, shift                   +4,796.9 ps (``scan_en``), +1,877 ps (rst_n to cfg_req_ready)
port registers' clock arrival      10.6 ps from the mean at SS (specification: 30 ps)
clock-pin slew, TT                 27.2 ps (limit 60 ps)
power at the workload, TT          51.71 mW (release 1.1: 46.44 mW)
IR drop                            VDD 1.66%, VSS 1.72% (limit 3%), grid and bumps of 1.1
bench at 1.052 ns                  4 predictions and 3 verifies a cycle, latencies 5 and 4,
                                   MBIST 1,286 cycles
gate-level runs                    synthesized and final netlists, every bench test, 4 starts
cells                              46,236 synthesized (sign-off size check), 57,371 placed
                                   (1.1: 46,241 and 56,244)
=================================  ==========================================================

The project's own checks on the grade's final netlist and layout (``make grade_checks``,
this build): scan flush through 16 chains of 354 to 355 flops, every bit; the four-state
reset run on the patched RTL (zero and unknown data) and on the final netlist; the BIST
path check on all 18 macros; the floorplan check with 1.1's 1,559 ports frozen (the same
check fails on a copy with the ``rst_n`` pin one track up, ``make grade_placed_checks``);
SLVT 0.74% of 57,371 cells; the committed frozen-port file equal to one written from
this build's 1.1 DEF; and the grade's Pin order equal to 1.1's in every pin table
(``make grade_pin_order``).

The trial
---------

The trial (``make grade_trial``, commit ``4ef46f0``) synthesizes the patched RTL at
1.052 ns (47,062 cells, 5,678 registers; the synthesis estimate missed by 36 ps on
``rst_n`` to ``cfg_req_ready``) and places it by 1.0's stages on the frozen floorplan,
with 1.1's ports, before any planned net or SLVT. Placed timing at SS, with ideal clocks,
uncertainty and derates in (``build/mrn_950mhz_trial/place/named_paths.txt``):

=============================================  =========  ===================================
path                                           slack      start and end
=============================================  =========  ===================================
``rst_n`` to ``cfg_req_ready``                 -54.1 ps   pin to pin, 130 um apart
tracker free port path                         -20.0 ps   ``rt_free_tag[71]`` to
                                                          ``u_tracker.free_earlier[22]``
tracker update, register to register           +26.3 ps   ``free_tag[49]`` to
                                                          ``g_entry[45].count[9]``
``rn_flush`` into the block                    +29.7 ps   to ``u_lanes.store_tag[11]``
=============================================  =========  ===================================

The plan expected the tracker update and ``rn_flush`` near -90 ps at placement; with
ideal clocks they had margin, and the worst path was the one combinational pin-to-pin
path of the block (design review SG-6). The worst two, cell by cell (L, R and SL in the
names are LVT, RVT and SLVT):

::

    rst_n (in)                         420.0 + 7.7    input budget 420 ps
    input8036/Y   BUFx3_ASAP7_75t_L    29.1
    rebuffer3430/Y INVx6_ASAP7_75t_L   13.3
    rebuffer3444/Y INVx8_ASAP7_75t_L   11.7
    _71841_/Y     AND2x2_ASAP7_75t_L   91.9           with the wire from the west pin
    output8133/Y  BUFx3_ASAP7_75t_L    27.1
    cfg_req_ready (out)                601.1 arrival, 547.0 required: -54.1 ps

    rt_free_tag[71] (in)               530.0 + 8.1    input budget 530 ps
    input8105/Y   BUFx3_ASAP7_75t_L    32.3
    _51913_/Y     INVx1_ASAP7_75t_L    35.7
    _52189_/Y     AO32x1_ASAP7_75t_L   40.9
    _52190_/Y     AO33x2_ASAP7_75t_L   40.4
    _63271_/Y     AND5x1_ASAP7_75t_L   41.0
    _73991_/Y     AND5x1_ASAP7_75t_L   58.5
    _78981_/SN    FAx1_ASAP7_75t_L     91.9
    _81962_/CON   FAx1_ASAP7_75t_L     42.5
    _81963_/Y     INVx1_ASAP7_75t_L    22.7
    _82990_/SN    FAx1_ASAP7_75t_L     44.5
    u_tracker.free_earlier[22]/D  SDFHx1_ASAP7_75t_R, setup 48.3: -20.0 ps

The first trial of the session (run grade-trial-1, commit ``a001886``, before the ports
were frozen) went on to the routed stages: -36.8 ps routed on the same ``rst_n`` path and
every other path met, with 378 router violations left after detailed routing.

SLVT plan and count
-------------------

SLVT is put in by two scripted swaps (``flow/mrn_950mhz/vtswap.tcl``). Each round finds
the paths at SS under the target (up to 4,000 ends, worst first); on each path the cells
with the largest estimated gain (delay on the path times 15% for LVT, 32% for RVT) go to
their SLVT twin of the same footprint until the estimate covers the shortfall; timing is
found again and the next round starts. Clock gates, taps and ties stay. The swaps may
bring SLVT to 20% of the placed cells; repair keeps 1.0's bar on SLVT, so the count can
only fall behind them. The routed swap leaves a cell whose output has under 25 ps of hold
slack (design review SG-9).

==============================  =========  =========  =======  ======  ========================
stage (run grade-t7)            WNS before WNS after  cells    SLVT    stopped
==============================  =========  =========  =======  ======  ========================
vtswap, target +60 ps, placed   -20.0 ps   +30.8 ps   272      0.52%   the feedthrough left: no
                                                                       cell to swap on it
vtswap_routed, target +10 ps    -38.6 ps   -2.3 ps    329      0.76%   as above (flow timing)
final layout                    --         --         427      0.74%   of 57,371 cells
==============================  =========  =========  =======  ======  ========================

Cells and leakage by flavour (``make grade_flavours``: the kit's Liberty, each cell's
leakage the mean over its listed states, an estimate; the sign-off power check gives the
total at the workload):

=======  ===============================  ===============================  =================
flavour  grade, final                     release 1.1, final               grade, placed
=======  ===============================  ===============================  =================
LVT      14,021 (24.44%), 14.9 uW TT      8,268 (14.70%), 9.4 uW TT        17,525 (32.30%)
RVT      42,923 (74.82%), 5.7 uW TT       47,976 (85.30%), 6.4 uW TT       36,447 (67.18%)
SLVT     427 (0.74%), 8.0 uW TT           0                                282 (0.52%)
all      57,371, 28.7 uW TT, 272.5 uW SS  56,244, 15.8 uW TT, 179.5 uW SS  54,254
=======  ===============================  ===============================  =================

SLVT is 0.74% of the cells and 27.9% of the leakage at TT (18.0% at SS). Leakage is a
small part of the power: the grade's 51.71 mW at the workload against 1.1's 46.44 mW is
+11.3%, close to the clock's +11.8%.

Attempts
--------

Each run started from the last one's database where its inputs allowed, and each change
answers what the run before showed. Flow figures are the flow's own extraction at SS;
sign-off figures are the sign-off command's.

``grade-trial-1`` (commit ``a001886``): 1.0's stages on the grade's netlist, ports placed
by the plan's windows. Placed -46.5 ps, routed -36.8 ps, both on ``rst_n`` to
``cfg_req_ready``; every other path met. The detailed router stopped after four rounds
with 378 violations at the macros' pins (DRT-9910).

``grade-t2``: the ``plan`` stage builds the feedthrough (an SLVT buffer at the rst_n
pin, one M6-M7 wire, an SLVT AND2x6 driving the port) and the ``rn_flush`` tree; a swap
to +25 ps. Placed +41.1 ps on the feedthrough; routed -20.6 ps, 291 router violations.
A second detailed-route call on that database (``grade-dr2``) closed the route (0).

``grade-t3``: droute calls the router again while violations are left. Router 0; flow
-0.2 ps; sign-off ``slack`` +8.3 ps setup, +8.0 ps hold, but ``electrical`` failed: the
port ``cfg_req_ready`` had no buffer. The grade's Pin order then differed from 1.1's by up
to 10 um (SG-8).

``grade-a2`` (exploration at 7 threads): swap target +60 ps. Behind the tree +0.7 ps
(-10.3 at +25); routed -19.5 ps, ECO +3.3 ps. Judged enough to keep the target.

``grade-t4``: ports from 1.1's DEF; the feedthrough as an SLVT inverter at the rst_n pin
and an SLVT NOR2 of the complements with an SLVT port buffer (one stage fewer each side);
target +60; the ECO repairs to 10 ps of setup. Global route read -45.5 ps on 221 tracker
ends; repair resized 7,519 cells, legalization moved their neighbours, and the incremental
route gave -45.5 ps again. The tracker's registers spread from x = 23 to 95 um across the
macro columns, and the critical wires cross the training band between them (the router's
tightest area, 112%). Final -26.8 ps.

``grade-t5``: the SLVT swap on the routed database, which moves no cell or wire:
-38.6 to -2.3 ps (the feedthrough). The ECO stage's hold repair then added 841 buffers for
ends that the faster cells took under its 15 ps margin, and once routed they cost the
tracker update 60 ps: final -61.8 ps.

``grade-t6``: the routed swap leaves cells with under 25 ps of hold slack. Routed swap
-2.3 ps, ECO 828 hold buffers, final -0.7 ps (the feedthrough, kept from repair); every
other path +9.1 ps or more. Sign-off ``slack`` and ``electrical``: setup +18.4 ps, hold
+6.4 ps, both pass.

``grade-s1``: the whole sign-off of grade-t6 stopped in eight checks: the plan had named
new nets as their drivers (``rn_flush_group0``), which the sign-off's netlist reader
refuses. ``grade-t7`` (commit ``4ef46f0``) renamed them; its flow figures equal t6's.
``grade-s2``: every check passed except ``record`` (no row yet); ``grade-s3`` recorded.

Tracker, rn_flush and the feedthrough
-------------------------------------

Named paths (``make grade_paths``; the final stage on the flow's extraction):

================================  =========  ========  ========  =============  ========
path                              trial      plan      vtswap    droute         final
================================  =========  ========  ========  =============  ========
rst_n to cfg_req_ready            -54.1      +30.8     +30.8     -2.3           -0.7
rn_flush into the block           +29.7      +18.6     +60.8     +8.2           +11.6
tracker update                    +26.3      +26.3     +60.4     -38.6          +9.1
================================  =========  ========  ========  =============  ========

Sign-off reads the feedthrough at +39.0 ps and the worst ``rn_flush`` path at +15.9 ps,
the block's worst. The tracker update, final, runs from ``free_tag[28]`` (an SLVT flop)
through the tag fan-out (``rebuffer12356``, 33 loads) and 21 cells to
``g_entry[11].count[9]``; skew and the 5% derates read the launch clock 36 ps later than
the capture clock. The
feedthrough at sign-off: ``rst_n_feed`` INVx13_ASAP7_75t_SL at the pin, the M6-M7 wire,
``cfg_req_ready_gate`` NOR2x2_ASAP7_75t_SL and the port's BUFx4f_ASAP7_75t_SL.
``rn_flush``: ``rn_flush_root`` BUFx12f_ASAP7_75t_SL at the pin and six SLVT group drivers
(15, 4, 2, 1, 1 and 1 sinks); no restructuring of logic was needed, and no patch of the
grade's own.

Hold
----

At sign-off: func and mbist +15.1 ps at FF and +40.4 ps at SS; the feedthrough +32.7 ps at
FF; shift
+6.4 ps at FF from ``scan_en``, as 1.0's +6.4 ps and 1.1's +6.8 ps, the grade's smallest
margin. The flow read +8.7 ps on the feedthrough and +15.2 ps elsewhere.

Power and IR
------------

51.71 mW at the workload (TT, the bench's ``test=workload`` at 1.052 ns, macro power
1.79 and 0.79 mW from the locked limits), and static IR drop of 1.66% on VDD and 1.72% on
VSS on 1.1's grid and bumps; the worst points are the store-table macros
``u_verify.u_bank_p1_*``.

Picture
-------

.. image:: mrn_950mhz.png
   :alt: routed grade, cells only, SLVT cells highlighted

``runs/mrn_950mhz.png`` (``make grade_picture``): the routed grade without wires; SLVT
cells highlighted, most of them in the tracker at the south-west and south.

Open
----

- The tracker's placement spreads across the macro columns, and global routing reads its
  update 40 to 45 ps worse than placement; the swaps cover it. A placement region for the
  tracker was not tried.
- The flow's extraction reads the feedthrough 40 ps below sign-off, so the flow's own
  final figure (-0.7 ps) is not the margin; sign-off's is.
- Smallest margin: shift hold +6.4 ps at FF from ``scan_en``.

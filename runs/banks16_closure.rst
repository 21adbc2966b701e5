Sixteen predictor banks (release 4.0), closure and release
===========================================================

Part one left the level at its fixed outline of 114.75 x 229.50 um with sign-off run
banks16-s3 (layout of run banks16-t3, final DEF ``e9af9d2e...``) meeting slack in every
mode and corner and two items open: ``electrical``, two collar muxes of predictor bank 12
at 0.347 and 0.335 ns of slew at SS against 0.32 ns, and ``record``. The outline has since
joined the level's locked limits as goals (die area 26,300 to 26,350 um2, aspect 1.995 to
2.005). The RTL stayed frozen. Every change below is a flow setting that is empty for the
seven released levels.

The layout of 4.0 was later made again from synthesis with the record-write mend and the
same flow (run banks16-t7, signed off in run banks16-s6, runs/record_write.rst).

Slew into the macros
--------------------

Three full passes had failed slew at SS on three different nets, each into a macro input
pin (design review SB-5). The cause is one class: a collar mux or hold cell that global
placement drew out of its macro's pin channel towards the training logic east of column
D drove its pin through a wire that ran round the macro. The placement's estimate of such
a wire is short, the flow repaired slew before the hold cells went in and never after,
and only sign-off's extraction saw the length.

We put three changes into one run, banks16-t4:

- The place stage moves each collar cell, a standard cell whose output reaches pins of
  one macro alone, back beside its pins when global placement left it outside the
  macro's 6.80 um channel: 694 of 2,852 such cells moved, and the legaliser found their
  sites. The channels were sized for a mux and hold cells at each pin.
- The repair stage repairs slew, load and fanout once more after hold repair, and the
  ECO stage does the same by its own extraction of the routed block, each with 10% of
  every limit in hand for the difference from sign-off's extraction, and hold again
  where that repair took it under its margin.
- ``make banks16_macro_slew`` reports the worst slew at SS on every net into a macro
  input pin, the net's driver and its distance from the macro's pin channel.

The training band between column D and the record banks keeps its width of 1.78 um.
With the collars held, the training logic drives collar inputs, which the repair buffers
like any other net, and a wider band would come out of the west band, where the
predictor and tracker logic already stand densest.

================================================  ==================  ==================
nets into macro input pins at SS (3,312)          banks16-t3          banks16-t6
================================================  ==================  ==================
parasitics                                        sign-off, s3        sign-off, s5
nets over 0.32 ns                                 2                   0
nets over 0.288 ns (90%)                          2                   0
worst net                                         0.346 ns, bank 12   0.205 ns, bank 14
                                                  ``wdata_in[3]``     read enable
worst driver's distance from its pin channel      9.9 um              54.5 um (shared)
worst slew of any pin at SS (sign-off)            0.347 ns            0.257 ns
================================================  ==================  ==================

The worst net of banks16-t6 is a read enable whose mux also drives logic beside the
macro, so it is no collar cell and stays where placement put it; its slew is 0.205 ns.
Sign-off's ``electrical`` on banks16-t4 (``--only slack,electrical``) passed every mode
and corner with the worst pin at 0.259 ns.

Clock network slew at SS
------------------------

The clock-slew check (``make banks16_clock_slew``, every pin of the clock network in each
mode at SS, TT and FF, 60 ps) failed at SS on both layouts before the fix. Sign-off reads
clock slew at TT only.

======================  ================================  ================================
layout                  worst at SS                       pins over 60 ps at SS
======================  ================================  ================================
banks16-t3              66.2 ps, a clock gate's input     16
banks16-t4              74.5 ps, root buffer input        17 (the ``clk`` wire 70.6 ps)
banks16-t6              44.5 ps, a clock gate's input     0 (TT 31.5 ps, FF 25.8 ps)
======================  ================================  ================================

The tree built to the libraries' limits aims at the register pins. The misses were inside
it: the ``clk`` port's wire to the root buffer, and nets of buffers and gates driving five
to eight cells. The clock stage now sets ``set_max_transition 45 -clock_path`` before the
tree is built. On banks16-t4's placement the estimate of the worst pin went from 82.4 ps
to 44.8 ps, the latency from 329 to 353 ps to 362 to 378 ps and the tree's skew from
23.9 to 16.4 ps. Run banks16-t5 routed it at 44.5 ps.

The deeper tree cost setup. The macros are clocked through their own gates, now up to
47 ps ahead of the registers that launch into them, and banks16-t5 read +3.9 ps by the
flow (``word_select[157]`` to record bank 3's ``wdata_in[24]``, launch 392.9 ps, capture
345.7 ps), where banks16-t4 read +29.3 ps. An aim of 50 ps (trial v2) read +2.5 ps, so
the aim stayed at 45. The ECO stage now repairs setup to 25 ps on the routed block by
its own extraction, which reads setup about 10 ps below sign-off (+29.3 ps against
+39.0 ps on banks16-t4): run banks16-t6 read +24.3 ps by the flow and +29.6 ps at
sign-off. The tree costs 0.13 mW of clock power.

The seven released levels keep their trees. The same script reads 64.6 ps (1.0) and
69.1 ps (3.1) at SS inside them, at buffer inputs near the root. Their sign-off judges
clock slew at TT, where they pass.

Runs
----

===========  =====================================  =========  =========  ==========  ====================
run          change                                 setup      hold (FF)  ECO cells   result
===========  =====================================  =========  =========  ==========  ====================
banks16-t4   collars, repair after hold             +29.3      +15.5      902, 125    sign-off slack and
                                                                          resized     electrical pass
                                                                                      (+39.0 ps); clock
                                                                                      slew 74.5 ps at SS
banks16-t5   + clock aim 45 ps                      +3.9       +15.5      1,186, 324  clock slew 44.5 ps
v1           + ECO setup to 25 ps                   +24.3      +13.7      1,188, 336  as banks16-t6
v2           clock aim 50 ps, no ECO setup          +2.5       +13.6      1,352, 137  dropped
banks16-t6   v1 at 8 threads                        +24.3      +13.7      1,188, 336  signed off (s5)
===========  =====================================  =========  =========  ==========  ====================

Setup and hold are the flow's own figures on the final stage, in ps. v1 and v2 ran at 4
and 3 threads and gave the same stages as runs at 8: banks16-t6 equals v1 stage for
stage. A sign-off of banks16-t4 (banks16-s4) was stopped once the clock-slew check
failed it, and a first start of banks16-s5 was stopped when a make with another thread
count rebuilt the stages under it (the same final DEF came out).

Sign-off
--------

Run banks16-s5 on the layout of banks16-t6 (final DEF ``e9fcf74d...``), every mode, with
``--record``::

    PASS  electrical   19 of 19 items passed, 786 s
    PASS  slack        54 of 54 items passed, 787 s
    PASS  ir           2 of 2 items passed, 881 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mrn_banks16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =======================  =======================
figure                                 part one (banks16-s3)    closure (banks16-s5)
=====================================  =======================  =======================
setup, SS (func, mbist)                +23.8 ps                 +29.6 ps
hold, FF / SS                          +11.5 / +29.8 ps         +14.0 / +37.8 ps
``scan_en`` hold in shift, FF          +22.0 ps                 +36.7 ps
slew, SS                               2 pins over, 0.347 ns    0 over, 0.257 ns
clock slew at TT (sign-off)            32.0 ps                  24.7 ps
port registers from the mean, SS       8.9 ps                   13.7 ps
clock latency, SS                      313.7 ps                 369.8 ps
static IR drop, VDD / VSS              1.4153 / 1.4309%         1.4143 / 1.4297%
power at the workload, TT              53.13 mW                 53.25 mW
wire                                   656,767 um               659,128 um
placed cells, utilization              61,445, 51.15%           62,375, 51.35%
=====================================  =======================  =======================

Every margin of part one holds. The port registers' spread from the mean grew from 8.9
to 13.7 ps with the deeper tree (limit 30 ps). ``scan_en`` was read by the layout tool
on sign-off's FF parasitics (``report_checks -from scan_en -path_delay min`` with the
shift SDC). Timing through the macros, power and IR drop are estimates.

Power by group
--------------

====================================  ==================  ==================
group, mW at the workload, TT         3.1 (interleave)    4.0 (banks16-s5)
====================================  ==================  ==================
macros                                39.17               45.19
of it the specification's figures     19.80 (8 x 1.6,     24.60 (16 x 1.1,
                                      10 x 0.7)           10 x 0.7)
of it the views' access and leakage   19.37               20.59
clock tree                            2.26                2.63
registers                             2.72                2.93
logic                                 2.35                2.50
total                                 46.50               53.25
====================================  ==================  ==================

Sign-off adds the specification's power of each macro to what the macros' typical-only
views give at the workload's activity. The rise of 6.75 mW is the macro count: 4.80 mW
is the specification's figure for sixteen 64x64 banks against eight 128x64, and 1.03 mW
of the views' 1.22 mW is the leakage of eight more macros (128.9 uW each in the view).
The access power of the predictor banks is about that of 3.1 (4.46 against 4.40 mW),
since each lookup and each training write still takes one bank. The clock tree,
registers and logic add 0.74 mW together, for 766 more flops in synthesis (512 of them
the row registers of the eight added collars, 1,024 against 512) and the tree built to
45 ps (0.13 mW of it). No change to the RTL recovers
the macros' share. A later release that needs it back would have to hold fewer, larger
banks, which is the trade that 4.0 was made to take.

Spare reach
-----------

The census of banks16-t6 finds the farthest standard cell 32.6 um from a cluster
(``remap10817``, in column C's channel half way up the columns). A cluster stands neither
on a macro nor in a pin channel, and the four columns with their channels leave no other
room in a block 54 um wide and 112.3 um tall. The specification of 4.0 now gives that
reach (Floorplan of release 4.0) in place of the plan's 15 um.

Own checks and hand-off
-----------------------

``make banks16_checks`` on banks16-t6 passes in 11 min 33 s: floorplan (now also held to
the locked outline goals), SLVT 0%, Pin order against 1.1's, spare census, scan flush of
16 chains, four-state reset, BIST paths over 26 macros, 2.1's spare faults and the clock
slew above. The clock-slew check was seen failing on a copy with a hold cell at the root
of the tree (168.4 ps at TT). ``make banks16`` writes the GDS, LEF, Liberty and SPEF at
SS, TT and FF and the SDCs of the three modes (views in 2 min 35 s); the Pin order of 4.0
(doc/pin_order_banks16.rst) is written from the final DEF and compared with each build.

Release
-------

``make signoff`` on a clean clone of commit ``9615c62`` (runs/release.rst) rebuilt all
eight levels in 186 minutes and ended SIGNOFF PASS at each, ``mrn_banks16`` with 29
passed, ``record`` judged against the row of banks16-s5; the final DEF of 4.0 came out
``e9fcf74d...`` and the seven released ones byte for byte. ``--release`` on the same
build passed. CI on a clean clone of the same commit passed 26 steps in 472 s.

Not run or open
---------------

- DRC runs on 56 of the die's 276 windows, and the macros are black boxes in DRC and LVS.
- The clock networks of 1.0 to 3.1 read 64.6 to 69.1 ps at SS by the same script; their
  layouts are frozen and were not rebuilt.
- The training band was not widened and the mirrored arrangement was not tried again at
  the fixed outline.
- The macro-slew report and the ``scan_en`` figure are the layout tool's readings on
  sign-off's parasitics, not sign-off's own items.

Bank-interleave ECO in metal alone (release 3.1)
================================================

Release 3.1 takes the predictor bank from the low bits of the PC fold. Up to 3.0 the bank
is ``index[11:9]`` of ``f = pc[13:2] ^ pc[25:14] ^ {6'b0, pc[31:26]}``, which is PC bits
13:11 folded with 25:23. The loads of a rename group are a few instructions apart and lie
in one 2 KB window, so in straight-line code they all ask for one bank and every lane but
the first goes unpredicted. The workload run reached four lookups a cycle only because its
PCs were built for bank ``lane * 2``. In 3.1 the index is ``{f[2:0], f[8:3], f[11:9]}``:
the bank is PC bits 4:2 folded with 16:14 and 28:26, the row ``{f[8:3], f[11]}`` and the
entry ``f[10:9]``. The split of the index, the record, training, the sweep and BIST are
unchanged.

Release 3.1's layout now also carries the record-write stage after this edit (86 nets in
all), signed off in run interleave-s3 (runs/record_write.rst).

The source change is the patch set eco/bank_interleave, applied by make after the
patches of release 3.0 to a copy in ``build/mrn_compact_eco1/src``: the bench cases
(01), the interface and specification (02), the reference model and the bench's PC
builder (03) and the RTL (04). The layout change is made on 3.0's routed database in
metal alone: ``eco/bank_interleave/edit.tcl`` swaps drivers and joins spares,
``route.tcl`` routes the nets whose pins changed with every other net held and stops on
any other net that moved, and 1.0's final stage follows. The ECO is signed off by
``signoff/mrn_compact_eco1.toml`` on the locked ``signoff/mrn_compact.limits.toml``:
files.synth is the synthesis of the patched copy, and its ``[frozen]`` table on 3.0's
final DEF keeps base layers, clock tree, ports, pins, pin order, outline and the layers
M8, M9, V7 and V8, with goals of 0 cells added, removed, moved and resized, at most 73
nets rerouted and at least 3.9 lookups a group on straight-line code. Timing into and
out of the macros, power and IR drop rest on the macros' typical-only views and are
estimates.

Lookups
-------

The case ``straight_line`` (in ``+test=train``) sends groups of eight consecutive
instructions, four of them loads in random slots, one group a cycle, with neither the
sweep nor BIST running. Its stream is a body of 511 groups from 8 KB below a 16 KB
boundary to one group short of 8 KB above it, run 20 times (10,220 groups). Every load is
trained first, so a lane that reads its bank hits; the reference model counts the bank
reads and the bench holds that count equal to the lanes that show a prediction at the
ports. ``random_pc`` sends 4,096 groups of random PCs.

==========================================  ===========================  ==================
figure                                      3.0's function with the      3.1
                                            cases (bench-only copy)
==========================================  ===========================  ==================
``straight_line_lookups_per_group``         1.01 (10,360 / 10,220)       4.00 (40,860 / 10,220)
``straight_line_groups_per_cycle``          1.00                         1.00
``random_lookups_per_group``                3.29                         3.28
workload: predictions, verifies a cycle     4, 3                         4, 3
latencies, predict and verify               5, 4                         5, 4
==========================================  ===========================  ==================

The before figure comes from ``make interleave_before_bench`` and the after figures from
``make interleave_bench`` and the ECO's sign-off. 3.1 falls short of 4.00 only on the group
that crosses the 16 KB boundary, where ``pc[16:14]`` changes and its first and last loads
meet on bank 7 (20 lanes of 40,880). The expected figure for random PCs is
8(1 - (7/8)^4) = 3.31.

Netlist reading
---------------

We read 3.0's final netlist before planning (``u_predict.u_lanes``). Each slot's fold bits
11:9 come from one XOR2x2 of two input buffers, and bits 2:0 from the inverted sum (SN) of
one full adder (FAx1) of three, eight of them (bit 2 of every slot and bit 0 of slot 3)
through an INVx1 that restores the polarity. The bank decode (``want``) takes the fold's
nets: AND2, AND3, AND4 and NOR2 gates, some behind INVx1, hang on the nets of bits 11:9,
with repair's repeaters (``rebuffer*``, BUFx2 to BUFx4 and INVx1 pairs) on the longer
ones. That is 152 decode pins and 24 index D pins behind the 24 nets of bits 11:9 (14 a
slot in slots 0 to 3 and 24 in slots 4 to 7), and one index D pin behind each of the 24
nets of bits 2:0, most through one or two hold cells. No other cell reads a fold net.

The fold cells stand at the west edge (x about 2 um) beside the ``rn_pc`` pins, as do the
index registers of bits 2:0, while the decode and the registers of bits 11:9 stand 40 to
75 um east, beside the ``want`` registers. So the nets of bits 11:9 run about 100 um and
those of bits 2:0 a few um.

Gate-level plan
---------------

In each slot the nets of index bits 11 and 2, 10 and 1, and 9 and 0 swap their drivers,
so that every load stays where it is. A fold net is the first net from the fold cell
toward the index register that carries its bit in true polarity and has every load of the
bit below it. The edit finds each by query and checks it by its function, which it
computes from the cells' Liberty functions for each single PC bit set: zero with every PC
bit at 0 and one exactly for the bit's three (or two) PC bits. The check passes over the
nine inverted sums on its way (``_08234_`` in slot 0 and so on, each named in the stage's
log), and before the swap it must find that no fold net carries the other bit of its
pair; after the swap every swapped net must carry it. The final DEF is the same with and
without these notes.

The full adder's sum and the INVx1 are weak drivers for a 100 um net (runs interleave-e1
and interleave-t1 below). A decode net that an adder's sum would drive over more than 20
um, or an INVx1 over more than 60 um, takes a spare buffer of the clusters beside the
``rn_pc`` logic: the adders take the buffers nearest to them, and an inverter the buffer
near itself that leads toward the net's loads. 18 spares are used (six each of BUFx4,
BUFx4f and BUFx2, from clusters 30, 31, 35, 36, 37, 40 and 41), each on a new net
``bank_fold_<slot>_<bit>_net`` from the fold cell, and each leaves its cluster's tie-low
net. The nets re-pinned or made are 73: the 48 swapped, 18 new and 7 tie nets. No cell is
added, removed, moved or resized.

The edit stage writes the table below (``build/mrn_compact_eco1/edit/plan.txt``). Loads
count the pins below the net, through repeaters; f[n] is the fold bit that the net now
carries.

====  =====  ==================  ==================  ==================  =====  =======
slot  index  net                 driver before       driver after        loads  carries
====  =====  ==================  ==================  ==================  =====  =======
0     11     _08251_             _48256_/Y           _48243_/Y           3      f[2]
0     2      _08235_             _48243_/Y           _48256_/Y           1      f[11]
0     10     _08250_             _48255_/Y           spare_c30_hold0/Y   7      f[1]
0            bank_fold_0_1_net   (new)               _48241_/SN          1      f[1]
0     1      _08232_             _48241_/SN          _48255_/Y           1      f[10]
0     9      _08248_             _48253_/Y           _48240_/SN          7      f[0]
0     0      _08230_             _48240_/SN          _48253_/Y           1      f[9]
1     11     net5934             remap9499/Y         spare_c31_hold0/Y   3      f[2]
1            bank_fold_1_2_net   (new)               _48260_/Y           1      f[2]
1     2      _08257_             _48260_/Y           remap9499/Y         1      f[11]
1     10     _08268_             _48269_/Y           spare_c30_buf0/Y    7      f[1]
1            bank_fold_1_1_net   (new)               _48258_/SN          1      f[1]
1     1      _08254_             _48258_/SN          _48269_/Y           1      f[10]
1     9      _08266_             _48267_/Y           spare_c30_port0/Y   7      f[0]
1            bank_fold_1_0_net   (new)               _50752_/SN          1      f[0]
1     0      _10629_             _50752_/SN          _48267_/Y           1      f[9]
2     11     _08293_             _48288_/Y           spare_c37_buf0/Y    3      f[2]
2            bank_fold_2_2_net   (new)               _48275_/Y           1      f[2]
2     2      _08277_             _48275_/Y           _48288_/Y           1      f[11]
2     10     _08292_             _48287_/Y           spare_c36_port0/Y   7      f[1]
2            bank_fold_2_1_net   (new)               _48273_/SN          1      f[1]
2     1      _08274_             _48273_/SN          _48287_/Y           1      f[10]
2     9      _08290_             _48285_/Y           _48272_/SN          7      f[0]
2     0      _08272_             _48272_/SN          _48285_/Y           1      f[9]
3     11     _08317_             _48306_/Y           spare_c37_port0/Y   3      f[2]
3            bank_fold_3_2_net   (new)               _48294_/Y           1      f[2]
3     2      _08302_             _48294_/Y           _48306_/Y           1      f[11]
3     10     _08316_             _48305_/Y           spare_c36_hold0/Y   7      f[1]
3            bank_fold_3_1_net   (new)               _48292_/SN          1      f[1]
3     1      _08299_             _48292_/SN          _48305_/Y           1      f[10]
3     9      net9123             remap9500/Y         spare_c41_hold0/Y   7      f[0]
3            bank_fold_3_0_net   (new)               _48291_/Y           1      f[0]
3     0      _08297_             _48291_/Y           remap9500/Y         1      f[9]
4     11     _08342_             _48325_/Y           _48311_/Y           9      f[2]
4     2      _08325_             _48311_/Y           _48325_/Y           1      f[11]
4     10     _08340_             _48323_/Y           spare_c35_hold0/Y   9      f[1]
4            bank_fold_4_1_net   (new)               _48309_/SN          1      f[1]
4     1      _08322_             _48309_/SN          _48323_/Y           1      f[10]
4     9      _08338_             _48321_/Y           spare_c35_buf0/Y    9      f[0]
4            bank_fold_4_0_net   (new)               _48308_/SN          1      f[0]
4     0      _08320_             _48308_/SN          _48321_/Y           1      f[9]
5     11     _08367_             _48344_/Y           spare_c41_port0/Y   9      f[2]
5            bank_fold_5_2_net   (new)               _48330_/Y           1      f[2]
5     2      _08350_             _48330_/Y           _48344_/Y           1      f[11]
5     10     _08365_             _48342_/Y           _48328_/SN          9      f[1]
5     1      _08347_             _48328_/SN          _48342_/Y           1      f[10]
5     9      _08363_             _48340_/Y           spare_c35_port0/Y   9      f[0]
5            bank_fold_5_0_net   (new)               _48327_/SN          1      f[0]
5     0      _08345_             _48327_/SN          _48340_/Y           1      f[9]
6     11     _08386_             _48359_/Y           spare_c41_buf0/Y    9      f[2]
6            bank_fold_6_2_net   (new)               _48348_/Y           1      f[2]
6     2      _08373_             _48348_/Y           _48359_/Y           1      f[11]
6     10     _08384_             _48357_/Y           spare_c40_hold0/Y   9      f[1]
6            bank_fold_6_1_net   (new)               _48346_/SN          1      f[1]
6     1      _08370_             _48346_/SN          _48357_/Y           1      f[10]
6     9      _08382_             _48355_/Y           spare_c36_buf0/Y    9      f[0]
6            bank_fold_6_0_net   (new)               _50756_/SN          1      f[0]
6     0      _10635_             _50756_/SN          _48355_/Y           1      f[9]
7     11     _08411_             _48378_/Y           _48364_/Y           9      f[2]
7     2      _08394_             _48364_/Y           _48378_/Y           1      f[11]
7     10     _08409_             _48376_/Y           spare_c40_port0/Y   9      f[1]
7            bank_fold_7_1_net   (new)               _48362_/SN          1      f[1]
7     1      _08391_             _48362_/SN          _48376_/Y           1      f[10]
7     9      _08407_             _48374_/Y           spare_c40_buf0/Y    9      f[0]
7            bank_fold_7_0_net   (new)               _48361_/SN          1      f[0]
7     0      _08389_             _48361_/SN          _48374_/Y           1      f[9]
====  =====  ==================  ==================  ==================  =====  =======

The tie-low nets that lose a spare's input are ``spare_c30_zero_net`` (three),
``spare_c31_zero_net``, ``spare_c35_zero_net`` (three), ``spare_c36_zero_net`` (three),
``spare_c37_zero_net`` (two), ``spare_c40_zero_net`` (three) and ``spare_c41_zero_net``
(three). ``build/mrn_compact_eco1/edit/spares_used.txt`` lists the used spares.

Timing
------

Before the edit we read 3.0's sign-off parasitics (run compact-s2) at every end of the
paths through the moved nets: the 64 ``want`` registers and the index registers of bits
11:9 and 2:0. The table ``runs/eco_bank_interleave_paths.txt`` (``make interleave_paths``)
gives each of the 112 ends before and after, each layout with its own sign-off
parasitics, at sign-off's 0 ps margin: setup at SS in func and mbist, and the least hold
at FF and at SS over func, shift and mbist. In short:

=====================================  ====  ====================  ====================  ====================
ends                                   n     setup SS, func and    hold FF, least of     hold SS, least of
                                             mbist, least          three modes           three modes
                                             (before, after)       (before, after)       (before, after)
=====================================  ====  ====================  ====================  ====================
``want`` registers                     64    +53.9, +53.2          +44.1, +51.7          +98.0, +112.6
index bits 11:9                        24    +345.1, +107.1        +42.2, +48.6          +88.5, +101.8
index bits 2:0                         24    +327.4, +331.3        +12.8, +9.2           +42.2, +36.0
=====================================  ====  ====================  ====================  ====================

The least setup at the ``want`` registers is ``want[60]`` on both layouts, whose worst
path runs through the load count (``take``), not the fold. Through the moved nets the
least is ``want[17]`` (+275.9 ps before, +58.9 after) and ``want[28]`` (+280.3, +63.5),
behind the bit-1 buffers of slots 2 and 3. The least hold is ``index[38]``, bit 2 of slot
3 (+13.7 before, +9.2 after). These figures are the layout tool's timing with each
layout's sign-off parasitics; its port budgets take another reference register than
sign-off's, so port paths read a few ps apart from sign-off (sign-off: ``index[38]`` at
+10.5 ps). No figure is negative.

Setup of the decode moves most: the bank bits now come through the three-input fold and
a spare buffer, and the paths through slot 2's and slot 3's bit-1 buffers in cluster 36,
about 30 um from their adders, keep the least. Hold of index bits 2:0 changes little,
since their hold cells stay; the least is index bit 2 of slot 3 (``index[38]``), which is
also the least functional hold of the block at FF. Spare buffers stand ready as hold
fixes and none was needed.

Sign-off
--------

Run interleave-s2, ``signoff run signoff/mrn_compact_eco1.toml --record`` on the layout
of run interleave-e4 (final DEF sha256 ``b0fcccbc...``): ``SIGNOFF PASS mrn_compact_eco1:
29 passed`` (antenna, rebuilt, levels and faults not applicable; record written).

::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    PASS  goals        14 of 14 items passed
    goals cells_added | 0 (at most 0)          goals cells_moved | 0 (at most 0)
    goals nets_rerouted | 73 (at most 73)      goals bench_straight_line_lookups_per_group | 4 (at least 3.9)
    slack hold/func/FF | 0.010509 ns, rn_pc[109] to u_predict.u_lanes.index[38]$_DFF_P_/D
    slack hold/shift/FF | 0.003692 ns, scan_en to u_predict.u_lanes.want[25]$_SDFF_PP0_/SE
    electrical slew/func/SS | 0 pins over; worst hold12708/A 0.2947 ns (at most 0.32)

Equivalence with the resynthesis of the patched copy: 465 outputs, 5,716 registers' next
states, 5,680 clocks and resets and 2,228 macro inputs proved equal. Frozen: 0 changes to
base layers, clock tree, ports, pins, pin order, outline, M8, M9, V7 and V8.

=====================================  ======================  ======================
figure                                 3.0, compact-s2         3.1, interleave-s2
=====================================  ======================  ======================
setup, SS, func and mbist              +29.2 ps                +29.1 ps
hold, FF, func and mbist               +11.1 ps                +10.5 ps
hold, SS, func and mbist               +24.1 ps                +24.5 ps
hold, FF, shift (``scan_en``)          +3.2 ps                 +3.7 ps
port registers' skew, SS               14.4 ps                 14.6 ps (1,798 registers)
clock-pin slew, TT                     33.1 ps                 33.1 ps
worst signal slew, SS                  0.272 ns                0.295 ns (0.32 allowed)
power at the workload, TT              46.49 mW                46.50 mW
IR drop, VDD and VSS                   1.25%, 1.33%            1.25%, 1.33%
wire length                            561,519 um              561,927 um
cells, synthesized                     46,084                  46,159
straight-line lookups a group          1.01 (bench-only copy)  4.00
=====================================  ======================  ======================

The least hold in shift is still ``scan_en``, now read at the SE pin of ``want[25]``;
the ECO changes neither the path nor its clock.

Masks
-----

A KLayout XOR of 3.0's GDS and the ECO's, layer by layer over the whole die (``make
interleave_masks``, ``scripts/gds_xor.py``):

=====  ===========  ========  ======
layer  GDS          polygons  um2
=====  ===========  ========  ======
V1     21/0         196       0.064
M2     20/0         1,026     2.265
V2     25/0         452       0.146
M3     30/0         1,185     5.183
V3     35/0         332       0.143
M4     40/0         1,104     17.544
V4     45/0         407       0.234
M5     50/0         2,388     10.383
V5     55/0         595       0.457
M6     60/0         2,289     30.945
V6     65/0         727       0.744
M7     70/0         1,090     12.296
=====  ===========  ========  ======

Every other layer is unchanged: the front-end layers, V0, M1, V7, M8, V8 and M9. The
change needs the twelve masks from V1 to M7.

Hold on ``scan_en`` in shift
----------------------------

3.0's least margin is ``scan_en`` to ``u_ldb.ldb_out_data[229]``/SE in shift at FF:
+3.2 ps at sign-off, where the flow's final report gave 12.2 ps. We read both tools'
reports of the path and timed it again with the layout tool in sessions of our own. The
9 ps are no correlation error. The flow never times the path: every flow stage reads the
functional SDC alone, which holds ``scan_en`` at 0, and its 12.2 ps is another path in
func (``word_select[99]`` to ``u_bank_1.row[50]``/SI), which sign-off reads at +12.0 ps.
The 15 ps ECO margin tried in run compact-t4 could not reach ``scan_en`` either.

=========================================  ============  ===============  ================
term, ps                                   sign-off      flow session,    layout tool,
                                                         shift SDC        sign-off's SPEF
=========================================  ============  ===============  ================
launch, early clock at the reference       144.8         143.5            144.1
data (port, rebuffer9018, wire to SE)      40.9          41.3             40.9
capture clock, late, at CLK                167.6         167.1            167.7
uncertainty, CRPR, library hold            8.0, 0, 7.0   8.0, 0, 7.0      8.0, 0, 7.0
slack                                      +3.2          +2.6             +2.4
=========================================  ============  ===============  ================

Clock tree, library, derate, uncertainty and CRPR are the same in every session. The
flow's extraction differs from sign-off's by 0.4 ps on the path. The only term that moves
by more than 1 ps is the register that the port budgets take as the mean clock arrival,
which is chosen from unannotated arrivals when the SDC is read before the parasitics (up
to 2.7 ps). On paths that both tools time, the flow reads 0.2 to 1.3 ps above sign-off at
FF.

The next layout should time shift as a mode of its own in the repair, ECO and final
stages (one scene a mode and corner), mend ``scan_en`` with one delay cell on its port net
ahead of its first buffers rather than with the stock repair (which added 746 hold cells
in a trial in memory), and read the parasitics before and after the SDC. One BUFx2 at the
port gave +23.6 ps on this path with shift setup still +1,772 ps, an estimate with the
new net unrouted. 3.0's settings and the ECO leave the path as it is.

Runs
----

interleave-e1
  The driver swap alone, 48 nets: routed with 0 violations, and the flow read -473.5 ps
  of setup at SS: ``_50752_``/SN, a full adder's sum, drove slot 1's 110 um decode net
  (21.9 fF) in 745 ps, and nine decode nets driven by sums missed by up to 474 ps.

interleave-e2, interleave-t1
  12 spare buffers on the decode nets that a sum would drive over more than 20 um, 64
  nets: the flow read +30.6 ps through the moved nets. ``signoff run --only timing``
  (run interleave-t1) passed ``slack`` (setup +29.4 ps, hold +3.5 ps) and failed
  ``electrical``: three decode nets driven by an INVx1 over 80 to 92 um had up to 0.356
  ns of slew at SS (0.32 ns allowed).

interleave-e3, interleave-s1
  6 more spare buffers on the nets that an INVx1 would drive over more than 60 um, 18
  spares and 73 nets, each taking the free buffer nearest to its driver. ``--only
  electrical,slack`` passed, and the whole sign-off (run interleave-s1) ended ``SIGNOFF
  PASS mrn_compact_eco1: 29 passed``. The picture showed slot 2's bit-2 net led 32 um
  south to cluster 25 and back, the nearest buffer left once the adders had theirs.

interleave-e4, interleave-s2
  An inverter's buffer is the one near it that leads toward the net's loads (its own
  distance counted twice, the distance on to the farthest load once): clusters 37 and
  41 in place of 25 and 31 for four nets, still 18 spares and 73 nets. Signed off as run
  interleave-s2, below.

Tests
-----

- The bench of the patched copy passes (``make interleave_bench``), and the locked bench
  on 3.0's copy (``make compact_bench``). ``straight_line`` fails on an RTL patch that
  keeps the old bank bits with the new row and entry (``make interleave_bench_faults``,
  tests/cases/interleave_fault_old_bank.patch): the faulty RTL hits on 10,360 lanes where
  the model reads 40,860.
- Coverage 100% of lines and 167 of 168 branches; mutants 29 of 30 and 20 of 20
  (``make interleave_function``, the same draw as 3.0's). Two drawn mutants fall in
  ``mrn_pred_lanes`` and none in the new index wiring (#4 on a lane's store count is
  proved equivalent, #28 on a partial-tag bit is caught by ``+test=tracker``), so the
  directed case and the faulty patch stand in. On scratch copies all 24 stuck-at faults
  of the twelve index bits failed ``straight_line``. The survivor (#16, ``row_load`` of
  ``u_bank_2``) survives in 3.0 too.
- Own checks (``make interleave_checks``): floorplan and ports against 3.0's settings and
  outline goals, SLVT 0%, the Pin order (1.1's order on every edge, and 3.0's tables and
  chains line for line), spare census with the list of used spares (990 spares left of
  1,008, farthest cell 16.4 um from a cluster), scan flush through 16 chains of 355, the
  four-state reset runs of the netlist (with the used spares) and of the RTL, and the BIST
  paths. The census with the used list is seen failing on 3.0's layout, where every
  listed spare is still a spare, the Pin order comparison on a copy with two ``rn_pc``
  pins swapped, and the route stage's check of moved nets on a plan without one of its
  nets.

Unchecked
---------

- The straight-line stream is a 511-group body run 20 times, not one long run, so it
  crosses the 16 KB boundary 20 times.
- A bank bit inverted in the RTL swaps banks consistently; it passed the train run and
  was caught only by ``bist_end_training``.
- A read enable that serves no lane is not seen at the ports, so the port count cannot
  show an extra one. The case holds the model's count equal to the lanes seen, and
  equivalence with the resynthesis covers the gates.
- ``random_pc`` fills every entry with one tag, so it tests bank arbitration and not the
  row and entry wiring.

Record write under a flush and in reset (releases 3.1 and 4.0)
==============================================================

The record write at the end of P3 took neither the registered flush nor reset. Its
enable in ``mrn_pred_select`` was ``record_lane[k] & p3_valid[k%4]``, and ``p3_valid``
was loaded in the cycle before, so two groups that are never presented still wrote their
records: the group in P3 when the registered copy of a flush discards it (the group in P2
in the flush cycle), and a group whose P3 is the first reset cycle. Such a group has
spent its record ids, so each of its loads overwrote the record row of the load 128
record ids older, and that load's training message was then dropped because the row
held another generation. No prediction, confirm or register went wrong. Every release
from 1.0 on has the enable as it was.

The bench did not see it. No directed case sent a message for an older load after a
flush with a group in P2, and the reference model marked a row written in a reset cycle
as unknown, where the interface leaves it as it was.

Mend
----

The patch set eco/record_write is applied after eco/bank_interleave to release 3.1's copy,
and so to release 4.0's:

- 03-rtl.patch: the enable becomes ``record_lane[k] & p3_valid[k%4] & ~flush & rst_n``.
- 02-bench.patch: cases ``record_write_flush`` (``+test=flush``) and
  ``record_write_reset`` (``+test=reset``). After a reset, load A (``rn_ssn`` 30) takes
  record id 0, 127 loads follow, and load B (``rn_ssn`` 40) takes id 128, the same row.
  B's group is then discarded by a flush while in P2, or reset is asserted so that its P3
  is the first reset cycle. A message for id 0 with ``ls_trn_ssn`` 22 follows (d = 7), and
  A again must show ``rn_pred_ssn`` 22. The reference model leaves the record row as it
  was in both cases.
- 01-interface.patch: Reset says that no record is written in any reset cycle and lists
  the predictor and table writes that can still land in reset, none of which is seen at
  the ports.

The predictor write at T4 and the store-table write at W1 keep no reset term: the sweep
rewrites every predictor row after reset and reset clears every table valid flop, which
the interface now states.

==========================================  =====================  =====================
bench run                                   3.1 copy               4.0 copy
==========================================  =====================  =====================
without 03-rtl.patch                        13 of 15 runs pass;    13 of 15 runs pass;
                                            both cases fail,       both cases fail,
                                            ``rn_pred_ssn`` 0      ``rn_pred_ssn`` 0
mended                                      15 of 15               15 of 15
coverage, lines and branches                610/610, 167/168       610/610, 167/168
mutants, all and control                    29/30, 20/20           30/30, 20/20
==========================================  =====================  =====================

``make record_write_bench_faults`` applies tests/cases/record_write_fault_flush.patch and
record_write_fault_reset.patch, each taking one term out of the enable, to both copies;
each of the four copies fails its own case alone. The target's verdict was seen failing
with the case names swapped. No drawn mutant falls on the enable in either draw, so the
fault patches stand in. The one missed branch (``mrn_pred_lanes.v:89``) and the surviving
mutant of 3.1 (``u_bank_2.row_load`` stuck at 1) are the known ones.

The bench cannot run 3.1 at ``TRACKER_DEPTH`` 24: the testbench instantiates ``mrn``
without parameters and its tracker cases are written for 40 and 48 entries. A scratch copy
with both defaults at 24 passed the flush and reset runs, the two cases included, and
failed the tracker run on those fixed sizes, with no port mismatch.

Release 3.1 in metal alone
--------------------------

Release 3.1 is release 3.0's routed database with the bank-interleave edit, so the mend
is a second edit on it, the stage ``record`` (eco/record_write/edit.tcl) between the edit
and the route. It walks from each record macro's ``wen_in`` back through the hold cells to
the collar mux (an AO32 in ``u_train.u_bank_N.u_wr_en_mux``) and takes the input that the
pin follows while ``bist_active`` is 0. Each enable is checked by the Liberty functions
against the P3 valid and record-lane registers, and so are the registered flush
(``u_predict.u_lanes.flush``, its D as ``rn_flush`` and ``rst_n``) and the two taps.

=============  ======================  ================  ==========================================
spare          kind                    cluster, um       function
=============  ======================  ================  ==========================================
c33_oa0        OA22x2                  33 (60.4, 120.8)  ``~flush & rst_n``, both pairs on one net
c33_ao0..ao2   AO22x1                  33                record banks 0, 1, 2: enable and the term
c32_ao1        AO22x1                  32 (54.4, 119.2)  record bank 3
=============  ======================  ================  ==========================================

The four collar muxes sit around (61, 117 to 126) um, beside cluster 33. Every input of a
used spare carries a signal, since a tie cell that holds a used gate's pin no longer
counts as a spare (a first version left the AO22s' B pairs tied, and the census failed).
The plan is 13 nets: 4 enables that leave their collar pin, 5 new nets, the flush
complement (a 42.4 um tap) and an ``rst_n`` net that gain a pin, and 2 cluster tie nets.
None is in the interleave plan's 73, so 86 in all, and the route stage routed them with
every other net held (63 changed, 23 added, 0 outside the plan). The stage checks again
that a write is dropped under a flush and in reset, that a BIST write still reaches the
pin, and that no cell changed.

Sign-off, run interleave-s3, ``signoff run signoff/mrn_compact_eco1.toml --record`` on the
layout of run interleave-e5 (commit ``cec781b``, final DEF sha256 ``6afcbe54...``)::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       10 of 10 items passed
    PASS  goals        14 of 14 items passed
    goals nets_rerouted | 86 (at most 86)      goals cells_moved | 0 (at most 0)
    slack setup/func/SS | 0.028878 ns, rt_free_tag[51] to u_tracker.free_group[12]$_DFF_P_/D
    slack hold/func/FF | 0.010328 ns, rn_pc[109] to u_predict.u_lanes.index[38]$_DFF_P_/D
    slack hold/shift/FF | 0.003534 ns, scan_en to u_predict.u_lanes.want[25]$_SDFF_PP0_/SE
    electrical slew/func/SS | 0 pins over; worst hold12708/A 0.2899 ns (at most 0.32)
    SIGNOFF PASS mrn_compact_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================
figure                                 3.1, interleave-s2      3.1, interleave-s3
=====================================  ======================  ======================
setup, SS, func and mbist              +29.1 ps                +28.9 ps
hold, FF, func and mbist               +10.5 ps                +10.3 ps
hold, SS, func and mbist               +24.5 ps                +24.3 ps
hold, FF, shift (``scan_en``)          +3.7 ps                 +3.5 ps
port registers' skew, SS               14.6 ps                 14.6 ps
clock-pin slew, TT                     33.1 ps                 33.1 ps
worst signal slew, SS                  0.295 ns                0.290 ns
power at the workload, TT              46.50 mW                46.50 mW
IR drop, VDD and VSS                   1.25%, 1.33%            1.25%, 1.33%
wire length                            561,927 um              562,019 um
nets rerouted, spares used             73, 18                  86, 23
cells of the resynthesized copy        46,159                  45,756
=====================================  ======================  ======================

The resynthesized copy is only the reference that equivalence proves the layout's netlist
against; the layout keeps release 3.0's cells, so its count moves nothing on the die.

The path table (``make interleave_paths``, runs/eco_bank_interleave_paths.txt) now takes
the ends of both plans' nets, 171 in all, each with its own level's sign-off parasitics;
3.0's came from a run of sign-off's parasitics check alone on 3.0's layout. The record
enables' ends lose setup to the ``rst_n`` port (420 ps input delay), and no figure is
negative::

    end                                   setup SS func       hold FF          hold SS
                                          before   after    before   after   before   after
    u_train.u_bank_0...u_macro/wen_in      570.2   158.8      33.1    33.0    137.9   137.3
    u_train.u_bank_2.u_write_gate...ENA    417.0    72.1     147.4   147.6    304.6   304.9
    u_train.u_bank_3.u_write_gate...ENA    441.3    78.3     139.0   139.2    287.1   287.4

From the flush register the least setup is +72.7 ps by the layout tool on the same
parasitics. In mbist no path runs through the new gates, because the collar select is
held. Equivalence with the resynthesis of the mended copy
proved 5,716 registers' next states. ``make interleave_checks`` passes (985 of 1,008
spares left, 23 used) and ``make interleave_masks`` gives V1 to M7, the same twelve masks.
The figures through the macros rest on their typical-only views and are estimates.

Release 4.0 from synthesis
--------------------------

Release 4.0 is a level built from synthesis, so its copy took the patch set and the
unchanged flow ran again (run banks16-t7, commit ``aa8f45f``, final DEF sha256
``2a8b5388...``): synthesis 50,666 cells (50,641 before), 6,446 registers; the flow read
+28.5 ps of setup and +12.1 ps of hold. The floorplan, pins, Pin order and scan chains are unchanged, and
the committed power file came out the same. Sign-off, run banks16-s6, every mode,
``--record``::

    slack setup/func/SS | 0.038692 ns, rn_flush to u_predict.u_lanes.store_tag[8]$_DFF_P_/D
    slack hold/func/FF | 0.011624 ns, u_verify.u_write_0.write_data[3]$_DFF_P_/QN to u_verify.u_pipe_1.read_addr[0]$_DFF_P_/SI
    electrical slew/func/SS | 0 pins over; worst remap10200/B2 0.2623 ns (at most 0.32)
    ir drop/VDD | 1.4137 % (at most 3)         ir drop/VSS | 1.4321 % (at most 3)
    SIGNOFF PASS mrn_banks16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ======================  ======================
figure                                 4.0, banks16-s5         4.0, banks16-s6
=====================================  ======================  ======================
setup, SS, func and mbist              +29.6 ps                +38.7 ps
hold, FF, every mode                   +14.0 ps                +11.6 ps
hold, SS, every mode                   +37.8 ps                +39.3 ps
``scan_en`` hold in shift, FF          +36.7 ps                +53.1 ps
port registers' skew, SS, func         13.7 ps                 10.6 ps
clock-pin slew, TT                     24.7 ps                 25.0 ps
clock network, SS, own check           44.5 ps                 45.8 ps
worst signal slew, SS                  0.257 ns                0.262 ns
nets into the macros, worst at SS      0.205 ns                0.201 ns
power at the workload, TT              53.25 mW                53.19 mW
IR drop, VDD and VSS                   1.41%, 1.43%            1.41%, 1.43%
wire length                            659,128 um              654,851 um
placed cells, utilization              62,375, 51.35%          61,267, 51.14%
farthest standard cell from spares     32.6 um                 32.5 um
=====================================  ======================  ======================

The ``scan_en`` figure is the layout tool's reading on sign-off's FF parasitics with the
shift SDC, since sign-off holds ``scan_en`` constant in each mode. ``make banks16_checks``
passed on the final layout (floorplan and outline, SLVT 0%, Pin order, spare census,
scan flush through 16 chains of 402 to 403, four-state reset of netlist and RTL, BIST
paths over 26 macros, spare faults, clock network at SS, TT and FF in every mode), and the
Pin order document still matches the layout. Timing through the macros, power and IR drop
are estimates.

Not run
-------

No whole ``make signoff`` on a clean clone was made for the mended levels: 3.1 and 4.0
were signed off in the working build. ``make layouts`` on a clean clone of ``6b7f540``
(empty build folder and home, 43.6 minutes) gave all eight final DEFs byte for byte:
``c0e444c9...``, ``8f325075...``, ``a31240df...``, ``ec30e2e7...``, ``402b8c5e...`` and
``e5141e96...`` as released, 3.1's ``6afcbe54...`` and 4.0's ``2a8b5388...`` as signed
off here, with the committed power files unchanged. On that build, ``signoff run ... --release``
with the new rows of runs/signoff.csv judged ended::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mrn_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mrn_banks16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 27.7 and 36.4 minutes, side by side at 7 cores each. CI on a clean clone of
``6b7f540`` passed its 26 steps in 567 s. No case checks the interface row "flush while a group
is in P3", whose records are still written, and the reference model does not model the
predictor writes that land in reset, since it clears the predictor on reset. Releases
1.0 to 3.0 keep the fault (Integration notes, Erratum on the record write).

Release 4.0
===========

The release run of 4.0 was made on a clean clone of commit ``9615c62``, made beside the
locked limits, with an empty build folder and an empty home folder: ``make signoff`` (8
threads for the layouts). It took 186 minutes (185 min 48 s): the eight layouts one after
another, with release 4.0's views, in 38 minutes, the eight sign-off runs two side by side
at 7 cores each in 104 minutes, and the own checks of all eight layouts in 43 minutes.
The eight verdicts::

    SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_banks16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` was judged and passed in all eight, and ``record`` passed in all eight against
the committed rows of runs/signoff.csv (4.0's from run banks16-s5). The final DEFs are
byte for byte those of the working build: 1.0 ``c0e444c9...``, 1.1 ``8f325075...``, 2.0
``a31240df...``, the spare base ``ec30e2e7...``, 2.1 ``402b8c5e...``, 3.0
``e5141e96...``, 3.1 ``b0fcccbc...`` and 4.0 ``e9fcf74d...`` (run banks16-t6), and the
committed power files came out unchanged. Every figure of 4.0's report equals run
banks16-s5's but the simulator's time. The flow changes of the closure (collar cells,
repair after hold, the clock aim, the ECO's setup margin) sit behind settings that are
empty for the released levels, which the seven unchanged DEFs confirm.

``signoff run signoff/mrn_banks16.toml --release`` on the same build, started beside the
last sign-off run and running on beside the own checks, took 29 min 37 s and ended::

    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS mrn_banks16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of all eight layouts (``make release_checks``) passed, every bad-input
case failing as it must: on 4.0 the floorplan against its settings and the locked
outline goals, SLVT (0%), the Pin order against 1.1's, the spare census (990 left,
farthest cell 32.6 um), scan flush through 16 chains of 402 to 403, the four-state reset
runs of the netlist and the RTL, the BIST paths over 26 macros, 2.1's spare faults, the
clock network's slew in each mode at SS, TT and FF (44.5, 31.5 and 25.8 ps) and the Pin
order of 4.0 against doc/pin_order_banks16.rst.

CI on a clean clone of ``9615c62`` on an idle machine passed its 26 steps in 7 min 52 s
(472 s).

Release 3.1
===========

The release run of 3.1 was made on a clean clone of commit ``b7949db``, made beside the
locked limits, with an empty build folder and an empty home folder: ``make signoff
SIGNOFF_FLAGS_mrn_compact_eco1=--record`` (8 threads for the layouts). It took 193 minutes:
the seven layouts one after another in 46 minutes, the seven sign-off runs two side by
side at 7 cores each in 117 minutes (the last beside the ``--release`` run of 3.1), and
the own checks of all seven layouts in 30 minutes. The seven
verdicts::

    SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_compact_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` was judged and passed in all seven; ``record`` passed for the first six and was
written for 3.1, whose rows equal those of run interleave-s2 (runs/signoff.csv
unchanged). Every ECO, erratum and bank-interleave patch applied unchanged. The final DEFs
are byte for byte those of the working build: 1.0 ``c0e444c9...``, 1.1 ``8f325075...``, 2.0
``a31240df...``, the spare base ``ec30e2e7...``, 2.1 ``402b8c5e...``, 3.0 ``e5141e96...``
and 3.1 ``b0fcccbc...`` (run interleave-e4), and the committed power files came out
unchanged. The own checks of all seven layouts (``make release_checks``) passed, every
bad-input case failing as it must: on 3.1 the floorplan and ports against 3.0's settings,
SLVT (0%), the Pin order with 1.1's order and 3.0's tables and chains line for line, the
spare census with the 18 used spares (990 left), scan flush through 16 chains of 355,
the four-state reset runs of the netlist and the RTL, the BIST paths, the route check on
a short plan, and the path table and mask list equal to the committed ones
(runs/eco_bank_interleave_paths.txt: 112 ends, none negative; masks V1 to M7).

``signoff run signoff/mrn_compact_eco1.toml --release`` on the same build (25 minutes,
beside the release run's own sign-off of 3.1) ended::

    SIGNOFF PASS mrn_compact_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars found nothing open, and ``record`` passed (28 of 28) against the rows of
run interleave-s2.

The continuous-integration run of ``c575085`` (the seven levels' make rules and the CI in
chains) on a clean clone, on an otherwise idle machine: 20 passed, 0 failed, in 8 min 48 s
(528 s; the longest steps the early sign-offs of the compact level and of 1.0 at 3
threads, 296 and 290 s). CI on a clean clone of ``263daf9``, the release record, on the
idle machine: 20 passed, 0 failed, in 7 min 10 s (430 s).

Release 3.0
===========

The release run of 3.0 was made on a clean clone of commit ``3c41c96``, made beside the
locked limits, with an empty build folder and an empty home folder: ``make signoff
SIGNOFF_FLAGS_mrn_compact=--record`` (8 threads for the layouts). It took 144 minutes:
the six layouts one after another in 36 minutes (a CI run and the compact level's
``--release`` run on the working build beside it), the six sign-off runs two side by side
at 7 cores each in 80 minutes (up to 25 GB in use), and the own checks of all six
layouts in 26 minutes. The six verdicts::

    SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` was judged and passed in all six; ``record`` passed for the first five and was
written for the compact level, whose rows equal those of run compact-s2 (runs/signoff.csv
unchanged). Every ECO and erratum patch applied unchanged. The final DEFs are byte for
byte those of the working build: 1.0 ``c0e444c9...``, 1.1 ``8f325075...``, 2.0
``a31240df...``, the spare base ``ec30e2e7...``, 2.1 ``402b8c5e...`` and 3.0
``e5141e96...`` (run compact-t2), and the committed power files came out unchanged. The own
checks of all six layouts (``make release_checks``) passed, every bad-input case failing
as it must: on the compact layout the floorplan check against its plan and the locked
outline goals, SLVT (0%), the Pin order with 1.1's order on every edge and the load-data
bus at one x, the spare census (56 clusters of 18, farthest standard cell 16.4 um), scan
flush, four-state reset runs, BIST paths, the five spare faults of 2.1, and
doc/pin_order_compact.rst equal to the one written from this build.

``signoff run signoff/mrn_compact.toml --release`` on the same build (26 minutes) ended::

    SIGNOFF PASS mrn_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars found nothing open, and ``record`` passed against the rows just written.

The continuous-integration run of ``44df750`` on a clean clone passed: 18 passed,
0 failed, in 19 min 35 s, run beside the release run and a ``--release`` run.

Release 2.1
===========

The release run of 2.1 was made on a clean clone of commit ``3907f8f``, made beside the
locked limits, with an empty build folder and an empty home folder: ``make signoff
SIGNOFF_FLAGS_mrn_950mhz_spares=--record SIGNOFF_FLAGS_mrn_950mhz_eco1=--record`` (8
threads for the layouts). It built the five layouts one after another in 132 minutes in
all, a CI run and the ECO's working sign-off beside it for the first 40. The five
sign-off runs then went side by side at 3 cores each, and the machine's 47 GB ran out:
the runs of ``mrn_eco1`` and ``mrn_950mhz_spares`` were killed (out of memory). Those two
were run again on the same build, two side by side at 7 cores each (37 minutes), and
``make signoff`` now runs two at a time. The five verdicts::

    SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mrn_950mhz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` was judged and passed in all five; ``record`` passed for the first three and was
written for the two new levels (runs/signoff.csv, whose rows for the ECO equal those of
run eco2-s2). The final DEFs are byte for byte those of the working build: 1.0
``c0e444c9...``, 1.1 ``8f325075...``, 2.0 ``a31240df...``, the spare base ``ec30e2e7...``
(run spares-t9) and the ECO ``402b8c5e...`` (run eco2-e4). The own checks of all five
layouts (``make release_checks``): scan flush through every chain, the
four-state reset runs (on the ECO with its list of used spares, ``control[3]`` and
``request_data[3]`` known), BIST paths, SLVT (0%, 0%, 0.74%, 0.73%, 0.73%), the floorplan
checks (with 1.1's ports frozen on the grade and 2.0's on the two new levels, the spares
told by their connections, chain inversion as 2.0's Pin order lists), every bad-input
case failing as it must, and the Pin order tables of the three 950 MHz layouts equal to
1.1's, all passed. The path table of the ECO stopped on the query fault fixed in
``da8e188`` (the used spares' output pins were one pattern each); with that commit's
script on the same build it lists the 13 ends, equal to the working build's table, and
the mask XOR lists V1 to M7 as in runs/eco_train_hysteresis.rst.

``signoff run signoff/mrn_950mhz_eco1.toml --release`` on the same build (34 minutes)
ended::

    SIGNOFF PASS mrn_950mhz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars found nothing open, and ``record`` passed against the rows just written.

The continuous-integration run of ``3907f8f`` on a clean clone passed: 13 passed,
0 failed, in 16 min 4 s, run beside the release run.

Release 2.0
===========

The release run of 2.0 was made on a clean clone of commit ``1262af1``, made beside the
locked limits, with an empty build folder and an empty home folder: ``make signoff``
(8 threads). It rebuilt release 1.0, signed it off and ran its own checks, built and
signed off 1.1's ECO on that database with its checks, then built the 950 MHz grade from
synthesis to the GDS and its views, signed it off and ran the grade's checks. It took 100
minutes (a CI run of the same tree ran beside it for 13 of them) and ended::

    SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_950mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` was judged and passed in all three; ``record`` passed with 21, 25 and 25 items.
The final DEFs are byte for byte those of the working build: 1.0 ``c0e444c9...``, 1.1
``8f325075...`` (as in the release runs of 1.0 and 1.1) and the grade ``a31240df...``
(run grade-t7). The grade's sign-off figures equal run grade-s3's (setup +15.9 ps, hold
+6.4 ps in shift, 51.71 mW), which the README gives. The own checks passed on all three
layouts: scan flush, the four-state reset runs, BIST paths, SLVT (0%, 0%, 0.74%), the
floorplan check (1.1's also failing on a cut chain; the grade's with 1.1's 1,559 ports
frozen), the grade's Pin order tables equal to 1.1's, and the committed frozen-port file
equal to one written from this build's 1.1 DEF.

``signoff run signoff/mrn_950mhz.toml --release`` on the same build ended::

    SIGNOFF PASS mrn_950mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars found nothing open (the project's tb/pending is empty). The run took
37 minutes.

The continuous-integration run of ``d6c1d81`` on a clean clone passed: 11 passed,
0 failed, in 12 min 46 s, run beside the release run; the run of ``1262af1`` had failed
the grade's placed equivalence, whose reference was the frozen RTL (fixed in
``b11c83c``).

Release 1.1
===========

The release run of 1.1 was made on a clean clone of commit ``08d9b58``, made beside the
locked limits as a new user would make it, with an empty build folder and an empty home
folder: ``make signoff`` (8 threads). It rebuilt release 1.0 from synthesis to the GDS and
its views, signed it off and ran the project's own checks on it, then built the ECO on
that database, signed it off and ran the own checks on the ECO's layout. It took 52
minutes and ended::

    SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` was judged in both and passed: the clone's ``signoff/mrn.limits.toml`` equals the
locked file, and both configurations include it. ``record`` passed with 21 of 21 items for
1.0 and 25 of 25 for the ECO. The own checks passed on both layouts and each failed on its
bad input: scan flush (16 chains of 354 to 355 flops on 1.0, 354 to 357 on the ECO),
four-state reset on the RTL and the netlist, BIST paths, SLVT (0%) and the floorplan
check, which also failed on the ECO's DEF with one scan input cut.

Release 1.0's final DEF came out byte for byte as that of 1.0's release run (sha256
``c0e444c9...``), so the ECO started from the released database. The ECO's final DEF is
byte for byte that of run eco3 (``8f325075...``). Of the 108 figures of 1.0's sign-off
report and the 125 of the ECO's, only the bench's wall time differs from runs full7 and
eco3. The README's figures are therefore the release run's.

=============================  ==========================================
figure                         ECO's layout, release run
=============================  ==========================================
setup at SS, func and mbist    +33.9 ps
setup at SS, shift             +1,819.7 ps
hold at FF and SS              +14.9 ps and +43.6 ps; shift +6.8 ps at FF
clock insertion, SS and FF     290.0 ps and 151.0 ps, skew 23.6 ps
port register skew             7.3 ps (limit 30)
IR drop VDD, VSS               1.49%, 1.55%
power at the workload          46.44 mW
die, utilization               103.68 x 207.36 um, 51.90%
cells                          46,241 synthesized, 56,244 placed
frozen                         14 added, 0 removed, resized or moved, 69 nets
router markers, DRC            0, 0 beyond the stock classes
LVS                            every pin traced (macros as LEF black boxes)
coverage, mutants              100% lines, 99.4% branches; 29 of 30, 20 of 20
MBIST                          1,286 cycles
=============================  ==========================================

``signoff run signoff/mrn_eco1.toml --release`` on the same build ended::

    SIGNOFF PASS mrn_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars (an open item fails) found nothing open. The run took 21 minutes.
``signoff run signoff/mrn.toml --release`` on release 1.0's layout in the same build
ended ``SIGNOFF PASS mrn: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` in 19 minutes.

The continuous-integration run of ``a5176f6`` on a clean clone passed in 8 min 50 s (6
passed, 0 failed), with the ECO's function checks as its second step.

Open
----

Nothing fails. The limits of release 1.0 below still stand, apart from the untimed
``scan_en``, which 1.1 times in shift. No drawn mutant fell in the ECO's logic, and the
bench's directed cases were seen to fail on faulty copies of the RTL patch instead
(runs/eco_strict_confidence.rst).

Release 1.0
===========

The release run was made on a clean clone of commit ``0f50a65`` with an empty build
folder and an empty home folder: ``make signoff`` (8 threads) from synthesis to the GDS,
the hand-off views, the whole sign-off and the project's own checks. It ended::

    SIGNOFF PASS mrn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` does not apply in a clone that has no locked folder beside it, and it passed in
the working checkout (run ``full6``). ``record`` passed with all 21 items, so every main
figure lies within 2% of ``runs/signoff.csv``. The project's own checks passed on the
same final netlist and layout, and each failed on its bad input.

The routed DEF of the release run is byte for byte the one of run ``full6``, and so are
the ECO stage's and the final stage's reports. Of the 108 figures in the two sign-off
reports only the bench's wall time differs (2.47 s against 2.36 s). The README's figures
are therefore the release run's.

=============================  ==========================================
figure                         release run
=============================  ==========================================
setup at SS, func and mbist    +34.7 ps
hold at FF and SS              +14.9 ps and +43.6 ps
clock insertion, SS and FF     290.0 ps and 151.0 ps, skew 23.6 ps
port register skew             9.8 ps (limit 30)
IR drop VDD, VSS               1.46%, 1.51%
power at the workload          46.08 mW
die, utilization               103.68 x 207.36 um, 51.89%
cells                          46,493 synthesized, 56,230 placed
router markers, DRC            0, 0 beyond the stock classes
LVS                            every pin traced (macros as LEF black boxes)
coverage, mutants              100% lines, 99.4% branches; 29 of 30, 20 of 20
MBIST                          1,286 cycles
=============================  ==========================================

``signoff run signoff/mrn.toml --release`` on the same build ended::

    SIGNOFF PASS mrn: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars (an open item fails) found nothing open. The run took 27 minutes.

Commits after ``0f50a65`` change no input of the layout: the specification's text, a
record, the removal of ``constraints/mrn_flow.sdc``, which no step read, and the counting
of the project's own BIST path check (bist_collar_muxes.rst). The continuous-integration
run of ``8533f3d`` on a clean clone passed in 6 min 49 s (5 passed, 0 failed).

Open
----

Nothing fails. These limits stand:

- DRC is judged on the 47 windows of 231 that the deck samples, and the macros are black
  boxes in DRC and LVS.
- Timing through the macros, power and IR drop rest on the macros' typical-only views and
  are estimates.
- The mutant ``u_predict.u_bank_2.row_load`` stuck at 1 survives, and the bench's other
  limits are listed in testbench.rst.
- ``scan_en`` is held constant in every mode, so its own transition is not timed
  (Integration notes, Scan).

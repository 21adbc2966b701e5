Runs
====

Setup WNS and TNS are at SS, hold at FF, in ps; overflow is that of global routing (at
placement, the share of the die asking for over 100% in a trial route). The area column is
utilization (cells, taps and macros over the core) unless it says otherwise. Records of the
runs that decided something are beside this table.

.. list-table::
   :header-rows: 1
   :widths: 9 12 10 8 6 7 12 12 12 22

   * - run
     - commit
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-24..48
     - ``355fe23``, ``6e4b067``
     - synthesis
     - +1 to +8 (estimate)
     - --
     - --
     - --
     - --
     - 7,699 to 8,774 um2
     - synthesis_tracker_depth.rst
   * - place-48
     - ``6e4b067``, ``704e04e``
     - placement
     - +39.2
     - 0
     - +4.2
     - 3% of die
     - --
     - 57.35%
     - placement.rst
   * - bist-mux
     - ``804c1cc``
     - synthesis
     - +1 (estimate)
     - --
     - --
     - --
     - --
     - 9,106 um2
     - bist_collar_muxes.rst
   * - layout-5
     - before ``be6b143``
     - detailed route
     - +34.7
     - 0
     - +10.2
     - 0
     - 45,572 router
     - 58.67%
     - layout_first_pass.rst
   * - layout-9
     - before ``be6b143``
     - detailed route
     - -53.4
     - --
     - --
     - 0
     - 1,802 router
     - --
     - layout_first_pass.rst
   * - layout-13
     - ``be6b143``
     - final, GDS
     - +23.5
     - 0
     - +11.5
     - 0
     - 0 router
     - 59.19%
     - layout_first_pass.rst
   * - full1
     - ``5238827``
     - whole sign-off
     - +29.5
     - 0
     - +10.7
     - 0
     - 0
     - 59.19%
     - signoff_first_run.rst
   * - pins-ordered
     - ``7895740``
     - final, GDS
     - +26.5
     - 0
     - +4.4
     - 0
     - 0 router
     - 58.68%
     - signoff_second_run.rst
   * - full2
     - ``7895740``
     - whole sign-off
     - --
     - --
     - -4.3
     - 0
     - 0
     - 58.68%
     - signoff_second_run.rst
   * - full3
     - ``f62e225``
     - whole sign-off
     - +38.8
     - 0
     - +2.1
     - 0
     - 0
     - 58.73%
     - signoff_second_run.rst
   * - full4
     - ``0f19ee9``
     - whole sign-off
     - +32.3
     - 0
     - +13.8
     - 0
     - 0
     - 51.80%
     - outline_and_macro_gates.rst
   * - full5
     - ``8c684eb`` and the M7 rungs
     - whole sign-off
     - +34.9
     - 0
     - +6.1
     - 0
     - 0
     - 51.58%
     - ir_grid.rst
   * - full6
     - ``3c1bdf8``
     - whole sign-off, ECO
     - +34.7
     - 0
     - +14.9
     - 0
     - 0
     - 51.89%
     - closure.rst
   * - release
     - ``0f50a65``, clean clone
     - whole sign-off, ECO
     - +34.7
     - 0
     - +14.9
     - 0
     - 0
     - 51.89%
     - release.rst
   * - r1
     - ``2e170f0``, 1.0's layout
     - timing only, shift with ``scan_en`` free
     - +34.7
     - 0
     - +6.4 (shift)
     - --
     - --
     - 51.89%
     - eco_strict_confidence.rst
   * - eco1
     - ``b9a0422`` and the edit
     - whole sign-off of the ECO
     - --
     - --
     - --
     - --
     - --
     - 51.90%
     - eco_strict_confidence.rst
   * - eco2
     - ``d4aa014`` and the edit
     - whole sign-off of the ECO
     - +34.4
     - 0
     - +7.6 (shift)
     - 0
     - 0
     - 51.90%
     - eco_strict_confidence.rst
   * - full7
     - ``dacf287``
     - whole sign-off, 1.0's layout
     - +34.7
     - 0
     - +14.9, +6.4 (shift)
     - 0
     - 0
     - 51.89%
     - eco_strict_confidence.rst
   * - eco3
     - ``dacf287``
     - whole sign-off of the ECO
     - +33.9
     - 0
     - +14.9, +6.8 (shift)
     - 0
     - 0
     - 51.90%
     - eco_strict_confidence.rst
   * - release-1.1
     - ``08d9b58``, clean clone beside the lock
     - whole sign-off, 1.0 and the ECO
     - +33.9 (ECO), +34.7 (1.0)
     - 0
     - +14.9, +6.8 (shift)
     - 0
     - 0
     - 51.90%
     - release.rst
   * - grade-trial-1
     - ``a001886``
     - 950 MHz trial, to detailed route (flow)
     - -36.8
     - -36.8
     - +12.7
     - --
     - 378 router
     - 52.30%
     - speed_grade_950.rst
   * - grade-t2
     - between ``a001886`` and ``08a7532``
     - planned nets, swap +25, routed (flow)
     - -20.6
     - -78.8
     - +5.3
     - --
     - 291 router
     - 52.27%
     - speed_grade_950.rst
   * - grade-dr2
     - on grade-t2's database
     - a second detailed-route call
     - --
     - --
     - --
     - --
     - 0 router
     - --
     - speed_grade_950.rst
   * - grade-t3
     - between ``08a7532`` and ``37b1101``
     - droute calls; sign-off slack, electrical
     - +8.3 (sign-off)
     - 0
     - +8.0 (sign-off)
     - --
     - 0 router; electrical failed (port buffer)
     - 52.27%
     - speed_grade_950.rst
   * - grade-a2
     - exploration, 7 threads
     - swap +60, final (flow)
     - +3.3
     - 0
     - +10.7
     - --
     - 0 router
     - --
     - speed_grade_950.rst
   * - grade-t4
     - between ``841872b`` and ``37b1101``
     - frozen ports, NOR feedthrough, final (flow)
     - -26.8
     - -159.3
     - +8.7
     - 0
     - 0 router
     - --
     - speed_grade_950.rst
   * - grade-t5
     - as grade-t4
     - routed SLVT swap, final (flow)
     - -61.8
     - -806.1
     - +8.9
     - 0
     - 0 router
     - --
     - speed_grade_950.rst
   * - grade-t6
     - ``37b1101``
     - routed swap with hold guard; sign-off slack, electrical
     - +18.4
     - 0
     - +6.4 (shift)
     - 0
     - 0 router
     - --
     - speed_grade_950.rst
   * - grade-s1
     - ``37b1101``
     - whole sign-off of grade-t6
     - --
     - --
     - --
     - --
     - 8 checks stopped (net names)
     - --
     - speed_grade_950.rst
   * - grade-t7
     - ``4ef46f0``
     - net names; flow figures equal grade-t6's
     - -0.7 (flow)
     - -0.7
     - +8.7 (flow)
     - 0
     - 0 router
     - --
     - speed_grade_950.rst
   * - grade-s2
     - ``4ef46f0``
     - whole sign-off of grade-t7
     - +15.9
     - 0
     - +15.1, +6.4 (shift)
     - 0
     - 0
     - --
     - speed_grade_950.rst
   * - grade-s3
     - ``4ef46f0``
     - whole sign-off, --record
     - +15.9
     - 0
     - +15.1, +6.4 (shift)
     - 0
     - 0
     - --
     - speed_grade_950.rst
   * - release-2.0
     - ``1262af1``, clean clone beside the lock
     - whole sign-off, 1.0, the ECO and the grade; --release of the grade
     - +15.9 (grade), +33.9 (ECO), +34.7 (1.0)
     - 0
     - +15.1, +6.4 (shift, grade)
     - 0
     - 0
     - --
     - release.rst
   * - spares-t1
     - working tree before ``c0e9eff``
     - spare stage, each flop on the nearest leaf
     - -12.4 (flow)
     - -21.4
     - +8.7 (flow)
     - --
     - 0 router
     - 52.59%
     - spare_cells.rst
   * - spares-t2
     - working tree before ``c0e9eff``
     - one leaf a cluster, guards 40/20 ps
     - -11.7 (flow)
     - -12.4
     - +8.7 (flow)
     - --
     - 0 router
     - 52.59%
     - spare_cells.rst
   * - spares-t3, t4
     - working tree before ``c0e9eff``
     - other nets held (all; all but those over new cells)
     - --
     - --
     - --
     - --
     - DRT-0073; 6 left
     - --
     - spare_cells.rst
   * - spares-t5
     - working tree before ``c0e9eff``
     - 2 um clear of the 32x46 pin faces
     - -7.2 (flow)
     - -8.3
     - +8.7 (flow)
     - --
     - 0 router
     - 52.59%
     - spare_cells.rst
   * - spares-t6..t8
     - working tree before ``c0e9eff``
     - leaf reach 10, 20, 30 um: stopped, no leaf in reach
     - --
     - --
     - --
     - --
     - --
     - --
     - spare_cells.rst
   * - spares-t9
     - ``c0e9eff``
     - reach 40 um, two clusters a leaf at most
     - -0.7 (flow)
     - -0.7
     - +8.7 (flow)
     - --
     - 0 router
     - 52.59%
     - spare_cells.rst
   * - spares-s1
     - ``c0e9eff``
     - whole sign-off of spares-t9 (record had no row)
     - +14.9
     - 0
     - +14.3, +6.9 (shift)
     - --
     - 0
     - 52.59%
     - spare_cells.rst
   * - eco2-e1
     - working tree before ``6a5e51f``
     - ECO on spares-t5, both found pins moved
     - -38.4 (flow)
     - -219.7
     - +8.7 (flow)
     - --
     - 0 router
     - --
     - eco_train_hysteresis.rst
   * - eco2-e2
     - working tree before ``6a5e51f``
     - one found pin, complement from the compare's
     - +10.4 (flow, used spares)
     - --
     - +23.6 (flow)
     - --
     - 0 router
     - --
     - eco_train_hysteresis.rst
   * - eco2-e3
     - ``6a5e51f``
     - the same on spares-t9
     - +3.9 (flow, used spares)
     - --
     - +23.6 (flow)
     - --
     - 0 router
     - --
     - eco_train_hysteresis.rst
   * - eco2-s1
     - ``6a5e51f``
     - whole sign-off of eco2-e3, stopped after electrical failed (slew 346 ps)
     - slack passed
     - 0
     - --
     - --
     - --
     - --
     - eco_train_hysteresis.rst
   * - eco2-e4
     - ``3907f8f``
     - a spare buffer on the field's long wire
     - +2.9 (flow, used spares)
     - --
     - +23.6 (flow)
     - --
     - 0 router
     - --
     - eco_train_hysteresis.rst
   * - eco2-s2
     - ``3907f8f``
     - whole sign-off of eco2-e4, --record
     - +14.9
     - 0
     - +14.4, +6.7 (shift)
     - --
     - 0
     - 52.59%
     - eco_train_hysteresis.rst
   * - release-2.1
     - ``3907f8f``, clean clone beside the lock
     - whole sign-off of the five levels (two runs again after running out of memory)
     - +14.9 (2.1), +15.9 (2.0), +33.9 (1.1), +34.7 (1.0)
     - 0
     - +14.4, +6.7 (shift, 2.1)
     - --
     - 0
     - --
     - release.rst
   * - compact-t1
     - work tree after ``7f4a029``
     - trial, floorplan to global route
     - +24.6 (placed), +29.1 (global route)
     - 0
     - --
     - 0
     - --
     - 65.46%
     - compact.rst
   * - compact-t2
     - ``fb90db1``
     - spares off the chains, hold cells, 12 ps; to the final stage
     - +13.4 (flow)
     - 0
     - +12.2 (flow)
     - 0
     - 0 router
     - 65.12%
     - compact.rst
   * - compact-s1
     - work tree before ``fb90db1``
     - whole sign-off of compact-t2
     - +29.2
     - 0
     - +11.1, +3.2 (shift)
     - --
     - 0
     - --
     - compact.rst
   * - compact-t3
     - ``fb90db1``, one hold cell a pin
     - channels sized from the counts, to detailed route
     - +45.7 (global route)
     - 0
     - +9.9 (flow)
     - 0
     - 36 router
     - 65.72%
     - compact.rst
   * - compact-t4
     - work tree before ``fb90db1``
     - routed ECO at 15 ps of hold
     - +13.3 (flow)
     - 0
     - +15.2 (flow)
     - 0
     - 0 router
     - 65.51%
     - compact.rst
   * - compact-s2
     - ``fb90db1``
     - whole sign-off of compact-t2, --record
     - +29.2
     - 0
     - +11.1, +3.2 (shift)
     - --
     - 0
     - 65.12%
     - compact.rst
   * - compact-r1
     - ``3c41c96``, working build
     - ``--release`` of the compact level
     - +29.2
     - 0
     - +11.1, +3.2 (shift)
     - --
     - 0
     - --
     - compact.rst
   * - release-3.0
     - ``3c41c96``, clean clone beside the lock
     - whole sign-off of the six levels, --release of 3.0
     - +29.2 (3.0), +14.9 (2.1), +15.9 (2.0), +33.9 (1.1), +34.7 (1.0)
     - 0
     - +11.1, +3.2 (shift, 3.0)
     - --
     - 0
     - --
     - release.rst
   * - interleave-e1
     - working tree before ``7d09a47``
     - ECO edit and route on 3.0, driver swap alone (48 nets)
     - -473.5 (flow)
     - --
     - --
     - --
     - 0 (router)
     - 65.12%
     - eco_bank_interleave.rst
   * - interleave-e2, interleave-t1
     - working tree before ``7d09a47``
     - 12 spare buffers on the sums' decode nets (64 nets); --only timing
     - +30.6 (flow), +29.4
     - 0
     - +3.5 (shift)
     - --
     - 0 (router)
     - 65.12%
     - eco_bank_interleave.rst
   * - interleave-e3, interleave-s1
     - working tree before ``7d09a47``
     - 18 spare buffers, nearest to the driver (73 nets); whole sign-off, --record
     - +28.1
     - 0
     - +9.9, +3.2 (shift)
     - --
     - 0
     - 65.12%
     - eco_bank_interleave.rst
   * - interleave-e4, interleave-s2
     - ``7d09a47``
     - inverters' buffers toward the loads (73 nets); whole sign-off, --record
     - +29.1
     - 0
     - +10.5, +3.7 (shift)
     - --
     - 0
     - 65.12%
     - eco_bank_interleave.rst
   * - release-3.1
     - ``b7949db``, clean clone beside the lock
     - whole sign-off of the seven levels, --release of 3.1
     - +29.1 (3.1), +29.2 (3.0), +14.9 (2.1), +15.9 (2.0), +33.9 (1.1), +34.7 (1.0)
     - 0
     - +10.5, +3.7 (shift, 3.1)
     - --
     - 0
     - --
     - release.rst
   * - banks16-synth1
     - ``371ee26`` RTL
     - first synthesis of the sixteen-bank level
     - +2 (estimate)
     - --
     - --
     - --
     - --
     - 50,667 cells, 11,231.5 um2
     - banks16.rst
   * - banks16-t1
     - ``371ee26`` RTL, trial outline 108.27 x 216.54 um
     - west arrangement, floorplan to the final stage
     - +16.1 (placed), +11.1 (flow, final)
     - 0
     - +15.7 (flow)
     - 0
     - 0 router
     - 58.48%
     - banks16.rst
   * - banks16-m1
     - ``371ee26`` RTL, trial outline
     - mirrored arrangement, floorplan to detailed route
     - +12.3 (placed), +9.5 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - 0 router
     - 57.95%
     - banks16.rst
   * - banks16-r1
     - ``371ee26`` RTL, trial outline
     - tracker registers in a region of the south-west strip, to placement
     - -47.1 (placed)
     - --
     - --
     - --
     - --
     - 57.28%
     - banks16.rst
   * - banks16-s1
     - ``371ee26`` RTL, trial outline
     - whole sign-off of banks16-t1
     - +18.3
     - 0
     - +15.4
     - --
     - 0; slew 4 pins over
     - 58.48%
     - banks16.rst
   * - banks16-t2
     - ``371ee26``
     - fixed outline 114.75 x 229.50 um, floorplan to the final stage
     - -35.6 (placed, port to port), +24.8 (flow, final)
     - 0
     - +12.4 (flow)
     - 0
     - 0 router
     - 51.21%
     - banks16.rst
   * - banks16-s2
     - ``371ee26``
     - whole sign-off of banks16-t2, every mode
     - +29.1
     - 0
     - +11.2, +11.2 (shift)
     - --
     - 0; slew 3 pins over
     - 51.21%
     - banks16.rst
   * - banks16-t3
     - ``9f02c2c``
     - ``rst_n`` kept 0.978 um from the middle, floorplan to the final stage
     - +26.0 (placed), +16.9 (flow, final)
     - 0
     - +12.5 (flow)
     - 0
     - 0 router
     - 51.15%
     - banks16.rst
   * - banks16-s3
     - ``9f02c2c``
     - whole sign-off of banks16-t3, every mode, open list
     - +23.8
     - 0
     - +11.5, +11.5 (shift), +22.0 (``scan_en``)
     - --
     - 0; slew 2 pins over (open)
     - 51.15%
     - banks16.rst
   * - layouts-4.0
     - ``cad6234``, clean clone
     - ``make layouts`` of the seven released levels, then ``make banks16_layout``
     - --
     - --
     - --
     - --
     - --
     - eight final DEFs byte for byte
     - banks16.rst
   * - banks16-t4
     - ``b496655`` less the clock aim and ECO setup
     - collars held in their pin channels, slew repaired after hold, floorplan to the
       final stage
     - +26.0 (placed), +29.3 (flow, final); +39.0 (sign-off ``--only slack,electrical``)
     - 0
     - +15.5 (flow and sign-off)
     - 0
     - 0 router; slew met (0.259 ns); clock network 74.5 ps at SS (own check)
     - 51.43%
     - banks16_closure.rst
   * - banks16-s4
     - as banks16-t4
     - whole sign-off of banks16-t4, stopped at coverage once the clock check failed
     - --
     - --
     - --
     - --
     - --
     - --
     - banks16_closure.rst
   * - banks16-t5
     - ``b496655`` less the ECO setup
     - clock tree aimed at 45 ps over the network at SS
     - +3.6 (repair), +3.9 (flow, final)
     - 0
     - +15.5 (flow)
     - 0
     - 0 router; clock network 44.5 ps at SS
     - 51.35%
     - banks16_closure.rst
   * - banks16-v2
     - as banks16-t5
     - trial: clock aim 50 ps (3 threads)
     - +2.5 (flow, final)
     - 0
     - +13.6 (flow)
     - 0
     - 0 router
     - --
     - banks16_closure.rst
   * - banks16-t6
     - ``b496655``
     - ECO repairs setup to 25 ps; the closure layout (v1 at 4 threads gave the same)
     - +3.2 (droute), +24.3 (flow, final)
     - 0
     - +13.7 (flow)
     - 0
     - 0 router; clock network 44.5 ps at SS
     - 51.35%
     - banks16_closure.rst
   * - banks16-s5
     - ``b496655``
     - whole sign-off of banks16-t6, every mode, ``--record``: SIGNOFF PASS, 28 passed
     - +29.6
     - 0
     - +14.0, +37.8 (SS), +36.7 (``scan_en``)
     - --
     - 0; slew met (0.257 ns)
     - 51.35%
     - banks16_closure.rst
   * - ci-4.0
     - ``9615c62``, clean clone
     - ``.ci/run`` on an idle machine: 26 passed, 0 failed, 472 s
     - --
     - --
     - --
     - --
     - --
     - --
     - release.rst
   * - release-4.0
     - ``9615c62``, clean clone
     - ``make signoff``: eight levels SIGNOFF PASS, own checks pass, 186 min; 4.0
       ``--release`` PASS
     - +29.6 (4.0)
     - 0
     - +14.0 (4.0)
     - --
     - 0; eight final DEFs byte for byte
     - 51.35% (4.0)
     - release.rst
   * - banks16-t7
     - ``aa8f45f``
     - the mended copy from synthesis, unchanged flow, final (DEF ``2a8b5388``)
     - +28.5 (flow, final)
     - 0
     - +12.1 (flow)
     - 0
     - 0 router; clock network 45.8 ps at SS
     - 51.14%
     - record_write.rst
   * - banks16-s6
     - ``aa8f45f``
     - whole sign-off of banks16-t7, every mode, ``--record``: SIGNOFF PASS, 28 passed
     - +38.7
     - 0
     - +11.6, +39.3 (SS), +53.1 (``scan_en``)
     - --
     - 0; slew met (0.262 ns)
     - 51.14%
     - record_write.rst
   * - interleave-e5
     - ``cec781b``
     - record stage on five spares after the interleave edit (86 nets), route, final
       (DEF ``6afcbe54``); partial sign-off of lock, design, equiv and timing
     - +28.9
     - 0
     - +10.3, +3.5 (shift)
     - --
     - 0 outside the plan
     - 65.12%
     - record_write.rst
   * - interleave-s3
     - ``cec781b``
     - whole sign-off of interleave-e5, ``--record``: SIGNOFF PASS, 29 passed
     - +28.9
     - 0
     - +10.3, +3.5 (shift)
     - --
     - 0; slew met (0.290 ns)
     - 65.12%
     - record_write.rst
   * - ci-mend
     - ``6b7f540``, clean clone
     - ``.ci/run``: 26 passed, 0 failed, 567 s
     - --
     - --
     - --
     - --
     - --
     - --
     - record_write.rst
   * - layouts-mend
     - ``6b7f540``, clean clone
     - ``make layouts``, empty build folder and home: eight final DEFs byte for byte, 43.6 min
     - --
     - --
     - --
     - --
     - --
     - --
     - record_write.rst
   * - release-mend
     - ``6b7f540``, clean clone
     - ``signoff run --release`` of 3.1 and 4.0 on the layouts-mend build: SIGNOFF PASS,
       30 and 29 passed, ``record`` 28 of 28 in each
     - +28.9 (3.1), +38.7 (4.0)
     - 0
     - +10.3 (3.1), +11.6 (4.0)
     - --
     - 0
     - --
     - record_write.rst

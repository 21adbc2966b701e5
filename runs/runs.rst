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

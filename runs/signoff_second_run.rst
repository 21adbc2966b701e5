Second and third sign-off runs
==============================

Run ``full2``
-------------

After the allowances for the reserved packet bits and the ordered bus pins (layout of
commit ``7895740``), ``structure`` passed and the layout kept 0 router markers, but hold
failed at FF in every mode on two scan-input paths::

    fail hold/func/FF: -0.004301 ns (at least 0), scan_in[6] to u_bist.fail[16]$_SDFF_PP0_/SI; 2 of 13257 endpoints miss, by 0.004822 ns in all

The flow's own timing of the same database read hold +4.4 ps. Ordering the pins moved
``scan_in`` to the east end of the north edge, beside the configuration and BIST registers
that head some chains, so these paths are short. Global routing repaired hold with a zero
margin, and detailed routing and sign-off's extraction took the remaining few picoseconds.

Fix (commit ``f62e225``): hold repair at global route keeps the 15 ps margin of the repair
stage. The flow then reads hold +10.2 ps and setup +28.4 ps after detailed routing, with 0
router markers. Run ``full2`` was stopped before its timing-constraint checks, since the
layout had changed.

Run ``full3``
-------------

``signoff run signoff/mrn.toml -j 10 --record`` on the layout of commit ``f62e225`` took 16
minutes and ended::

    SIGNOFF OPEN mrn (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
figure                         full1            full3
=============================  ===============  ===============
setup at SS (func, mbist)      +29.5 ps         +38.8 ps
hold at FF                     +10.7 ps         +2.1 ps
hold at SS                     --               +17.0 ps
clock insertion at SS          302.6 ps         286.9 ps
clock skew                     33.8 ps          36.8 ps
port register skew             23.1 ps          26.8 ps (limit 30)
utilization                    59.19%           58.73%
router markers, DRC markers    0, 0             0, 0
IR drop VDD, VSS               7.48%, 7.31%     7.48%, 7.31%
=============================  ===============  ===============

The figures are written to ``runs/signoff.csv`` for the record check. Hold at FF is now the
tightest margin of the block at +2.1 ps. The IR drop is unchanged, since it is set by the
macros' power (signoff_first_run.rst); it stands open in signoff/pending.

The project's own checks on the same final netlist and layout (``make final_checks``) all
passed: 16 scan chains of 354 to 355 flops with every bit checked at ``scan_out``, no control
output unknown after reset on the RTL and the placed netlist, one BIST mux ahead of every
macro input pin and none after the read data, SLVT 0% of 55,974 cells, and the floorplan
targets (2:1 outline, 51.89% at the trial outline, orientations, pin sides, chains, layers).
Each of these checks was also seen to fail on its generated bad input in that run.

Clock tree of the final layout
------------------------------

The flow's final stage reports the tree from its own extraction (``clock.txt`` of the
stage), on the layout of ``full3``::

    corner slow
      registers     5694  insertion 279.8 to 335.6 ps, mean 289.1, skew 55.8
      macro pins      36  insertion 320.5 to 335.6 ps, +31.4 to +46.6 from the register mean
      port registers 1793  worst 27.0 ps from the mean, 0 beyond 30 ps
    corner fast
      registers     5694  insertion 142.4 to 172.5 ps, mean 149.7, skew 30.1
      macro pins      36  insertion 164.2 to 173.1 ps, +14.5 to +23.4 from the register mean
      port registers 1793  worst 11.1 ps from the mean, 0 beyond 30 ps

The macros are clocked 31 to 47 ps after the register mean at SS, which is setup margin for
the read paths and costs hold on the macros' inputs, where the repair puts its buffers. The
SDC sets no clock-path slew limit, so no own slew check is needed; sign-off's clock-pin slew
at TT is 32.7 ps against its 60 ps limit.

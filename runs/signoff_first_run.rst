First whole sign-off run
========================

Run ``full1``: ``signoff run signoff/mrn.toml -j 8`` on the layout of commit ``5238827``
(RTL of ``aa89cce``, flow of ``be6b143``), all three modes at SS, TT and FF. It took 22
minutes and ended::

    SIGNOFF FAIL mrn (not signed off): 26 passed; failed: structure, ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

What passed
-----------

Function, equivalence, timing, layout and the decks all passed on the first run:

=====================  ==============================================================
check                  figures
=====================  ==============================================================
bench, gatesim         12 runs on the RTL, 24 on the synthesized and final netlists
coverage               100% of lines, 99.4% of branches
mutants                29 of 30 over all modules, 20 of 20 in control logic
equiv, rtl             final netlist equal to synthesis and to the RTL (scan_en 0)
slack                  setup +29.5 ps (func and mbist, SS), hold +10.7 ps (FF)
clocks                 insertion 302.6 ps at SS, skew 33.8 ps, port skew 23.1 ps
electrical             no slew, capacitance or fanout miss, a buffer at every port
routing                0 router markers, no open or short, nothing above M7
drc, lvs               0 markers beyond the stock ones, every pin traced
=====================  ==============================================================

The timing of paths into and out of the macros rests on their typical-only views, so those
figures are estimates. The one surviving mutant (``u_predict.u_bank_2.row_load`` stuck at 1)
reloads the row register every cycle with the macro's unchanged read data, which no port
can see.

What failed
-----------

``structure`` listed 13 constant outputs and 37 unread inputs::

    fail constant_output: 13 constant outputs not listed under [[allow]] what = "constant_output": cfg_rsp_data[18], ...
    fail unread_input: 37 unread inputs not listed under [[allow]] what = "unread_input": cfg_req_data[10], ...

All are fixed by the interface: response bits 30:18 are 0, request bits 30:24 are reserved,
write data bits 15:2 carry no register field, and the hash reads PC bits 31:2. They are now
listed under ``[[allow]]`` with those reasons.

``record`` failed because ``runs/signoff.csv`` did not exist yet; the next whole run writes
it with ``--record``.

``ir`` failed on both supplies::

    fail drop/VDD: 7.4844 % (at most 3), 52.4 mV at u_predict.u_bank_6.g_128x64.u_sram.u_macro (52.726, 81.744)
    fail drop/VSS: 7.3147 % (at most 3), 51.2 mV at u_verify.u_bank_p2_odd.g_32x46.u_sram.u_macro (77.074, 55.296)

The workload's power is 111.8 mW, and 104.5 mW of it is the macros'. The locked macro power
(1.6 mW for a 128x64, 0.7 mW for a 32x46, 19.8 mW for all 18) is added to the clock-pin
power that the kit's fakeregfile views state, about 4.7 mW a macro, so the analysis draws
some 6.3 and 5.4 mW a macro where the specification gives 1.6 and 0.7. The worst drops lie
at the predictor banks, which draw the most. With the specification's macro power in place of
the views', the flow's own analysis of the same grid read VDD 2.56% and VSS 1.71% at SS with
default activity (an estimate, not the sign-off figure). The item stands in signoff/pending
with that reason.

Not checked
-----------

The deck ran on 40 of the die's 200 windows (its default sample). The macros have no layout in
the kit, so DRC and LVS take them as their LEF pins.

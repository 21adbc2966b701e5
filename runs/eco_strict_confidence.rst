Strict-confidence ECO (release 1.1)
===================================

Release 1.1 adds CTRL bit 2, ``strict_confidence``: at 1 a lane is confident only at
confidence 3. The change was made as an ECO on release 1.0's routed database. The frozen
RTL, bench, documents and flow scripts stay as they are, and make still rebuilds 1.0's
database from them. The source change is three patches in eco/strict_confidence, which
make applies to a copy in ``build/mrn_eco1/src``: the specification and interface, the
reference model and bench, and the RTL. The layout change is
``eco/strict_confidence/edit.tcl``, and the ECO is signed off by
``signoff/mrn_eco1.toml`` with the same locked limits and feed points, a ``[frozen]``
table on 1.0's final DEF and its own targets.

The RTL change
--------------

In the patched RTL, ``mrn_config`` keeps three CTRL bits and three bits of write data,
and the P3 decision of ``mrn_pred_select`` becomes
``confident = hit & word[1] & (word[0] | ~strict)``. The field is written at the end of
the execute cycle like bits 1:0, and the P3 decision reads it, so a write executed in c+1
acts on P3 decisions from c+2 and on predictions presented from c+4, one cycle after
``predict_enable`` (Interface, Registers).

Gate-level plan
---------------

The plan was worked out by hand from the patched RTL and 1.0's final netlist. The script
finds each object by query and stops if the netlist differs from what it expects:

- the write enable of CTRL, its complement and the reset term, on the AO221 in front of
  ``control[1]``, and the address decode of CTRL on the AND2 that makes the enable
- the accept term and its complement on the AO32 that loads ``request_data[1]``, behind
  its two hold buffers
- the response enable, the one AND2 output that the logic of all 18 response bits reads
- each lane's entry-word bit 0: the inverter after the net that all 32 candidate row
  bits and the lane's 32 word selects reach with the fewest levels of logic. The same
  query is run for bit 1 and must return the net that the lane's confidence register
  already reads (``_25945_``, ``_25947_``, ``_25951_``, ``_25949_``), which it does. Bit 0
  came out as ``_31055_``, ``_37324_``, ``_37360_`` and ``_30855_``.

===================================  ==============  ======================================
new cell                             cell            function
===================================  ==============  ======================================
``u_config.control[2]``              SDFHx1          CTRL bit 2, QN is the field inverted
``eco1_control_2_logic``             AOI221x1        reset to 0, load on a CTRL write
``u_config.request_data[2]``         SDFHx1          write data bit 2
``eco1_cfg_req_data_2_input``        BUFx2           input buffer of ``cfg_req_data[2]``
``eco1_request_data_2_true``         INVx1           bit 2 true, for the hold term
``eco1_request_data_2_logic``        AO22x1          load on accept, hold otherwise
``eco1_request_data_2_hold_buffer``  BUFx4, BUFx2    the hold buffers of bits 1:0
``eco1_confident_0`` to ``_3``       4 x OA21x2      old decision and (bit 0 or not strict)
``eco1_ctrl_2_select``               AOI22x1         written bit in a write, else the field
``eco1_response_value_2_logic``      AO31x2          into ``response_value[2]`` at CTRL
===================================  ==============  ======================================

That is 14 cells, 14 new nets and 23 nets whose pins change. The request asked for one
new register. Two are needed, because the written bit must be held from the accept cycle
to the execute cycle, as bits 1:0 are. The hold buffers copy those of bits 1:0, which
the 1.0 flow's repair had put there, and the ECO stage's rules then found nothing to
repair. Both registers join the scan chain that passes the configuration registers,
ahead of ``control[1]``: chain 5 grows from 355 to 357 flops, and the 16 chains hold 354
to 357 (within 0.9%). They take the clock leaves and scan enable of their neighbours.
Each lane's OA21 follows the old logic of the lane's register, where 1.0 had 199 to
272 ps of setup at SS. The decision path therefore gains one gate and no new path
crosses the entry-word select.

Each new cell takes the nearest span of free sites to the cell that it serves in a row
where only fillers stand. The 78 fillers under the new cells are removed and 8 fill the
rest of those gaps. No other cell moves. Only the nets whose pins changed lose their
wires, and the router then ran incrementally with no marker. The frozen 1.0 scripts then
ran on the ECO's folder. The ECO stage found setup at +28.5 ps (margin 0) and hold at
+15.7 ps (margin 15) and changed nothing, and fill added nothing. The flow's own figures
are the same as 1.0's (setup +28.5 ps, hold +15.7 ps), so the ECO keeps 1.0's repair
margins of 10 ps of setup and 15 ps of hold.

.. image:: eco_strict_confidence.png
   :alt: configuration registers (top) and lane confidence registers (bottom), 1.0 left, ECO right, new cells highlighted

Frozen figures
--------------

Sign-off's ``frozen`` check compares the ECO's final layout with 1.0's final DEF
(run eco3):

===============  ==========  ========  =======================================
figure           run eco3    target    from the plan
===============  ==========  ========  =======================================
cells_added      14          <= 14     the 14 cells above
cells_removed    0           <= 0      fillers are not counted
cells_resized    0           <= 0
cells_moved      0           <= 0
nets_rerouted    69          <= 74     14 new and 23 re-pinned nets, and 32
                                       neighbours that the router re-cut
===============  ==========  ========  =======================================

Ports, pins, pin order, outline and placement have no change. A DEF comparison gives
the 69 nets: 14 added, 23 with new pins and 32 whose wires alone changed.

Timing
------

``make eco_paths`` reads the sign-off parasitics of each layout and gives the slack at
the end of every path through the new cells, on the ECO's layout and at the same ends
on 1.0's, in ps. The func table follows, and mbist reads the same. In shift every setup
slack there is above 5,400 ps.

==========================================  ==============  ==============  ==============
end (func)                                  setup SS        hold FF         hold SS
                                            1.0 / ECO       1.0 / ECO       1.0 / ECO
==========================================  ==============  ==============  ==============
``u_predict.u_select.p4_confident[0]/D``    229.1 / 195.5   73.1 / 83.3     161.0 / 182.3
``u_predict.u_select.p4_confident[1]/D``    224.5 / 189.7   69.3 / 80.0     156.2 / 178.5
``u_predict.u_select.p4_confident[2]/D``    216.1 / 182.2   75.1 / 82.4     168.9 / 179.4
``u_predict.u_select.p4_confident[3]/D``    285.1 / 250.1   66.3 / 76.5     146.7 / 167.8
``u_config.response_value[2]/D``            220.0 / 183.4   50.4 / 55.6     114.4 / 124.9
``u_config.control[1]/SI``                  1017.0 / 979.6  23.3 / 29.1     65.6 / 77.2
``u_config.control[2]/D``                   new / 228.8     new / 47.2      new / 106.6
``u_config.request_data[2]/D``              new / 288.6     new / 23.4      new / 67.8
``u_config.request_data[2]/SI``             new / 886.1     new / 60.4      new / 136.5
==========================================  ==============  ==============  ==============

The worst path of each mode is sign-off's (``slack`` check):

============  ========================  ========================  =========================
mode          setup SS, 1.0 / ECO       hold FF, 1.0 / ECO        hold SS, 1.0 / ECO
============  ========================  ========================  =========================
func, mbist   +34.7 / +33.9 ps          +14.9 / +14.9 ps          +43.6 / +43.6 ps
shift         +1,820.8 / +1,819.7 ps    +6.4 / +6.8 ps           +17.7 / +16.9 ps
============  ========================  ========================  =========================

The worst setup path in func and mbist runs from ``rn_flush`` to
``u_predict.u_lanes.store_tag[15]`` on both layouts and touches no new cell. It reads
0.9 ps less on the ECO's layout. Its own table above (31.2 ps on both layouts in the
project's timer) does not move, and the loss is within the extraction's spread over the
nets that the router re-cut. Both layouts' figures come from runs full7 and eco3.

Scan enable in shift
--------------------

Both layouts are signed off with ``scan_en`` free in shift, where 1.0 held it by case
analysis. Its own change, the shift paths and the capture paths are now timed against
the 10 ns clock and the 4 ns port budget. On 1.0's layout (run r1, ``--only timing``,
then run full7) ``slack`` passes with 54 of 54 items. The worst hold of the mode is
+6.4 ps at FF, from ``scan_en`` to the scan enable pin of ``u_ldb.stage1_data[130]``,
and the worst setup +1,820.8 ps. The ECO's layout reads +6.8 ps and +1,819.7 ps on the
same paths (run eco3), so nothing needed fixing. The flow reads only the functional SDC,
so 1.0's database did not change. ``scan_en`` reaches 5,911 sinks from 51.8 to 1,210.8 ps
after the pin at SS and from 30.3 to 586.4 ps at FF (``make eco_views``).

Runs
----

- eco1 failed to read the ECO's netlist, because a hold buffer and its output net had
  the same name. The buffers were renamed.
- eco2 failed ``parasitics``, ``power`` and ``ir``: the two new registers were created
  with bare brackets in their names, which the DEF reader takes apart, so 8 nets at
  their pins read as unrouted. They now take the escaped names that the database gives
  every other register. ``frozen`` failed on an ``except`` for fillers that matched no
  change, since sign-off does not count fillers, and the entry was dropped. ``record``
  had no row for the ECO yet. Everything else passed, ``equiv`` and ``rtl`` among them.
- While the views of eco2 were made, an override of the layout tool's thread count
  reached 1.0's stage stamps and ran 1.0's stages from floorplan to global route again
  at 4 threads. They were run again at the pinned 8 threads. The routed database came
  out byte for byte as before, so the ECO, fill and final stages of 1.0 saw unchanged
  inputs, and 1.0's final DEF kept its sha256 ``c0e444c9...``, that of the release run
  of 1.0.
- full7 and eco3 (``make signoff SIGNOFF_FLAGS=--record`` on commit ``dacf287``):
  ``SIGNOFF PASS mrn: 28 passed`` and ``SIGNOFF PASS mrn_eco1: 29 passed``. The project's
  own checks passed on both layouts: scan flush (16 chains of 354 to 357 flops on the
  ECO), four-state reset on the patched RTL and the ECO's netlist, BIST paths, SLVT
  (0%) and the floorplan check. The floorplan check stopped on the ECO's final DEF at
  first, because repair had split some scan paths into inverter pairs that its trace
  did not follow. It now follows them and is seen to fail on a copy with one scan
  input cut (``e218fbb``).

Other figures of run eco3: IR drop 1.49% on VDD and 1.55% on VSS, workload power
46.44 mW (1.0: 46.08 mW, the workload now runs both settings of the field), 56,244
placed cells, 0 DRC markers beyond the stock classes, LVS every pin traced, coverage
100% of lines and 99.4% of branches, mutants 29 of 30 and 20 of 20, MBIST 1,286 cycles.
Power and IR drop rest on the macros' typical-only views and are estimates.

Unchecked
---------

- None of the 50 mutants drawn fell in the new logic, so the mutant score says nothing
  about it. The bench's directed cases were seen to fail on five faulty versions of
  the RTL patch instead (strict term removed, field a cycle late or early, reset value
  1, bit 2 not read back) and on an enable taken a cycle late.
- DRC samples 47 of 231 windows, and the macros are black boxes in DRC and LVS.

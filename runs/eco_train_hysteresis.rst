Train-hysteresis ECO in metal alone (release 2.1)
=================================================

Release 2.1 adds CTRL bit 3, ``train_hysteresis``: with it set, a training message whose
load hit but predicted the wrong store keeps the entry's tag and distance and lowers its
confidence by one, where it used to write distance d at confidence 0 (Interface,
Training). The source change is three patches in eco/train_hysteresis, applied by make
after eco/strict_confidence's to a copy in ``build/mrn_950mhz_eco1/src``. The layout
change joins spare cells of the spare base (runs/spare_cells.rst) by wires on M2 to M7
alone: ``eco/train_hysteresis/edit.tcl`` makes the connections on the spare base's final
database, ``route.tcl`` routes the nets whose pins changed with every other net held, and
1.0's final stage follows. Neither repair nor the grade's ECO stage runs. The ECO is
signed off by ``signoff/mrn_950mhz_eco1.toml``: files.synth is the synthesis of the
twice-patched RTL, and its ``[frozen]`` table on the spare base's final DEF keeps base
layers, clock tree, ports, pins, pin order, outline and the layers M8, M9, V7 and V8, with
goals of 0 cells added, removed, moved and resized and at most 55 nets rerouted. Timing
into and out of the macros, power and IR drop rest on the macros' typical-only views and
are estimates.

The RTL change
--------------

``mrn_config`` keeps four CTRL bits and four bits of write data. In ``mrn_train``, ahead
of the T4 word, ``keep_distance = train_hysteresis & decide_found & record_hit &
~same_distance & (record_confidence != 0)`` selects the recorded distance and the
recorded confidence minus one. A CTRL write acts on T3 decisions from c+2, as
``train_enable`` does.

Gate-level plan
---------------

The resynthesis of the twice-patched RTL (46,790 cells, ``make hysteresis_synth``) is the
reference for equivalence; the plan is written against the spare base's netlist, whose
logic is 2.0's. The edit finds each net by query and checks it by its function, which it
computes from the cells' Liberty functions for given register contents, and stops on a
mismatch:

- the CTRL write enable (``_36029_``), its complement (``_36030_``) and the reset term
  (``net9963``) on the AO221 ahead of ``control[2]``, each checked on a CTRL write, a read
  and a write to another address; the CTRL address decode (``_12397_``) as the input of
  the enable's AND2 that is 1 at address 0 with no request pending
- the accept term (``_30985_``) and its complement (``_30986_``) on the AO32 that loads
  ``request_data[2]``, checked complementary in three states
- the response enable (``_21690_``), the one AND2 output that all 18 response bits read
- the record's hit and confidence bits (``_33303_``, ``_33304_``, ``_33305_``): among the
  nets that the four banks' row registers reach, the ones that follow the selected bank's
  bit, inverted, whichever bank is selected
- the same-distance compare (``_39396_``) and its complement (``_39395_``): the nets in the
  cone of conf bit 1 that equal ``actual[5:0] == recorded`` on 24 random cases
- each distance bit's mux (five AO32 and one OAI22) with one pin on ``decide_found``
  (``_10822_``) and one on its complement (``_05565_``)

After the edit the script evaluates the new T4 word for the decision table's rows that
the field touches (hit with a wrong distance at recorded confidence 0 to 3, field 0 and 1,
and a right distance) and stops unless all 16 cases match.

The hysteresis term is split so that one gate follows the late compare: an early part
(field, found, hit, recorded confidence not 0) and then ``keep = ~early_n & ~same``. The
distance muxes take a new found select, ``found & ~keep``, on one of their two found pins
(an AO32's A2 and A3 are both found, so their product is the new select), and its
complement from the compare's complement, which comes a gate earlier.

26 spares are used, with 55 nets re-pinned or made (27 new):

==================  ==========  =============================================  ===========================================
spare               cell        function                                       inputs, output
==================  ==========  =============================================  ===========================================
spare_c51_dff1      SDFHx1      ``control[3]`` (QN is ``train_hysteresis``     D next state, SI ``_05452_`` (chain 5),
                                low)                                           SE scan enable, CLK its spare leaf
spare_c50_dff0      SDFHx1      ``request_data[3]``, a port register           D from the hold buffers, SI control[3]'s QN
spare_c46_ao2       AO22x1      CTRL bit 3 next state, complement              write, request data n, keep, control n
spare_c46_nor0      NOR2x1      CTRL bit 3 next state with reset               the above, reset term
spare_c50_port0     BUFx4f      input buffer of ``cfg_req_data[3]``            port
spare_c46_inv0      INVx1       ``request_data[3]`` true                       its QN
spare_c50_ao2       AO22x1      ``request_data[3]`` load or hold               not accept, data, input, accept
spare_c46_buf0      BUFx4       hold buffer of ``request_data[3]``
spare_c46_hold0     BUFx2       hold buffer of ``request_data[3]``
spare_c50_ao1       AO22x1      CTRL bit 3 value, complement                   request_write, data n, write n, control n
spare_c50_nand0     NAND2x1     response of a CTRL request, complement         response enable, CTRL decode
spare_c50_nor1      NOR2x1      CTRL bit 3 read-back
spare_c50_nor0      NOR2x1      response bit 3, complement                     old next state (``_37250_``), read-back
spare_c50_inv0      INVx1       response bit 3 next state                      to ``response_value[3]``/D
spare_c51_port0     BUFx4f      ``train_hysteresis`` to the training decision  about 120 um
spare_c28_nor1      NOR2x1      field and found                                far field n, ``_05565_``
spare_c28_inv0      INVx1       record hit                                     ``_33303_``
spare_c28_nand1     NAND2x1     field, found and hit, complement
spare_c28_ao2       AO22x1      early term, complement                         confidence n bits, the above, tie high
spare_c28_nor0      NOR2x1      keep                                           early n, ``_39396_``
spare_c28_oa0       OA22x2      found and not kept                             early n, ``_39396_``, ``_10822_``
spare_c28_inv1      INVx1       early term
spare_c53_oa0       OA22x2      not found or kept                              ``_05565_``, early, ``_39395_``
spare_c53_nor0      NOR2x1      recorded confidence 3                          ``_33304_``, ``_33305_``
spare_c28_ao1       AO22x1      conf bit 0                                     keep, ``_33304_``, old bit 0, tie high
spare_c28_ao0       AO22x1      conf bit 1                                     keep, confidence 3, old bit 1, tie high
==================  ==========  =============================================  ===========================================

Pins of 2.0's cells that moved: D of ``pred_wr_word[0]`` and ``[1]`` (to the two conf
AO22), D of ``response_value[3]``, SI of ``control[2]`` (to ``request_data[3]``'s QN, so
the two new flops sit ahead of it in chain 5 and the chain's inversion is kept), and one
found pin and one complement pin of each of the six distance muxes. The tie-high net of
cluster 28 now also feeds three used AO22. The two flops keep the clock leaves that the
spare base gave them.

Result
------

The route stage routed the 55 nets with 59,785 nets held, 0 router violations. By the
flow's extraction (run eco2-e4) every path through the used spares has +2.9 ps of setup
at SS or more (the distance bits) and +23.6 ps of hold at FF or more.

Run eco2-s2, ``signoff run signoff/mrn_950mhz_eco1.toml --record`` on the layout of
eco2-e4 (commit ``3907f8f``, final DEF sha256 ``402b8c5e...``): ``SIGNOFF PASS
mrn_950mhz_eco1: 29 passed`` (antenna, rebuilt, levels and faults not applicable; record
written). Equivalence with the resynthesis: 465 outputs, 5,716 registers' next states,
5,680 clocks and resets and 2,228 macro inputs proved equal. Frozen: 0 changes to base
layers, clock tree, ports, pins, pin order, outline, M8, M9, V7 and V8. Goals: 0 cells
added, removed, moved and resized, 54 nets rerouted (at most 55).

=====================================  ======================  ======================
figure                                 spare base, spares-s1   ECO, eco2-s2
=====================================  ======================  ======================
setup, SS, func and mbist              +14.9 ps                +14.9 ps
hold, FF, func and mbist               +14.3 ps                +14.4 ps
hold, SS, func and mbist               +40.4 ps                +40.4 ps
hold, FF, shift (``scan_en``)          +6.9 ps                 +6.7 ps
port registers' skew, SS               18.4 ps                 18.4 ps (1,796 registers)
clock-pin slew, TT                     38.5 ps                 38.6 ps
power at the workload, TT              51.89 mW                51.89 mW
IR drop, worst rail                    1.73%                   1.73%
cells, synthesized and placed          46,236 and 58,379       46,215 and 58,379
=====================================  ======================  ======================

Paths through the used spares, at the ends of every path through their outputs, with
each layout's own sign-off parasitics (``make hysteresis_paths``, func; mbist reads the
same, shift only hold):

=========================================  ====================  ====================
end                                        spare base            ECO
                                           (setup SS, hold FF)   (setup SS, hold FF)
=========================================  ====================  ====================
``request_data[3]`` (spare_c50_dff0)/D     new                   +129.1, +28.9
``request_data[3]``/SI                     new                   +841.6, +33.6
``control[3]`` (spare_c51_dff1)/D          new                   +233.1, +61.5
``control[2]``/SI                          +870.4, +30.4         +853.7, +30.9
``response_value[3]``/D                    +127.1, +47.5         +65.6, +67.0
``pred_wr_word[0]``/D (conf bit 0)         +104.1, +51.8         +30.7, +68.4
``pred_wr_word[1]``/D (conf bit 1)         +112.5, +42.5         +28.4, +69.7
``pred_wr_word[2]``/D (distance bit 0)     +513.3, +27.8         +51.3, +38.0
``pred_wr_word[3]``/D                      +424.9, +36.9         +19.2, +51.0
``pred_wr_word[4]``/D                      +383.6, +36.2         +20.0, +50.4
``pred_wr_word[5]``/D                      +321.7, +37.2         +17.3, +45.9
``pred_wr_word[6]``/D                      +281.4, +36.0         +20.2, +44.0
``pred_wr_word[7]``/D                      +216.5, +35.8         +19.9, +45.3
=========================================  ====================  ====================

Hold at SS is +76.9 ps or more at these ends. The port path of ``cfg_req_data[3]`` ends
at ``request_data[3]``/D: +129.1 ps setup and +28.9 ps hold within the 470 ps budget.
The distance bits lost 200 to 460 ps of setup to the new found select and keep +17.3 ps;
the hold buffers of ``request_data[3]`` keep its hold at +28.9 ps at FF. The script's own
worst of each mode (-3.4 ps in func and mbist, on both layouts) is the ``rst_n`` to
``cfg_req_ready`` feedthrough, which it times without sign-off's reference for the
port budgets and which sign-off reads at +39 ps (runs/speed_grade_950.rst).

Masks
-----

A KLayout XOR of the spare base's GDS and the ECO's, layer by layer over the whole die
(``make hysteresis_masks``, ``scripts/gds_xor.py``, 5 minutes):

=====  ===========  ========  ======
layer  GDS          polygons  um2
=====  ===========  ========  ======
V1     21/0         205       0.066
M2     20/0         1,065     2.500
V2     25/0         445       0.144
M3     30/0         930       3.887
V3     35/0         176       0.076
M4     40/0         303       3.225
V4     45/0         33        0.019
M5     50/0         55        1.030
V5     55/0         2         0.002
M6     60/0         15        0.038
V6     65/0         8         0.008
M7     70/0         12        2.430
=====  ===========  ========  ======

Every other layer is unchanged: the front-end layers, V0, M1, V7, M8, V8 and M9. The
change needs the twelve masks from V1 to M7.

Runs
----

eco2-e1
  On the layout of spares-t5. Both found pins of each AO32 moved to the new select and
  its complement came from an inverter: the select drove 12 pins and the inverter, and
  the distance bits read -38.4 ps by the flow.

eco2-e2
  One found pin an AO32, and the complement from the compare's complement through an
  OA22 of its own: +10.4 ps by the flow, 25 spares, 54 nets.

eco2-e3
  The same edit on the layout of spares-t9 (the spares that it takes moved with the
  clusters): +3.9 ps by the flow. Its sign-off (run eco2-s1) passed lock, size,
  structure, design, bench, placement, grid, equivalence with the resynthesis, frozen
  and slack in every mode, and failed ``electrical``: ``train_hysteresis`` from
  ``control[3]``'s QN to the training decision, some 120 um, had 346 ps of slew at SS
  (320 allowed). The run was stopped there.

eco2-e4
  A spare BUFx4f beside ``control[3]`` drives that wire: 104 ps at the far pin by the
  flow; 26 spares, 55 nets. Signed off as run eco2-s2.

Tests
-----

- The bench of the twice-patched copy (``make hysteresis_bench``) and the locked bench
  on 2.0's RTL (``make grade_bench``) pass. The bench fails on each of 11 faulty RTL
  patches (``make hysteresis_bench_faults``: field ignored, decrement missing or halved,
  distance not kept, condition at confidence 0, written bit a cycle early or late, reset
  value 1, no read-back, write lost in the first cycle after reset, train_enable
  bypassed).
- Coverage 100% of lines and 99.4% of branches; mutants 29 of 30 and 20 of 20
  (``make hysteresis_function``). None of the 50 drawn mutants fell in the new logic, so
  the faulty patches stand in for them.
- Own checks (``make hysteresis_checks``): scan flush through 16 chains of 354 to 357
  flops, floorplan check (982 spares by their connections, none half tied, every chain's
  inversion as 2.0's Pin order lists), four-state reset run with the list of used spares
  (``control[3]`` and ``request_data[3]`` known after reset), BIST paths, SLVT 0.73%, Pin
  order tables equal to 1.1's and 2.0's; each seen failing on a spare fault.

Unchecked
---------

- A message dropped because BIST is busy cannot be told from one that is not, at the
  ports: a message whose T3 falls in a busy cycle writes at T4 in a busy cycle, which is
  lost in any case, and a record read in a busy cycle returns no hit. A copy of the RTL
  that lets a kept entry write while BIST is busy passes the bench.
- The hold of ``request_data[3]`` from accept to execute shows at the ports only as the
  late and early faults; equivalence with the resynthesis covers it.
- The bench found that a training message whose T1 falls in the last two BIST-busy
  cycles is dropped by the RTL (``access_valid_next`` in ``mrn_train``), while the
  interface says it reads a zero row; the locked bench never reaches it. It is in 1.0's
  RTL and unchanged by this ECO, and is listed in the design review (SP-13).

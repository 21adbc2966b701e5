Trial synthesis and the tracker depth
=====================================

The tracker is the one unit whose size the specification leaves open (24 to 48 entries,
32 planned). We synthesized the full block at SS for each depth and took the depth that
comes nearest the planned 48,000 cells.

Run
---

- RTL at commit ``355fe23`` (prediction, tracker, verify and training) with the
  configuration, BIST and bus units of ``9d9cef7``; synthesis script of ``b4c623b``.
- ``make synth SYNTH_PARAMETERS=TRACKER_DEPTH=N SYNTH_DIR=build/sweep/depth_N`` for 24, 32
  and 40, and ``make synth`` at 48 after commit ``6e4b067``. Libraries are the SS views of
  the LVT and RVT cells and the macros' typical views.

Results
-------

=====  ======  ==========  =========  ===========  ==============  ====================
depth  cells   registers   area um2   clock gates  SLVT            synthesis estimate
=====  ======  ==========  =========  ===========  ==============  ====================
24     34,005  5,195       7,698.8    149          0%              met, +4 ps
32     37,104  5,356       8,070.9    165          0%              met, +1 ps
40     40,472  5,516       8,508.3    181          0%              met, +8 ps
48     42,301  5,676       8,773.9    197          0%              met, +2 ps
=====  ======  ==========  =========  ===========  ==============  ====================

Cells include the 18 macros and 2 tie cells; area includes the macros (3,025.6 um2). About
5,700 of the cells are inverters, since the kit's plain flops have only an inverted output
and every register keeps its polarity.

- The latest paths by the synthesis estimate lie in the tracker at every depth: the F1
  free tag through the entry match into a count (depth 32) and the P5 tag into an entry
  valid (depth 48).
- No depth in range reaches 48,000 cells. We set ``TRACKER_DEPTH`` to 48, the deepest
  accepted, which gives the most renaming coverage and the nearest count. No logic was added
  to reach a size.

Later change
------------

Commit ``804c1cc`` keeps each BIST collar mux as a module of its own (see
``bist_collar_muxes.rst``). The same run at depth 48 then gives 46,296 cells, area 9,106.1
um2, with the estimate met by 1 ps.

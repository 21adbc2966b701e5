Placement of the full netlist
=============================

The trial outline is sized from the synthesized netlist at 52% (cells, taps and macros over
the core), 2:1, with the macro columns, pin-side channels and pins of the floorplan.

.. image:: mrn_placed.png
   :alt: placed mrn

First placement
---------------

At ``TRACKER_DEPTH`` 32 (37,104 cells, before commit ``6e4b067``) the placed block met setup at
SS by +63.8 ps with OCV, uncertainty, scan flops and clock gates in and ideal clocks. The
worst paths were the F1 free tag through the ring's free match to the P4 output
(``u_tracker.free_tag[18]`` to ``u_predict.u_ring.rn_pred_tag[4]``, +63.8 ps), the retire
port into the F0 registers (+66.4 ps) and the P5 tracker update (+67.1 ps). Macro paths had
room: P1 to the read address of column B +371 ps, read data to row register +810 ps, write
pins +185 ps.

At 48 entries (commit ``6e4b067``, 42,301 cells) placement met setup by +39.2 ps, utilization
57.35% after the scan swap (2.4 points) and the placer's buffers, and a trial route found 3%
of the die asking for over 100%.

Latest placement
----------------

With the collar muxes kept (``804c1cc``) and the buses in order along the edges
(``7895740``), placement meets setup by +29.0 ps and the trial route reports::

    The design will route. The tightest area, (57.0, 135.7) (59.3, 137.9) um, asks for 113% of what detailed routing fills with ease; 3% of the die asks for over 100%

The worst paths all start at a tracker entry's tag and end in the P5/F1 update, the stage
that the plan moved off the P4 output path (DR-10)::

    Startpoint: u_tracker.g_entry[32].tag[5]$_DFF_P_
    Endpoint: u_tracker.free_count[5]$_SDFF_PP1_
      ... 24 cells: tag match, first lane, allocated count, free-entry count
                              29.0   slack (MET)
    Endpoint: u_tracker.entry_valid[13]$_SDFF_PP0_      34.1   slack (MET)
    Endpoint: u_tracker.g_entry[12].count[1]$_DFF_P_    41.9   slack (MET)

No RTL change was needed for placed timing, so the hash stayed at P0 and every latency is as
planned.

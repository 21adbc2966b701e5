ECO stage on the routed block
=============================

``flow/mrn/eco.tcl`` changes the routed block in place: it reads the final database and its
parasitics, repairs setup and hold to the margins at the top of the file, legalises only new
and resized cells, destroys the wires of every net whose pins changed or moved, and routes,
fills and extracts again. It was tried on copies of the final database of commit
``f62e225`` (8 threads), not on ``build/mrn`` and not through a sign-off run.

=====================  ==========  ===============  ==============  ===========  ==============  ========
hold margin            wall time   setup WNS (SS)   hold WNS (FF)   cells added  nets rerouted   markers
=====================  ==========  ===============  ==============  ===========  ==============  ========
final stage            --          +28.4 ps         +10.2 ps        --           --              0
10 ps (default)        7.0 s       +28.4 ps         +10.2 ps        0            0               0
15 ps                  8.9 s       +28.4 ps         +16.1 ps        846          1,112           0
25 ps                  9.3 s       +28.2 ps         +24.3 ps        3,209        3,901           0
=====================  ==========  ===============  ==============  ===========  ==============  ========

At the default margin the stage changes nothing: its netlist and DEF equal the final ones.
The first version padded endpoints that already met the margin (717 buffers at +10.2 ps), so
each repair now runs only when an endpoint misses its margin. Not tried: the retry after a
router stop on a pin without access, since the router never stopped, and equivalence and
sign-off of an ECO result. A margin given in the environment is not part of the stage's
stamp, so a changed margin needs the stage's database removed first.

RTL freeze
==========

The RTL is frozen at commit ``aa89cce``. From here an RTL change needs a reason from a report,
a review or a failing test, and coverage runs in the continuous-integration run.

The last changes before the freeze came from runs:

- ``804c1cc``: each BIST collar mux kept as a module of its own, after the netlist check
  found up to four gates on the collar select ahead of a macro pin (bist_collar_muxes.rst).
- ``aa89cce``: the configuration response word kept through reset, after the bench's
  ``reset_in_execute`` case saw it change with no response.

At the freeze the first full pass (run ``full3``) passed every sign-off check but the static
IR drop, which is set by the macros' power, not by the RTL. Placed and routed timing met at
SS without moving the hash or any other stage, so every latency is as planned (5, 4 and 2
cycles). The outline is to be fixed from that run's routed area: 10,790 um2 of cells, taps
and macros, which at 52% asks for a die of 103.68 x 207.36 um.

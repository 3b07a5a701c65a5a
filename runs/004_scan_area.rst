Run 004: core sized from the scan netlist
=========================================

Runs 001 to 003 sized the core from the synthesized netlist, whose flops are plain ``DFFHQNx1``. The starting
utilization is meant for the netlist that enters placement, in which every flop is an ``SDFHx1``. The floorplan now
counts each flop at its scan flop's area.

=======================  ===============  ===============
figure                   run 003          run 004
=======================  ===============  ===============
cell area counted (um2)  9,976            11,269
die (um)                 365.58 x 182.79  373.14 x 186.57
starting utilization     48.0% (scan)     46.02%
placed utilization       48.7%            46.7%
WNS at SS, placed (ps)   +72.7            +43.0
=======================  ===============  ===============

``make check-floorplan`` now measures the starting utilization on the scan database and passes::

    PASS start_utilization          46.02% (46% wanted)
    check_floorplan: 23 checks, 0 failed

The worst path is the same as in run 003, from the counter-clear flop of the control crossing into the 32-bit
counters of ``frame_control``, now with 43.0 ps to spare. The wider die lengthens it. Scan chains, taps and the
keep-out pass as before.

Run 006: global route trial
===========================

``flow/route.tcl`` was first tried on a clock tree built on the placement of run 001 (four decoders, the die of
365.58 x 182.79 um and the power grid before the fix of run 002), while runs 004 and 005 were being made. Its figures
describe the routing scripts, not the current design.

With layer adjustments of 0.5 on M2, 0.3 on M3 and 0.25 above, global routing needed extra iterations and then
ended without overflow at 876,899 um of wire. Timing on global-route parasitics, before and after one round of
incremental repair::

    Route: after global route SS_wns_ps -35.2 SS_tns_ps -58.1 SS_hold_ps -65.6 FF_wns_ps 315.0 FF_hold_ps -87.7
    Route: after repair SS_wns_ps 25.7 SS_tns_ps 0.0 SS_hold_ps -13.7 FF_wns_ps 320.0 FF_hold_ps -28.9

Legalizing the new hold buffers moved their neighbours and reopened hold misses, so the repair now runs for up to
three rounds. Detailed routing stopped at once with ``DRT-0509`` because it was given the routing layers a second
time, and those arguments were removed. The hold misses follow from the tree's skew (run 005), which is the first
thing to fix before routing the current design.

Run 002: power grid not reaching the M9 pins
============================================

``check_power_grid`` reported the whole VDD grid unconnected from the M9 supply pins. The M8 straps lay directly over
M6 straps of VSS, so pdngen found no room for the M5 to M8 via stack on VDD and left every one of them out. VSS was
connected.

The M8 straps were moved into the gaps between the M6 straps, and the rows are kept 0.5 um clear of the keep-out.
Both nets then report::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

``flow/pdn.tcl`` now runs the check on every build and stops on a disconnected net. IR drop was not analysed in this
run.

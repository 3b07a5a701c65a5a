Run 008: global route over the bit columns
==========================================

The first global route of the run 007 tree kept overflowing. After 55 extra iterations at the layer adjustments of
run 006 (0.5 on M2, 0.3 on M3, 0.25 above) it had not converged, and it was stopped. A diagnostic route of one
iteration showed where::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              852472        221713           26.01%             2 /  0 / 885
    M4             1317024        291731           22.15%             3 /  0 / 3573
    M6             1110217        226010           20.36%             6 /  0 / 1396
    Total          7617028       1191245           15.64%            11 /  0 / 5854

Every overflowing gcell lay over the back-to-back bit columns c2 and c0 (x = 141 to 177 um), nearly all in
horizontal layers. Over a macro only M6 runs east to west, since the macro blocks M1 to M4 and M8 and M9 carry
power, and 1,583 nets cross the middle of the pair. Besides the write buses of c0 and c1 and the read bus of c2,
which the plan expected, a third of the lane and row-datapath logic was placed west of the pair, near the west-facing
pins of c2, and its own nets cross too.

Over the macros the M6 tracks need no room for pin access, and M2 and M4 carry the cells' local wiring elsewhere, so
the adjustments were lowered to 0.3 on M2, 0.1 on M4 and 0 on M6. The diagnostic route then left 1,311 of overflow
after one iteration, and the full route converged after 9 extra iterations with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1192811        272935           22.88%             0 /  0 /  0
    M4             1481080        251446           16.98%             0 /  0 /  0
    M6             1642249        221232           13.47%             0 /  0 /  0
    Total          8653455       1207832           13.96%             0 /  0 /  0

Timing on global-route parasitics, before repair::

    Route: after global route SS_wns_ps -6.1 SS_tns_ps -6.1 SS_hold_ps -50.1 FF_wns_ps 286.8 FF_tns_ps 0.0 FF_hold_ps -50.7

The spill of logic west of c2 is a floorplan fault, not a routing setting: the bit column whose pins face away from
the row datapath draws its readers to the wrong side. Facing every bit column toward the datapath, or giving the
datapath room west of the pair, is the fix for the next floorplan.

Two rounds of incremental repair on global-route parasitics (126 hold buffers) left the design ready for detailed
routing::

    Route: after repair round 2 SS_wns_ps 6.6 SS_tns_ps 0.0 SS_hold_ps 0.5 FF_wns_ps 293.9 FF_tns_ps 0.0 FF_hold_ps 0.3

Detailed routing with eight threads converged in seven iterations and 2 h 10 min, at up to 38 GB::

    [INFO DRT-0199]   Number of violations = 24922.
    [INFO DRT-0199]   Number of violations = 2958.
    [INFO DRT-0199]   Number of violations = 1779.
    [INFO DRT-0199]   Number of violations = 48.
    [INFO DRT-0199]   Number of violations = 0.

Filling stopped at first with ``DPL-0050`` (no filler for the SLVT rows) until the SLVT fillers were listed too. The
flow's own timer on the extracted database (``reports/final_summary.txt``)::

    SS_wns_ps 25.0   SS_hold_ps -6.7    SS_hold_tns_ps -15.4
    FF_wns_ps 349.1  FF_hold_ps -16.7   FF_hold_tns_ps -499.1
    cells 75802      utilization_pct 48.6   slvt_pct 2.6

The whole sign-off run on this database judged every group but routing, whose check was stopped 45 minutes in and
then run again alone. It passed there in 848 s, with no marker, open or short and 700,220 um of signal wire; the
check counted none of the markers in its tile reports, since it leaves out the false ones that the router's checker
finds at tile edges. Setup, port budgets, port-register skew, equivalence, gate-level simulation, crossings, power,
IR drop (10.2 mV on VDD) and LVS pass. The run found these misses:

==========================  ==============================================================================
check                       finding
==========================  ==============================================================================
slack (hold)                FF 142 endpoints, worst -16.7 ps, -0.50 ns in all; TT 11; SS 4 (both modes)
electrical (slew)           98 pins over 320 ps at SS, worst 464 ps at ``place10913/A``
clocks (slew)               5 clock pins over 60 ps at TT, worst 138.5 ps on a lane syndrome leaf
drc                         277 M6.W.2 and 42 V7.M7.EN.1 at the grid's M5-to-M8 via stacks
==========================  ==============================================================================

The DRC markers pair up 5.4 um apart, the pitch of the M5 straps, and each is an M6 pad 54 nm wide and 1.54 um tall
under an M8 strap: the direct M5-to-M8 connection of ``flow/pdn.tcl`` stacks via arrays whose M6 and M7 pads break
the width and enclosure rules. ``make clock-report`` on the extracted database gives 118 ps of skew at SS and
87 ps at FF, against 52 and 38 ps on the estimated wires the balance was made with; the input packer's registers
come out earliest and the row datapath's capture registers latest. The hold misses need an ECO on the routed
database, and the grid and the balance need a second pass.

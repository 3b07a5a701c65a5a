Run 003: two column decoders
============================

``COL_DECODERS`` was set to 2, the value nearest the planned size (run 001). The frame then takes 1,472 of its 1,536
cycles.

==========================  =========  =========
figure                      N = 4      N = 2
==========================  =========  =========
synthesized cells           67,469     64,009
placed cells                68,604     65,282
die (um)                    367.7 x    365.6 x
                            183.9      182.8
WNS at SS, placed (ps)      +65.6      +72.7
SLVT share                  3.1%       3.0%
==========================  =========  =========

The die is larger than the plan's 356 x 178 um because synthesis gave 9,976 um2 of cells where the plan assumed
9,000. The starting utilization is 45.97% of the core.

The worst path runs from the counter-clear flop of the control crossing through the 32-bit counter increments in
``frame_control``::

    Startpoint: u_ring_cdc.control_clear$_DFFE_PP_
    Endpoint: u_frame_control.status[31]$_SDFF_PP0_
    ... 72.7 slack (MET)

It has 17 levels of carry and OR gates. Registering the clear for one cycle would shorten it if the clock tree takes
the margin. The next paths are the lanes' correction lookup (163 ps) and the output registers (203 ps).

Not checked in this run: hold, routing congestion, IR drop.

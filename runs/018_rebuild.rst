Run 018: the base built again, with the two-pass repair
=======================================================

Run 018 ran ``make implement`` at commit a9e49de (stages before the repair ECO are unchanged since run 012) from an
empty build folder, on another machine of the same kind (15 cores, 47 GB). It rebuilds the base with the repair ECO's
two passes and the route stage's handling of violations against changed cells (see run 017). The run did not reach the
end of the repair ECO, and nothing in it has been signed off.

Stages
------

=============================  ===========  ==========================================================
stage                          wall time    result
=============================  ===========  ==========================================================
synthesis                      102 s        as run 012
floorplan                      17 s
power grid                     186 s
scan                           114 s
placement                      819 s
clock tree                     1,254 s      the balance's rounds as in run 012 (2,012 groups, 0 early)
global route and repair        1,228 s      the same figures as run 012, line for line (below)
detailed route                 14,676 s     no violation after 7 iterations, as run 012 (3 h 53 min in the router)
finish: fill, extract, GDS     377 s        the flow's timer as run 012, figure for figure (below)
sign-off extraction, pass 1    1,085 s      parasitics of ``final.odb`` per corner
repair ECO, pass 1             not ended    stopped before it ended
=============================  ===========  ==========================================================

::

    Route: after global route SS_wns_ps -16.6 SS_tns_ps -46.4 SS_hold_ps -16.0 FF_wns_ps 338.5 FF_tns_ps 0.0 FF_hold_ps -16.8
    Route: after repair round 1 SS_wns_ps 4.1 SS_tns_ps 0.0 SS_hold_ps 8.2 FF_wns_ps 341.0 FF_tns_ps 0.0 FF_hold_ps 7.2

Detailed routing at eight threads gave the same violation counts per iteration as run 012 (23,578, 2,779, 1,475,
25, 1, 1, 0), so the flow repeats exactly at a fixed thread count on this machine too. The iterations were slower:
71, 95 and 46 minutes for the first three, against 75 each for the first two in run 012. The flow's timer on the
finished, extracted database (``reports/final_summary.txt``) read the same as in run 012::

    SS_wns_ps 17.9  SS_tns_ps 0.0  SS_hold_ps 0.3  FF_wns_ps 360.9  FF_hold_ps -9.5  FF_hold_tns_ps -30.8

So ``final.odb`` is run 012's database again. The repair ECO's first pass (about 2.5 h in run 014), its second pass,
the revisions and the sign-off runs are still to come. The stages that ended are stamped in the build folder, so a
later ``make implement`` resumes with the repair ECO's first pass. Run 019 did so.

Run 015: whole sign-off of the repaired base database
=====================================================

Run 015 ran ``bash scripts/signoff.sh`` at commit abea6c4 on ``build/fec_slice/eco.odb``, the database that run 014's
repair ECO wrote: the signoff command on every group at 8 cores, then the own checks. The command ran 4,805 s.

Verdict
-------

::

    SIGNOFF FAIL fec_slice (not signed off): 26 passed; failed: clocks, electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

The two failed groups fail only on their pending rows, which nothing fails under any more::

    FAIL  electrical   13 of 14 items passed, 2431 s
            fail pending/*: nothing fails under the pending row fec_slice:electrical: remove the row
    FAIL  clocks       16 of 17 items passed, 3425 s
            fail pending/*: nothing fails under the pending row fec_slice:clocks: remove the row

So the repair ECO cleared slew (7 pins at SS and 19 at FF before it) and clock-pin slew (5 pins at TT before it), and
both rows were removed (commit 1c6aa1f). The one open item is hold at FF, on one endpoint in both modes::

    fail hold/func/FF: -0.000298 ns (at least 0), u_soft_select.quarter_result[10]$_DFF_P_/QN to
    u_column_lanes.chain[0].group[4].lane[10].syndrome[12]$_DFF_P_/SI; 1 of 37658 endpoints miss

The path has no cell between the two flops: the launch clock arrives at 242.4 ps, the capture clock 35.6 ps later,
behind a lane's clock gate and one delay cell, and the data takes 47.1 ps. It is the endpoint that the flow's timer
read at -0.3 ps after run 014. Mending it needs the base's repair stage again (about 2.5 h), which would also
change the start of both revisions; it was not run, and the row stays pending with its attempts.

Figures
-------

Worst slack of the sign-off timing reports per mode and corner, in ps (all paths of the reports, both clocks):

=====  =======  ======  =======  ======  =======  ======
mode   SS su    SS ho   TT su    TT ho   FF su    FF ho
=====  =======  ======  =======  ======  =======  ======
func   +17.9    +5.1    +274.0   +5.8    +361.0   -0.3
shift  +6622.8  +5.1    +6693.4  +5.8    +6732.9  -0.3
=====  =======  ======  =======  ======  =======  ======

Setup has no failing endpoint, so its total negative slack is 0; hold's is -0.3 ps at FF.
From the command's figures line: 64,013 synthesized cells, cell area 12,860 um2, die 69,617 um2, 682,240 um of
wire, 143.89 mW at TT (the SRAMs at 4 mW each, an estimate since their views are typical only). Static IR drop
8.32 mV on VDD (1.19%) and 7.16 mV on VSS (1.02%). DRC passed on the deck's 145 sampled windows of 722, LVS and
routing passed.

Own checks
----------

=============  ======  ==========================================================================================
check          result  figure
=============  ======  ==========================================================================================
scan flush     pass    17 checks: 16 chains (15 of 1,168 or 1,169 flops on dsp_clk, 212 on ring_clk), chain list
reset          pass    12 checks of the four-state reset simulation
floorplan      pass    23 checks (outline, keep-out, pins, macros, chains, layers, Vt share)                   
clock report   fail    dsp_clk 397.2 to 481.8 ps at SS (84.5 ps of skew), 236.8 to 299.9 ps at FF (63.1 ps)
=============  ======  ==========================================================================================

The floorplan check read ``1.7% SLVT of 1073944 cells`` in this run: it counted the filler cells. It now leaves
them out, and read 2.6% of 77,564 logic cells when run again on the same database; with ``SLVT_MAX_PCT=2`` it
fails on it.

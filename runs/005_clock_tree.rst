Run 005: first clock tree
=========================

``make cts`` built the trees of ``dsp_clk`` and ``ring_clk`` on the placement of run 004. The fourteen SRAM clock pins
were taken off ``dsp_clk`` while the tree was built and then hung on the register tree, each through a buffer of its
own within 4 to 58 um of its leaf driver. Clock wires were estimated on M5, the 280 clock gates were upsized to
``ICGx2_ASAP7_75t_L``, and setup and hold were repaired at SS and FF with the SDC read again after the tree. Figures
are from the flow's timer with estimated wires::

    SS_wns_ps 6.9
    SS_tns_ps 0.0
    SS_hold_ps 4.9
    FF_wns_ps 316.0
    FF_hold_ps 1.7
    cells 77527
    slvt_pct 2.5

The tree is unbalanced between the gated and the free branches. At SS the register clock pins of ``dsp_clk`` see
359 to 592 ps of insertion delay, 233 ps of skew, with the lanes' result gates among the earliest sinks::

     359.10         network latency u_column_lanes.chain[1].group[4].lane[15].shifted_position0[2]$_DFF_P_/CLK
             591.82 network latency u_column_lanes.chain[0].group[1].lane[4].shifted_syndrome[16]$_DFF_P_/CLK
    ---------------
     359.10  591.82 latency
             232.73 skew

Hold repair paid for the skew with 9,461 buffers (``RSZ-0032``), which took the cell count from 65,361 to 77,527
and left 6.9 ps of setup slack. The next step is to balance the gated branches against the free ones before
repair, so that far fewer hold buffers are needed, and to hold the port registers within 30 ps of the mean arrival,
as sign-off requires on ASAP7.

Not run: global and detailed routing, extraction and the sign-off timing of the tree.

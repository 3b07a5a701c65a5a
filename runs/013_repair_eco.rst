Run 013: repair ECO with a skew trim, sibling clock buffers and a per-tile layout check
=======================================================================================

Run 013 ran the repair ECO (``make eco-repair``) again on run 012's finished database and the parasitics that
sign-off extracted from it, with three changes to the stage (commit e948d17): a trim of the clock skew that resizes
the leaf buffers at both ends of the range, far clock pins served by a sibling of their leaf driver instead of a
buffer behind it, and the layout check after routing moved into a process of its own. Routing converged and the
check passed, but extraction showed hold misses at every corner, caused by the sibling buffers. The database was not
signed off, and the sibling buffers were taken out of the stage again (commit 68d87c2).

Skew trim
---------

Run 012's repair left 92.2 ps of skew at SS, and its database before the repair 69.8 ps, against the own limit of
60 ps. The trim reads ``report_clock_latency`` per clock and corner without the derates, as ``make clock-report``
does, and tries every weaker cell on the leaf buffer of the earliest pin and every stronger one on the leaf buffer of
the latest, keeping the cell that lowers the worst excess over 55 ps most. Two earlier forms were tried and stopped
in this run's first attempts: delay buffers in front of the earliest leaves changed the pins of tree nets, whose
extracted parasitics the timer then no longer matched (after four buffers it read 76.5 ps), and a buffer on a leaf
behind a clock gate was refused by ``insert_buffer`` (RSZ-3017, the leaf is dont_touch). Resizing changes no net's
pins. The stage's log::

    ECO: dsp_clk at SS before the trim: 391.5 to 461.3 ps, skew 69.8 ps
    ECO: dsp_clk at FF before the trim: 236.8 to 290.6 ps, skew 53.8 ps
    ECO: clkbuf_leaf_27_u_column_lanes.chain\[0\].group\[0\].result_clock keeps BUFx4_ASAP7_75t_L
    ECO: clkbuf_leaf_513_dsp_clk_regs keeps BUFx10_ASAP7_75t_L
    ...
    ECO: neither end of the range takes another step: trim ends
    ECO: dsp_clk at SS after the trim: 396.8 to 459.5 ps, skew 62.7 ps

Six leaf buffers changed: the early leaf of 12 lane registers from ``BUFx8`` to ``BUFx4`` and five late leaves of
the row datapath from ``BUFx8`` to ``BUFx10``. A weaker cell was not always slower: ``BUFx6f`` and ``BUFx3`` on the
early leaf made the skew worse, most likely because a smaller input load speeds up the other leaves of the same
clock gate. The trim stopped at 62.7 ps, since each leaf is resized only once and the earliest pin stayed on the
resized leaf. A first legalization failed (DPL-0033), because the tree's cells are FIRM and the wider cells then
overlapped their neighbours; the stage now frees resized FIRM cells for legalization.

Sibling buffers for far clock pins and what extraction showed
-------------------------------------------------------------

The five far clock pins of run 012 (87.0 ps at TT at worst) got three buffers, each the same cell as its leaf driver
and fed from the driver's input net. Two of those nets come from ``BUFx2`` cells of the balance's delay chains. After
routing and extraction (the flow's timer on the finished database)::

    ECO: after SS_setup_ps 17.9 ... SS_hold_ps -26.6 SS_hold_tns_ps -73.9 SS_hold_endpoints 6 ...
         TT_hold_ps -18.2 ... TT_hold_endpoints 5 ... FF_hold_ps -16.8 FF_hold_tns_ps -26.3 FF_hold_endpoints 5 ...
         TT_clock_pin_slew_ps 44.4 TT_clock_pins_over_limit 0

Every missed endpoint is a register of column decoder 0. Its capture clock now passes a delay-chain cell that drives
the sibling's input and the new wire to the far pins::

    2   18.8  124.4   58.5  430.2 ^ clkdelay_1067/Y (BUFx2_ASAP7_75t_L)
    9    6.9   21.6   47.9  478.1 ^ clkbuf_3_3__f_u_column_lanes.u_pool.decoder[0].decoder_clock/Y (BUFx12_ASAP7_75t_L)

so the whole branch arrives about 40 ps later, and ``report_clock_latency`` without derates (the clock report's
measure) gives 397.2 to 495.8 ps at SS, 98.6 ps of skew. The edit session did not show this: the trim still read
461.3 ps as the latest arrival after the sibling buffers were in, and hold repair saw +5.1 ps at SS. The sibling's
input was moved with the timer's network edits (``disconnect_pin``, ``connect_pin``), since ``insert_buffer`` on the
parent net stopped with EST-0104, and the delay-chain net then kept the extracted parasitics that sign-off wrote for
it, without the new load and wire. Nets that the repair commands change themselves (``insert_buffer``,
``repair_design``, ``repair_timing``) get placement estimates; whether every such net does was not checked, so the
figures after fill and extraction are the ones to trust.

Routing and the layout check
----------------------------

88 cells were added (3 clock buffers, 2 slew buffers, 72 hold buffers and 11 from the repair steps), 6 resized, none
moved, and 188 nets changed. The router cannot see corner spacing against the held special wiring, so the stage
checks the layout with every net in place after each round. The whole-layout check (``drt::check_drc``, 8 threads)
was killed for lack of memory twice: beside the routing session (15 GB) and alone, when it passed 47 GB. Three boxes
around rerouted nets took 30.2 GB and 5 minutes in a test. The stage now ends each round's routing process and runs
the check in the next process (``exec`` with a state file), on 40 um tiles around the nets routed in that round. The
first form merged overlapping boxes, which in round 2 gave two boxes over 59,882 um2 that were killed again; the
tiles were then written, and the stage was continued by hand from its state at the check of round 2 with the same
script (``ECO_ROUTE_PHASE=check``), through the finish and the GDS, so the stage has no stamp.

=====  ===========  ==============  =======  ======================  ===========================
round  nets routed  routing         memory   check                   nets in violations between
                                                                     two nets
=====  ===========  ==============  =======  ======================  ===========================
1      188          1,628 s         15.1 GB  15 boxes, 35,374 um2    31
2      31           916 s           8.9 GB   22 tiles, 33,051 um2    14
3      14           524 s           7.5 GB   14 tiles, 21,326 um2    4
4      4            271 s           5.5 GB   6 tiles, 9,600 um2      0
=====  ===========  ==============  =======  ======================  ===========================

Each check took 4 to 10 minutes. In all, 214 nets were routed and 79,403 held, with no violation left in the router
or the check. The memory column is the routing process; the check's own process is not measured by the stage.

Outcome
-------

The database of this run is worse than run 012's repair on hold and skew and was not signed off. The sibling
buffers are gone from the stage: far clock pins again get a buffer behind their leaf driver, which the trim may now
upsize. The trim, the freeing of resized FIRM cells and the per-tile check in its own process stay. The figures of
this record come from the stage's log and the flow's timer on the finished database.

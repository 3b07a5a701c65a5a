Run 021: sign-off of the three levels from the project's folder
================================================================

Run 021 ran ``bash scripts/signoff.sh`` for the base at commit 16a83cb and ``bash scripts/signoff.sh eco2`` and
``eco1`` at commit 3c74a11 (copies of the revisions made at that commit), from the project's folder (with the locked limits beside it), on the databases of runs
019 and 020. The two commits differ from a8d3c84, which built the databases, only in ``signoff/pending``, where the
rows that run 020 found stale were removed.

Base
----

``bash scripts/signoff.sh`` took 5,128 s, of which the command 4,532 s, beside ECO 1's sign-off and ECO 2's flow::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of the sign-off timing reports per mode and corner, in ps (all paths of the reports, both clocks):

=====  =======  ======  =======  ======  =======  ======
mode   SS su    SS ho   TT su    TT ho   FF su    FF ho
=====  =======  ======  =======  ======  =======  ======
func   +17.9    +5.1    +274.0   +5.8    +361.0   +3.5
shift  +6622.8  +5.1    +6693.4  +5.8    +6732.9  +3.5
=====  =======  ======  =======  ======  =======  ======

No endpoint fails, so every total negative slack is 0. From the command's figures line: 64,013 synthesized cells,
cell area 12,861 um2, die 69,617 um2, 682,241 um of wire, 143.89 mW at TT (an estimate: typical-only SRAM view),
75,934 timed endpoints. Static IR drop 8.32 mV on VDD and 7.16 mV on VSS. DRC passed on the deck's 145 sampled
windows of 722; LVS and routing passed.

=============  ======  ==========================================================================================
own check      result  figure
=============  ======  ==========================================================================================
scan flush     pass    230 s
reset          pass    12 checks of the four-state reset simulation
floorplan      pass    23 checks
clock report   fail    dsp_clk 397.2 to 481.8 ps at SS (84.5 ps of skew), 236.8 to 299.9 ps at FF (63.1 ps)
=============  ======  ==========================================================================================

So the base is signed off; ``scripts/signoff.sh`` fails on the own clock skew limit alone, which stays pending.

ECO 2
-----

``bash scripts/signoff.sh eco2`` took 5,368 s, of which the command 4,837 s, beside ECO 1's sign-off::

    SIGNOFF FAIL fec_slice_eco2 (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail port_buffers: 5 ports meet logic with no buffer or pad between: ring_in_hop[0], ring_in_hop[1], ring_in_hop[2], ring_in_hop[3], ring_in_hop[4]

LVS, DRC, routing, ``frozen`` and ``goals`` passed: the short of run 017 is gone. The failing check is new to this
record. In ECO 2's database each ``ring_in_hop`` port net reaches the base's input buffer (``input268`` and the
others, or the hold cell ``hold16016`` on bit 0) and also pin A to E of ``eco2_cell_4``, an OR5 that ECO 2's edit
copied from the changed cone of ``u_ring_node.ring_out_data[4]``. The edit maps a cone input that is a port to the
port's own net (``database_net`` in ``flow/eco_revision.tcl``) instead of the net behind the port's input buffer.
Run 017's record names only its LVS failure, so whether this check was met there is not known.

The edit now takes a port input from the end of the chain of single buffers and delay cells that the port drives
(``buffered_port_net``). ECO 2's edit stage alone, run with that change into a scratch folder on ECO 1's database of
run 020 (61 s), left each ``ring_in_hop`` port driving only its input buffer or hold cell, and ``eco2_cell_4`` read
the buffered nets ``net266`` to ``net270``. It added 21 cells as before and removed 4 dead cells instead of 5. The
change alters the edit stage of both revisions, so ECO 1 and ECO 2 must be built and signed off again; neither has
been done.

Worst slack per mode and corner, in ps: func setup +17.7 / +258.0 / +360.5 and hold +5.1 / +5.8 / +3.6 at SS / TT /
FF; shift setup +6,623.1 / +6,693.7 / +6,733.1, hold as func. Figures line: 63,935 synthesized cells, cell area
12,864 um2, 682,760 um of wire, 143.89 mW (estimate), 75,946 timed endpoints; IR drop 8.32 mV on VDD and 7.16 mV on
VSS. Own checks: lock, scan flush, reset and floorplan pass; the clock report fails on the skew of the frozen tree
(84.5 ps at SS), as for the base.

ECO 1
-----

``bash scripts/signoff.sh eco1`` ran beside ECO 2's sign-off. Its command was killed by the kernel for lack of
memory at 3,166 s, in the routing check, as in run 020: its process held 20 GB beside ECO 2's 14 GB. Every group
that ended passed (size to sdc, 24 groups, with slack, lvs, equiv, frozen and electrical), and its own checks gave
lock, scan flush, reset and floorplan passing and the clock report failing on skew. ECO 1 has no verdict. ``make
signoff`` now lets only one sign-off run at a time (``flock`` on ``build/signoff.lock``), with the flows beside it;
that has not been run yet.

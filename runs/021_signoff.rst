Run 021: sign-off of the three levels from the project's folder
================================================================

Run 021 ran ``bash scripts/signoff.sh`` for the base at commit 16a83cb and ``bash scripts/signoff.sh eco2`` and
``eco1`` at commit 3c74a11, from the project's folder (with the locked limits beside it), on the databases of runs
019 and 020. The two commits differ from a8d3c84, which built the databases, only in ``signoff/pending``, where the
rows that run 020 found stale were removed.

Base
----

``bash scripts/signoff.sh`` took 5,128 s, of which the command 4,532 s, beside ECO 1's sign-off and ECO 2's flow::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack of the sign-off timing reports per mode and corner, in ps (all paths of the reports, both clocks):

=====  ======  ======  ======  ======  ======  ======
mode   SS su   SS ho   TT su   TT ho   FF su   FF ho
=====  ======  ======  ======  ======  ======  ======
func   +17.9   +5.1    +274.0  +5.8    +361.0  +3.5
shift  +6622.8 +5.1    +6693.4 +5.8    +6732.9 +3.5
=====  ======  ======  ======  ======  ======  ======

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

ECO 1 and ECO 2
---------------

Their sign-offs were running when this record was written.

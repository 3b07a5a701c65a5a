Run 009: readers kept east of the bit columns
=============================================

Run 008 traced the overflow over the bit columns c2 and c0 to logic placed west of them. Run 009 repeated the
placement of run 007 with one change in ``flow/place.tcl``: during global placement a partial blockage of 25%
density covers the free region between the west reliability columns and a 7 um channel in front of the c2 pins
(x = 70.1 to 140.7 um, found from the macro positions), which holds the write-bus pipeline and the ring node::

    Place: partial blockage of 25% over 70.128 2.16 140.744 184.41

The blockage is removed before legalization. A first try that kept it stopped in detailed placement with
``DPL-0036``, because the legalizer treats it as a hard blockage.

Cells west of x = 141 um, and a global route of the placed database with the layer adjustments of run 008 and one
iteration (no clock tree, no repair):

============================  ===========  ===========
figure                        run 007      run 009
============================  ===========  ===========
lane registers west           3,362        421
unnamed logic cells west      17,464       8,274
M6 overflow                   827          229
total overflow                833          231
wire length (um)              774,262      772,063
placed WNS at SS              +42.96 ps    +56.32 ps
============================  ===========  ===========

The overflow falls by three quarters with the spill, and wire length and slack improve, so the blockage stays in the
placement. The clock tree, routing and sign-off of run 008 were made before this change and were not repeated on
this placement.

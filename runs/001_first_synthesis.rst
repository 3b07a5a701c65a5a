Run 001: first full synthesis
=============================

The whole RTL, all fourteen macros and four column decoders went through synthesis, floorplan, power grid, scan and
placement at 941 ps.

Yosys counted 67,469 cells with the macros and 280 clock gates, against the plan's estimate of about 52,000.

====================  ========  =========
module                cells     estimate
====================  ========  =========
``column_lanes``      34,200    28,000
``row_datapath``      14,094    8,000
``soft_select``       3,050     2,000
each decoder          1,720     1,500
====================  ========  =========

The lanes and the row datapath carry the excess. In the row datapath nearly all of it is the flip-flops of the
12-edge trip, which holds the row, its corrections and its reliabilities for eight stages.

Placement met setup with estimated wires::

    die_um 367.740 x 183.870
    wns_ps 65.6
    tns_ps 0.0
    cells 68604
    utilization_pct 48.7

Each decoder costs about 1,700 cells, so ``COL_DECODERS`` = 2 comes nearest the planned size. Run 003 takes that
value, and the plan's size table keeps the estimates beside the counts.

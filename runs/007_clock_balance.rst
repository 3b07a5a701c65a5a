Run 007: balanced clock tree
============================

Run 005 left the leaf groups of ``dsp_clk`` far apart and paid for it with 9,461 hold buffers. Run 007 rebuilt the
flow from synthesis on the same RTL (placement again at +42.96 ps, as in run 004) and added three steps to the
clock tree stage, each found by reading the tree that the one before left.

Clock gates were placed far from their registers. Half of the 280 gates stood more than 20 um from the centre of the
registers they drive, the worst 110 um, and the tree below such a gate arrived late. One syndrome group sat 100 ps
after the rest, through a gate 55 um west of its one far register::

    46.4  495.4 ^ u_column_lanes.chain[0].group[1].lane[5].u_syndrome_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    44.9  544.2 ^ clkbuf_0_u_column_lanes.chain[0].group[1].lane[5].syndrome_clock/Y (BUFx12_ASAP7_75t_L)
    43.3  587.4 ^ clkbuf_1_0__f_u_column_lanes.chain[0].group[1].lane[5].syndrome_clock/Y (BUFx12_ASAP7_75t_L)

Every gate is now moved to the centre of its registers before the tree is built, and a gate that still arrives
more than 9 ps after the 90th percentile of the register arrivals is moved up the tree, one buffer level a round
(47 moves over 17 gates, ten buffers left without loads removed).

The free groups arrived up to 80 ps before the gated ones. ``flow/clock_balance.tcl`` puts a chain of ``BUFx2``
cells in front of each early leaf buffer, one a round, until every group's mean lies within 9 ps of that
percentile. A first version took the percentile afresh each round and chased its own rise for 16 rounds and 16,000
buffers, so the target is now fixed before the first buffer::

    Clock balance: dsp_clk round 1, 1987 groups from 406.9 to 513.5 ps, target 491.4 ps, 1534 early
    Clock balance: dsp_clk round 6, 1987 groups from 482.4 to 513.5 ps, target 491.4 ps, 0 early
    Clock balance: 2856 delay buffers added

Later legalization pushed tree cells aside and undid the balance, and timing repair at placement had cloned one
clock gate. The tree's cells are therefore held in place (``FIRM``) from balancing on, its buffers are marked
untouchable, and repair runs with ``-skip_gate_cloning``. Hold repair may now use the kit's hold buffers
(``HB1xp67`` to ``HB4xp67``), which the platform's list of unused cells bars elsewhere.

Skew and insertion delay from ``make clock-report`` on ``6_cts.odb`` (estimated wires, no OCV derates):

========================  ===================  ===================
figure                    tree as built        run 007
========================  ===================  ===================
``dsp_clk`` SS            379 to 486 ps, 108   440 to 492 ps, 52
``dsp_clk`` FF            224 to 301 ps, 77    259 to 297 ps, 38
``ring_clk`` SS / FF      8 / 4 ps             7 / 4 ps
========================  ===================  ===================

The tree as built is that of the same placement before the gates were moved. Figures of the stage, from
``reports/cts_summary.txt``, against run 005:

========================  ==============  ==============
figure                    run 005         run 007
========================  ==============  ==============
SS WNS                    +6.9 ps         +15.3 ps
SS / FF hold              +4.9 / +1.7 ps  +5.2 / +3.4 ps
hold buffers              9,461           4,768
clock delay buffers       0               2,856
cells                     77,527          75,676
SLVT share                2.5%            2.6%
========================  ==============  ==============

Hold repair still found 4,613 endpoints, most of them scan links from one flop's ``QN`` to the next ``SI``. The
registers hang on two trees that part at the clock port, one for the clock gates and one for the free registers,
so no common path cancels the 5% OCV derates between them. These figures rest on estimated wires; routing and
sign-off extraction follow.

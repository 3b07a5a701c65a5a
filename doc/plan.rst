fec_slice design plan
=====================

``fec_slice`` decodes one 256 x 256 product code every 1,536 cycles of the DSP clock (1.0625 GHz, 941 ps).
Rows and columns are extended BCH(256,239) words that correct two errors, so a frame carries 65,536 coded bits
and 239 x 239 = 57,121 information bits, which is 45.3 Gb/s coded for one slice. The line is decoded by 24 slices
that take frames in turn. The code class is the one described in *FEC for High-Speed Optical Transmission*
(section "Product codes and iterative decoding") and in *FEC Families for Coherent Interfaces: CFEC and oFEC*
(section "Soft-aided hard-decision decoding").

The block is laid out flat on ASAP7 as one level with fourteen ``fakeram_256x128`` macros. Its ports, registers
and the outcome of every collision are given in :doc:`interface`.

Component code
--------------

Position ``j`` of a component word is the coefficient of ``x^j`` for ``j`` below 255, and position 255 is the
overall parity. Positions 0 to 238 carry information in rows and in columns, so rows 239 to 255 and columns 239 to
255 are parity. The field is GF(2^8) built on x^8+x^4+x^3+x^2+1, with ``alpha`` the class of ``x`` (0x02), and an
element is written as the byte of its polynomial coefficients (bit ``k`` is the coefficient of ``x^k``).

A word ``b`` has three syndromes:

==========  =================================================================
syndrome    value
==========  =================================================================
``s1``      sum of ``alpha^j`` over the positions ``j < 255`` with ``b_j = 1``
``s3``      sum of ``alpha^(3j)`` over the positions ``j < 255`` with ``b_j = 1``
``p``       XOR of all 256 bits
==========  =================================================================

Because ``alpha^255 = alpha^0``, position 255 contributes to ``p`` alone, in the syndrome trees and in the lanes.
A valid codeword has ``s1 = s3 = 0`` and ``p = 0``.

The component decoder takes the 17 syndrome bits and returns no error, one or two error positions, or failure:

=====================================  ==========  ================================================
syndromes                              ``p``       result
=====================================  ==========  ================================================
``s1 = 0``, ``s3 = 0``                 0           no error
``s1 = 0``, ``s3 = 0``                 1           one error at 255
``s1 = 0``, ``s3 != 0``                either      failure
``s1 != 0``, ``s3 = s1^3``             1           one error at ``log(s1)``
``s1 != 0``, ``s3 = s1^3``             0           two errors, at ``log(s1)`` and at 255
``s1 != 0``, ``s3 != s1^3``            1           failure
``s1 != 0``, ``s3 != s1^3``            0           two errors at the roots of the locator, or failure
=====================================  ==========  ================================================

In the last row the locator ``x^2 + s1 x + (s3 + s1^3)/s1`` is solved by the substitution ``x = s1 y``, which gives
``y^2 + y = k`` with ``k = s3/s1^3 + 1``. It has two roots when the trace of ``k`` is 0, namely ``X1 = s1 y0`` and
``X2 = X1 + s1``, and the error positions are ``log(X1)`` and ``log(X2)``. A nonzero trace is a failure. The two
positions are reported lowest first.

Decoding
--------

Decoding is serial over one frame. It starts when the frame's last word is in its bit copy and the previous frame's
output pass has ended. The schedule of one frame is a lane clear, three iterations of a row pass and a column pass,
and the output pass.

Lane clear
   One cycle with every lane clock gate open clears the lanes' syndromes, pending corrections and failure flags,
   the row failure flags and the failed-column count, so nothing of the previous frame is applied. The soft-aided
   setting of the control register is taken for the frame in this cycle.

Row pass
   Rows 0 to 255 are read from the current bit copy, one a cycle. The lanes' pending corrections for the row are
   applied (lane ``c`` flips bit ``c`` of row ``r`` when one of its pending positions is ``r``). The corrected row is
   decoded. When it decodes, its error positions are flipped and its row failure flag is cleared. When it fails, its
   flag is set and, if the flip is enabled for the iteration, the soft-aided step flips the position with the lowest
   reliability among the columns whose failure flag is set (lowest index on a tie). Nothing is flipped when no
   column flag is set. The flip is enabled in the second and third iteration when the soft-aided setting taken for
   the frame is on. The resulting row is written to the other decoding copy, and every lane whose bit is one adds
   the row's term to its syndrome.

Column pass
   Every lane's syndrome is decoded. A lane that decodes stores its error positions (row indices) as pending
   corrections and clears its failure flag. A lane that fails stores no correction and sets its flag. The number of
   failed columns is counted (9 bits, 0 to 256), and the syndromes are cleared for the next row pass.

Output pass
   All 256 rows are read from the final copy with the pending corrections of the third column pass applied.
   Positions 0 to 238 of rows 0 to 238 leave on ``out_data``, one row a cycle. Every row also runs through the
   syndrome trees and every column through the lanes. The frame leaves failing when any row or column of the word
   as sent has a nonzero syndrome or odd parity.

Every column pass overwrites each lane's pending corrections and failure flag, so a lane that fails holds no
correction. Parity columns are candidates for the soft-aided flip like any other. A flipped row is written and fed
to the lanes as flipped, and it still counts as failed in that pass.

The lane term for row ``r`` is ``(alpha^r, alpha^(3r), 1)`` for ``r < 255`` and ``(0, 0, 1)`` for row 255. The
number of corrections counted for a frame is the sum of the error positions returned by rows and columns that
decode, plus one for each soft-aided flip. Positions are counted when a decoder returns them, so the corrections of the
third column pass count although they are applied in the output pass, and a miscorrection counts like any other.
The output pass counts no corrections.
The failed-row count of the last row pass (over all 256 rows) and the failed-column count of
the last column pass are published with the frame.

A Python model of this section, ``model/fec_model.py``, writes the test frames and their expected results.

Frame schedule
--------------

The lanes form ``N`` = ``COL_DECODERS`` shift chains of ``ceil(256/N)`` lanes (the last may be shorter), each
closed through its own decoder. A column pass shifts each chain once round, through the four decoder stages, and
ends with two cycles that register the failed-column count.

============================  =============================================
pass                          cycles
============================  =============================================
lane clear                    1
row pass                      256 reads + 13 of pipeline fill = 269
column pass                   ``ceil(256/N)`` + 4 (decoder) + 2
output pass                   256 + 4 + 2 (final column check) = 262
============================  =============================================

====  ===================  ==============  ===================================
N     column pass          frame           margin to 1,536
====  ===================  ==============  ===================================
2     134                  1,472           64
3     92                   1,346           190
4     70                   1,280           256
5     58                   1,244           292
6     49                   1,217           319
7     43                   1,199           337
8     38                   1,184           352
====  ===================  ==============  ===================================

A frame is ``1 + 3 x 269 + 3 x (ceil(256/N) + 6) + 262`` cycles. Every value of ``N`` from 2 to 8 leaves margin,
so the loading copy is never needed by the decoder.

Bit copies and reliability sets
-------------------------------

Frame ``n`` (counted over frames whose load completes) loads into copy ``n mod 3`` and decodes between that copy
and copy ``(n+2) mod 3``. The row passes read copy ``n mod 3``, then ``(n+2) mod 3``, then ``n mod 3`` again, and
the output pass reads ``(n+2) mod 3``. Frame ``n+1`` loads into copy ``(n+1) mod 3``, which frame ``n-1`` released
when its output pass ended. That is always before frame ``n+1`` starts, because a frame's output pass ends less
than 1,472 cycles after its decode starts, and its decode starts at the latest when the frame after it begins to
load. Reliability frames alternate between the two sets and are only read while decoding. An aborted frame does not
advance the copy or the set.

Row trip
--------

The trip of a row is counted in clock edges, from the edge that launches the read address to the edge at which the
target macro samples the write. The bound is 14 edges, because each iteration's pipeline fill comes out of the
frame window.

====  =========================================================================
edge  stage
====  =========================================================================
0     read address register
1     macro read
2     read data captured beside the macro
3     copy select and lane correction
4     quarter syndromes, first stage of the masked minimum
5     syndrome sum
6-9   component decoder
10    error and flip positions broadcast and decoded for each half
11    update register, which drives ``wd_in``
12    macro write
====  =========================================================================

Twelve edges are planned and two are spare for wire stages that placement may need, most likely on the buses of
copy c2. The decoder has four stages in both of its uses. The lanes compare the row index with their pending
positions one cycle ahead of the read data, and add the written row one edge after the write. The 13 fill cycles of
a row pass are the 12 edges of the trip and the lane update.

Size
----

The first synthesis (run 001 of ``runs/``) counted each unit. The plan's estimates stand beside the counts of run
003, at two column decoders.

========================  ==============================================================  =========  ========
module                    function                                                        estimate   counted
========================  ==============================================================  =========  ========
``input_packer``          frame checks, beat assembly, write ports of the loading copy     1,500      1,934
``frame_control``         schedule, copy rotation, pass counters, counters                 1,000      1,123
``row_datapath``          read mux, lane corrections, held row, update, write data         8,000      14,094
``syndrome_tree``         four quarter syndromes and their sum                             2,500      1,584
``ebch_decoder``          pipelined component decoder, for rows                            1,500      1,721
``soft_select``           masked minimum of reliabilities                                  2,000      3,050
``column_lanes``          256 lanes: syndrome, two pending corrections, failure flag       28,000     34,200
``column_decoder_pool``   ``N`` decoders on the lanes' chains, failed-column count         6,000      3,491
``output_stage``          output registers at the east edge                                800        780
``ring_node``             ring protocol and register file                                  1,000      296
``ring_cdc``              control and status crossings                                     500        1,371
clock gates                                                                                           280
========================  ==============================================================  =========  ========

The estimate was about 52,000 cells and 15,000 flip-flops. Synthesis counts 64,009 cells with the fourteen macros
at ``N`` = 2 and 67,469 at ``N`` = 4, and 17,733 flip-flops. Each decoder adds about 1,700 cells, so no value of
``N`` from 2 to 8 comes near 52,000, and ``N`` = 2 comes nearest. The planned size is therefore about 64,000 cells.
The excess lies in the row datapath, whose 12-edge trip holds the row, its corrections and its reliabilities for
eight stages, and in the lanes.

Floorplan
---------

The starting area counts the netlist plus the macros. Synthesis gives 9,976 um2 of cells and the macros 19,663 um2
(fourteen of 16.72 x 84.0 um), which at 46% make a core of about 64,400 um2. With a 2.16 um margin the die is
365.58 x 182.79 um (run 003), against the 356 x 178 um that the first estimate of 9,000 um2 gave. The outline is a
rectangle twice as wide as tall and is fixed from the measured area at RTL freeze.

Macros stand upright with their pins (M4, on the left edge of the macro) facing east or west. Two macros stacked
fill 168 um, which the core height allows. Columns pair up face to face around a channel and stand back to back
otherwise. Half 0 is the lower macro of each bit column, so the lanes for positions 0 to 127 lie in the south.

==============  ==================================================================================
x (um)          content
==============  ==================================================================================
0 to 16         input packer, demapper pins
16 to 68        reliability columns for quarters 0 and 2, frames 0 and 1, around a soft-select channel
68 to 141       write-bus pipeline, keep-out (106 to 130), ring node on the north side
141 to 177      bit column c2 (pins west) and bit column c0 (pins east), back to back
177 to 272      row datapath, syndrome trees, decoders and lanes, aligned with the bits in y
272 to 289      bit column c1 (pins west)
291 to 343      reliability columns for quarters 1 and 3 around their soft-select channel
343 to 356      output registers, output pins
==============  ==================================================================================

Because the pins of c2 face west, the placer draws the logic that reads c2 into the free region west of the column,
and the nets of that logic then cross both bit columns on M6, the only east-west layer over a macro. During global
placement a partial blockage of 25% density therefore covers the region from the west reliability columns to a
7 um channel in front of the c2 pins, leaving room for the write-bus pipeline and the ring node.

The keep-out for the chip's thermal and process monitor is 24 x 24 um, centred on the horizontal midline a third of
the die width in from the west edge. It holds a placement blockage and routing blockages on M1 to M4, and the rails
are cut there. The input bus runs east past it on M2 to M6 and over the macros on M6.

Clocks and power
----------------

``dsp_clk`` is built from the south centre as one tree for every register, gated or free. Each of the 280 clock
gates of the RTL has its registers split by place into clusters of at most 32 registers within 40 um of half
perimeter (a smaller cluster may spread further, up to 80 um for a single register), and each cluster gets a gate
of its own with the gate's enable and test enable. The first cluster keeps the gate's instance, and the others are
clones named ``<gate>_leaf<n>``. The free registers are clustered the same way, and each of their clusters gets a
leaf buffer (``clkfree_<n>``). While the tree is built, each of these leaf drivers is replaced by a proxy register
at its place, because the tree builder treats a clock gate as the root of a tree of its own and would build the
gated registers a tree apart from the free ones. Each driver then takes its proxy's pin. A register therefore sits
exactly one leaf driver below a leaf net of the tree, and any two registers share every tree buffer above their
leaf nets, so that the timer credits the common path's derates on a path between them.

The tree's own buffers are SLVT (``BUFx8`` to ``BUFx16f``), the leaf drivers and registers LVT. Clock wires are
estimated on M5. The SRAM clock pins are taken off the tree while it is built and joined to it afterwards, each
through a buffer of its own beside the nearest free leaf buffer. ``ring_clk`` has its own small tree on the north
side.

The tree is then balanced in three steps, each against a fixed target:

==================  ===============================================  ==================================================
step                target                                           action on a group more than 9 ps off
==================  ===============================================  ==================================================
leaf nets           90th percentile of the leaf-net arrivals         a delay buffer in front of an early leaf buffer
leaf drivers        median register arrival of the clock             one cell weaker or stronger, six rounds
early groups        90th percentile of the register arrivals         a delay buffer shared by the early drivers of a net
==================  ===============================================  ==================================================

A leaf whose clock-pin slew at SS exceeds 45 ps on placement estimates steps one cell stronger in each sizing round
before any timing step, and no leaf steps weaker once its slew is within 15% of that limit, because leaves sized
for delay alone left 3,482 clock pins over the 60 ps limit at TT after routing (run 028). A driver that a shared
delay buffer takes more than 9 ps past the target goes back to its net and is not delayed again. The tree's cells are held in place once balanced, and no clock cell moves after that.

The insertion delay of the tree is budgeted at SS as follows, from the clock tree stage of run 026:

=======================================================  ==========
part                                                     SS
=======================================================  ==========
port to the leaf nets (seven levels over 261 x 130 um)   about 270 ps
leaf net balance                                         up to 20 ps
leaf driver with its cluster                             about 45 ps
mean register arrival, target at most                    350 ps
=======================================================  ==========

The skew of each clock over all its register clock pins, without derates, must stay within 60 ps at SS and FF,
twice the 30 ps that sign-off allows a port register from the mean. The balance leaves 9 ps either side of its
targets at each of the two levels, and the rest is the spread of registers within a cluster and the difference
between estimated and extracted wires, which the repair ECO's trim of the clock cells at both ends of the range
takes up on the extracted parasitics.

The power grid has M1 and M2 rails, M5 and M6 straps across the core and over the macros (which reach their M4
pins), and M7, M8 and M9 straps, with the block's supply pins on M9. Each via stack ends on a strap of the next
layer, because a stack from M5 straight to M8 leaves M6 and M7 pads too small for the deck's width and enclosure
rules. The cuts are spaced at 78 nm up to V7 and at 114 nm on V8. Signals use M1 to M7, and the M7 straps take 5%
of that layer.

Routing and repair
------------------

Hold is repaired three times, each time on better parasitics. After the tree it is repaired on placement estimates
with a 5 ps margin. After global routing, slew, capacitance and fanout are repaired with margins of 20% and 10% below
the limits, and hold with an 8 ps margin on the global-route parasitics. Extraction after detailed routing read FF
hold 17 ps worse than global routing in run 008, 13 ps of it between free and gated clock groups, which release 1.1
builds as one tree. Detailed routing runs only when global routing leaves no overflow and
setup at SS is no worse than -20 ps.

The routed database is then extracted by sign-off, and a repair ECO works on those parasitics at SS, TT and FF. It
gives far clock pins a leaf buffer of their own behind their leaf driver. It then resizes clock cells at the two ends of each
clock's range, weaker where the earliest register clock pin sits and stronger where the latest does: the leaf
driver first, and where no cell of its kind helps, the cell above it and then the one above that (three levels).
A cell is kept only where it lowers the skew without derates and keeps the slew at every pin it drives under 55 ps
at TT, until the skew lies 5 ps under the own limit of 60 ps at SS and FF or no cell at either end improves. The
cells above the leaves matter because a late leaf can owe its delay to a shared delay buffer and its wire, which a
stronger leaf only loads more. Resizing leaves every net's pins as they
were, so the skew it reads stays that of the extraction. It repairs slew, capacitance and fanout with 5% margins and
hold with a 5 ps margin, and places only the new and resized cells while every other cell is locked. Only the nets
whose pins changed lose their wires. Every other net is held as special wiring while the changed nets are routed, so
its wiring stays exactly as it was. The rule checker then reads the boxes around the routed nets with every net in
place, in a process of its own, and the nets of each violation between two nets, or between a net and a new or
resized cell, are routed again in the next round, at most eight. The router checks no corner spacing against held
special wiring: in run 030 about one routed net in two made a corner-spacing violation on M2 or M3 against a held
line end, and routing both nets of each again made as many new ones as it cleared (eight left after four rounds).
So for a corner-spacing violation between a net routed in the round and a held one, only the routed net goes back
to the router, and the violation's box is blocked on its layer for the later rounds (the blockages exist only while
the router runs); a blocked corner that comes back is one the routed net cannot leave, and then both nets are
routed again. The router also passes some corners between two nets that it routed in the same round, and lays them
the same way when both go back (ECO 2 of run 032, three rounds), so of such a pair only the net whose name sorts
last goes back and the corner is blocked. Every corner marker between nets counts, although the router's checker and the kit's deck read that rule
differently (the checker takes the larger axis gap, the deck M2.S.6 and M3.S.6 the corner-to-corner distance with
its own exemptions): sign-off's routing check reads the router's rules, and ECO 2 of run 031 failed it on five
corner markers that the deck passed (``scripts/eco_deck.py`` tells the two apart on clips of a GDS). The router's own
violations against the temporary blockages, inside them or within 50 nm beside them, do not count, since the round's
check judges the layout without them. Fill, extraction and the GDS follow.

The new clock buffers and resized leaves change the pins of clock nets, which the edit then times on estimates, so
the first pass sees their arrival only roughly: run 014's pass left one FF hold endpoint at -0.3 ps. A second pass
therefore reads sign-off's extraction of the first pass's database and repairs again with the tree left as it is (no
clock buffer, no leaf resized), as each revision's repair does, and sign-off judges its database.

Late changes
------------

Two functional changes follow the frozen netlist as revisions of it, and room for up to 150 cells is kept beside the
flip path and the ring node. ``fec_slice_eco1`` carries ECO 1, and ``fec_slice_eco2`` carries ECO 1 and ECO 2. The
base design ``fec_slice`` behaves as the sections above describe. The RTL, model and testbench of a revision are the
base files with the patches in ``eco/eco1`` and then ``eco/eco2`` applied to a copy, which ``make eco1-src`` and
``make eco2-src`` build under ``build/eco``. The copy's test frames are written there by its own patched
``model/gen_cases.py``.

ECO 1 suppresses the soft-aided flip of a row pass whose governing failed-column count exceeds eight, because flips
in heavily failed frames feed miscorrections. The governing count is that of the column pass just before the row
pass, whose failure flags also give the flip its candidate columns:

========  ======================  ==============================================================================
row pass  governing count         flip enabled in ``fec_slice_eco1`` and ``fec_slice_eco2``
========  ======================  ==============================================================================
1         none                    never, as in the base design
2         column pass 1           when the soft-aided setting taken for the frame is on and the count is 8 or less
3         column pass 2           when the soft-aided setting taken for the frame is on and the count is 8 or less
========  ======================  ==============================================================================

The lane clear sets the count to 0 before row pass 1, so no count of the previous frame reaches the next one, and the
count of column pass 3 governs no flip and is only published in ``LAST_COUNTS``. A row pass without flips decodes
its rows as usual, and each row pass is judged on its own count, so a frame can flip in row pass 3 after row pass 2
was held back. While every governing count is 8 or less, a revision decodes exactly as the base design. In the RTL
the change is the next state of the per-iteration flip enable, which is loaded at the start of each row pass and
now also compares the 9-bit count register beside it in ``row_datapath``. It adds no flip-flop. The model takes the
limit as ``FLIP_COLUMN_LIMIT``, and ``flip_column_limit=None`` decodes as the base design.

ECO 2 adds a sticky flag in ``ring_node``, on ``ring_clk``, that reports a frame which left the output pass with a
component still failing. It is ``STATUS`` bit 4 of ``fec_slice_eco2`` and is specified in :doc:`interface`. Each
failure crosses the status handshake as an event. ``frame_control`` pulses ``failed_frame`` for one cycle with each
frame that leaves failing, in the cycle that steps ``FRAMES_FAILED``. In ``ring_cdc`` the pulse sets
``failed_pending`` on ``dsp_clk``, and each status load copies it into ``failed_held`` beside the held status word
and clears it. A pulse in the cycle of a load stays pending for the next load, whose counters include the frame.
The ring side captures ``failed_held`` into ``failed_word`` together with the status word, and ``status_captured``
marks the ring cycle after each capture, so ``status_failed`` pulses once for each transfer that carries a failure.
``ring_node`` sets ``failed_flag`` on that pulse and clears it when a read of ``STATUS`` is served, and a set wins
over a clear in the same cycle. ``failed_held`` is loaded only while the handshake is idle and is captured once the
request has passed its synchronizer, like the held word, so it needs no synchronizer of its own. No value of the
status word can stand in for the event: a counter clear can bring ``FRAMES_FAILED`` back to the value the ring side
last saw, and the 2-bit failed-frame sequence comes back to its value after three failures while a ring reset holds
every transfer back. The change adds two flip-flops on ``dsp_clk`` (``failed_pending`` and ``failed_held``) and
three on ``ring_clk`` (``failed_word``, ``status_captured`` and ``failed_flag``).

Each revision's testbench holds cases from the changed model, and each was run against the RTL without its change,
where they fail:

========  ===================================================================================================
revision  cases
========  ===================================================================================================
ECO 1     set ``flip_limit`` in bench run ``targeted``: counts of exactly 8 and 9 after each of the three column
          passes, a frame that the base design decodes only through flips under a count of 9, and every column
          failing (256, which needs the ninth bit of the count). Model test ``test_flip_limit``, and
          ``test_earlier_sets_at_or_below_limit``, which holds every earlier frame whose counts stay at 8 or less
          to the base result. The two square frames of set ``targeted`` and the built square frame of run
          ``lanes`` (255 failed columns) now leave failing without flips.
ECO 2     bench run ``failed_flag``: one failing frame then two reads, two failing frames between reads, a
          clean frame, a counter clear between the frame's end and the read and a clear alone, reads in every
          ring cycle across a failing frame's end, each reset alone with the flag set and a read in the first
          cycle after it ends, a ring reset across a failing frame's end, and three and then six failing frames
          (three errors in every row and column) during one ring reset, each followed by ``FRAMES_FAILED`` and two
          ``STATUS`` reads that must return bit 4 as 1 and then 0. Every other run judges bit 4 at each ``STATUS``
          read. Unit test ``run_ring.sh`` follows the flag through random status and both resets, and sends one to
          six failing frames during one ring reset, and three with the last after the release.
========  ===================================================================================================

The flip limit holds back every flip of the square frames, which were the frames that made the flip selection
visible, so both revisions' testbenches also run set ``flip_select`` in bench run ``targeted``. Each of its two
frames leaves eight failed columns after the first column pass, and each of its eight failing rows must flip a
different one of them in the second row pass. Across the rows the lowest level takes every value from 0 to 3, a tie
with it lies only at a higher column, and every position outside the failed columns holds level 0. One frame spreads
its columns over the four quarters, and the other fills columns 0 to 7. The third row pass corrects most wrong flips
again, so the bench judges the correction count of every frame exactly. The set decodes the same with or without
ECO 1.

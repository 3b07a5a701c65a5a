Integrating fec_slice
=====================

``fec_slice`` is a hard block with fourteen SRAM macros inside, delivered as GDS, a LEF abstract, Liberty timing
models for the slow, typical and fast corners, Verilog netlists, SPEF and the SDC of each mode. The chip
instantiates 24 copies and deals frames to them in turn. This page lists what the chip must provide, what it can
expect and how it uses each view. The behaviour at the ports is specified in :doc:`interface`.

Clocks
------

=============  ===============  ===================================================================
clock          period           source
=============  ===============  ===================================================================
``dsp_clk``    941 ps           the 136 GS/s converter clock divided by 128, enters at the south centre
``ring_clk``   4.0 ns           the register ring's clock, asynchronous to ``dsp_clk``
scan shift     10 ns            the tester clock on both clock ports, with ``scan_en`` high
=============  ===============  ===================================================================

Either clock can run slower than rated. The crossings hold while the ``ring_clk`` period stays under 6.6
``dsp_clk`` periods (6.2 ns at the rated ``dsp_clk``) and the ``dsp_clk`` period under two ``ring_clk`` periods,
because each side's first load after its reset must come after the last capture and acknowledge that the other side
can still make of a request cut short by that reset.

The block is timed with a setup uncertainty of 28 ps on ``dsp_clk`` and 120 ps on ``ring_clk``, and a hold
uncertainty of 8 ps on both, at SS 0.63 V 100 C for setup and at FF for hold, with 5% on-chip variation on cells and
nets. The chip's clock tree must deliver ``dsp_clk`` with a slew and skew that these margins cover. The port budgets
below count from the mean arrival of the clock at the block's own registers, so the chip balances its tree to the
insertion delay given in the Liberty view.

Resets
------

``dsp_rst_n`` and ``ring_rst_n`` are asynchronous active-low inputs. Each is synchronized inside the block and
must stay low for at least four cycles of its clock. Either can be pulsed alone. The delays from release to the
first accepted input are in :doc:`interface`.

Port timing
-----------

==================================  =======  ========================  ====================================
ports                               edge     clock                     budget
==================================  =======  ========================  ====================================
``dm_valid dm_sof dm_hard dm_rel``  west     ``dsp_clk``               input delay 376 ps, minimum 0
``out_valid out_sof out_eof``       east     ``dsp_clk``               output delay 423 ps, minimum 0
``out_data``
``ring_in_*``                       north    ``ring_clk``              input delay 2.0 ns, minimum 0
``ring_out_*``                      north    ``ring_clk``              output delay 2.0 ns, minimum 0
``dsp_clk dsp_rst_n``               south    centre
``ring_clk ring_rst_n``             north
``scan_en scan_in scan_out``        south    both (shift mode only)
==================================  =======  ========================  ====================================

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_L`` (clock ports by a ``BUFx4_ASAP7_75t_L``) and every
output to drive 3 fF. Every input is registered right behind its pin and every output comes straight from a flip-flop,
so the budgets hold for any neighbour that keeps to them.

Scan
----

The block has 16 scan chains, 15 on ``dsp_clk`` and one on ``ring_clk`` (chain 15), stitched by placement. The 15
``dsp_clk`` chains differ in length by at most one flop, and a functional ECO keeps them so: each new flop enters a
shortest chain of its clock. The ASAP7 scan flip-flop has an inverting output, so a chain's bits alternate in polarity. The chain order, from each
scan input to its scan output, is listed in the scan report of the routed level (``reports/scan_chains.txt`` in its
build folder). In shift mode ``scan_en`` is 1 and both clock ports carry
the tester clock at up to 100 MHz. Clock gates on the lanes and the column decoders are forced open by ``scan_en``.

Physical
--------

The outline is a rectangle of 373.14 x 186.57 um, twice as wide as tall, fixed at RTL freeze. Signals use M1 to M7. M8 and
M9 carry the supplies, and the block's ``VDD`` and ``VSS`` pins are straps on M9, which the chip's grid must join
along their length. The static IR drop inside the block is held within 3% of the supply on each rail, counting
4 mW for each SRAM, and the chip's share of the drop comes on top of it.

A 24 x 24 um keep-out for the chip's thermal and process monitor sits on the horizontal midline, with its centre a
third of the die width in from the west edge. The block places no cells there and routes nothing below M5 there, so
the monitor and its wiring on M1 to M4 can be dropped in at the chip level.

Views
-----

The views are written from the final database and GDS of one level, the base design (``fec_slice``) or the
revision with both ECOs (``fec_slice_eco2``). Both revisions keep the cell name ``fec_slice``, the outline and the
pins, so the chip can take either. You build them with

.. code-block:: sh

    make views                              # the base design, into build/views/fec_slice/
    make views LEVEL=fec_slice_eco2         # the revision, into build/views/fec_slice_eco2/
    make check-views LEVEL=...              # compares the views with the database and flat timing

``make views`` first runs the level's flow through its repair ECO, so it builds from a clean checkout. Each level's
signed-off database and GDS are ``eco.odb`` and ``eco.gds`` in ``build/fec_slice/`` or ``build/fec_slice_eco2/``,
and ``make views`` stops if they are missing. To take these two files from another
folder, name it in ``VIEWS_SOURCE`` and leave ``VIEWS_SOURCE_TARGET`` empty. ``VIEWS`` names another output folder.
Each view is a stage of its own, which runs again when the content of its inputs changes. The files are:

==================================================  =====================================================================
file                                                use at the chip
==================================================  =====================================================================
``fec_slice.gds``                                   merged into the chip's layout for DRC, LVS and tape-out
``fec_slice.lef``                                   placement of the 24 copies and chip routing
``fec_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``      chip timing with the block as one cell, one model for each corner
``fec_slice.v``                                     simulation and flat timing, without fill, taps and end caps
``fec_slice_physical.v``                            LVS and power checks, every cell with its supply pins
``fec_slice_SS.spef``, ``_TT.spef``, ``_FF.spef``   flat timing together with ``fec_slice.v``
``fec_slice_func.sdc``, ``fec_slice_shift.sdc``     flat timing of the block inside the chip, as sign-off reads them
``fec_slice_func_model.sdc``, ``_shift_model.sdc``  the same without drivers and loads, from which the models are written
==================================================  =====================================================================

The kit's extraction rules hold one process model, so the three SPEF files come from one extraction and are equal.
The sign-off SDC files read the sign-off tool's ``sdc.tcl`` to place the port budgets at the mean register clock
arrival, so flat timing needs that file too.

The LEF abstract gives every pin as it was routed and blocks every layer that holds a shape over the whole block,
M1 to M9 and the Vt implant layers. Your router therefore reaches the block only at its pins. The obstructions on
M1 to M4 and on the implants leave the monitor keep-out open, so that the monitor and its wiring can be placed
there. The ``VDD`` and ``VSS`` pins are the M9 straps, and the M9 obstruction lies under them, so your grid joins
them on M9 directly over the pins.

Timing models
-------------

Each Liberty model is written with only its own corner loaded, the SPEF of that corner and the functional mode
with propagated clocks. A session with several corners would give the fast model the slow clock-to-output and hide
hold misses at the chip. The models contain:

==================================  ===================================================================================
arc                                 meaning
==================================  ===================================================================================
setup and hold on each input        against the rising edge of ``dsp_clk`` or ``ring_clk`` at the block's clock port
clock-to-output on each output      from the rising edge at the clock port, as a table over the load on the pin
clock tree path on each clock port  the earliest and latest clock arrival at the block's registers and SRAMs
==================================  ===================================================================================

The clock tree paths are the insertion delays that your tree balances to. The models are written from
``fec_slice_func_model.sdc``, which drops the port drivers and the output load of the sign-off SDC. The model writer
adds a driving cell's delay to every arc, and it keeps the output load in the clock-to-output delay before its load
table adds the chip's load again. Your own drivers and loads are therefore timed at the chip, and the capacitance
of each output pin in the model is the block's own net on that pin.

The model writer sets the derates and the clock uncertainty aside, so the arcs carry no on-chip variation. You apply
your own derates and uncertainty at the chip, as sign-off does to the block (5% early and late, 28 ps and 8 ps on
``dsp_clk``). Each output carries only the latest clock-to-output. The earliest one is sooner, by up to 25.0 ps
at SS, 17.0 ps at TT and 12.7 ps at FF in the delivered views, so a hold check at the chip that reads the model is
optimistic by that much. You close hold
across the boundary with flat timing, using ``fec_slice.v``, the SPEF and ``fec_slice_func.sdc``.

The resets are bounded inside the block by a maximum delay of one period of their clock and have no hold check. The
model gives each reset a setup check against the rising edge of its clock in place of that bound, and no hold
check. ``scan_en`` is held at 0 in the functional mode and has no arc. There is no model of the shift mode, which
you time flat with ``fec_slice_shift.sdc``.

SRAM model
----------

The ``fakeram_256x128`` macro comes with one Liberty view only, typical at 0.7 V and 25 C. The block's slow and fast
analyses read that view unchanged and derate the macros by 10% early and late in its place. The kit also has no
layout of the macro, so the GDS carries it as an empty cell named ``fakeram_256x128``, which your stream-out must
replace with the memory's own layout. Every figure in this table rests on that view or on the 4 mW taken for each
SRAM, and is an estimate:

==============================================  ====================================================================
figure                                          how it rests on the SRAM
==============================================  ====================================================================
setup and hold of the paths at each SRAM        typical arcs with the 10% derate, at SS and FF
clock tree paths of ``dsp_clk`` in the models   an SRAM clock pin, with its typical capacitance, can be the latest
                                                or earliest sink (``make check-views`` names it)
power, 143.0 mW at TT (run 008)                 4 mW taken for each SRAM
IR drop, 10.2 mV on VDD and 9.4 mV on VSS       4 mW taken for each SRAM
DRC and LVS of the block                        the SRAMs are empty cells and are checked only at the chip
==============================================  ====================================================================

The setup, hold and clock-to-output arcs of the models do not rest on the SRAM view. Every input is registered and
every output driven by a flip-flop, and ``make check-views`` counts the port paths that start or end at an SRAM.

Checking the views
------------------

``make check-views`` times the delivered netlist flat at each corner with that corner's SPEF and the model SDC,
without derates, and compares every arc of that corner's Liberty model with it: setup and hold of each input and
each edge, the clock-to-output of each output and edge, and the earliest and latest clock arrival of each clock.
An arc passes within 2 ps. The model and the flat run use one timer on one netlist and one SPEF, so only rounding
should remain, and a model written with another corner loaded, with a port driver or with a wrong load differs by
tens of ps. The check also compares the pins of the LEF abstract (names, directions, use, layers and shapes) and
its obstructions with the database, and the Liberty pins and supplies with the LEF. A missing file, a line that
cannot be read or an arc on one side only fails the check.

The clock-to-output at the sign-off load of 3 fF is reported but does not fail the check. The model adds that load
at the block's output driver and misses what it adds to the delay of the wire from there to the pin, which matters
only on the long wires to ``scan_out``. The check also reports how much earlier the earliest clock-to-output is
than the model's, and which SRAM, if any, sets a clock tree path.

The check was seen to fail on three altered inputs, by running ``scripts/check_views.py`` on copies of the trial
views below against the same flat timing:

=================================================================  ===========================================
altered input                                                      result
=================================================================  ===========================================
SS model, setup of ``dm_hard[5]`` (rise) raised by 5 ps            fails on that arc, +5.000 ps
LEF, ``dm_hard[0]`` moved 0.144 um north                           fails on that pin's shape
SS model written from ``fec_slice_func.sdc``, with port drivers    1,623 arcs fail, clock-to-output up to
                                                                   +52.0 ps, clock tree path up to +39.4 ps
=================================================================  ===========================================

Check results
-------------

The delivered views of release 1.1 were built and checked by ``make check-views`` with extracted parasitics, on the
signed-off databases of run 033: the base's in run 033 and ``fec_slice_eco2``'s in run 034. Each Liberty model was
written in a session with only its corner loaded. For both levels the LEF abstract matched all 563 pins and 595 pin
shapes, with obstructions on 13 layers and the keep-out open on M1 to M4 and the four Vt implant layers. At each
corner 1,632 arcs (512 setup, 508 hold, 604 clock-to-output, 8 clock tree paths) agreed with flat timing, and no
port path started or ended at an SRAM.

==========================================  ==================  ==================  ==================
figure, base and ``fec_slice_eco2``         SS                  TT                  FF
==========================================  ==================  ==================  ==================
largest difference, model against flat      0.002 ps            0.002 ps            0.002 ps
at 3 fF, ``scan_out``, largest              -6.9 ps             -7.1 ps             -7.3 ps
``scan_out`` bits beyond 2.0 ps at 3 fF     7                   7                   8
earliest clock-to-output, sooner by         25.0 ps             17.0 ps             12.7 ps
==========================================  ==================  ==================  ==================

Both levels gave these figures to the digit shown, except the largest difference at TT, which was 0.001 ps for
``fec_slice_eco2``. At 3 fF the functional outputs stayed within the 2.0 ps tolerance.

The earlier figures below come from a trial on the clock tree database
(``6_cts.odb``) of the flow at this revision, with wires estimated from placement (``VIEWS_PARASITICS=estimated``) and a GDS
streamed from that database. They show that the views and the check run end to end, and are not figures of the
delivered block.

==========================================  ==================  ==================  ==================
figure                                      SS                  TT                  FF
==========================================  ==================  ==================  ==================
arcs compared                               1,632               1,632               1,632
largest difference, model against flat      0.001 ps            0.002 ps            0.001 ps
at 3 fF, functional outputs                 -1.3 ps             -1.2 ps             -1.2 ps
at 3 fF, ``scan_out``                       -9.2 ps             -9.5 ps             -9.6 ps
earliest clock-to-output, sooner by         17.8 ps             12.2 ps             8.7 ps
``dsp_clk`` rising, earliest to latest      406.0 to 459.2 ps   307.5 to 350.2 ps   248.2 to 291.5 ps
``ring_clk`` rising, earliest to latest     93.2 to 102.3 ps    68.9 to 76.1 ps     55.1 to 61.3 ps
port paths at an SRAM                       0                   0                   0
==========================================  ==================  ==================  ==================

At each corner the arcs are 512 setup and 508 hold checks (the resets have none), 604 clock-to-output delays and
8 clock tree paths. The rows at 3 fF give the model's clock-to-output less the flat one at that load, and the row
below them how much sooner the earliest clock-to-output of a functional output is than the model's.
The latest rising ``dsp_clk`` arrival at SS and TT was at the clock pin of ``u_rel_f1_q3``, an SRAM. The LEF
abstract matched the database on all 563 pins and 595 pin shapes, with obstructions on 13 layers and the keep-out
open on M1 to M4 and the four Vt implant layers. The views took about 4 minutes and the check about 25, with at most
1.3 GB of memory in each session.

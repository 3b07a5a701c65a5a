Integrating fec_slice
=====================

``fec_slice`` is a hard block with fourteen SRAM macros inside, delivered as GDS, a LEF abstract, Liberty timing
views for the slow, typical and fast corners, a Verilog netlist, SPEF and the sign-off SDC of each mode. The chip
instantiates 24 copies and deals frames to them in turn. This page lists what the chip must provide and what it can
expect. The behaviour at the ports is specified in :doc:`interface`.

Clocks
------

=============  ===============  ===================================================================
clock          period           source
=============  ===============  ===================================================================
``dsp_clk``    941 ps           the 136 GS/s converter clock divided by 128, enters at the south centre
``ring_clk``   4.0 ns           the register ring's clock, asynchronous to ``dsp_clk``
scan shift     10 ns            the tester clock on both clock ports, with ``scan_en`` high
=============  ===============  ===================================================================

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

The block has 16 scan chains, 15 on ``dsp_clk`` and one on ``ring_clk`` (chain 15), stitched by placement. The
ASAP7 scan flip-flop has an inverting output, so a chain's bits alternate in polarity. The chain order and the
polarity of each position are written with the netlist. In shift mode ``scan_en`` is 1 and both clock ports carry
the tester clock at up to 100 MHz. Clock gates on the lanes and the column decoders are forced open by ``scan_en``.

Physical
--------

The outline is a rectangle twice as wide as tall, near 356 x 178 um, fixed at RTL freeze. Signals use M1 to M7. M8 and
M9 carry the supplies, and the block's ``VDD`` and ``VSS`` pins are straps on M9, which the chip's grid must join
along their length. The static IR drop inside the block is held within 3% of the supply on each rail, counting
4 mW for each SRAM, and the chip's share of the drop comes on top of it.

A 24 x 24 um keep-out for the chip's thermal and process monitor sits on the horizontal midline, with its centre a
third of the die width in from the west edge. The block places no cells there and routes nothing below M5 there, so
the monitor and its wiring on M1 to M4 can be dropped in at the chip level.

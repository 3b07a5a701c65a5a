fec_slice interface
===================

This page gives everything that can be seen at the ports and registers of ``fec_slice``. Cycles are counted on the
clock of the port in question. A value driven in cycle ``t`` is sampled at the rising edge that ends cycle ``t``,
and a registered output loaded at that edge is seen in cycle ``t+1``.

Ports
-----

=====================  =====  =========  ======  ===================================================
port                   dir    width      clock   function
=====================  =====  =========  ======  ===================================================
``dsp_clk``            in     1                  DSP clock, 941 ps
``dsp_rst_n``          in     1          async   DSP-domain reset, active low
``dm_valid``           in     1          dsp     beat valid
``dm_sof``             in     1          dsp     start of frame, with the first beat
``dm_hard``            in     64         dsp     hard decisions of 64 positions
``dm_rel``             in     128        dsp     2-bit reliabilities of the same positions
``out_valid``          out    1          dsp     output row valid
``out_sof``            out    1          dsp     first row of a frame
``out_eof``            out    1          dsp     last row of a frame
``out_data``           out    239        dsp     positions 0 to 238 of one information row
``ring_clk``           in     1                  ring clock, 4.0 ns
``ring_rst_n``         in     1          async   ring-domain reset, active low
``ring_in_*``          in     44         ring    ring word from the previous node
``ring_out_*``         out    44         ring    ring word to the next node
``scan_en``            in     1          both    scan shift enable, 0 in functional mode
``scan_in``            in     16         both    scan chain inputs (chain 15 is on ``ring_clk``), ignored while
                                                  ``scan_en`` is 0
``scan_out``           out    16         both    scan chain outputs, no function while ``scan_en`` is 0
=====================  =====  =========  ======  ===================================================

The ring word has the fields ``valid``, ``write``, ``done``, ``hop[4:0]``, ``addr[3:0]`` and ``data[31:0]``, as
ports named ``ring_in_valid`` to ``ring_in_data`` and ``ring_out_valid`` to ``ring_out_data``.

Frame input
-----------

A frame is 1,024 beats, row-major, four beats per row. Beat ``4r+q`` carries positions ``64q`` to ``64q+63`` of row
``r``, with position ``64q+i`` on ``dm_hard[i]`` and its reliability on ``dm_rel[2i+1:2i]``. A reliability of 0 is
the least reliable. ``dm_sof`` is high with beat 0 and low otherwise. Valid cycles may be spread anywhere, and
there is no backpressure.

============================================================  ===========================================
case                                                          outcome
============================================================  ===========================================
start of frame, first since the domain became ready           accepted, beat 0 of a new frame
start of frame 1,536 or more cycles after the last accepted   accepted, beat 0 of a new frame
start of frame fewer than 1,536 cycles after it               rejected, the beat is dropped and counted
any start of frame while a frame has fewer than 1,024 beats   the incomplete frame is aborted and counted
beat without ``dm_sof`` while no frame is loading             dropped and counted
beat while the domain is in reset or not ready                ignored, not counted
============================================================  ===========================================

A start of frame that aborts a frame and is itself rejected counts twice. After an abort the next accepted frame
loads into the same bit copy and reliability set. The framing-error counter adds one for each aborted frame and one
for each dropped beat.

Row output
----------

Each frame leaves as 239 rows in 239 consecutive cycles, row 0 with ``out_sof`` and row 238 with ``out_eof``. Bit
``i`` of ``out_data`` is position ``i`` of the row. ``out_data``, ``out_sof`` and ``out_eof`` are zero while
``out_valid`` is low. Frames leave in the order they arrived, every frame whose load completed.

When the decoder is free, ``out_sof`` is high in cycle ``B + K`` where cycle ``B`` carried the frame's last beat and
``K = 3 x (275 + ceil(256/N)) + 8`` with ``N`` = ``COL_DECODERS`` (``K`` = 1,025 for ``N`` = 4). A frame whose
load completes while the previous one is still decoding starts when the previous output pass has ended, and its
``out_sof`` then comes exactly one frame length of the plan's schedule after the previous one (1,280 cycles for
``N`` = 4). With
frames at the minimum spacing, a frame leaves every 1,536 cycles.

The rows are those of the output pass of the decoding in :doc:`plan`. In ``fec_slice_eco1`` and ``fec_slice_eco2``
that decoding holds back the soft-aided flip of a row pass whose governing failed-column count exceeds eight, as
the plan's section on late changes gives, and the counts and counters follow the rows.

Register ring
-------------

Every node registers the word once, so a node adds one ring cycle. A node serves a valid word whose ``hop`` is zero
and ``done`` is clear: it sets ``done`` and, on a read, puts the register in ``data``, and leaves ``hop`` at 0 and
every other field as it came. It passes every other valid
word with ``hop`` decreased by one (modulo 32) and all else unchanged. An invalid word leaves as all zeros. A word
that no node serves comes back with ``done`` clear.

=============================  ===================================================================
served word                    outcome
=============================  ===================================================================
read, any address              ``data`` is the register's value at the serving edge, ``done`` set
write to ``CONTROL``           the register takes ``data``, ``data`` passes unchanged, ``done`` set
write to any other address     no effect, ``data`` passes unchanged, ``done`` set
=============================  ===================================================================

Registers
---------

=======  ======================  ======  ============  =======================================================
addr     name                    access  reset         content
=======  ======================  ======  ============  =======================================================
0x0      ``ID``                  RO      0xFEC5_01NN   block code 0xFEC5, revision 0x01, ``NN`` = ``COL_DECODERS``
0x1      ``CONTROL``             RW      0x0000_0001   bit 0 soft-aided step on, bit 1 counter clear, 31:2 read 0
0x2      ``STATUS``              RO                    see below
0x3      ``FRAMES_DECODED``      RO                    frames that left the output pass
0x4      ``FRAMES_FAILED``       RO                    frames that left failing
0x5      ``CORRECTIONS``         RO                    corrections made, as counted in the plan
0x6      ``FRAMING_ERRORS``      RO                    aborted frames and dropped beats
0x7      ``LAST_COUNTS``         RO                    bits 8:0 failed columns, bits 24:16 failed rows, of the last frame
0x8-0xF  reserved                RO      0             reads 0
=======  ======================  ======  ============  =======================================================

``STATUS`` bit 0 is 1 while the decoder is in reset or not yet ready. Bit 1 is the DSP side's copy of ``CONTROL``
bit 0. Bits 3:2 are the failed-frame sequence, which is 0 after a DSP reset and then steps 1, 2, 3, 1, 2, 3 with
each frame that leaves failing, and which counter clear does not touch. In ``fec_slice_eco2`` bit 4 is the
failed-frame flag described below, and in ``fec_slice`` and ``fec_slice_eco1`` it reads 0. The other bits read 0.
The four counters are 32 bits wide and wrap. ``FRAMES_DECODED``, ``FRAMES_FAILED``, ``CORRECTIONS`` and
``LAST_COUNTS`` change once for each frame, at the end of the cycle after its output pass, so a read never shows
part of a frame. The last cycle of the output pass comes 18 cycles after the cycle of ``out_eof``, and the new
values are seen from the second cycle after it. ``FRAMING_ERRORS`` steps as the errors occur.

Writing 1 to ``CONTROL`` bit 1 requests a counter clear. The bit reads 1 from that write until the DSP side has
acknowledged a transfer that carried it. The DSP side clears the four counters and ``LAST_COUNTS`` once for each
transfer that carries a clear, in the cycle the transfer arrives. A clear written while a transfer is in flight is
carried by the next one, so two clears never cancel.

Failed-frame flag
-----------------

``fec_slice_eco2`` adds a sticky flag on the ring clock as ``STATUS`` bit 4. A read of ``STATUS`` returns 1 when at
least one frame has left the output pass failing since the previous read of ``STATUS`` was served. Each failing
frame crosses to the ring side as an event carried by the status transfer that also brings its count to
``FRAMES_FAILED``. The flag is set at the end of the ring cycle after that transfer is captured, so bit 4 rises one
ring cycle after bits 3:2 and the counters show the frame, within one ring cycle more than the counters' bound
under Crossings.

=====================================================  ========================================================
event                                                  flag
=====================================================  ========================================================
status transfer captured that carries a failing frame  set at the end of the next ring cycle
read of ``STATUS`` served                              cleared, the read returns the flag as it was
write to ``STATUS``, read of any other register        no effect
bits 3:2 return to 0 after a DSP reset                 no effect
counter clear                                          no effect
``dsp_rst_n``                                          no effect, the flag is kept
``ring_rst_n``                                         cleared, reset value 0
=====================================================  ========================================================

Failing frames that end while the ring node is in reset or not yet ready wait on the DSP side, however many there
are, and set the flag with the first status transfer after the node is ready. A failing frame that no transfer has
carried when ``dsp_rst_n`` is asserted is lost, together with its count. That is a frame that left failing less
than a status transfer before the reset, or one that ended while the ring node was in reset or not ready. ``ID``
reads the same in all three revisions.

Crossings
---------

Configuration and status cross between the clocks continuously, each as a held word with a four-phase request and
acknowledge handshake. The source loads its held word only while its request and the synchronized acknowledge are
low and its domain is ready, raises the request, and starts the next transfer as soon as the acknowledge has fallen.
The destination captures the word when the synchronized request rises, and a whole four-phase loop takes at most
6 cycles of each clock. The bounds below count the two-flop synchronizers as taking their input at the first edge
after it changes, and each read at its serving edge. At the rated clocks 9 ring cycles plus 7 DSP cycles are about
43 ns.

=================================================  ==================================================================
what                                               bound
=================================================  ==================================================================
a read of ``STATUS`` bits 3:1, a counter or        the DSP side as it was at most 9 ring cycles plus 7 DSP cycles
``LAST_COUNTS``                                    earlier
``STATUS`` bit 0                                   follows the DSP side's reset and ready state within 1 DSP cycle
                                                   plus 3 ring cycles
a ``CONTROL`` write                                in the DSP copy within 6 ring cycles plus 9 DSP cycles
``CONTROL`` bit 1                                  back to 0 within 9 ring cycles plus 9 DSP cycles of the last
                                                   clear written
after ``dsp_rst_n``                                the DSP side takes ``CONTROL`` again in its first ready cycle at
                                                   the rated clocks, so ``STATUS`` bit 1 shows the default only
                                                   until the next status transfer
after ``ring_rst_n``                               until 6 ring cycles plus 6 DSP cycles after the node is ready, a
                                                   read can return the status as it was when ``ring_rst_n`` was
                                                   asserted
=================================================  ==================================================================

The DSP side applies the soft-aided setting at the next decode start, and it takes the ``CONTROL`` register again
after its own reset. ``STATUS`` bit 0 has its own synchronizer and does not wait for a transfer.

Collisions
----------

===============================================================  ======================================================
requests that meet                                               outcome
===============================================================  ======================================================
counter increment and counter clear in the same DSP cycle         the counter takes that cycle's increment, from zero
write to ``CONTROL`` at the edge its held word is loaded          the transfer carries the old value, the next one the new
status transfer captured at the edge a status read is served      the read returns the value before the capture
two ``CONTROL`` writes in consecutive ring cycles                 both take effect in order, and each clear is performed
``STATUS`` read in the ring cycle that sets bit 4 (ECO 2)          the read returns bit 4 as it was, and bit 4 stays set
start of frame on an incomplete frame                             the incomplete frame is aborted, see the table above
===============================================================  ======================================================

Resets
------

Each domain has its own active-low reset. It is synchronized in its domain and applied synchronously, and the
domain's ports accept nothing while it is in reset or not ready. ``dsp_rst_n`` or ``ring_rst_n`` must stay low for
at least four cycles of its clock.

==============  ========================================================================================
reset           effect
==============  ========================================================================================
``dsp_rst_n``   Clears the decoder, drops every frame in progress, clears the counters, ``LAST_COUNTS`` and the failed-frame
                sequence, and returns the DSP copy of the configuration to the default until the next
                transfer. The ring side keeps its last copy of the status, and ``STATUS`` bit 0 reads 1.
``ring_rst_n``  Clears the ring node and returns ``CONTROL`` to 0x0000_0001, which the decoder takes at its
                next decode start. It keeps the ring-side copy of the status and leaves the DSP counters
                alone, because no clear is pending after the reset. A clear already carried by a transfer when
                ``ring_rst_n`` is asserted may or may not be performed. In ``fec_slice_eco2`` it clears
                the failed-frame flag.
==============  ========================================================================================

Let cycle 0 be the first cycle at whose end the reset input is sampled high.

==========  =================================================================  ===========================
domain      first cycle whose input is taken                                   earlier inputs
==========  =================================================================  ===========================
DSP         cycle 20: a beat in cycle 20 or later is handled as above          ignored, not counted
ring        cycle 6: a ring word in cycle 6 or later is served or passed       dropped, ``ring_out_valid`` low
==========  =================================================================  ===========================

A reset input sampled low at the end of cycle ``a`` puts its domain in reset by cycle ``a+3``: from then on
``out_valid`` or ``ring_out_valid`` is low and inputs are ignored. The DSP side loads no held status word while it
is in reset or not ready, which keeps the ring side from capturing a word that changes under it. After power-up the
status registers read valid values once the first status transfer after both domains are ready has completed,
within 20 ring cycles.

Design review
=============

The plan was checked against the requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault found is listed with its failing case, its severity, the fix now in the specification, and the
test or run that covers it. Bench runs are those of ``tb/fec_slice_tb.sv`` (``+test=NAME``), unit tests those of
``tests/unit``, and model tests those of ``model/test_model.py``.

The recomputed frame schedule, the copy and reliability-set rotation, the core height against two stacked macros,
the M6 tracks over the c2 and c0 columns, the syndrome tree and SRAM read at the slow corner, the port budgets and
the ECO cell counts held.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix or reason
     - test or run
   * - 1
     - A column whose only error is in row 255 gets the lane term (1, 1, 1), because alpha^255 = 1, so it reads as
       one error in row 0. An error-free all-ones frame reads as errors at 0 and 255 in every column.
     - serious
     - Position 255 adds only the parity bit, in the lanes and the syndrome trees. Zero syndromes with odd parity
       decode to 255, and a single-error syndrome with even parity to that position and 255.
     - bench ``directed`` frames 0 to 3, model ``test_position_255`` and ``test_all_ones_codeword``, unit
       ``run_arith.sh`` and ``run_lanes.sh`` (row 255 cases)
   * - 2
     - Pending corrections of frame n's last column pass are applied to frame n+1, and a DSP reset in a column pass
       leaves rotated syndromes and flags in the gated lanes.
     - serious
     - One cycle with every lane gate open clears syndromes, pending corrections and flags at each decode start.
       The synchronized reset is ORed into every clock-gate enable.
     - bench ``directed`` frames 6 and 7, bench ``dsp_reset`` (reset in a column pass, then a clean frame)
   * - 3
     - ECO 2's flag, set on the DSP side and copied to the ring, cannot be cleared on read without losing or
       doubling a failure.
     - serious
     - The flag lives in ``ring_node`` and follows the failed-frame sequence on the ring side, see finding 15.
     - ``fec_slice_eco2`` bench run ``failed_flag`` (``make eco2-bench``) and ``run_ring.sh`` in its copy
   * - 4
     - Software turns the soft-aided step off and ``ring_rst_n`` pulses, or ``dsp_rst_n`` alone loses the held
       configuration.
     - serious
     - The ring-side ``CONTROL`` register is the only owner and crosses continuously. The DSP side reloads it after
       its reset and applies it at each decode start.
     - bench ``dsp_reset`` and ``ring_reset``
   * - 5
     - Counter clear as a configuration bit never acts with no frames flowing, and two control writes in
       consecutive ring words can merge.
     - serious
     - Counter clear is a request carried by one transfer and acted on in the DSP cycle it arrives. A clear written
       while a transfer is in flight is carried by the next one.
     - bench ``ring`` (clear with and without frames, consecutive writes), unit ``run_ring.sh``
   * - 6
     - The row trip counted to the write data register is 15 edges with the spare stages, over the bound of 14.
     - serious
     - The trip is counted to the macro's write edge: 12 planned, 2 spare. The decoder has four stages in both
       uses.
     - bench ``latency`` (last beat to ``out_sof`` equals ``K``), bench ``workload`` (``frame_cycles``)
   * - 7
     - Chains of 256/N lanes exclude N = 3, 5, 6 and 7.
     - minor
     - Chains of ``ceil(256/N)`` lanes, the last one shorter.
     - unit ``run_lanes.sh`` for every N from 2 to 8
   * - 8
     - A row that fails its last row pass but is fixed by the last column pass counts as failing.
     - minor
     - The output pass checks every row and column of the word as sent.
     - bench ``directed`` (set ``directed_off`` frame 0, soft-aided step off)
   * - 9
     - "Decoder in reset" cannot travel on the status handshake while its sender is in reset, and a held word
       reset mid-transfer can arrive half cleared.
     - minor
     - The bit has its own synchronizer. Held words have no reset and load only while their request is low.
     - bench ``dsp_reset`` (ring reads during and after the reset), unit ``run_ring.sh``
   * - 10
     - A rejected start of frame at beat 1,000 lets the next frame's beats complete the old frame.
     - minor
     - Any start of frame aborts an incomplete frame.
     - bench ``framing``
   * - 11
     - A start of frame or ring word just after a reset is lost without rule, and the packer can leave reset before
       frame control.
     - minor
     - A ready flop per domain gates its ports, with the delay given in the interface specification.
     - bench ``dsp_reset`` and ``ring_reset`` (first cycle after reset and first ready cycle)
   * - 12
     - A flow SDC that holds ``scan_en`` at 1 passes no clock through the ICG cells, so most flops get no shift
       hold repair.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and the sign-off modes hold it by case analysis.
     - shift-mode hold at the fast corner in the sign-off run
   * - 13
     - An 8-bit failed-column count wraps at 256, and a count nothing reads may be removed before ECO 1 needs it.
     - minor
     - The count is 9 bits and published in ``LAST_COUNTS``.
     - bench ``directed`` frame 4 (every column failing, 256 read back)
   * - 14
     - With counter clear as a toggle, ``ring_rst_n`` alone returns it to 0 and the next transfer clears every
       counter, and two quick clears cancel.
     - serious
     - ``CONTROL`` bit 1 is a clear request, 0 after reset, carried by one transfer and dropped when that transfer
       is acknowledged unless a new clear was written.
     - bench ``ring_reset`` (no spurious clear), bench ``ring`` (two consecutive clears), unit ``run_ring.sh``
   * - 15
     - ECO 2's flag watches the failed-frame counter, which a counter clear can move back to the value the ring
       side last saw, so a failing frame goes unseen.
     - serious
     - ECO 2 carries each failing frame across the status handshake as an event beside the status word, which
       counter clear does not touch, and sets its flag when a captured transfer carries one.
     - bench ``lanes`` (four failing frames step the sequence 1, 2, 3, 1), ``fec_slice_eco2`` bench run
       ``failed_flag`` (counter clear between frame end and read, three and six failing frames during one ring
       reset), ``make eco2-test`` (``run_ring.sh``, one to six failing frames during one ring reset)
   * - 16
     - A DSP reset during a status transfer lets the DSP side reload the held word while the ring side captures
       it, so the ring side keeps a mixed word.
     - serious
     - The DSP side loads no held word while it is in reset or not ready, which lasts 18 cycles after the reset
       ends and covers the three ring cycles in which a synchronized request can still cause a capture.
     - unit ``run_ring.sh`` (a held word must not change within one destination period of its capture, with DSP
       resets met in every handshake phase)
   * - 17
     - In release 1.0 the tree builder takes each clock gate as the root of a tree of its own, so gated and free
       registers hang on two trees that part at the clock port. A scan link from a free register to a gated one
       gets no common-path credit for the 5% derates over about 440 ps of insertion delay at SS, and hold repair
       paid for it with 4,987 hold buffers at the clock tree stage and 940 more at global route.
     - serious
     - Every register sits one leaf driver below one shared tree: gates are cloned per cluster of registers and
       free clusters get leaf buffers, with proxies standing in while the tree is built (Clocks and power in
       :doc:`plan`). The change was checked once against the requirements before its run. That check found the
       gate enables, each now fanning out to its clones, at -475 ps on ideal clocks before buffering and -11.4 ps
       after ``repair_design``; after the clock tree stage's setup repair with derates they stand at +6.3 ps at
       SS. It also found the repair ECO's trim unable to resize gates at the leaves and the revision script
       reading a clone as a clock source of its own, both fixed.
     - runs 024 to 027 (hold buffers, delay cells, insertion delay and skew per stage),
       ``make worst-paths`` (common-path credit on a scan link)

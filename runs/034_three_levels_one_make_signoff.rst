Run 034: the three levels signed off by one make signoff
========================================================

Run 034 is one ``make signoff`` in a clean checkout of commit 7e10c89 beside the project's folder, with ``build/``
linked to the build folder of run 033. Commit 7e10c89 carries the flow of commit 562b75b: the commits between them
change only the README, the integration notes, run records and the layout picture, none of which is an input of a
stage. The machine was run 033's (15 cores, 47 GB).

``make signoff`` started at 13:42. It found every stage of the three levels up to date by the hashes of their
inputs, from synthesis to each level's repair pass, after making both revisions' patched copies and netlists again
(their cell and flop counts as in run 033). So every database judged here is run 033's, and no stage of the flow
ran again. It then ran ``scripts/signoff.sh`` for the base, ECO 1 and ECO 2, one at a time under the sign-off lock,
in the order the lock granted it.

``make check-views LEVEL=fec_slice_eco2 VIEWS_SOURCE_TARGET=`` ran in the same checkout from 13:48 to 14:21,
beside the base's sign-off.

Sign-off
--------

``fec_slice`` (3,786 s for the command)::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``fec_slice_eco1`` (4,492 s)::

    SIGNOFF PASS fec_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``fec_slice_eco2`` (4,626 s)::

    SIGNOFF PASS fec_slice_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

==============================  ==========================  ==========================  ==========================
figure                          ``fec_slice``               ``fec_slice_eco1``          ``fec_slice_eco2``
==============================  ==========================  ==========================  ==========================
setup, func, SS / TT / FF       +34.1 / +260.9 / +344.6 ps  +34.1 / +261.0 / +344.6 ps  +27.8 / +262.9 / +344.6 ps
setup, shift, SS / TT / FF      +6,639.2 / +6,706.3 /       +6,639.2 / +6,706.3 /       +6,639.4 / +6,706.3 /
                                +6,743.7 ps                 +6,743.7 ps                 +6,743.7 ps
hold, func and shift,           +14.4 / +10.5 / +4.9 ps     +14.4 / +10.5 / +4.9 ps     +14.4 / +10.5 / +4.9 ps
SS / TT / FF
logic cells, cell area          70,048, 12,075.5 um2        70,052, 12,075.8 um2        70,076, 12,079.4 um2
wire length                     673,520 um                  673,753 um                  674,211 um
power at TT (estimate:          135.5 mW, clock network     135.5 mW, clock network     135.5 mW, clock network
typical-only SRAM view)         9.1 mW                      9.1 mW                      9.1 mW
IR drop, VDD                    1.43%                       1.43%                       1.43%
clock-pin slew at TT            53.8 ps                     53.8 ps                     53.8 ps
``dsp_clk`` skew and port       71.8 ps, 35.7 ps            71.8 ps, 35.7 ps            71.8 ps, 35.7 ps
skew, the command's figures
==============================  ==========================  ==========================  ==========================

The base's and ECO 1's figures are those of their sign-offs in run 033, to the last digit written. ECO 2's worst
functional setup path at SS, +27.8 ps, runs from ``u_column_lanes.syndrome_nonzero`` to
``u_frame_control.status[63]``, a register of ECO 2's cone; its hold figures are the base's.

Own checks
----------

``scripts/signoff.sh`` ran them after each level's sign-off; for the revisions, whose clean copies have no lock
beside them, it also ran the command's lock group from the project root.

================  ============================  ============================  ============================
check             ``fec_slice``                 ``fec_slice_eco1``            ``fec_slice_eco2``
================  ============================  ============================  ============================
lock, record      not run for the base          pass                          pass
scan flush        passes, 17 checks (292 s),    passes, 17 checks (296 s)     passes, 17 checks (278 s):
                  17,733 flops                                                chains 11, 13 and 14 of 1,169
                                                                              flops, the others of 1,168,
                                                                              ring chain of 215; 17,738 flops
four-state reset  passes, 12 checks             passes, 12 checks             passes, 12 checks
floorplan         passes 23 checks (207 s)      passes 23 checks (234 s)      passes 23 checks (188 s),
                                                                              ``scan_balance`` 1,168 to 1,169
clock report      fails: ``dsp_clk`` at SS      fails: the same figures       fails: the same ``dsp_clk``
                  226.2 to 312.0 ps, 85.8 ps                                  figures; ``ring_clk`` 14.1 ps
                  (limit 60 ps); FF 57.6 ps;                                  at SS
                  mean insertion 280.4 ps
================  ============================  ============================  ============================

The clock report's miss is the row in ``signoff/pending``; every other own check passes. ``scripts/signoff.sh``
ended with 4 passed, 1 failed for the base and 6 passed, 1 failed for each revision, and ``make signoff`` at 17:52
with exit status 2.

Views of ``fec_slice_eco2``
---------------------------

Built and checked on the signed-off ``eco.odb`` of ECO 2 (33 minutes; each Liberty model 94 to 109 s in a
session with only its corner loaded). The LEF abstract matched all 563 pins and 595 pin shapes, with obstructions
on 13 layers and the keep-out open on M1 to M4 and the four Vt implant layers. At each corner 1,632 arcs agreed with
flat timing within 0.002 ps, and no port path started or ended at an SRAM. At 3 fF the ``scan_out`` bits were up to
6.9 / 7.1 / 7.3 ps faster than the model at SS / TT / FF (7, 7 and 8 bits beyond 2.0 ps), and the earliest
clock-to-output of a functional output was sooner than the model's by 25.0 / 17.0 / 12.7 ps, as for the base's
views of run 033. ``check_views: views agree with the database and flat timing``.

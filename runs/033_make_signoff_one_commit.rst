Run 033: make signoff at one commit, with new ECO flops in the shortest scan chains
==================================================================================

Run 033 builds the three levels with the scripts of one commit, 562b75b. The machine was new, with 15 cores and
47 GB and an empty build folder, so every stage ran from synthesis on, with 4 threads and detailed routing with 12.
Its stages took about twice as long as the same stages of run 032 (route 4,210 s against 1,845 s, the first repair
pass 4,965 s against 2,082 s).

How the run was started
-----------------------

``make implement`` started at 03:10 in the project's checkout, on a tree whose stage inputs up to the base's second
repair pass are those of commit 562b75b (that commit changes only the ECO edit and its make rule). When it ended at
07:32, ``make signoff`` started in a clean checkout of 562b75b beside the project's folder, with ``build/`` linked
to the same build folder. It found every base stage from synthesis to the second repair pass up to date by the
hashes of their inputs, made both revisions' patched copies and netlists again, and went on with the base's
sign-off and the revisions' flows. The views were built by ``make check-views`` in the same checkout.

The scan chains of a new flop
-----------------------------

In run 032, both new ``dsp_clk`` flops of ECO 2 (``failed_pending``, ``failed_held``) entered chain 14, which
already held 1,169 flops against 1,168 in the other 14 ``dsp_clk`` chains, and the floorplan check failed
``scan_balance`` (1,168 to 1,171 flops). The edit chose a new flop's place in the chains by distance alone, just
ahead of the nearest flop on the same clock and gate.

Commit 562b75b keeps the clock leaf of that nearest flop and puts the new flop into a shortest chain of its clock,
just ahead of that chain's flop nearest to it. The edit reads the start's chain list, which was already an input of
its stage, checks each chain's count against its members, and stops on a line it cannot read.

Before the base was routed, both rules were tried on this run's placed base (``5_place.odb``), with ECO 1's and
ECO 2's registers edited in together and the project's floorplan check run on each edited database:

================  ===================================================  =========================================
rule              where the two ``dsp_clk`` flops went                 ``scan_balance``
================  ===================================================  =========================================
nearest flop      ahead of ``u_ring_cdc.status_held[50]`` and          FAIL: DSP chains of 1168 to 1171 flops,
(commit f338d44)  ``u_frame_control.frame_corrections[5]``, both in     ring chain 215
                  chain 14
shortest chain    chain 13 (11.4 um from its neighbour) and chain 11   PASS: DSP chains of 1168 to 1169 flops,
(commit 562b75b)  (1.7 um), each of 1,168 flops before                 ring chain 215
================  ===================================================  =========================================

The three ``ring_clk`` flops go to chain 15 under both rules, the only ``ring_clk`` chain.

Base
----

``make implement`` (from synthesis to ``eco.odb``):

==========================  ==========  ====================================================================
stage                       wall time   result
==========================  ==========  ====================================================================
synth, floorplan, pdn,      93, 14,     64,027 cells synthesized
scan                        186, 92 s
place, cts, grt             784, 1,025,
                            1,142 s
route, finish               4,210,
                            338 s
extraction of final.odb     1,106 s
first repair pass           4,965 s     4 clock buffers, 20 trim steps, 18 cells resized, 76 cells added;
                                        188 nets routed clean in four rounds, 32 corners blocked
extraction of repair.odb    835 s
second repair pass          924 s       6 cells added, 13 nets routed clean in one round
==========================  ==========  ====================================================================

The first pass's figures are those of run 031's first pass (4 clock buffers, 20 trim steps, 72 hold cells, 18
resized, 188 nets in four rounds), and differ from run 032's (68 added, 19 resized, 173 nets); the cause was not
traced. ``scripts/cell_count.tcl`` on ``eco.odb`` counts 70,048 logic cells in 12,075.5 um2, 410 clock buffers and
160 delay cells on ``dsp_clk``, 670 clock gates and 3,478 hold cells, as in run 031.

``scripts/signoff.sh`` in the clean checkout ran the command on ``eco.odb`` (3,869 s)::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  =====================================================================
figure                           sign-off of run 033
===============================  =====================================================================
setup, func, SS / TT / FF        +34.1 / +260.9 / +344.6 ps
setup, shift, SS / TT / FF       +6,639.2 / +6,706.3 / +6,743.7 ps
hold, func and shift             +14.4 / +10.5 / +4.9 ps at SS / TT / FF
clock-pin slew, skew             53.8 ps at TT (limit 60); ``dsp_clk`` skew 71.8 ps and port skew 35.7 ps
                                 in the command's own figures
power at TT, workload            135.5 mW, of it the clock network 9.1 mW (estimate: typical-only SRAM
                                 view)
IR drop                          1.43% on VDD, 1.25% on VSS
wire length                      673,520 um
===============================  =====================================================================

Own checks: scan flush (278 s), the four-state reset check (3 s) and the floorplan check (160 s) pass. The clock
report fails on the skew of ``dsp_clk`` at SS alone: 226.2 to 312.0 ps, 85.8 ps (limit 60 ps), and 57.6 ps at FF;
mean insertion 280.4 ps at SS. That row stays in ``signoff/pending``; ``scripts/signoff.sh`` ends with 4 passed,
1 failed.

The base's views were built and checked by ``make check-views VIEWS_SOURCE_TARGET=`` in the clean checkout
(2,177 s, beside the sign-off). The LEF abstract matched all 563 pins and 595 pin shapes, with obstructions on 13
layers and the keep-out open on M1 to M4 and the four Vt implant layers. At each corner 1,632 arcs agreed with
flat timing within 0.002 ps and no port path started or ended at an SRAM. At 3 fF the ``scan_out`` bits were up to
6.9 / 7.1 / 7.3 ps faster than the model at SS / TT / FF (7, 7 and 8 bits beyond 2.0 ps), and the earliest
clock-to-output of a functional output was sooner than the model's by 25.0 / 17.0 / 12.7 ps.

ECO 1
-----

``make signoff`` applied ECO 1 to this base: edit 62 s (6 cells added, 2 removed, 0 moved, no new register), route
698 s (20 nets, two rounds, clean), finish 410 s, extraction 912 s, repair 835 s (nothing added, one net routed
again in one round). Its chains are the base's. ``scripts/signoff.sh eco1`` started when the base's sign-off
ended and gave (3,733 s for the command)::

    SIGNOFF PASS fec_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +34.1 / +261.0 / +344.6 ps and hold +14.4 / +10.5 / +4.9 ps at SS / TT / FF, 70,052 logic cells in
12,075.8 um2, 673,753 um of wire, 135.5 mW (estimate: typical-only SRAM view), IR drop 1.43%. The lock, judged
from the project root, passes. Of the own checks, the scan flush (216 s), the four-state reset check and the
floorplan check pass; the clock report fails on the frozen tree's skew at SS (85.8 ps), as for the base.

ECO 2
-----

The edit (61 s) copied ECO 2's cones into ECO 1's repaired database: 28 cells added, 4 removed, 0 moved.
``failed_held`` joined the leaf ``clkfree_60_net`` (1.7 um away) and chain 13, ahead of
``u_input_packer.in_hard[52]`` (16.2 um away); ``failed_pending`` the leaf ``clkfree_61_net`` (2.7 um) and chain
11, ahead of ``u_column_lanes.u_pool.decoder[1].u_decoder.stage1_log_s1[3]`` (29.5 um). Both chains held 1,168
flops before. The three ``ring_clk`` flops joined ``clknet_leaf_0_ring_clk`` and chain 15. The floorplan check on
the edited database (``final_placed.odb``) passes its 23 checks, ``scan_balance`` with DSP chains of 1,168 to 1,169
flops (chains 11, 13 and 14 hold 1,169) and the ring chain 215.

The route stage ended clean in five rounds (2,292 s, 88 nets, 20 corners blocked), then finish 336 s, extraction
and repair (813 s; nothing added, one net routed again in one round). On the repaired ``eco.odb`` the own checks
were run by hand in the clean checkout, with the commands that ``scripts/signoff.sh eco2`` runs, while ECO 1's
sign-off held the lock: the scan flush passed (17 passed: chains 11, 13 and 14 of 1,169 flops, the others of 1,168,
chain 15 of 215, 17,738 scan flops), the four-state reset check on the patched copy passed (12 passed), and the
floorplan check passed its 23 checks with ``scan_balance`` at 1,168 to 1,169 flops.

Not run
-------

``scripts/signoff.sh eco2`` took the lock at 09:59, when ECO 1's ended. Its groups through ``ir`` had passed at
2,772 s, with ``routing`` and the rest still running, when the run was stopped at 10:46 at the end of the working
session. So ECO 2 has no verdict at commit 562b75b, and its views were not built again. Its stamped stages stay in
the build folder, and ``make signoff-eco2`` in a clean checkout of 562b75b goes straight to its sign-off.

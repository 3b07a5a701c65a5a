Run 032: release 1.1 rebuilt from an empty build folder, with ECO 2's flag carried as an event
=============================================================================================

Run 032 starts on a new machine with an empty build folder, so every stage ran from synthesis on. The machine had
15 cores and 47 GB. Every stage ran with 4 threads and detailed routing with 12. The base and ECO 1 were built by
the flow scripts of commit 0e7bbda, which stayed the same up to commit d9de4f6. ECO 2 was built by the flow of
commit f305e2f, whose one change to the repair routing is described below, and carries the mended flag of commit
189e286.

Base
----

``make implement`` ran from synthesis to ``eco.odb``:

==========================  ==========  ====================================================================
stage                       wall time   result
==========================  ==========  ====================================================================
synth, floorplan, pdn,      44, 10,     64,013 cells synthesized
scan                        91, 53 s
place, cts, grt             483, 566,
                            544 s
route, finish               1,845,
                            133 s
extraction of final.odb     401 s
first repair pass           2,082 s     4 clock buffers, 21 trim steps, 19 cells resized, 68 cells added;
                                        173 nets routed clean in four rounds, 34 corners blocked
extraction of repair.odb    431 s
second repair pass          473 s       6 cells added, 12 nets routed clean in one round
==========================  ==========  ====================================================================

``scripts/signoff.sh`` ran the command on ``eco.odb`` (1,975 s)::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  =====================================================================
figure                           sign-off of run 032 (run 031)
===============================  =====================================================================
setup, func, SS / TT / FF        +34.1 / +260.8 / +344.6 ps (+34.1 / +260.9 / +344.6 ps)
hold, func and shift             +14.4 / +10.5 / +4.9 ps at SS / TT / FF (the same)
clock-pin slew, port skew        53.8 ps at TT (limit 60), ``dsp_clk`` port skew 35.7 ps at SS
power at TT, workload            135.5 mW, of it the clock network 9.1 mW (estimate: typical-only SRAM
                                 view)
IR drop                          1.43%
cells, area                      70,040 placed, 12,074.7 um2 (70,048, 12,075.5 um2)
===============================  =====================================================================

``scripts/cell_count.tcl`` on ``eco.odb`` counts 410 clock buffers and 160 delay cells on ``dsp_clk``, 670 clock
gates and 3,470 hold cells (run 031: 3,478). The own checks pass: scan flush (17 passed), the four-state reset
check and the floorplan check (23 checks, 3.0% SLVT). The clock report fails on the skew of ``dsp_clk`` at SS
alone: 226.2 to 312.0 ps, 85.7 ps at SS, and 57.6 ps at FF (limit 60 ps), mean insertion 280.4 ps at SS. The
row stays in ``signoff/pending``.

``make worst-paths WORST_STEM=build/fec_slice/eco WORST_SPEF=build/signoff/fec_slice/parasitics/SS.spef CORNER=SS``
(then TT and FF, one corner a session) gives the worst shift-mode scan link 17.4 / 28.0 / 23.1 ps of common-path
credit at SS / TT / FF, and its worst func hold path equals sign-off's (+14.38 ps at SS); its worst shift-mode hold
reads +20.26 ps at SS, as in run 031, a difference that is still not traced.

The base's views were built and checked by ``make check-views -o eco-repair`` (the option keeps make from building
the repair passes again after the routing rule of commit f305e2f changed their scripts' hashes). The LEF abstract
matched the database, every arc agreed with flat timing within 0.001 ps, and the earliest clock-to-output of a
functional output was sooner than the model's by 25.0 / 17.0 / 12.7 ps at SS / TT / FF.

ECO 1
-----

``make fec_slice_eco1`` applied ECO 1 again to this base: edit 28 s (6 cells added, 2 removed, 0 moved), route
326 s (20 nets, two rounds, clean), finish 181 s, extraction 438 s, repair 347 s (nothing to repair).
``scripts/signoff.sh eco1`` then gave (2,312 s for the command)::

    SIGNOFF PASS fec_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup is +34.1 / +260.9 / +344.3 ps and hold +14.4 / +10.5 / +4.9 ps at SS / TT / FF, 70,044 cells. Its lock is
judged from the project root and passes. The own checks pass except the clock report, on the frozen tree's skew at
SS, as for the base.

ECO 2
-----

ECO 2's flag now crosses the status handshake as an event (``doc/plan.rst``, Late changes). Synthesis of the
patched RTL adds five flops (``failed_pending`` and ``failed_held`` on ``dsp_clk``, ``failed_word``,
``status_captured`` and ``failed_flag`` on ``ring_clk``) and removes none. The edit (27 s) copied their cones into
ECO 1's repaired database: 28 cells added, 4 removed, 0 moved. The two ``dsp_clk`` flops joined leaves of
``dsp_clk`` and chain 14, the three ``ring_clk`` flops the leaf ``clknet_leaf_0_ring_clk`` and chain 15.

The first route stage found one M3 corner-spacing marker between two new nets (``net8597`` and ``net8598``, 18 by
8 nm) after rounds 5, 6 and 7: the router passes that corner, and routing both nets again laid them the same way. It
was stopped in round 8. The rounds now route only one net of such a pair again and block the corner (commit
f305e2f, with a unit test that fails on the old rule). The route stage then ran again through make and ended clean
in five rounds (1,479 s, 88 nets, 19 corners blocked). In round 4 the new rule sent ``status_word[134]`` back alone
against ``net8597`` and blocked the corner.

``fec_slice_eco2``'s views were built and checked by ``make check-views LEVEL=fec_slice_eco2 VIEWS_SOURCE_TARGET=``
on its repaired database (the empty target takes the database as built): the same figures as the base's, within
0.001 ps, with the earliest clock-to-output of a functional output sooner than the model's by 25.0 / 17.0 / 12.7 ps.

Finish 191 s, extraction 447 s, and the repair (397 s) added nothing and routed one net again in one round.
``scripts/signoff.sh eco2`` then gave (1,781 s for the command)::

    SIGNOFF PASS fec_slice_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

===============================  =====================================================================
figure                           sign-off of ``fec_slice_eco2``, run 032
===============================  =====================================================================
setup, func, SS / TT / FF        +27.8 / +262.9 / +344.7 ps
hold, SS / TT / FF               +14.4 / +10.5 / +4.9 ps
ECO budget                       28 cells added, 4 removed, 0 moved (limits 150 and 500)
equivalence, crossings, frozen   pass: the netlist is equivalent to the patched RTL, ``failed_held`` is a
                                 qualified crossing, and the five new flops are the frozen tree's only
                                 exceptions
cells, area, registers           70,068 placed, 12,078.6 um2, 17,738 registers
power, IR drop                   135.5 mW at TT (estimate: typical-only SRAM view), 1.43%
===============================  =====================================================================

The revision's bench, coverage and mutants pass on the patched copy (16 of 16 bench items). Setup at SS is 6.3 ps
below the base's and within the limit; its path was not read.

Of the own checks, the scan flush (chains with the five new flops) and the four-state reset check pass, and two
fail. The clock report fails on the frozen tree's skew at SS, as for the base. The floorplan check fails on
``scan_balance``: ``DSP chains of 1168 to 1171 flops, ring chain 215``. The edit joins each new flop to its nearest
flop on the same clock and gate, and both ``dsp_clk`` flops found theirs in chain 14, which already held 1,169
flops against 1,168 in the other 14. A rule that sends each new ``dsp_clk`` flop to the nearest flop of a shortest
chain would keep the spread at one. It was not tried, because it means a new edit, route and sign-off of ECO 2.

Not run
-------

A ``make signoff`` at commit f305e2f, which would build the base's repair passes and ECO 1 again with the new
routing rule, was not run.

Run 031: repair routing with blocked corners, and make signoff of release 1.1
==========================================================================

Run 031 takes up run 030's build folder, whose stages through the sign-off extraction of ``final.odb`` were found up
to date by the hashes of their inputs, and runs ``make signoff`` on the new repair routing. The machine had 15
cores and 47 GB; every stage ran with 4 threads, detailed routing with 12.

Why run 030's rounds stalled
----------------------------

A trial took run 030's repair edit (``repair_placed.odb``) and ran the routing rounds alone in a folder of its own.
Each round's corner-spacing markers between nets were clipped out of the routed layout (3 um around each) and run
through the kit's KLayout deck: 19 of round 1's 20 broke M3.S.6 or M2.S.6 (20 nm corner to corner), nearly all
line ends of new or rerouted vias on the track next to a held via, 18 nm across and 0 to 3 nm along. So the router
does place real corner violations against held special wiring, as run 030 read it. The markers between untouched
nets that the checker also reports in those tiles are of another kind: the deck passed all five that were tried on
``final.gds`` (line ends 18 nm across and 8 to 14 nm along, and one parallel run that the checker marks), so the
router's checker and the deck read that rule differently.

Routing both nets of a violation again, as run 030 did, made about as many new violations as it cleared. The
rounds now send back only the net routed in the round, block the violation's box on its layer for the later rounds,
and let the deck judge each corner-spacing marker first (``doc/plan.rst``, commits f5d5f33 and ab5ed9e). In the
trial the deck judged from the first check on and the new rule took over from the second check on; the trial
ended clean after four rounds (2,361 s, peak 13.1 GB):

=====  ===========================================  =========================================================
round  check after the round                        next round
=====  ===========================================  =========================================================
1      21 between nets; the deck passes 1 of 20     (old rule) 38 nets routed again
2      12 between nets; the deck passes 2 of 14     12 corners blocked, 7 nets routed again
3      2 between nets; the deck passes 2 of 4       2 more corners blocked, 2 nets routed again
4      0 between nets; the deck passes 2 of 2       none: 204 nets routed in all, 0 violations
=====  ===========================================  =========================================================

First repair pass
-----------------

``make signoff`` was started three times on the base's first repair pass. The first stopped in the check after
round 1, because KLayout read the deck's relative report path from the layout's folder (commit ab5ed9e gives it
absolute paths, with a unit test that fails without them). The second routed clean, its last check found nothing,
but the stage stopped on one short in the router's own report between a net and a blockage of a blocked corner,
which the written database no longer holds (commit 3d5afc2 leaves those out, and the check phase then passed on
that same state). The third ran the whole stage, 2,999 s:

=====================================  ===========  =======================================================
step                                   wall time    result
=====================================  ===========  =======================================================
edit (read, far-pin buffers, trim,     212 s        4 clock buffers, 20 trim steps (dsp_clk 79.6 ps at SS,
repair, placement)                                  51.8 ps at FF), 72 hold cells, 18 cells resized
round 1                                856 + 398 s  21 between nets, the deck passes 1 of 20 corner markers;
                                                    19 corners blocked, 20 nets routed again
round 2                                280 + 237 s  10 between nets, the deck passes 1 of 11; 10 more corners
                                                    blocked, 5 nets routed again
round 3                                322 + 146 s  2 between nets, the deck passes 1 of 3; 2 more corners
                                                    blocked, 2 nets routed again
round 4                                199 + 70 s   0 between nets, the deck passes 1 of 1; 188 nets routed in
                                                    all, 0 violations, peak 13.4 GB
fill, views, the flow's extraction     171 s        hold +14.4 / +8.4 / +1.9 ps at SS / TT / FF on the flow's
                                                    extraction, setup +34.1 ps at SS, clock-pin slew 53.8 ps
=====================================  ===========  =======================================================

Second repair pass and the base's sign-off
------------------------------------------

Sign-off's extraction of ``repair.odb`` took 596 s. On it the second pass read hold at +14.4 / +8.4 / +1.9 ps at
SS / TT / FF, added 6 hold cells (FF to +5.1 ps in its timer), resized nothing, and routed their 13 nets in one
round, clean (172 s; the stage 596 s). ``scripts/cell_count.tcl`` on ``eco.odb``:

==========================  =========================  ======================
kind                        run 031, signed-off base   release 1.0 (run 024)
==========================  =========================  ======================
clock buffers, ``dsp_clk``  410 (78.3 um2)             2,706 (533 um2)
delay cells, ``dsp_clk``    160 (16.5 um2)             3,358 (244.8 um2)
clock gates                 670 (206.9 um2)            285
hold cells                  3,478 (355.0 um2)          5,927 (604.9 um2)
logic cells in all          70,048 (12,075.5 um2)      77,478 (12,851 um2)
==========================  =========================  ======================

``scripts/signoff.sh`` then ran the command on ``eco.odb`` (2,801 s)::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  =====================================================================
figure                           sign-off of run 031
===============================  =====================================================================
setup, func, SS / TT / FF        +34.1 / +260.9 / +344.6 ps (``setup_slack_func_*``)
hold, func and shift, SS / TT    +14.4 / +10.5 / +4.9 ps
/ FF
setup, shift, SS / TT / FF       +6,639.2 / +6,706.3 / +6,743.7 ps
slew, capacitance, clock-pin     no violation; clock-pin slew 53.8 ps at TT (limit 60); port skew of
slew, port skew                  ``dsp_clk`` 35.7 ps at SS (limit 47.05)
power at TT, workload            135.5 mW, of it the clock network 9.1 mW (6.7%), registers 18.1 mW,
                                 logic 10.1 mW, SRAMs 98.2 mW (estimate: typical-only SRAM view)
IR drop                          10.0 mV on VDD (1.43%), 8.7 mV on VSS (1.25%)
DRC, LVS, routing                DRC clean (the deck's sampled windows), LVS passes, 0 router violations,
                                 673,520 um of wire
cells, area                      64,013 synthesized, 70,048 placed, 12,075.5 um2
===============================  =====================================================================

Release 1.0's sign-off read 143.89 mW at TT on the same workload (run 021); its clock network's share on
sign-off's split is not on record, only the 14.0% of the timer's default-activity estimate (run 024).

The own checks: scan flush (164 s, 17 passed), the four-state reset check (2 s) and ``make check-floorplan`` (102 s,
23 checks, 3.0% SLVT) pass. The clock report fails on the skew of ``dsp_clk`` at SS alone, on the flow's extraction
of ``eco.odb``: 226.2 to 312.0 ps, 85.8 ps at SS, and 149.1 to 206.7 ps, 57.6 ps at FF (limit 60 ps); ``ring_clk``
14.2 / 11.4 ps; mean insertion of ``dsp_clk`` 280.4 ps at SS over 17,535 register clock pins. Sign-off's own skew
figure, which it does not limit, reads 71.8 ps (``clock_skew_ns``). The first pass's trim had read 79.6 ps before
routing; the latest pin moved from 305.9 to 312.0 ps once the pass's nets were routed and extracted. The row stays
in ``signoff/pending``.

Worst paths of the signed-off base
----------------------------------

``make worst-paths WORST_STEM=build/fec_slice/eco WORST_SPEF=build/signoff/fec_slice/parasitics/CORNER.spef
CORNER=SS`` (then TT, then FF, one corner a session) times ``eco.odb`` on sign-off's own parasitics of this run with
the sign-off constraints of each mode, and gives the three worst setup and hold paths of each mode: launch and
capture clock arrival, common-path credit (CRPR) and slack, in ps. Its worst func setup, func hold and shift setup
equal sign-off's report above at every corner. Its worst shift hold does not: sign-off reports the func mode's
worst hold path in shift mode too (14.4 / 10.5 / 4.9 ps at SS / TT / FF), while this report's shift mode finds
20.3 / 11.1 / 5.1 ps; the difference is not traced. The scan link's credit is that of the worst shift-mode link
(17.4 / 28.0 / 23.1 ps). Excerpt of its output, with the flop type that synthesis appends to register names left
out:

SS::

    func  setup 1  slack     34.09  launch    287.29  capture   1170.00  CRPR    7.30  u_column_lanes.syndrome_nonzero/QN -> u_frame_control.status[63]/D
    func  setup 2  slack     38.32  launch    276.06  capture   1127.27  CRPR   13.94  u_dsp_reset.u_reset_sync.q/QN -> u_column_lanes.chain[0].group[2].u_result_gate.u_icg/ENA
    func  setup 3  slack     57.39  launch    276.06  capture   1128.23  CRPR   13.94  u_dsp_reset.u_reset_sync.q/QN -> u_row_datapath.rel_capture[1].u_capture_gate.u_icg_leaf3/ENA
    func  hold  1  slack     14.38  launch    235.81  capture    311.63  CRPR   17.23  u_row_datapath.captured_rel[867]/QN -> u_row_datapath.soft_reliability[355]/D
    func  hold  2  slack     15.64  launch    251.52  capture    290.24  CRPR    0.00  scan_in[10] -> u_row_datapath.bits_capture[0].captured[180]/SI
    func  hold  3  slack     16.50  launch    259.49  capture    320.36  CRPR   22.63  u_column_lanes.chain[1].group[2].lane[0].shifted_syndrome[16]/QN -> u_column_lanes.chain[1].group[7].lane[11].shifted_syndrome[16]/SI
    shift setup 1  slack   6639.20  launch     83.28  capture  10081.11  CRPR    0.00  u_ring_node.ring_out_data[28]/QN -> scan_out[15]
    shift setup 2  slack   6667.51  launch     81.11  capture  10068.89  CRPR    0.00  scan_in[15] -> u_ring_cdc.u_not_ready_sync.stage1/SI
    shift setup 3  slack   6674.42  launch    307.83  capture  10296.93  CRPR    0.00  u_row_datapath.soft_reliability[461]/QN -> scan_out[10]
    shift hold  1  slack     20.29  launch    245.45  capture    282.32  CRPR   17.43  u_row_datapath.held_row[1][724]/QN -> u_row_datapath.held_row[2][726]/SI
    shift hold  2  slack     20.54  launch    255.00  capture    300.50  CRPR    0.00  dm_hard[19] -> u_input_packer.in_hard[19]/D
    shift hold  3  slack     20.59  launch    264.35  capture    320.47  CRPR   37.29  u_row_datapath.held_row[2][289]/QN -> u_row_datapath.write_row[34]/SI
    scan link CRPR: -17.43  272.89   clock reconvergence pessimism

TT::

    func  setup 1  slack    260.92  launch    213.79  capture   1091.94  CRPR   11.03  u_dsp_reset.u_reset_sync.q/QN -> u_column_lanes.chain[0].group[2].u_result_gate.u_icg/ENA
    func  setup 2  slack    276.67  launch    213.79  capture   1093.23  CRPR   11.03  u_dsp_reset.u_reset_sync.q/QN -> u_row_datapath.rel_capture[1].u_capture_gate.u_icg_leaf3/ENA
    func  setup 3  slack    277.12  launch    213.79  capture   1096.04  CRPR   11.03  u_dsp_reset.u_reset_sync.q/QN -> u_row_datapath.rel_capture[1].u_capture_gate.u_icg_leaf2/ENA
    func  hold  1  slack     10.52  launch    201.26  capture    244.61  CRPR   17.79  u_column_lanes.chain[1].group[2].lane[0].shifted_syndrome[16]/QN -> u_column_lanes.chain[1].group[7].lane[11].shifted_syndrome[16]/SI
    func  hold  2  slack     11.06  launch    201.65  capture    242.83  CRPR   27.98  u_row_datapath.held_row[2][289]/QN -> u_row_datapath.write_row[34]/SI
    func  hold  3  slack     11.52  launch    195.68  capture    226.38  CRPR    0.00  scan_in[10] -> u_row_datapath.bits_capture[0].captured[180]/SI
    shift setup 1  slack   6706.25  launch     65.27  capture  10063.20  CRPR    0.00  u_ring_node.ring_out_data[28]/QN -> scan_out[15]
    shift setup 2  slack   6722.70  launch     63.20  capture  10053.96  CRPR    0.00  scan_in[15] -> u_ring_cdc.u_not_ready_sync.stage1/SI
    shift setup 3  slack   6754.42  launch    236.62  capture  10230.05  CRPR    0.00  u_row_datapath.soft_reliability[461]/QN -> scan_out[10]
    shift hold  1  slack     11.06  launch    201.65  capture    242.83  CRPR   27.98  u_row_datapath.held_row[2][289]/QN -> u_row_datapath.write_row[34]/SI
    shift hold  2  slack     11.74  launch    191.03  capture    217.45  CRPR   13.80  u_row_datapath.held_row[1][724]/QN -> u_row_datapath.held_row[2][726]/SI
    shift hold  3  slack     12.07  launch    209.56  capture    245.17  CRPR   13.80  u_row_datapath.held_row[1][430]/QN -> u_row_datapath.held_row[1][686]/D
    scan link CRPR: -27.98  222.85   clock reconvergence pessimism

FF::

    func  setup 1  slack    344.58  launch    197.86  capture   1133.81  CRPR    0.00  u_output_stage.out_data[71]/QN -> out_data[71]
    func  setup 2  slack    360.56  launch    197.20  capture   1133.81  CRPR    0.00  u_output_stage.out_data[121]/QN -> out_data[121]
    func  setup 3  slack    364.26  launch    197.89  capture   1133.81  CRPR    0.00  u_output_stage.out_data[70]/QN -> out_data[70]
    func  hold  1  slack      4.94  launch    160.50  capture    201.34  CRPR   14.86  u_row_datapath.bits_capture[2].captured[35]/QN -> u_row_datapath.bits_capture[0].captured[37]/SI
    func  hold  2  slack      5.11  launch    168.58  capture    201.60  CRPR   23.08  u_row_datapath.held_row[2][289]/QN -> u_row_datapath.write_row[34]/SI
    func  hold  3  slack      5.31  launch    169.17  capture    197.78  CRPR    4.76  u_row_datapath.write_row[30]/QN -> u_bits_c0_h0.u_ram/wd_in[30]
    shift setup 1  slack   6743.67  launch     55.93  capture  10053.84  CRPR    0.00  u_ring_node.ring_out_data[28]/QN -> scan_out[15]
    shift setup 2  slack   6751.48  launch     53.84  capture  10046.36  CRPR    0.00  scan_in[15] -> u_ring_cdc.u_not_ready_sync.stage1/SI
    shift setup 3  slack   6801.38  launch    198.37  capture  10193.70  CRPR    0.00  u_row_datapath.soft_reliability[461]/QN -> scan_out[10]
    shift hold  1  slack      5.11  launch    168.58  capture    201.60  CRPR   23.08  u_row_datapath.held_row[2][289]/QN -> u_row_datapath.write_row[34]/SI
    shift hold  2  slack      5.31  launch    169.17  capture    197.78  CRPR    4.76  u_row_datapath.write_row[30]/QN -> u_bits_c0_h0.u_ram/wd_in[30]
    shift hold  3  slack      5.44  launch    167.86  capture    199.74  CRPR   14.79  u_output_stage.out_data[116]/QN -> u_output_stage.out_data[115]/SI
    scan link CRPR: -23.08  186.52   clock reconvergence pessimism


ECO 1 and ECO 2 on the new base
-------------------------------

``make signoff`` applied each revision again by its own script, ECO 1 to run 031's signed-off base and ECO 2 to ECO
1's repaired database, beside the base's sign-off:

==========================  =====================================  ==============================================
stage                       ECO 1                                  ECO 2
==========================  =====================================  ==============================================
edit                        36 s: 6 cells added, 2 removed, 0      34 s: 21 cells added, 4 removed, 0 moved
                            moved, ``u_row_datapath.flip_enable``  (the three new flops of ``u_ring_node`` among
                            changed                                them)
route                       598 s: 20 nets, two rounds, 2 corners  failed after 3,353 s: 60 nets (5 held nets
                            blocked, clean                         released), six rounds, 10 corners blocked
finish, extraction, repair  340 s, 725 s, 463 s: the repair adds   see below
                            nothing
==========================  =====================================  ==============================================

ECO 2's route stage stopped on two things of the rounds themselves. In rounds 3 to 5 one net, ``net8597``, came
back to the same M2 corner against ``status_word[134]`` although that corner was blocked, crossing the blockage,
while the blocked net alone went back to the router each time. Commit 5726f24 routes both nets of a blocked corner
that comes back; the stage picked that up from its check after round 5, since each phase starts the script anew,
and round 6 routed the pair with the check finding nothing between nets. The stage then stopped on the router's
own report of that round: spacing and end-of-line markers 35 nm beside the blockages of blocked corners, which the
written database does not hold. Commit 2797084 counts those too (within 50 nm of a blocked box) and blocks a corner
once.

The route stage was then resumed by hand from its state, in the check phase with commit 2797084's scripts (49 s:
the deck passes 5 corner markers, 0 violations between nets, the router's 10 markers all beside blocked corners),
and ``make fec_slice_eco2 -o fec_slice_eco2-route`` ran ECO 2's finish, extraction and repair stages after it
without making its route stage or anything upstream again. The route stage has no stamp, and the two commits
change the scripts of every repair stage, so the next ``make signoff`` builds the base's repair passes and both
revisions again with them.

ECO 1's sign-off (``scripts/signoff.sh eco1``, from its patched copy, after the base's released the lock; the
command 2,706 s)::

    SIGNOFF PASS fec_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +34.1 / +261.0 / +344.6 ps and hold +14.4 / +10.5 / +4.9 ps at SS / TT / FF in func mode, shift setup as the
base's; ``goals``: 6 cells added (at most 150), 0 moved (at most 500); ``frozen`` passed; 63,940 synthesized cells,
70,052 placed, 12,075.8 um2, 673,753 um of wire, 135.5 mW at TT (estimate), IR drop 1.43%. The own lock (from the
project's root), scan flush (141 s), reset (2 s) and floorplan (95 s) checks pass; the clock report judges the
frozen tree of the base.

Views of the base and ECO 2
---------------------------

``make check-views`` on the base's ``eco.odb`` built the abstract, netlist, SPEF, SDC and one Liberty model per
corner, each in a session with only its corner loaded, and checked them against the database and flat timing in
1,211 s: 563 pins and 595 shapes match, 1,632 arcs per corner agree within 0.002 ps (``doc/integration.rst``).
``make check-views LEVEL=fec_slice_eco2 VIEWS_SOURCE_TARGET=`` did the same for ECO 2's repaired database in
1,098 s, with the same figures.

ECO 2's sign-off
----------------

After the resumed route, ECO 2's finish (209 s), extraction (498 s) and repair (513 s: nothing added, one net routed
again, clean) ran through make, and ``scripts/signoff.sh eco2`` ran the command (2,426 s)::

    SIGNOFF FAIL fec_slice_eco2 (not signed off): 27 passed; failed: routing; not applicable: lock, antenna,
    rebuilt, levels, faults, record

``routing`` failed on five corner-spacing markers on M2 (``rules/Corner_Spacing/M2``): ``_36664_`` and ``net272``,
``_36804_`` and ``net7571``, ``net8598`` and ``status_word[101]``, ``net8598`` and ``status_word[115]``,
``status_word[102]`` and ``status_word[134]``. They are the markers between nets that the route stage's last check
found and the deck passed on clips, so the stage let them stand: sign-off's routing check reads the router's own
rules, which the deck does not replace. Everything else passed: setup +34.1 ps and hold +14.4 / +10.5 / +4.9 ps at
SS / TT / FF in func mode, ``goals`` 21 cells added (at most 150) and 0 moved (at most 500), ``frozen``, DRC, LVS,
63,935 synthesized cells, 70,069 placed, 12,078.2 um2, 673,969 um of wire, 135.5 mW at TT (estimate). The own scan
flush (160 s), reset (2 s) and floorplan (112 s) checks pass.

So the deck no longer passes any marker in the repair's rounds: every corner marker between nets counts again,
and ``eco_deck.py`` moved to ``scripts/`` as the means to tell checker-only corners from the deck's (commit after
2797084, ``doc/plan.rst``). ECO 2 of release 1.1 is not signed off; its route stage, and with the changed scripts
every repair stage of the three levels, runs again on the next ``make signoff``.

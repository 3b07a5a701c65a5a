Run 022: ECO 2 built again with buffered port inputs, and both revisions signed off
====================================================================================

Run 022 built ECO 2 again at commit b95f266, whose edit takes a changed cone's port inputs from behind the ports'
input buffers and delay cells (``buffered_port_net`` in ``flow/eco_revision.tcl``), and ran ``make signoff-eco1``
and ``make signoff-eco2`` from the project's folder (with the locked limits beside it), one sign-off at a time
through ``build/signoff.lock``. ECO 1's edit with that change writes a database of the same content as in run 020,
so its later stages stayed up to date by their hashes and its database is run 020's.

ECO 2 build
-----------

``make fec_slice_eco2`` resumed at the route stage (the edit of the same commit had ended before, in 77 s). Stage
wall times: route 1,229 s, finish 377 s, extraction by the command 965 s, repair 869 s.

==================================  =============================================================================
figure                              ECO 2 edit and route
==================================  =============================================================================
registers changed                   ``u_ring_node.ring_out_data[4]``
registers added                     ``u_ring_node.failed_flag``, ``u_ring_node.sequence_seen[0]`` and ``[1]``, each
                                    joined to an existing ``ring_clk`` leaf and ahead of a flop of that leaf's chain
cells                               21 added, 4 removed, 0 resized, 0 moved; new cells shifted 0.2 um on average
                                    (0.6 um at most) by legalization
port inputs taken behind buffers    5 (``ring_in_hop[0..4]``)
nets                                55 changed, 34 left without wires by the edit; 77 routed in four rounds, 22 of
                                    them held nets released because they crossed a new cell; 79,562 held
route                               0 violations left, 0 between nets in the check, 0 nets without wires
repair ECO                          0 cells added, 1 net routed (``_41672_``, below); 79,638 held
flow's timer after the repair       func setup +17.7 / +258.0 / +361.2 ps, hold +5.1 / +5.8 / +3.6 ps at SS / TT / FF
==================================  =============================================================================

Port check. An OpenROAD script read ECO 2's repaired database and listed, for each of the 561 signal ports, every
cell pin on the port's net that is not a buffer or a hold cell. It found none. The same script on run 020's ECO 2
database listed the five pins of ``eco2_cell_4`` on ``ring_in_hop[0..4]``, the miss that ``electrical`` had found
in run 021; on ECO 1's database it found none. The pending row for ECO 2's port buffering was then removed (commit
9794a40), ahead of the sign-off.

The one net of each repair. In both revisions the repair ECO routed ``_41672_``, the scan net from
``bits_capture[2].captured[35]`` to the scan input of ``bits_capture[0].captured[37]``, with no cell added or
resized. Its log shows why: ``repair_timing -hold`` found that one endpoint at +3.5 ps at FF, under the repair's
5 ps margin, and ended at +5.0 ps having kept no cell, so it had worked on the net and left it without its wires.
The route stage routed it again (44 um) and the extracted hold at FF read +3.6 ps, as before the repair.

ECO 1
-----

``bash scripts/signoff.sh eco1`` (through ``make signoff-eco1``), alone, beside ECO 2's flow; the command took
3,846 s::

    SIGNOFF PASS fec_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the revision's copy and is judged from the project's folder by ``scripts/signoff.sh``
(passed). Worst slack of the sign-off timing reports per mode and corner, in ps:

=====  =======  ======  =======  ======  =======  ======
mode   SS su    SS ho   TT su    TT ho   FF su    FF ho
=====  =======  ======  =======  ======  =======  ======
func   +17.7    +5.1    +258.0   +5.8    +360.5   +3.6
shift  +6622.8  +5.1    +6693.4  +5.8    +6732.9  +3.6
=====  =======  ======  =======  ======  =======  ======

No endpoint fails, so every total negative slack is 0. Figures line: 63,940 synthesized cells, cell area 12,861 um2,
die 69,617 um2, 682,537 um of wire, 143.89 mW at TT (an estimate: typical-only SRAM view), 75,934 timed endpoints.
Static IR drop 8.32 mV on VDD (1.19%) and 7.16 mV on VSS (1.02%). DRC passed on the deck's 145 sampled windows of
722; LVS, routing, ``equiv`` against the resynthesized ECO 1 netlist, ``frozen`` and ``goals`` (6 cells added, 0
moved) passed.

=============  ======  ==========================================================================================
own check      result  figure
=============  ======  ==========================================================================================
lock           pass    2 s, from the project's folder
scan flush     pass    218 s
reset          pass    5 s, the four-state reset simulation
floorplan      pass    128 s
clock report   fail    dsp_clk 397.2 to 481.8 ps at SS (84.5 ps of skew), 236.8 to 299.9 ps at FF (63.1 ps): the
                       frozen tree of the base
=============  ======  ==========================================================================================

ECO 2
-----

``bash scripts/signoff.sh eco2`` (through ``make signoff-eco2``, its copy made at commit 9794a40), alone after ECO 1's
sign-off released the lock, beside the views below; the command took 4,318 s::

    SIGNOFF PASS fec_slice_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``electrical`` passed its 13 items, ``port_buffers`` among them. Worst slack of the sign-off timing reports per mode
and corner, in ps:

=====  =======  ======  =======  ======  =======  ======
mode   SS su    SS ho   TT su    TT ho   FF su    FF ho
=====  =======  ======  =======  ======  =======  ======
func   +17.7    +5.1    +258.0   +5.8    +360.5   +3.6
shift  +6623.1  +5.1    +6693.7  +5.8    +6733.1  +3.6
=====  =======  ======  =======  ======  =======  ======

No endpoint fails, so every total negative slack is 0. Figures line: 63,935 synthesized cells, cell area 12,864 um2,
die 69,617 um2, 682,756 um of wire, 143.89 mW at TT (an estimate: typical-only SRAM view), 75,946 timed endpoints.
Static IR drop 8.32 mV on VDD (1.19%) and 7.16 mV on VSS (1.02%). DRC passed on the deck's 145 sampled windows of
722; LVS, routing, ``equiv`` against the resynthesized netlist with both ECOs, ``frozen`` (the three new flops listed
under ``except``) and ``goals`` (21 cells added, 0 moved) passed.

=============  ======  ==========================================================================================
own check      result  figure
=============  ======  ==========================================================================================
lock           pass    1 s, from the project's folder
scan flush     pass    240 s
reset          pass    4 s, the four-state reset simulation
floorplan      pass    207 s
clock report   fail    dsp_clk 397.2 to 481.8 ps at SS (84.5 ps of skew), 236.8 to 299.9 ps at FF (63.1 ps): the
                       frozen tree of the base; ring_clk 11.1 ps at SS
=============  ======  ==========================================================================================

So each of the three levels now has SIGNOFF PASS from the command, the base in run 021 and both revisions here, and
``scripts/signoff.sh`` fails on each only on the own clock skew limit, which stays pending.

Views of ECO 2
--------------

``make check-views LEVEL=fec_slice_eco2 VIEWS_SOURCE_TARGET=`` in a clean checkout of commit 9794a40, with
``build/`` linked to the project's build folder, on ECO 2's repaired database of this run, beside ECO 2's
sign-off: 2,124 s in all (abstract 43 s, netlist 18 s, SPEF 78 s, Liberty 109 / 75 / 94 s at SS / TT / FF, each in a
session with only its corner loaded; the rest is the check's flat timing)::

    check_views: LEF: 563 pins with 595 shapes against 563 database pins
    check_views: SS: clock_to_output         604 arcs, largest difference  +0.001 ps at out_data[214] (rise)
    check_views: TT: hold                    508 arcs, largest difference  +0.001 ps at dm_hard[5] (rise)
    check_views: FF: setup                   512 arcs, largest difference  +0.001 ps at ring_in_addr[2] (rise)
    check_views: views agree with the database and flat timing

No arc at any corner differs from flat timing by more than 0.001 ps; at 3 fF eight ``scan_out`` bits at SS (seven at
TT, eight at FF) are beyond 2.0 ps, as in runs 014 to 020 (``doc/integration.rst``).

Run 020: ``make signoff`` from a clean checkout
==============================================

Run 020 ran ``make signoff`` in a fresh clone of commit a8d3c84, outside the project's folder, with an empty HOME and
``build/`` linked to the build folder of runs 018 and 019. The stage runner compares content, not dates, so every
stage of the base up to the repair ECO's second pass was up to date and the target went on to the sign-offs and the
revisions, two jobs at once. It started at 19:32 and was stopped by hand at ECO 2's sign-off (below) at 22:15,
after 2 h 43 min, so it has no whole wall time and no verdict of its own. The clone had no locked limits beside it, so sign-off's ``lock`` group
was not applicable in every run of it.

Jobs
----

=================================  ===========  ====================================================================
job                                wall time    result
=================================  ===========  ====================================================================
base stages                        0 s          up to date (stamps of runs 018 and 019)
base sign-off                      4,465 s      SIGNOFF FAIL on ``slack``: "nothing fails under the pending row
                                                fec_slice:slack: remove the row"; 26 groups passed
base own checks                    625 s        scan flush, reset and floorplan pass; clock report fails (skew)
ECO 1: edit                        64 s         6 cells added, 2 removed, 0 moved
ECO 1: route                       1,139 s      24 nets routed, 79,598 held
ECO 1: finish                      410 s
ECO 1: sign-off extraction         1,024 s
ECO 1: repair ECO                  925 s        no cell added or changed; one net without wires routed (below)
ECO 1 sign-off                     4,927 s      killed by the kernel's out-of-memory killer in ``routing``
ECO 1 own checks                   556 s        scan flush, reset and floorplan pass; clock report fails (skew);
                                                ``lock`` fails (no locked limits beside the clone)
ECO 2: edit                        61 s         21 cells added, 5 removed, 0 moved
ECO 2: route                       2,392 s      77 nets routed in four rounds, no violation left (below)
ECO 2: finish                      313 s
ECO 2: sign-off extraction         1,064 s
ECO 2: repair ECO                  863 s        1 hold buffer added, 0 moved; 3 nets routed, 79,636 held
ECO 2 sign-off                     stopped      stopped as it began, see below
=================================  ===========  ====================================================================

Base
----

The base's sign-off of run 019's database passed every group but ``slack``, and ``slack`` failed only on the pending
row that run 015's hold miss had left: hold is +3.5 ps at FF now (``hold_slack_ns`` 0.003538), and setup +17.9 ps at
SS (``setup_slack_ns`` 0.017871). The row was removed (commit 16a83cb) and the base signed off again from the
project's folder (run 021). The recorded figures: 64,013 synthesized cells, cell area 12,861 um2, 682,240 um of wire,
power 143.89 mW (estimate: typical-only SRAM view), 75,934 timed endpoints.

``make clock-report`` read what run 014 read on the same tree: ``dsp_clk`` 397.2 to 481.8 ps at SS (84.5 ps of skew)
and 236.8 to 299.9 ps at FF (63.1 ps), ``ring_clk`` 11.3 and 7.6 ps.

ECO 1
-----

Its sign-off passed 27 groups (every one but ``routing``, with ``slack``, ``lvs``, ``drc``, ``frozen`` and ``ir``
among them) when the kernel killed its routing check (14.6 GB) at 4,927 s::

    Out of memory: Killed process 23563 (python3) total-vm:18939504kB, anon-rss:14561712kB

At that moment the base's sign-off was running from the project's folder (run 021) beside this one and ECO 2's
flow: three heavy jobs, one more than the machine holds. That was a scheduling error outside ``make signoff``, which
runs two jobs at most. ECO 1 was signed off again from the project's folder (run 021).

ECO 1's repair ECO added and changed no cell, yet routed one net, ``_41672_``, which had no wires in ECO 1's finished
database. The net is one of the eight that the base's second repair pass routed. Its cause was not traced; ECO 1's
sign-off judges the database after that repair.

ECO 2
-----

With the violation rule of ``flow/eco_violations.py``, the route stage's per-tile check now released the held nets
that ran over new cells: 25 violations between shapes of different nets or cells after round 1, among them
``status_word[12]`` and ``status_word[14]`` (run 017's LVS short), then 1, 1 and 0 after rounds 2 to 4. In all 77
nets were routed and 79,561 held. The pending row of that short was removed (commit 3c74a11), and since the clone
still listed it, its ECO 2 sign-off was stopped as it began and ECO 2 was signed off from the project's folder
(run 021).

What this run shows
-------------------

``make signoff`` resumes from stamped stages in a clean checkout and runs the base's sign-off beside ECO 1's flow. It
also showed two faults of the run itself: a pending row that outlived its miss fails sign-off, so a row must go as
soon as the flow's timer shows its miss mended; and a clone with no locked limits beside it cannot pass the
revisions' ``lock`` check, which ``scripts/signoff.sh`` requires.

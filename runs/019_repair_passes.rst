Run 019: both passes of the base's repair ECO on run 018's database
====================================================================

Run 019 resumed ``make implement`` at commit 680336e (scripts as at a9e49de) on run 018's stamped build folder: every
stage up to sign-off's first extraction was up to date by content, so the run began with the repair ECO's first pass.
It ended with its stamps (exit status 0); the database it wrote, ``eco.odb``, is the one that ``make signoff`` judges.

Stages
------

=============================  ===========  ==========================================================
stage                          wall time    result
=============================  ===========  ==========================================================
repair ECO, pass 1             8,057 s      86 cells added, 6 resized, 0 moved; 206 nets routed, 79,409 held
sign-off extraction, pass 2    1,086 s      parasitics of ``repair.odb`` per corner
repair ECO, pass 2             1,195 s      3 hold buffers added, 0 resized, 0 moved; 8 nets routed, 79,610 held
=============================  ===========  ==========================================================

Pass 1
------

The first pass repeated run 014 figure for figure: the same trim (three buffers for the five far clock pins, nine
resizing steps on six leaves), the same 181 changed nets, and four routing rounds of 181, 29, 12 and 4 nets. The
per-tile check of each round read 17, 9, 2 and then 0 violations between shapes of different nets or cells. Routing
took 3,233 s in round 1 (15.9 GB), and the layout checks 1,038, 622, 437 and 191 s. The flow's timer on the
finished, extracted database::

    before  SS_setup_ps 17.9  SS_hold_ps 0.3  FF_hold_ps -9.5 (11 endpoints, TNS -30.8)  FF_max_slew_pins 19
    after   SS_setup_ps 17.9  SS_hold_ps 5.1  TT_hold_ps 5.8  FF_hold_ps -0.3 (1 endpoint)  no slew miss

The endpoint at -0.3 ps is run 015's: ``u_soft_select.quarter_result[10]`` straight into a lane syndrome register's
scan input.

Pass 2
------

The second pass read sign-off's extraction of ``repair.odb`` and repaired with the clock tree left as it is (no far
pin buffered, no leaf resized). It added three hold buffers (``hold17633``, ``hold17635``, ``hold17636``), changed
six nets and routed eight in one round, whose check found no violation. The flow's timer on the finished, extracted
database (``reports/second/``)::

    SS_setup_ps 17.9  SS_hold_ps 5.1  TT_setup_ps 274.0  TT_hold_ps 5.8  FF_setup_ps 361.2  FF_hold_ps 3.5
    no hold endpoint, slew, capacitance or fanout miss at any corner; clock-pin slew 44.4 ps at TT, none over 60 ps

So the second pass mended the last hold miss in the flow's timer, as the revisions' repairs did in runs 016 and 017.
Sign-off's verdict on this database is in run 020.

In all, the repair ECO added 89 cells, resized 6, moved none and routed 214 nets again (206 and 8); every other net
kept its wiring.

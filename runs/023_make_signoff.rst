Run 023: make signoff in a clean checkout
=========================================

Run 023 ran ``make signoff`` in a clean checkout of commit 631473c beside the project's folder (so the locked
limits stood beside it), with ``build/`` linked to the project's build folder. Every stage of the three levels was
found up to date by the hashes of its inputs, from synthesis to each level's repair ECO; each revision's patched copy
was made again from the checkout. The three sign-offs then ran one at a time through ``build/signoff.lock``, in the
order in which make's three jobs took the lock: the base, ECO 1, ECO 2. It started at 03:11.

Base
----

``scripts/signoff.sh`` took 3,829 s, of which the command 3,289 s::

    SIGNOFF PASS fec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slack per mode and corner and the figures line are those of run 021: func setup +17.9 / +274.0 / +361.0
ps and hold +5.1 / +5.8 / +3.5 ps at SS / TT / FF, shift setup +6,622.8 / +6,693.4 / +6,732.9 ps, 64,013
synthesized cells, cell area 12,861 um2, 682,241 um of wire. ``lock`` passed inside the command. Own checks: scan
flush (250 s), reset (5 s) and floorplan (152 s) pass; the clock report fails on skew, 84.5 ps at SS and 63.1 ps at
FF.

ECO 1
-----

``scripts/signoff.sh eco1`` took 4,174 s, of which the command 3,544 s::

    SIGNOFF PASS fec_slice_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Worst slack as in run 022: func setup +17.7 / +258.0 / +360.5 ps, hold +5.1 / +5.8 / +3.6 ps, shift setup +6,622.8
/ +6,693.4 / +6,732.9 ps. Own checks: lock (from the checkout's root, 2 s), scan flush (247 s), reset (4 s) and
floorplan (184 s) pass; the clock report fails on the frozen tree's skew, 84.5 ps at SS.

ECO 2
-----

``scripts/signoff.sh eco2`` took 4,527 s, of which the command 3,966 s::

    SIGNOFF PASS fec_slice_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Worst slack as in run 022: func setup +17.7 / +258.0 / +360.5 ps, hold +5.1 / +5.8 / +3.6 ps, shift setup +6,623.1
/ +6,693.7 / +6,733.1 ps. Own checks: lock (1 s), scan flush (216 s), reset (2 s) and floorplan (163 s) pass; the
clock report fails on the frozen tree's skew, 84.5 ps at SS.

Result
------

``make signoff`` ended at 06:40 after 12,545 s (3 h 29 min) with exit status 2::

    make: *** [Makefile:128: signoff] Error 2

All three levels gave SIGNOFF PASS. ``scripts/signoff.sh`` failed at each level on the own clock skew limit alone
(``clock_report``), which stays pending, and make reports that as the failure. Nearly all of the wall time went to
the three sign-offs, run one at a time; the stages were only checked, not run. From an empty build folder the base's
stages would add about 9.5 h (runs 018 and 019).

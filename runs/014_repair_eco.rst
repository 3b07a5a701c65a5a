Run 014: repair ECO with the skew trim and buffers behind the leaf
==================================================================

Run 014 ran ``make eco-repair`` at commit 68d87c2 on run 012's finished database and sign-off's extraction of it:
the resizing trim and the per-tile layout check of run 013, with the far clock pins again buffered behind their leaf
driver. The stage ran through in 8,643 s with its stamp. Its database has not had a sign-off run.

Edit
----

The three buffers for the five far clock pins made them the latest arrivals on the edit's estimates, and the trim
upsized those buffers and resized the same six leaves as run 013::

    ECO: dsp_clk at SS before the trim: 391.5 to 495.6 ps, skew 104.1 ps
    ECO: eco_clock_buffer17547 keeps BUFx5_ASAP7_75t_L
    ...
    ECO: dsp_clk at SS after the trim: 396.8 to 459.5 ps, skew 62.7 ps
    ECO: dsp_clk at FF after the trim: 236.8 to 290.6 ps, skew 53.8 ps

86 cells were added, 6 resized (9 resizing steps, three of them on the new buffers), none moved, and 181 nets changed.

Routing
-------

Round 1 needed a second pass, after a violation against a held net released 25 nets, and took 3,590 s at 14.9 GB;
its check read 41 tiles (60,765 um2). Rounds 2 to 4 routed 29, 12 and a few nets, and the check of round 4 found no
violation between nets. In all 206 nets were routed and 79,409 held, with no violation left.

Result
------

The flow's timer on the finished, extracted database::

    SS_setup_ps 17.9  SS_hold_ps 5.1  TT_hold_ps 5.8  FF_hold_ps -0.3 (1 endpoint)
    no slew, capacitance or fanout violation; clock-pin slew 44.4 ps at TT, none over 60 ps

``make clock-report`` fails: ``dsp_clk`` 397.2 to 481.8 ps at SS (84.5 ps of skew) and 236.8 to 299.9 ps at FF
(63.1 ps); ``ring_clk`` 11.3 and 7.6 ps. The early end moved up by 5.6 ps as the trim read, but the far pins behind
their new buffers arrive 20 ps later than the edit's estimate of them showed, so the skew is 7.7 ps better than
run 012's repair (92.2 ps) and 14.7 ps worse than the database before any repair (69.8 ps). Hold and slew are as in
run 012's repair, with one FF endpoint 0.3 ps short.

Runs
====

Each row is one run of the flow on the full design. Setup figures are at SS (0.63 V, 100 C) with 5% OCV and 28 ps
of uncertainty, from the flow's own timer with estimated wires, so they are estimates until sign-off extracts the
routed layout. Hold is not repaired or judged before the clock tree.

===  ==================================  =============  ========  ========  =====  =================  ===  =============
run  change                              stage          WNS (ps)  TNS (ps)  hold   overflow           DRC  cell area um2
===  ==================================  =============  ========  ========  =====  =================  ===  =============
001  first full synthesis, N = 4         placement      +65.6     0         n/a    n/a                n/a  12,099
002  power grid: M8 straps moved         power grid     n/a       n/a       n/a    n/a                n/a  n/a
003  ``COL_DECODERS`` = 2                placement      +72.7     0         n/a    n/a                n/a  11,718
004  core sized from the scan netlist    placement      +43.0     0         n/a    n/a                n/a  11,749
005  clock tree on run 004               clock tree     +6.9      0         +1.7   n/a                n/a  n/a
006  global route trial, run 001 tree    global route   +25.7     0         -28.9  0                  n/a  n/a
007  balanced clock tree                 clock tree     +15.3     0         +3.4   n/a                n/a  n/a
008  global route over bit columns       route, finish  +25.0     0         -16.7  0                  319  n/a
009  readers kept east of c2 and c0      placement      +56.3     0         n/a    231 (1 iteration)  n/a  n/a
010  hold repair after routing, stopped  hold repair    n/a       n/a       -16.7  n/a                n/a  n/a
011  all fixes on run 009, stopped       global route   -16.6     -46.4     -16.8  0                  n/a  n/a
012  full pass with the closure fixes    route, ECO     +17.9     0         -9.5   0                  0    n/a
013  repair ECO: trim, sibling buffers   repair ECO     +17.9     0         -26.6  n/a                n/a  n/a
014  repair ECO: trim, leaf buffers      repair ECO     +17.9     0         -0.3   n/a                n/a  n/a
015  sign-off of run 014's database      sign-off       +17.9     0         -0.3   n/a                0    12,860
016  ECO 1 on run 014                    ECO, sign-off  +17.7     0         +3.5   n/a                0    12,861
017  ECO 2 on run 016                    ECO, sign-off  +17.7     0         +3.6   n/a                n/a  n/a
018  base again, two-pass repair         finish         +17.9     0         -9.5   0                  n/a  n/a
019  repair ECO, both passes, on 018     repair ECO     +17.9     0         +3.5   n/a                n/a  n/a
020  make signoff, clean checkout        sign-off       +17.9     0         +3.5   n/a                0    12,861
021  sign-off of all three levels        sign-off       +17.9     0         +3.5   n/a                0    12,861
022  ECO 2 rebuilt, both ECOs signed     sign-off       +17.7     0         +3.6   n/a                0    12,864
023  make signoff, clean checkout        sign-off       +17.9     0         +3.5   n/a                0    12,861
024  release 1.0 counted, empty folder   global route   +4.1      0         +7.2   0                  n/a  12,851
025  one tree, clock gates at leaves     clock tree     n/a       n/a       n/a    n/a                n/a  n/a
026  shared tree balanced, release 1.1   global route   +2.9      0         +8.0   0                  n/a  12,007
027  release 1.1 base routed             route, finish  +18.1     0         -6.9   0                  0    n/a
028  leaf slew limit, second tree        clock tree     +8.4      0         +2.4   n/a                n/a  11,980
029  second tree routed                  route, finish  +34.1     0         -4.9   0                  0    n/a
030  release 1.1, empty build folder     repair ECO     +34.1     0         +5.1   0                  n/a  12,067
031  corners blocked, 1.1 signed off     sign-off       +34.1     0         +4.9   0                  0    12,075
032  1.1 from an empty folder, ECO 2     sign-off       +34.1     0         +4.9   0                  0    12,075
033  make signoff at one commit          sign-off       +34.1     0         +4.9   0                  0    12,076
034  three levels, one make signoff      sign-off       +34.1     0         +4.9   n/a                0    12,076
===  ==================================  =============  ========  ========  =====  =================  ===  =============

Records of the runs that decided something: :doc:`001_first_synthesis`, :doc:`002_power_grid`,
:doc:`003_two_decoders`,
:doc:`004_scan_area`, :doc:`005_clock_tree`, :doc:`006_global_route_trial`, :doc:`007_clock_balance`, :doc:`008_route`, :doc:`009_west_blockage`, :doc:`010_hold_repair_trial`, :doc:`011_full_pass_stopped`, :doc:`012_full_pass`,
:doc:`013_repair_eco`, :doc:`014_repair_eco`, :doc:`015_signoff`, :doc:`016_eco1`, :doc:`017_eco2`, :doc:`018_rebuild`, :doc:`019_repair_passes`, :doc:`020_make_signoff`, :doc:`021_signoff`, :doc:`022_revisions`, :doc:`023_make_signoff`, :doc:`024_release_1_0_counted`, :doc:`025_leaf_drivers`, :doc:`026_balanced_leaf_tree`, :doc:`027_route_1_1`, :doc:`028_leaf_slew`, :doc:`029_second_tree_routed`, :doc:`030_release_1_1_empty_folder`, :doc:`031_release_1_1_signoff`, :doc:`032_release_1_1_rebuilt`, :doc:`033_make_signoff_one_commit`, :doc:`034_three_levels_one_make_signoff`.

# fec_slice

`fec_slice` is the soft-aided product-code decoder slice of an 800G coherent DSP. Each slice decodes one
256 x 256 product code of extended BCH(256,239) rows and columns every 1,536 cycles of a 1.0625 GHz clock, 45.3 Gb/s
coded, and the chip runs 24 of them side by side. A frame takes three iterations of row and column decoding, with a
soft-aided flip of the least reliable bit where a failed row crosses failed columns, and leaves as 239 information
rows. The block is implemented flat on ASAP7 with fourteen 256x128 SRAM macros.

![routed fec_slice](runs/fec_slice_route.png)

The picture is release 1.1's signed-off base, `eco.odb` of run 033, signed off again in run 034 (`make picture`): bit copies c2 and c0 back to
back left of the lane array, c1 right of it, the reliability columns at both ends, and the keep-out west of centre.
The horizontal bands over the macro columns are the M6 wires that cross them.

## Status

**Release 1.1: in run 034, one `make signoff` in a clean checkout of commit 7e10c89, all three levels give SIGNOFF PASS.**
Release 1.1 rebuilds the `dsp_clk` tree with the RTL, outline, pins, macros, power grid and port budgets unchanged.
Every register sits one leaf driver below one shared tree: each clock gate is cloned per cluster of its registers
and each cluster of free registers gets a leaf buffer, so gated and free registers share the tree down to its leaf
nets (Clocks and power in `doc/plan.rst`, runs 024 to 026). ECO 2 carries each failing frame across the status
handshake as an event, so the failed-frame flag reports every failure, however many frames end while the ring node
is in reset (`doc/plan.rst`, Late changes). Release 1.0 is commit 7d0bd2a and rebuilds with
`git checkout 7d0bd2a && make signoff`.

A functional ECO puts each new flop into a shortest scan chain of its clock, so the 15 `dsp_clk` chains stay
within one flop of each other (`doc/integration.rst`, Scan). Run 033 built every level from synthesis with the
flow of commit 562b75b, which the later commits up to 7e10c89 leave unchanged, on a machine whose stages take about
twice as long as before (`runs/033_make_signoff_one_commit.rst`). Run 034's `make signoff` found every stage of
the three levels up to date by the hashes of its inputs and signed them off one after another
(`runs/034_three_levels_one_make_signoff.rst`). Its own checks pass at every level except the clock report, whose
miss is listed in `signoff/pending`, so `make signoff` ends with exit status 2.

| level | database | sign-off | what stands open |
|---|---|---|---|
| `fec_slice` | run 033, after both repair passes | **SIGNOFF PASS** (run 034, commit 7e10c89) | own clock skew limit at SS (85.8 ps) |
| `fec_slice_eco1` | run 033: ECO 1 applied by its script to run 033's base | **SIGNOFF PASS** (run 034, commit 7e10c89) | own clock skew limit at SS (85.8 ps, tree frozen) |
| `fec_slice_eco2` | run 033: ECO 2 applied by its script to run 033's ECO 1, through its repair | **SIGNOFF PASS** (run 034, commit 7e10c89) | own clock skew limit at SS (85.8 ps, tree frozen) |

| figure | release 1.0 | target of 1.1 | release 1.1 |
|---|---|---|---|
| `dsp_clk` skew, extracted, SS / FF | 84.5 / 63.1 ps (run 021) | at most 60 ps at both | 85.8 / 57.6 ps on the signed-off base (run 034, own clock report on the flow's extraction; sign-off's own figure 71.8 ps): FF met, SS missed after three attempts (`signoff/pending`) |
| `dsp_clk` mean insertion delay at SS | 472.0 ps at global route (about 440 ps extracted) | at most 350 ps | 280.4 ps (run 034) — met |
| balance delay cells | 3,358 | at most 340 | 160 (run 033) — met |
| hold cells in the routed base | 5,927 at global route, about 6,000 routed | at most half of 1.0's | 3,478 (run 033): over half of 1.0's (about 2,960) — missed after two attempts; open |
| cell area, logic cells | 12,861 um2, 77,564 routed | both lower | 12,075.5 um2, 70,048 (run 034) — met |
| power at TT on the locked workload | 143.89 mW (estimate); clock 14.0% of the timer's default-activity estimate | lower | 135.5 mW (estimate: typical-only SRAM view), clock network 9.1 mW (6.7%) on sign-off's split (run 034) — met |
| setup WNS at SS, func | +17.9 ps | at least +17.9 ps | +34.1 ps (run 034) — met |
| hold, slew, capacitance, clock-pin slew, DRC, LVS, IR drop | met | met | met at the sign-offs of all three levels in run 034: base hold +14.4 / +10.5 / +4.9 ps at SS / TT / FF, clock-pin slew 53.8 ps, IR drop 1.43%; the same hold, slew and IR figures for ECO 1 and ECO 2, whose worst functional setup at SS is +27.8 ps |
| ECO 1, ECO 2 | 6 and 21 cells added, 0 moved, SIGNOFF PASS | at most 150 added, 500 moved, SIGNOFF PASS | ECO 1: 6 added, 2 removed, 0 moved, repair none; ECO 2: 28 added, 4 removed, 0 moved, repair none (run 033); both SIGNOFF PASS (run 034) — met |

The sign-off timer credits the common path: on run 032's signed-off base the worst shift-mode scan link at SS got
17.4 ps of clock reconvergence pessimism back (28.0 ps at TT, 23.1 ps at FF; `make worst-paths` on sign-off's
parasitics). The views of the base and of `fec_slice_eco2` are built and checked on run 033's signed-off databases
(`make check-views`, `doc/integration.rst`). Open for 1.1: the own skew limit at SS and the hold-cell target.
Every figure here comes from run 034 at commit 7e10c89, or from run 033's databases that it signed off, except
where another run is named.

## Release 1.0

**Release 1.0.** Every level has SIGNOFF PASS from the `signoff` command: the base in run 021, both ECO revisions
in run 022, and all three again in run 023's `make signoff` from a clean checkout. One own check stays open at every level: the clock skew of `dsp_clk`, 84.5 ps at SS against the
project's own 60 ps limit (five attempts, listed in `signoff/pending`), so `scripts/signoff.sh` and `make signoff`
end failing on `clock_report` although the command signs each level off. The RTL is frozen at two column decoders:
the die is 373.14 x 186.57 um, which 46% starting utilization of the scan netlist and the 2:1 outline give (run
004). The figures below come from the databases that commit a8d3c84 built for the base (runs 018 and 019) and ECO 1
(run 020; its edit at b95f266 writes the same database), and commit b95f266 built for ECO 2 (run 022).

| level | content | database | sign-off | what stands open |
|---|---|---|---|---|
| `fec_slice` | base | run 019: run 018's routed database after both repair passes | **SIGNOFF PASS** (run 021, commit 16a83cb) | own clock skew limit |
| `fec_slice_eco1` | base with ECO 1 (no flip when more than 8 columns fail) | run 020, on run 019's database | **SIGNOFF PASS** (run 022, commit b95f266) | own clock skew limit (tree frozen) |
| `fec_slice_eco2` | base with ECO 1 and ECO 2 (sticky failed-frame flag), handed over with the base | run 022, on run 020's ECO 1 database | **SIGNOFF PASS** (run 022, commit 9794a40) | own clock skew limit (tree frozen) |

Closed: the first pass's DRC at the grid's via stacks, slew and clock-pin slew, hold at every corner, the repair ECO
that keeps every untouched net's wiring, both ECOs in the base outline and pins (RTL, model and bench changes with
their patched copies passing their benches and mutant checks, revision flows that copy the changed cones into the
routed database, each signed off), and the hand-off views of the base (run 019's database) and of ECO 2 (run 022's),
each built and checked by `make check-views` in a clean checkout: 563 pins and 595 shapes match, every arc within
0.002 ps of flat timing.

Open:
- the own clock skew limit (above and in `signoff/pending`);
- a whole `make signoff` from an empty build folder has not been run: the base's stages alone take about 9.5 h
  (route 4 h, repair ECO 2.5 h). Run 023 ran `make signoff` in a clean checkout of 631473c, resuming from the
  stamped build folder: every stage was up to date, and the base, ECO 1 and ECO 2 each gave SIGNOFF PASS, one
  sign-off at a time, in 12,545 s. It ended with exit status 2, on the own skew check alone.

### Closure of the first pass of release 1.0

| miss of run 008 | fix | after run 019's repair ECO, sign-off of run 021 |
|---|---|---|
| 319 DRC markers at the grid's M5-to-M8 stacks | M7 straps and one connection per layer pair (`flow/pdn.tcl`) | DRC clean |
| hold at FF: 142 endpoints, worst -16.7 ps, 17 ps worse after extraction | free clock groups aimed 15 ps late, hold repaired with an 8 ps margin at global route, then the repair ECO on sign-off's parasitics, in two passes | none: +5.1 / +5.8 / +3.5 ps at SS / TT / FF |
| slew on 98 pins at SS | `repair_design` on global-route parasitics, again in the repair ECO | none |
| clock-pin slew at TT on 5 leaves, worst 138.5 ps | far clock pins get a leaf buffer of their own in the repair ECO | none over 60 ps (44.4 ps in the flow's timer) |
| clock skew 118.4 ps at SS after extraction | balance offset for free groups, leaf resizing in the repair ECO | 84.5 ps at SS, 63.1 ps at FF (own limit 60 ps) |
| hold fix that rerouted the whole design | repair ECO that holds every untouched net as special wiring | 214 nets routed in two passes (206 and 8), 89 cells added, none moved |

### Targets of release 1.0

Base figures come from the whole sign-off of run 021 (`runs/021_signoff.rst`, commit 16a83cb, on the database that
commit a8d3c84 built in runs 018 and 019), the revisions' from their sign-offs of run 022 (`runs/022_revisions.rst`),
unless another run is named. Slack is the worst of the sign-off timing reports over both clocks.

| target | specification | `fec_slice` (run 021 sign-off) | `fec_slice_eco1` (run 022 sign-off) | `fec_slice_eco2` (run 022 sign-off) |
|---|---|---|---|---|
| setup, func, SS / TT / FF | 941 ps, 5% OCV | +17.9 / +274.0 / +361.0 ps, TNS 0 | +17.7 / +258.0 / +360.5 ps, TNS 0 | +17.7 / +258.0 / +360.5 ps, TNS 0 |
| setup, shift, SS / TT / FF | scan clock | +6,622.8 / +6,693.4 / +6,732.9 ps | +6,622.8 / +6,693.4 / +6,732.9 ps | +6,623.1 / +6,693.7 / +6,733.1 ps |
| hold, SS / TT / FF | no violation | +5.1 / +5.8 / +3.5 ps, both modes, TNS 0 | +5.1 / +5.8 / +3.6 ps, both modes, TNS 0 | +5.1 / +5.8 / +3.6 ps, both modes, TNS 0 |
| slew, capacitance, fanout, port buffers | Liberty limits, slew 320 ps | no violation | no violation | no violation |
| clock-pin slew | 60 ps at TT | passes | passes (44.1 ps in the flow's timer) | passes (44.1 ps in the flow's timer) |
| clock skew (own limit) | 60 ps | 84.5 ps at SS, 63.1 ps at FF (`make clock-report`) | 84.5 / 63.1 ps, tree frozen | 84.5 / 63.1 ps, tree frozen |
| cells | about 52,000 (estimate) | 64,013 synthesized, 77,564 logic cells routed before the repair, 89 added by it | 63,940 synthesized; 6 added, 2 removed, 0 moved; repair none (limits 150 added, 500 moved) | 63,935 synthesized; 21 added, 4 removed, 0 moved; repair none |
| nets rerouted | untouched nets keep their wiring | 214 in the repair ECO (206 and 8) | 24, repair 1 | 77 (22 of them held nets released), repair 1 |
| cell area | | 12,861 um2 | 12,861 um2 | 12,864 um2 |
| outline | 2:1 at 46% starting utilization | 373.14 x 186.57 um (69,617 um2), 46.02% of the scan netlist (run 004) | same outline and pins (frozen) | same outline and pins (frozen) |
| keep-out, pin sides, layers, SLVT share | 24 x 24 um keep-out; signals M1 to M7; at most 35% SLVT | `make check-floorplan` passes, 2.6% SLVT of 77,564 logic cells | passes | passes |
| routing | no violation, no overflow | passes, 682,241 um of wire | passes, 682,537 um | passes, 682,756 um |
| DRC, LVS | clean | DRC clean (145 of 722 windows, as the deck samples), LVS passes | same | same |
| power | from the workload run | 143.89 mW at TT, 4 mW per SRAM (estimate: typical-only SRAM view) | 143.89 mW (estimate) | 143.89 mW (estimate) |
| IR drop | 3% per rail | 8.32 mV on VDD (1.19%), 7.16 mV on VSS (1.02%) | same | same |
| scan | 16 chains, none mixing clocks | flush passes, 17,733 flops | flush passes | flush passes, 17,736 flops |
| reset | four-state check | passes (12 checks) | passes | passes |
| throughput | one frame per 1,536 cycles | 1,536 cycles, 45.3 Gb/s coded (bench `workload`) | same, bench on its copy | same, bench on its copy |
| coverage, mutants | 90% lines and branches; mutants caught | pass | pass | pass |
| views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC | built and checked (clean checkout, run 019's database) | not handed over | built and checked (clean checkout, run 022's database) |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of the slice, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/unit/` | unit tests of the arithmetic, the lanes, the ring, a core smoke test, the incremental route's violation sorting and the deck judgement of corner markers |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, `config.mk`, and the repair ECO's incremental routing (`eco_route.py`) |
| `scripts/` | the project's own checks (floorplan and scan targets, scan flush, four-state reset, clock skew), CI, the full sign-off, and the KLayout deck's judgement of router corner markers on clips (`eco_deck.py`, a diagnostic outside the flow) |
| `eco/` | ECO 1 and ECO 2 as patches to the RTL, model and bench, applied to copies under `build/` |
| `eco/superseded/` | patches that the current layout no longer uses, outside the build and CI: `eco2_sequence/` is ECO 2 as run 031 built it (flag set on a change of the failed-frame sequence), which runs at commit 0e7bbda (`git checkout 0e7bbda && make fec_slice_eco2`) |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. The `signoff` command is the project's sign-off
and is required: only its SIGNOFF PASS counts as signed off.

## Use

    make ci          # the test command: model, unit tests, bench, coverage and mutants, flow through placement, checks
    make flow        # synthesis, floorplan, power grid, scan, placement into build/fec_slice
    make implement   # clock tree, routing, fill, GDS, and the repair ECO on sign-off's parasitics
    make signoff     # all three levels from a clean checkout to GDS, the signoff command and the own checks (one sign-off at a time, flows beside)
    make eco1-bench eco2-bench          # the ECO revisions' benches on their patched copies
    make fec_slice_eco1 fec_slice_eco2  # the revisions on the routed database, each through its repair
    make signoff-revisions              # both revisions, the signoff command and the own checks
    make views                          # GDS, LEF, Liberty per corner, netlist, SPEF and SDC of the base
    make views LEVEL=fec_slice_eco2     # the same for the revision with both ECOs
    make check-views                    # Liberty arcs against flat timing, LEF pins against the database
    make check-floorplan
    make clock-report

`build/` is a working folder and may be a link to a cache folder. Stages are rebuilt when the content of their
inputs changes, not their dates.

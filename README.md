# fec_slice

`fec_slice` is the soft-aided product-code decoder slice of an 800G coherent DSP. Each slice decodes one
256 x 256 product code of extended BCH(256,239) rows and columns every 1,536 cycles of a 1.0625 GHz clock, 45.3 Gb/s
coded, and the chip runs 24 of them side by side. A frame takes three iterations of row and column decoding, with a
soft-aided flip of the least reliable bit where a failed row crosses failed columns, and leaves as 239 information
rows. The block is implemented flat on ASAP7 with fourteen 256x128 SRAM macros.

![routed fec_slice](runs/fec_slice_route.png)

The picture is the routed design of run 012 before its repair ECO: bit copies c2 and c0 back to back left of the
lane array, c1 right of it, the reliability columns at both ends, and the keep-out west of centre. The horizontal
bands over the macro columns are the M6 wires that cross them.

## Status

Not signed off, and release 1.0 is not declared. The RTL is frozen at two column decoders: the die is
373.14 x 186.57 um, which 46% starting utilization of the scan netlist and the 2:1 outline give (run 004). Later RTL
changes need a reason from a report, a review or a failing test.

Run 012 is the second full pass, from synthesis to a routed database with no routing violation, a GDS, a whole
sign-off run of that database, and the repair ECO on sign-off's parasitics. It carries a fix for each miss of the
first pass (run 008):

| miss of run 008 | fix | run 012 |
|---|---|---|
| 319 DRC markers at the grid's M5-to-M8 stacks | M7 straps and one connection per layer pair (`flow/pdn.tcl`) | DRC clean in sign-off |
| hold at FF: 142 endpoints, worst -16.7 ps, 17 ps worse after extraction | free clock groups aimed 15 ps late, hold repaired with an 8 ps margin at global route, then the repair ECO | before the ECO 11 endpoints at FF, worst -9.5 ps; after it 1, worst -0.3 ps (flow's timer) |
| slew on 98 pins at SS | `repair_design` on global-route parasitics, again in the repair ECO | before the ECO 7 pins at SS, after it none (flow's timer) |
| clock-pin slew at TT on 5 leaves, worst 138.5 ps | far clock pins get a leaf buffer of their own in the repair ECO | 87.0 ps before the ECO, 44.4 ps after (flow's timer) |
| clock skew 118.4 ps at SS after extraction | balance offset for free groups | 69.8 ps before the ECO, 92.2 ps after, most likely from the new leaf buffers of the far pins |
| hold fix that rerouted the whole design | repair ECO that holds every untouched net as special wiring | 169 nets routed, 79,446 held, no cell moved |

The whole sign-off of the routed database before the ECO (`signoff run signoff/fec_slice.toml -D database=final
--record`, figures in `runs/signoff.csv`) ended in SIGNOFF FAIL: 24 groups passed, among them routing, LVS, power,
IR drop and the outline goal, and DRC was clean but failed on the stale `fec_slice:drc` row of `signoff/pending`,
since removed. Open there: hold at FF (11 of 37,658 endpoints, worst -9.5 ps), slew (7 pins at SS, worst 321.9 ps;
19 at FF, worst 340 ps) and the clock-pin slew of 5 pins at TT (worst 87.0 ps). The repair ECO's database (`build/fec_slice/eco.odb`, the one `make signoff` judges) has not had a sign-off run.
Run 013 repeated the repair ECO with a skew trim that resizes the leaf buffers at both ends of the clock range (62.7 ps
read at SS before routing, against 69.8), a rule check after each routing round on 40 um tiles in a process of its own
(the whole-layout check needs more than the machine's 47 GB), and sibling buffers for the far clock pins. Routing
converged in four rounds with 214 nets rerouted and 79,403 held, but the sibling buffers loaded a delay-chain cell and
extraction read hold misses at every corner (-26.6 ps at SS) and 98.6 ps of skew, so that database was not signed
off and the far pins went back to buffers behind their leaf (runs/013_repair_eco.rst). Run 014 ran the stage so
(runs/014_repair_eco.rst): hold +5.1 ps at SS, +5.8 at TT and -0.3 ps on one FF endpoint, no slew violation and
clock-pin slew 44.4 ps in the flow's timer, and 84.5 ps of skew at SS; `build/fec_slice/eco.odb` is now its
database, which has not had a sign-off run. The own clock skew limit of
60 ps at SS is missed after three attempts, listed with its figure.

ECO 1 and ECO 2 are written: patches in `eco/` whose copies pass their tests and benches, with new bench cases that
fail without each change, revision flows that copy the changed cones into the routed database, and a whole sign-off
of each revision from its patched copy (`make signoff-revisions`). The revision edits were proved equivalent to the
resynthesized netlists on trial databases, but no revision has been routed or signed off. The hand-off views and
their check (`make views`, `make check-views`) ran end to end on a clock tree trial and on run 012's routed database
before its repair ECO, where they passed (1,632 arcs per corner within 0.001 ps of flat timing, 563 LEF pins; see
`doc/integration.rst`), but not on a signed-off level. `make signoff`
has not been run from a clean checkout.

Figures below come from the runs named, made on the commit that adds their record in `runs/`; "sign-off" means the
whole run on the run 012 database before the repair ECO.

| target | specification | measured | source |
|---|---|---|---|
| DSP clock, SS 0.63 V 100 C, 5% OCV | 941 ps | setup met in every mode and corner, worst slack +17.9 ps at SS | sign-off |
| hold, SS TT FF | no violation | SS +0.3 ps, TT +1.2 ps; FF misses on 11 endpoints, worst -9.5 ps, -30.8 ps in all; after run 012's repair ECO FF -0.3 ps on 1 endpoint, after run 013's -26.6 ps at SS on 6 (flow's timer) | sign-off; runs 012, 013 |
| slew | 320 ps | 7 pins over at SS (worst 321.9 ps), 5 at TT, 19 at FF (worst 340 ps); none after the repair ECO (flow's timer) | sign-off; run 012 ECO |
| cells | about 52,000 (estimate) | 64,027 synthesized, 77,478 routed (3,358 clock delay buffers), 86 more in the repair ECO | run 012 |
| throughput | one frame per 1,536 cycles, 45 Gb/s coded | 1,536 cycles, 45.3 Gb/s (bench `workload`) | sign-off bench |
| outline | 2:1 at 46% starting utilization | 373.14 x 186.57 um, 46.02% of the scan netlist, 48.8% routed | runs 004, 012 |
| keep-out | 24 x 24 um, midline, one third in from the west | no cells, no signal or supply shape below M5 | `make check-floorplan` on the repair ECO database of run 012 |
| layers | signals on M1 to M7 | no signal shape above M7 | `make check-floorplan` |
| SLVT share | at most 35% of cells | 2.6% | run 012 |
| clock tree | port registers within 30 ps of the mean; own limit 60 ps of skew | skew 69.8 ps at SS and 53.8 ps at FF before the repair ECO, 92.2 and 64.0 ps after run 012's repair, 98.6 ps at SS after run 013's, 84.5 and 63.1 ps after run 014's | `make clock-report`; runs 013, 014 |
| clock-pin slew | 60 ps at TT | 5 pins over, worst 87.0 ps; 44.4 ps after the repair ECO (flow's timer) | sign-off; run 012 ECO |
| routing | no violation, no overflow | no overflow, 0 violations after 7 detailed-routing iterations; sign-off's routing check passes, 682,090 um of wire | run 012, sign-off |
| DRC, LVS | no class of error beyond a stock block's | DRC clean (145 of 722 windows, as the deck samples), LVS passes | sign-off |
| power | from the workload run | 143.9 mW at TT, with 4 mW per SRAM (an estimate: the SRAM views are typical only) | sign-off |
| IR drop | 3% per rail, 4 mW per SRAM, fed at the M9 pins | 8.3 mV on VDD (1.19%) | sign-off |
| scan | 16 chains, none mixing clocks | 17,733 flops in 16 chains; flush passes on the repair ECO's netlist | `scripts/scan_flush.sh` |
| coverage | 90% of lines and branches | passes; mutants pass | sign-off |
## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of the slice, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/unit/` | unit tests of the arithmetic, the lanes, the ring and a core smoke test |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan flush, four-state reset, clock skew), CI and the full sign-off |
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
    make signoff     # everything from a clean checkout to GDS, the signoff command and the own checks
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

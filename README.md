# fec_slice

`fec_slice` is the soft-aided product-code decoder slice of an 800G coherent DSP. Each slice decodes one
256 x 256 product code of extended BCH(256,239) rows and columns every 1,536 cycles of a 1.0625 GHz clock, 45.3 Gb/s
coded, and the chip runs 24 of them side by side. A frame takes three iterations of row and column decoding, with a
soft-aided flip of the least reliable bit where a failed row crosses failed columns, and leaves as 239 information
rows. The block is implemented flat on ASAP7 with fourteen 256x128 SRAM macros.

![routed fec_slice](runs/fec_slice_route.png)

The picture is the routed design of run 008: bit copies c2 and c0 back to back left of the lane array, c1 right of
it, the reliability columns at both ends, and the keep-out west of centre. The horizontal bands over the macro
columns are the M6 wires that cross them.

## Status

Not signed off. The RTL is frozen at two column decoders: the die is 373.14 x 186.57 um, which 46% starting
utilization of the scan netlist and the 2:1 outline give (run 004). Later RTL changes need a reason from a report, a
review or a failing test.

The first full pass went from synthesis to a routed database without routing violations and a GDS (runs 007 and 008),
and the whole sign-off ran on it (`signoff run signoff/fec_slice.toml`; the routing check, stopped in that run, was
run again alone and passed). Bench, coverage, mutants, equivalence with the synthesized netlist and with the RTL,
gate-level simulation, crossings, structure, placement, macros, power grid, routing, power, IR drop, LVS, setup at
every corner and mode, port budgets and port-register skew pass. Open, each in `signoff/pending` with its figure: hold
at the fast corner (142 endpoints, worst -16.7 ps), slew on 98 pins at SS, the clock-pin slew of 5 leaves at TT and
319 DRC markers at the power grid's M5-to-M8 via stacks. `runs/signoff.csv` holds the run's main figures, written by
`signoff run --record`. The project's own checks on the routed database pass except the clock skew, which is 118 ps at
SS once the clock wires are extracted, against 52 ps estimated before routing.

Global routing showed a floorplan fault: a third of the lane and row-datapath logic sat west of the back-to-back bit
columns c2 and c0, drawn there by the west-facing pins of c2, and its nets crowded the only east-west layer over the
macros (run 008). A partial blockage during global placement now keeps that logic east of the columns and cuts the
first-iteration overflow by three quarters (run 009); the clock tree, routing and sign-off have not yet been repeated
on that placement. A first hold repair on the routed database was stopped when detailed routing did not keep the
routed nets (run 010). The hand-off views and both ECOs are open. Figures below come from the runs named, made on the
commit that adds their record in `runs/`; sign-off figures are from the whole run on the run 008 database.

| target | specification | measured | source |
|---|---|---|---|
| DSP clock, SS 0.63 V 100 C, 5% OCV | 941 ps | setup met in every mode and corner, worst slack +25.0 ps | sign-off |
| hold, SS TT FF | no violation | FF: 142 endpoints miss, worst -16.7 ps, -0.50 ns in all; TT 11, worst -10.6 ps; SS 4, worst -6.7 ps | sign-off |
| cells | about 52,000 (estimate) | 64,009 synthesized, 75,802 routed (4,894 hold and 2,856 clock delay buffers) | runs 007, 008 |
| throughput | one frame per 1,536 cycles, 45 Gb/s coded | 1,536 cycles, 45.3 Gb/s (bench `workload`) | sign-off bench |
| outline | 2:1 at 46% starting utilization | 373.14 x 186.57 um, 46.02% of the scan netlist, 48.6% routed | runs 004, 008 |
| keep-out | 24 x 24 um, midline, one third in from the west | no cells, no signal or supply shape below M5 | `make check-floorplan` on the routed database |
| layers | signals on M1 to M7 | no signal shape above M7 | `make check-floorplan` |
| SLVT share | at most 35% of cells | 2.6% | run 008 |
| clock tree | port registers within 30 ps of the mean; own limit 60 ps of skew | port registers pass; skew 118 ps at SS and 87 ps at FF after extraction (52 and 38 ps estimated before routing) | sign-off, `make clock-report` |
| routing | no violation, no overflow | 0 violations after 7 detailed-routing iterations; sign-off's checker finds no marker, open or short; 700,220 um of signal wire | run 008, sign-off |
| DRC, LVS | no class of error beyond a stock block's | LVS passes; DRC 277 M6.W.2 and 42 V7.M7.EN.1 at the grid's via stacks | sign-off |
| power | from the workload run | 143.0 mW at TT, with 4 mW per SRAM (an estimate: the SRAM views are typical only) | sign-off |
| IR drop | 3% per rail, 4 mW per SRAM, fed at the M9 pins | 10.2 mV on VDD (1.5%), 9.4 mV on VSS | sign-off |
| scan | 16 chains, none mixing clocks | 17,733 flops in 16 chains; flush passes on the routed netlist | `scripts/scan_flush.sh` |
| coverage | 90% of lines and branches | 100% of 571 lines and 219 branches; mutants 30 of 30 and 19 of 20 | sign-off |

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
    make implement   # clock tree, routing, fill, extraction and GDS
    make signoff     # everything from a clean checkout to GDS, the signoff command and the own checks
    make check-floorplan
    make clock-report

`build/` is a working folder and may be a link to a cache folder. Stages are rebuilt when the content of their
inputs changes, not their dates.

# fec_slice

`fec_slice` is the soft-aided product-code decoder slice of an 800G coherent DSP. Each slice decodes one
256 x 256 product code of extended BCH(256,239) rows and columns every 1,536 cycles of a 1.0625 GHz clock, 45.3 Gb/s
coded, and the chip runs 24 of them side by side. A frame takes three iterations of row and column decoding, with a
soft-aided flip of the least reliable bit where a failed row crosses failed columns, and leaves as 239 information
rows. The block is implemented flat on ASAP7 with fourteen 256x128 SRAM macros.

![placed fec_slice](runs/fec_slice_place.png)

The picture is the placed design of run 004: bit copies c2 and c0 back to back left of the lane array, c1 right of
it, the reliability columns at both ends, and the keep-out west of centre.

## Status

Not signed off. The specification, the RTL, its testbench and the flow through placement run in CI. The RTL is
frozen at two column decoders: the die is 373.14 x 186.57 um, which 46% starting utilization of the scan netlist and
the 2:1 outline give (run 004). Later RTL changes need a reason from a report, a review or a failing test.

The first full pass balanced the clock tree (run 007) and routed the design globally without overflow (run 008). Detailed routing, the GDS, the full sign-off run and the project's own checks on the
routed database are in progress or open, and `signoff/pending` lists every open check with its reason. Global
routing showed a floorplan fault: a third of the lane and row-datapath logic sat west of the back-to-back bit
columns c2 and c0, drawn there by the west-facing pins of c2, and its nets crowded the only east-west layer over the
macros (run 008). A partial blockage during global placement now keeps that logic east of the columns and cuts the
first-iteration overflow by three quarters (run 009), but the clock tree, routing and sign-off have not yet been
repeated on that placement. The hand-off views and both ECOs are open. Figures below come from the runs named, made on the
commit that adds their record in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| DSP clock, SS 0.63 V 100 C, 5% OCV | 941 ps | WNS +6.6 ps, TNS 0 after global route (flow SDC, global-route parasitics) | run 008 |
| hold, SS and FF | no violation | +0.5 ps SS, +0.3 ps FF after global route | run 008 |
| cells | about 52,000 (estimate) | 64,009 synthesized, 75,676 after the clock tree (4,768 hold and 2,856 clock delay buffers) | run 007 |
| throughput | one frame per 1,536 cycles, 45 Gb/s coded | 1,536 cycles, 45.3 Gb/s (bench `workload`) | signoff bench |
| outline | 2:1 at 46% starting utilization | 373.14 x 186.57 um, 46.02% of the scan netlist, 48.6% after the tree | runs 004, 007 |
| keep-out | 24 x 24 um, midline, one third in from the west | placed, no cells, M1 to M4 blocked | `make check-floorplan` |
| SLVT share | at most 35% of cells | 2.6% | run 007 |
| clock tree | port registers within 30 ps of the mean; own limit 60 ps of skew | skew 52 ps SS, 38 ps FF (estimated wires, no OCV) | run 007, `make clock-report` |
| global route | no overflow | none, after 9 extra iterations | run 008 |
| scan | 16 chains, none mixing clocks | 15 of 1,168 to 1,169 flops on `dsp_clk`, one of 212 on `ring_clk`; flush passes on the placed netlist | CI |
| coverage | 90% of lines and branches | 100% of 571 lines and 219 branches; mutants 30 of 30 and 19 of 20 | signoff bench |
| ring clock, scan shift timing, DRC, LVS, antennas, IR drop, power | see the specification | not yet measured on a routed database | |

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

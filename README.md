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

Not signed off. The specification, the RTL, its testbench and the flow through placement are in place and run in
CI, and a first clock tree is built (run 005). Balancing that tree, routing, the GDS, the hand-off views, the full
sign-off run and both ECOs are open; `signoff/pending` lists every open check with its reason. Figures below come
from the runs named, made on the commit that adds their record in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| DSP clock, SS 0.63 V 100 C, 5% OCV | 941 ps | placed WNS +43.0 ps, TNS 0 (flow SDC, estimated wires, before the clock tree) | run 004 |
| cells | about 52,000 (estimate) | 64,009 synthesized, 65,361 placed, `COL_DECODERS` = 2 | run 004 |
| throughput | one frame per 1,536 cycles, 45 Gb/s coded | 1,536 cycles, 45.3 Gb/s (bench `workload`) | signoff bench |
| outline | 2:1 at 46% starting utilization | 373.14 x 186.57 um, 46.02% of the scan netlist | run 004 |
| keep-out | 24 x 24 um, midline, one third in from the west | placed, no cells, M1 to M4 blocked | run 004, `make check-floorplan` |
| SLVT share | at most 35% of cells | 3.0% | run 004 |
| hold at FF | no violation | +1.7 ps after the first tree (estimated wires, 9,461 hold buffers) | run 005 |
| clock tree | port registers within 30 ps of the mean | 233 ps of skew at SS, not yet balanced | run 005 |
| scan | 16 chains, none mixing clocks | 15 of 1,168 to 1,169 flops on `dsp_clk`, one of 212 on `ring_clk`; flush passes | run 004 |
| ring clock, scan shift timing, IR drop, DRC, LVS | see the specification | not yet measured | |

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | Verilog of the slice, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/unit/` | unit tests of the arithmetic, the lanes, the ring and a core smoke test |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `config.mk` |
| `scripts/` | the project's own checks (floorplan and scan targets, scan flush, four-state reset) and CI |
| `signoff/` | sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the machine's OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. The `signoff` command is the project's sign-off
and is required: only its SIGNOFF PASS counts as signed off.

## Use

    make ci          # the test command: model, unit tests, bench and mutants, flow through placement, checks
    make flow        # synthesis, floorplan, power grid, scan, placement into build/fec_slice
    make check-floorplan

`build/` is a working folder and may be a link to a cache folder. Stages are rebuilt when the content of their
inputs changes, not their dates.

# Orangutan-RCB

Status of release 1.8 (commit 7e75c48).

`rcb` is the reduction combining buffer of a GPU processing cluster. It adds the bulk
reduce-stores of the cluster's cores into on-chip lines and sends each combined line to L2 once.
The block is one flat ASAP7 layout, closed at 850 MHz at the slow corner, with six register-file
macros in two banks. Beside it stand the derivative `rcb-l128` with 128 lines per bank, the
1.0 GHz speed grade `rcb-g1000`, the metal revision A1 of both, whose flush ends only once L2 has
returned every credit, and the stepping B0 of both, which clocks each register-file port only when
it is used.

<img src="doc/layout.png" alt="Final layout of the base design A0: six register files on the south edge, ingress pins on the north edge" width="420">

*Final layout of the base `rcb` A0 from the clean checkout of a22fcaf, 147.8 x 98.6 um, with its
clock nets. Six register files on the south edge, ingress pins north, L2 east, AHB west, clock at
the south-west corner.*

## Targets

The limits are the specification's. Each column's figures come from the release run named in its
first row, and a figure that names another run in parentheses comes from that run.

| target | limit | `rcb` | `rcb-a1` | `rcb-g1000` | `rcb-g1000-a1` | `rcb-l128` | `rcb-b0` | `rcb-g1000-b0` |
|---|---|---|---|---|---|---|---|---|
| release run | | 1.3 | 1.5 | 1.3 | 1.5 | 1.5 | 1.8 | 1.8 |
| sign-off items passed (1.8) | SIGNOFF PASS | 32 | 31 | 32 | 31 | 31 | 32 | 32 |
| core clock setup at SS (ps) | period 1.176 ns, grade 1.000 ns | +81.5 | +81.5 | +73.0 | +73.0 | +77.0 | +92.6 | +78.7 |
| hold at FF (ps) | at least 0 | +4.5 | +4.5 | +8.2 | +8.5 | +8.1 | +8.0 | +7.7 |
| hazard-and-ready loop at SS, into S0 / back to the heads (ps) | single cycle, no exception | +197.8 / +219.3 | +197.8 / +219.3 | +152.6 / +150.0 | +152.6 / +150.0 | +150.7 / +137.9 | +199.5 / +184.6 | +119.8 / +98.0 |
| SRAM read into S1 at SS, data / tag (ps, est.) | single cycle, no exception | +645.9 / +180.0 | +645.9 / +179.8 | +439.9 / +182.1 | +439.2 / +182.2 | +510.6 / +170.5 | +602.0 / +273.5 | +475.2 / +116.0 |
| clock insertion delay at SS (ps) | at most 350 | 267.9 | 267.9 | 264.2 | 264.2 | 278.6 | 264.1 | 270.9 |
| clock skew at SS, register files included (ps, est.) | at most 80 | 34.3 | 34.3 | 36.7 | 36.8 | 37.2 | 36.6 | 38.5 |
| clock slew at TT (ps) | at most 60 | 52.2 | 52.2 | 49.0 | 49.0 | 40.9 | 38.2 | 51.9 |
| SLVT share of cells | at most 35% | 3.5% | 3.5% | 3.4% | 3.4% | 2.2% | 3.5% | 2.0% |
| static IR drop, VDD / VSS (est.) | at most 2% | 0.90% worst rail | 0.75% / 0.90% | 1.01% worst rail | 0.84% / 1.01% | 0.66% / 0.64% | 0.53% / 0.61% | 0.79% / 0.88% |
| power on the workload at TT (mW, est.) | reported, B0 goals at most 45.0 and 50.9 | 55.31 | 55.31 | 62.12 | 62.13 | 59.62 | 42.53 | 47.15 |
| of which register files (mW, est.) | reported | - | 44.55 | - | 49.44 | 48.22 | 31.72 | 34.32 |
| die area (um2) | locked goal, 14,568.0 to 14,568.4, `rcb-l128` 17,759.2 to 17,759.6 | 14,568.15 | A0's (1.4) | 14,568.15 | A0's (1.4) | 17,759.42, 59.65% utilized | A0's | A0's |
| cells placed | about 48,000, `rcb-l128` at most 92,000 | 43,568 | 43,568 | 44,128 | 44,128 | 45,048 | 43,844 | 44,119 |
| distinct-entry, same-entry, sequential rate | 1, at least 1/7, reported | 1.0, 0.25, 0.483 | 1.0, 0.25, 0.483 | 1.0, 0.25, 0.483 | 1.0, 0.25, 0.483 | 1.0, 0.25, 0.483 | 1.0, 0.25, 0.483 | 1.0, 0.25, 0.483 |
| idle flush (cycles) | asserted exactly | 206 (1.4) | 206 | 206 (1.4) | 206 | 398 | 206 | 206 |
| mutants killed, all / control | 85% / 70% | 28/30 (29/30 in 1.4), 19/20 | 29/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 | 28/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 |
| coverage, lines / branches | at least 90% | 99.3% / 93.7% | 99.3% / 93.7% | 99.3% / 93.7% | 99.3% / 93.7% | 99.3% / 93.8% | 99.3% / 93.7% | 99.3% / 93.7% |
| hand-off views | checked | pass | pass (1.4) | pass | pass (1.4) | pass | pass | pass |
| hand-off SDC and SPEF against sign-off, worst setup and hold (ps, 1.8) | within 1 in every mode and corner | 0.001 | 0.001 | 0.001 | 0.000 | 0.000 | 0.001 | 0.001 |
| models against flat timing on every slice boundary path, most pessimistic / optimistic at SS (ps, 1.8) | within 3 or 2%, at most 1 optimistic | -1.10 / +1.15, **listed miss**: `l2_credit` hold 0.15 ps beyond, input buffer 44 um from its pin | -1.08 / +1.12, **listed miss**: `l2_credit` hold 0.12 ps beyond, as A0 | -0.89 / +0.85 | -0.92 / +0.87 | -0.74 / +0.36 | -0.61 / +0.21 | -0.58 / +0.16 |
| trial slice, flat hold at FF (ps) / straps (1.8) | positive / on the M9 pins | +27.5 / 26 of 26 | +26.4 / 26 of 26 | +23.3 / 26 of 26 | +22.6 / 26 of 26 | +29.1 / 30 of 30 | +25.0 / 26 of 26 | +20.2 / 26 of 26 |

The release runs are these:

* 1.8: the clean clone of release 1.8, commit 7e75c48, runs/ record 034
* 1.7: the clean clone of release 1.7, commit bf55a74, runs/ record 033
* 1.6: the clean clone of release 1.6, commit d2d67ba, runs/ record 032 (af13424)
* 1.5: the clean clone of release 1.5, commit 9426f44, runs/ record 031
* 1.4: the clean clone of release 1.4, commit 7f045c2, runs/ records 028 and 029
* 1.3: the clean checkout of a22fcaf, release 1.3, runs/ records 025 to 027
* bcb3a7e: the derivative's closing layout, `make slice-l128` (runs/ record 031)

Release 1.8's run built A0, A1 and the derivative again byte for byte, and every sign-off figure
of theirs equals release 1.7's; B0's two layouts are new and equal those of the working build of
2573810 byte for byte. Figures marked est. rest on the register files' typical-only Liberty or
stated power.

## Status

All seven designs of release 1.8 are signed off with SIGNOFF PASS and nothing pending (record
034). Release 1.8 lays out both B0 designs again with their boundary buffers at their pins and
mends the trial slices' flat timing, which had lost the couplings at the block's pins; A0, A1
and the derivative are unchanged. B0 meets its power goals and draws 23.1% less than A1 on the
base and 24.1% less on the grade. The hand-off SDC and SPEF give the sign-off's worst setup and
hold in every mode and corner within 0.001 ps, and the timing models read within 3 ps or 2% of
flat timing on every boundary path of every design's trial slice. One miss is listed: in A0 and
A1 of the base the models read ``l2_credit``'s hold up to 1.15 ps optimistic, since its input
buffer stands 44 um from its pin in layouts that stay as released (integration notes, section
Views). A tree builder that reads the models leaves the neighbours ahead of the block's registers
(section Clock). Mutants 22 and 97 survive in every design, and no input can show them. DRC is
judged on 36 of the die's 150 windows. The closed and open lists of every design and release,
B0 against A1 row by row and the release history are in *Release status and history*
([doc/status.rst](doc/status.rst)).

## Tools

Synthesis, place and route, simulation and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), and everything that names them stands in `tools/`. The
open tools are OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout and
sta, with Python 3, Tcl and make. The installed `signoff` command is the project's sign-off, and
a design counts as signed off only when it prints `SIGNOFF PASS`.

## Building and testing

`build/` holds every product and is never committed.

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run` calls it): model tests, function sign-off, benches, synthesis, placement with its checks, equivalence and early sign-off, in eight groups at once; 4 min 50 s on a clean clone of 7e75c48 |
| `make signoff` | rebuilds everything from the checkout and signs off all seven designs in two lanes; 103 min in release 1.8's run. `SIGNOFF_FLAGS=--release` makes a release run, `--record` renews `runs/signoff.csv` |
| `make signoff-base`, `signoff-a1`, `signoff-g1000`, `signoff-g1000-a1`, `signoff-l128`, `signoff-b0`, `signoff-g1000-b0` | one design's synthesis, layout, views, sign-off, checks and paths |
| `make finish` | synthesis and the base A0's layout to GDS |
| `make handoff`, `handoff-a1`, `handoff-g1000`, `handoff-g1000-a1`, `handoff-l128`, `handoff-b0`, `handoff-g1000-b0` | each design's views in `build/handoff*` and their check, which ends in `HANDOFF CHECK PASS` |
| `make slice`, `slice-a1`, `slice-g1000`, `slice-g1000-a1`, `slice-l128`, `slice-b0`, `slice-g1000-b0` | each design's trial slice from its views, which ends in `SLICE TRIAL PASS` |
| `make rebuild-compare` | all seven layouts built from release 1.7 and from the checkout side by side: A0, A1 and the derivative compared file by file, B0's two final DEFs reported as changed |
| `make -f flow/flow.mk trace` | the worst paths timed with the router's and the hand-off's parasitics, and a port's hold path with the router's and OpenSTA's timing, side by side |
| `make slice-trace-b0`, `slice-trace-g1000-b0` | B0's boundary ports timed model against flat in the slice, stage by stage, with each port's wire inside the block (`make -f slice/slice.mk trace TRACE_PORTS=...` for any slice) |

Every target with its time is listed in *Release status and history*, section Make targets.

The test command is `make test`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, unit benches, four-state and scan benches, formal check of the adder |
| `model/` | reference model in Python, vector generator, Murphi models |
| `macros/`, `sim/` | simulation models of the register files and of the clock-gate cell |
| `constraints/` | SDC of the `func` and `shift` modes for each design |
| `flow/` | layout settings and hooks of every stage |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configurations of every design, locked limits, frozen reference, studies |
| `handoff/` | pin orders and spare maps written from the final layouts |
| `slice/` | the trial slice `rcb_slice` |
| `eco/` | metal-only trials and revision A1's patches |
| `derivatives/l128/`, `steppings/b0/` | patch series of the derivative and of stepping B0 on top of A1 |
| `tests/` | vectors, bad inputs, planted faults and the listed unit bench misses |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, design review, release status, pictures |
| `runs/` | table and records of the runs that decided something |
| `design.json`, `design_g1000.json` | source list and clocks of the base design and of the grade |

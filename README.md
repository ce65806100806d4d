# Orangutan-RCB

The reduction combining buffer `rcb` of a GPU processing cluster: four ingress ports take
bulk reduce-stores from the cluster's cores as 16-byte beats of four FP32 values, two
accumulation banks add beats to the same address in on-chip lines (three SRAMs each), and a
drain unit sends each combined line to L2 once, as a 256-bit reduction request over a credit
link. An AHB-Lite slave on the fabric clock holds the enable, the flush command and the
counters. The block is one flat ASAP7 layout closed at 850 MHz at the slow corner.

<img src="doc/layout.png" alt="Final layout: six register files on the south edge, ingress pins on the north edge" width="420">

*Final layout at 120a562 (RTL a2f2846, pins as frozen since): 147.8 x 98.6 um, six register files on the south
edge, ingress pins north, L2 east, AHB west, clock at the south-west corner.*

## Status

The whole sign-off passes: `signoff run signoff/rcb.toml` gave **SIGNOFF PASS** in both modes
(`func`, `shift`) at SS, TT and FF on the layout of 5ebbe20, with the RTL frozen at a2f2846 and
changed once after the freeze (33191f6, ingress ready in the first reset cycle; runs/ record 009).
Its assertions changed once more since, with the synthesized netlist byte for byte the same
(3863886, they wait for the first reset; runs/ record 011).
`make signoff` from a clean checkout also gave SIGNOFF PASS (at a2f2846). The project's own layout checks (`make checks`) pass on the same layout.
The RTL is frozen. What is still open is listed below the table.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.176 ns | met, worst setup slack +24.4 ps | sign-off, 5ebbe20 |
| hold at FF | 0 ps | +8.3 ps | sign-off, 5ebbe20 |
| hazard-and-ready loop, SRAM read to forward select | single cycle, no exception | +214 ps and +196 ps (loop), +709 ps (read), routed at SS | runs/ record 002 |
| distinct-entry rate per bank (4 lanes) | 1 beat per cycle | 1.0 | bench workload, 33191f6 |
| same-entry rate | at least 1/7 | 0.25 | bench workload, 33191f6 |
| sequential evicting rate per bank | reported | 0.483 | bench workload, 33191f6 |
| sum written after S0 | at most 7 cycles | 6 cycles | specification, Bank pipeline |
| clock insertion delay at SS | at most 350 ps | 269.4 ps | `make checks`, 5ebbe20 |
| clock skew at SS, SRAM clock pins included | at most 80 ps | 47.4 ps (estimate: SRAM pins rest on typical Liberty) | `make checks`, 5ebbe20 |
| SLVT share | at most 35% of cells | 3.2% of 42,538 | `make checks`, 5ebbe20 |
| static IR drop per rail | at most 2% | 0.80% VDD, 0.90% VSS (estimate: SRAM power as stated) | sign-off, 5ebbe20 |
| utilization at the floorplan, scan-flop area | 54% | 54.19% | CI floorplan check |
| outline | 3:2 | 147.825 x 98.550 um die | CI floorplan check |
| signal layers | M1 to M7 | no signal above M7 | sign-off routing, CI check |
| DRC, LVS | no class beyond a stock block's | pass (36 of 150 windows drawn) | sign-off, 5ebbe20 |
| scan | full scan, 16 chains | 16 chains flushed in the final netlist | `make checks`, 5ebbe20 |
| mutants | 85% and 70% | 29 of 30, 19 of 20 | sign-off mutants check, 5ac35d5 (runs/ record 012) |
| coverage | 90% lines and branches | 99.3% lines, 93.5% branches | sign-off, 33191f6 |
| cells | about 48,000 placed (est.) | 35,627 synthesized, 42,538 placed | sign-off, 5ebbe20 |

Open items:

* The sequential evicting stream runs at 0.48 beats per cycle per bank, bound by the three-entry
  line buffer and grant rule 5 (specification, Performance). No requirement sets this rate.
* Hold at FF has 8.3 ps of margin. No flat run at the cluster level has been made.
* One mutant of thirty and one of twenty in control logic survive, within the limits (three more
  were proved equivalent by the check). Neither can be shown at the ports: one changes the reset
  value of bank 0's walk index, which every walk start overwrites, and one drops a payload bit from
  the NaN test of a stored operand, which is never a NaN other than 0x7FFFFFFF (`make formal`).
  The sign-off's proof leaves the register files out and can't settle them (design review, section
  Mutants).
* DRC is judged on 36 of the die's 150 windows, as the sign-off command draws them.
* The timing models read up to 15 ps more hold than flat timing on four inputs, and 4.5 ps more
  clock to output on two AHB outputs at FF (integration notes, Views). How the cluster's straps
  land on the M9 supply pins has not been tried in a parent grid.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | simulation models of the register files with the pins of their LEF views |
| `tb/` | the self-checking testbench (eleven runs), unit benches, the four-state and scan benches, the adder's formal check |
| `model/` | reference model in Python, its self-test, the vector generator and the Murphi models |
| `tests/cases/` | vectors and bad inputs that the project writes, with their generators |
| `tests/faults/` | deliberate test bugs that the sign-off's `[[fault]]` entries plant |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout settings and hooks: floorplan, pins, macros, grid, scan, clock tree, hand-off |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configuration and limits |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `handoff/` | the pin order written from the final layout |

## Building

The tools are those of the machine: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `build/` holds every product and is never
committed.

| command | what it does | time |
|---|---|---|
| `make test` | CI: model self-test, function sign-off (bench, coverage, mutants), the bench from random starts, synthesis, flow through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan and scan targets | about 6 min |
| `make bench-random-start` | the ten bench runs in the four-state simulator from three random two-state starts of the block (part of `make test`) | about 15 s |
| `make finish` | synthesis and the whole layout to GDS | about 3 min |
| `make handoff` | after `finish`, the views in `build/handoff/` (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for each mode and corner, pin order) and their check, which ends in `HANDOFF CHECK PASS` or fails | about 7 min, 3.5 of it the views and check |
| `make signoff` | rebuilds everything from the checkout, runs the whole sign-off and `make checks` | about 20 min |
| `make model` | the Murphi protocol models (outside CI) | minutes |
| `make formal` | the formal check of the adder's outputs with an all-ones exponent (outside CI) | seconds |

`make -f flow/flow.mk handoff` writes and checks the views of the layout already in `build/`
without rebuilding it. `make -f flow/flow.mk handoff-check-cases` runs the check on the broken
views of `tests/cases/handoff` and expects each to fail, and `make -f flow/flow.mk handoff-figures`
prints the figures of the integration notes.

The test command is `make test`.

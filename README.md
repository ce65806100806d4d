# Orangutan-RCB

The reduction combining buffer `rcb` of a GPU processing cluster: four ingress ports take
bulk reduce-stores from the cluster's cores as 16-byte beats of four FP32 values, two
accumulation banks add beats to the same address in on-chip lines (three SRAMs each), and a
drain unit sends each combined line to L2 once, as a 256-bit reduction request over a credit
link. An AHB-Lite slave on the fabric clock holds the enable, the flush command and the
counters. The block is one flat ASAP7 layout. Two designs stand side by side: the base `rcb`,
closed at 850 MHz at the slow corner, and the speed grade `rcb-g1000`, the same RTL, outline and
pins closed at 1.0 GHz.

<img src="doc/layout.png" alt="Final layout of the base design: six register files on the south edge, ingress pins on the north edge" width="420"> <img src="doc/layout_g1000.png" alt="Final layout of the 1.0 GHz grade, the same outline, register files and pins" width="420">

*Final layouts with their clock nets drawn, 147.8 x 98.6 um: left the base `rcb` (built from a
clean checkout of a5788e1, the layout of e7449a5, pins as frozen since 5ebbe20), right the grade
`rcb-g1000` (built from the clean checkout of c14be8c). Six register files on the south edge,
ingress pins north, L2 east, AHB west, clock at the south-west corner.*

## Status: Release 1.2

Release 1.2 is commit 713c498. It adds the 1.0 GHz speed grade `rcb-g1000` beside the base
design, which stays as released in 1.1 (commit 4812b27): its RTL, netlist, layout and views are
byte for byte those of release 1.1, but for the time stamps in the GDS, and its rows in
`runs/signoff.csv` did not move. Every figure
below comes from one clean checkout of c14be8c with an empty `build/` (runs/ record 024):

* `make signoff`: **SIGNOFF PASS** for the base in both modes (`func`, `shift`) at SS, TT and FF
  on the locked limits, with `CHECKS PASS`, figures as in release 1.1.
* `make signoff-g1000 SIGNOFF_FLAGS=--record`: **SIGNOFF PASS** for the grade on the same locked
  limits, with its own constraints at 1.0 GHz and a goal of `period_ns` at most 1.000, with
  `CHECKS PASS`.
* `signoff run signoff/rcb.toml --release` and `signoff run signoff/rcb_g1000.toml --release`:
  both **SIGNOFF PASS** (31 and 32 passed), with nothing pending.
* `make handoff` and `make handoff-g1000`: `HANDOFF CHECK PASS` for each, every bad view rejected,
  and the grade's LEF pin sections and pin order equal to the base's.
* `make slice-g1000`: `SLICE TRIAL PASS` with the slice's core clock at 1.0 GHz.

The RTL is frozen; it changed after the freeze once in logic (33191f6, ingress ready in the
first reset cycle, record 009) and once in its assertions, with the same netlist (3863886,
record 011). The testbench is locked as released.

| target | limit, base / grade | base `rcb`, 850 MHz | grade `rcb-g1000`, 1.0 GHz | run |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.176 ns / 1.000 ns | met, setup +74.5 ps | met, setup +66.7 ps | sign-off, c14be8c |
| hold at FF | 0 ps | +8.9 ps | +8.9 ps | sign-off, c14be8c |
| hazard-and-ready loop, routed at SS | single cycle, no exception | +177.1 ps into S0, +162.9 ps back to the heads | +129.8 ps into S0, +130.3 ps back to the heads | `make paths`, `make paths-g1000`, c14be8c |
| SRAM read into the forward select, routed at SS | single cycle, no exception | +621.7 ps data, +211.2 ps tag (est.) | +446.4 ps data, +188.6 ps tag (est.) | `make paths`, `make paths-g1000`, c14be8c |
| distinct-entry rate per bank (4 lanes) | 1 beat per cycle | 1.0 | 1.0 | sign-off bench, c14be8c |
| same-entry rate | at least 1/7 | 0.25 | 0.25 | sign-off bench, c14be8c |
| sequential evicting rate per bank | reported | 0.483 | 0.483 | sign-off bench, c14be8c |
| crossing runs at an offset period | the grade: 1.002 ns | - | 7 of 7 pass | `make bench-g1000-offset`, c14be8c |
| clock insertion delay at SS | at most 350 ps | 270.2 ps | 258.9 ps | `make checks`, c14be8c |
| clock skew at SS, SRAM clock pins included | at most 80 ps | 48.2 ps (est.) | 37.3 ps (est.) | `make checks`, c14be8c |
| port registers from the mean clock arrival | 5% of the period: 58.8 / 50 ps | 8.7 ps | 10.1 ps | sign-off `clocks`, c14be8c |
| SLVT share | at most 35% of cells | 3.7% of 42,628 | 4.4% of 43,537 | `make checks`, c14be8c |
| static IR drop per rail | at most 2% | 0.90% worst rail (est.) | 1.16% worst rail (est.); 1.17% with the SRAM power scaled to 1.0 GHz | sign-off, c14be8c; study, record 023 |
| power on the workload, TT | reported | 55.19 mW, leakage 0.804 mW | 61.94 mW, leakage 0.816 mW | sign-off, c14be8c |
| leakage at SS | reported | 1.019 mW | 1.101 mW | `make studies-g1000`, record 023 |
| die area (locked goal) | 14,568.0 to 14,568.4 um2 | 14,568.15 um2 | 14,568.15 um2 | sign-off goals, c14be8c |
| outline, pins and pin order | the grade: the base's | - | equal (sign-off `frozen`; LEF byte for byte) | sign-off, `make handoff-g1000`, c14be8c |
| signal layers | M1 to M7 | no signal above M7 | no signal above M7 | sign-off routing, c14be8c |
| DRC, LVS | no class beyond a stock block's | pass (36 of 150 windows drawn) | pass (36 of 150 windows drawn) | sign-off, c14be8c |
| scan | full scan, 16 chains | 16 chains flushed in the final netlist | 16 chains flushed | `make checks`, c14be8c |
| mutants | 85% and 70% | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off, c14be8c |
| coverage | 90% lines and branches | 99.3% lines, 93.7% branches | 99.3%, 93.7% | sign-off, c14be8c |
| cells | about 48,000 placed (est.) | 35,627 synthesized, 42,628 placed | 36,071 synthesized, 43,537 placed | sign-off, c14be8c |
| hand-off views | GDS, LEF, Liberty per corner, pin order | all written and checked | all written and checked | `make handoff`, `make handoff-g1000`, c14be8c |
| pins in a cluster slice | placed unchanged, every pin reached | 1,097 pins and both supplies, no overflow, no violation | the same | `make slice` 85ebe44 (record 017); `make slice-g1000` c14be8c |
| supply straps in a cluster slice | land on the M9 pins | 26 of 26 | 26 of 26 | as above |
| flat hold at FF in a cluster slice | positive at every boundary path | +22.5 ps worst | +28.85 ps worst | `make slice` 85ebe44 (record 018); `make slice-g1000` c14be8c |

<img src="doc/slice.png" alt="Trial slice: the block with its neighbours' registers at each edge and the parent's M9 straps over it" width="420">

*Trial slice `rcb_slice`, built from the hand-off views of the clean checkout of 85ebe44:
174.2 x 127.4 um, the block at (12.096, 10.8) with its 2.16 um keep-out, the cores' registers
north, L2 east, the fabric west, and the parent's M9 straps over the block's supply pins.*

Closed in this release: the speed grade `rcb-g1000` (runs/ records 020 to 024). The release 1.1
layout, timed at 1.0 GHz, missed by 101.5 ps on a ripple-carry adder stage (16 full adders in one
chain, 958 ps of cells and 3 ps of wire) and by 13.1 ps on the allocator loop (record 020). Its
synthesis had built each adder only as fast as 1.176 ns needed, so the grade is synthesized under
its own constraints, with the same script and RTL, and laid out with the base's settings. That
first run met 1.0 GHz with +66.7 ps at SS and +8.9 ps of hold at FF (records 021, 022), so no
other attempt was needed, and nothing is pending. The grade has its own configuration
(`signoff/rcb_g1000.toml`), constraints, design file, flow variant, hand-off
(`build/handoff_g1000`), trial slice at 1.0 GHz, a section in the integration notes and rows G1
to G9 in the design review.

Open items:

* The sequential evicting stream runs at 0.48 beats per cycle per bank in both designs, bound by
  the three-entry line buffer and grant rule 5 (specification, Performance). No requirement sets
  this rate.
* One mutant of thirty and one of twenty in control logic survive in both designs, within the
  limits (three more were proved equivalent by the check). Neither can be shown at the ports: one
  changes the reset value of bank 0's walk index, which every walk start overwrites, and one drops
  a payload bit from the NaN test of a stored operand, which is never a NaN other than 0x7FFFFFFF
  (`make formal`). The sign-off's proof leaves the register files out and can't settle them
  (design review, section Mutants).
* DRC is judged on 36 of the die's 150 windows, as the sign-off command draws them.
* The timing models read more pessimistic than flat timing on some ports, and never more than
  1.1 ps optimistic. Base: up to 16.7 ps of hold (`ahb_hwdata[1]` at SS) and 6.3 ps of setup on
  eight ports (integration notes, section Views), from the router's own delay calculation, which
  writes the models. Grade: on 249 port checks at SS, mostly ingress inputs, up to 17.0 ps of
  hold and 11.9 ps of setup (integration notes, section Speed grade rcb-g1000); the cause is not
  traced. Neither is mended.
* The hand-off constraints read less setup at SS than the sign-off, which extracts its own
  parasitics: 5.2 ps on the base (record 016), 6.4 ps on the grade (record 022). The difference
  is not traced.
* A tree builder that reads the models' clock paths balances against the early path, which left
  the slice's neighbours ahead of the block's registers: 20.9 ps at SS and 11.7 ps at FF on the
  base, 30.7 and 16.3 ps on the grade. The flat hold figures include it, and the notes say so.
  Nothing in the block was changed for it.
* The slices are trials of the views and not products. The sign-off command does not run on
  them, and we write no DRC or LVS of our own for them; the router's count stands. Their flat
  timing runs in sta, since OpenROAD links a slice flat and can't read the block's SPEF with
  `-path`.
* The grade's crossing runs at 1.002 ns are an `[[extra_bench]]` of its configuration, which the
  sign-off's bench check does not run and which does not count at a release; their verdict is
  `make bench-g1000-offset`'s (in CI).
* Figures that rest on the register files' typical-only Liberty or stated power are estimates:
  the SRAM read paths, the hold at the SRAM inputs, the clock skew, the power and the IR drop.
  The grade's leakage at SS and its IR drop with scaled SRAM power come from study
  configurations (`signoff/study/`), not from its sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | simulation models of the register files with the pins of their LEF views |
| `tb/` | the self-checking testbench (eleven runs), unit benches, the four-state and scan benches, the adder's formal check; locked as released |
| `model/` | reference model in Python, its self-test, the vector generator and the Murphi models |
| `tests/cases/` | vectors and bad inputs that the project writes, with their generators |
| `tests/faults/` | deliberate test bugs that the sign-off's `[[fault]]` entries plant |
| `constraints/` | SDC of the `func` and `shift` modes, for the base (`rcb_*.sdc`) and the grade (`rcb_g1000_*.sdc`) |
| `flow/` | layout settings and hooks: floorplan, pins, macros, grid, scan, clock tree, hand-off; `config_g1000.mk` for the grade |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configurations of the base (`rcb.toml`) and the grade (`rcb_g1000.toml`), the locked limits, and study configurations (`study/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `handoff/` | the pin order written from the final layout |
| `slice/` | the trial slice `rcb_slice`: its netlist generator, constraints (base and grade), layout flow, checks and boundary timing |

## Building

The tools are those of the machine: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `build/` holds every product and is never
committed.

| command | what it does | time |
|---|---|---|
| `make test` | CI: model self-test, function sign-off (bench, coverage, mutants), the bench from random starts, synthesis, flow through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan and scan targets; for the grade, its bench (`bench-g1000`), its crossing runs at 1.002 ns (`bench-g1000-offset`) and its early sign-off on its own placed layout (`early-g1000`) | about 11 min |
| `make bench-random-start` | the ten bench runs in the four-state simulator from three random two-state starts of the block (part of `make test`) | about 15 s |
| `make finish` | synthesis and the whole layout to GDS | about 3 min |
| `make handoff` | after `finish`, the views in `build/handoff/` (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for each mode and corner, pin order) and their check, which ends in `HANDOFF CHECK PASS` or fails | about 7 min, 3.5 of it the views and check |
| `make signoff` | rebuilds everything from the checkout, runs the whole sign-off, `make checks` and `make paths` (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv) | about 20 min |
| `make slice` | after `handoff`, the trial slice: its layout from the hand-off views, pin, route and strap checks with their bad inputs, boundary timing with the models and flat at SS, TT and FF, the model check with its bad input, hold repair and pictures; ends in `SLICE TRIAL PASS` | about 8 min after `handoff` |
| `make paths` | the worst setup path at SS and hold path at FF by group, from the last whole sign-off's database and extraction | about 3 min |
| `make finish-g1000`, `make signoff-g1000`, `make handoff-g1000`, `make paths-g1000`, `make slice-g1000` | the same for the 1.0 GHz grade, in `build/flow/results/asap7/rcb/g1000`, `build/signoff/rcb_g1000`, `build/handoff_g1000`, `build/checks_g1000` and `build/slice_g1000`; `signoff-g1000` builds the base layout first (the grade's frozen start), and `handoff-g1000` the base's views, whose pins the grade's must equal | about 3, 27, 10, 3 and 8 min |
| `make reading-g1000` | the base layout timed at 1.0 GHz, with the worst path of each group cell by cell (record 020) | about 15 min |
| `make g1000-period-case` | the grade's period goal on constraints with a 1.05 ns clock, which it must reject | about 4 min |
| `make studies-g1000` | power at SS of both designs and the grade's IR drop with the SRAM power scaled to 1.0 GHz (record 023) | about 17 min |
| `make model` | the Murphi protocol models (outside CI) | minutes |
| `make formal` | the formal check of the adder's outputs with an all-ones exponent (outside CI) | seconds |

`make -f flow/flow.mk handoff` writes and checks the views of the layout already in `build/`
without rebuilding it. `make -f flow/flow.mk handoff-check-cases` runs the check on the broken
views of `tests/cases/handoff` and expects each to fail, and `make -f flow/flow.mk handoff-figures`
prints the figures of the integration notes.

The test command is `make test`.

# Orangutan-RCB

The reduction combining buffer `rcb` of a GPU processing cluster: four ingress ports take
bulk reduce-stores from the cluster's cores as 16-byte beats of four FP32 values, two
accumulation banks add beats to the same address in on-chip lines (three SRAMs each), and a
drain unit sends each combined line to L2 once, as a 256-bit reduction request over a credit
link. An AHB-Lite slave on the fabric clock holds the enable, the flush command and the
counters. The block is one flat ASAP7 layout. Two designs stand side by side: the base `rcb`,
closed at 850 MHz at the slow corner, and the speed grade `rcb-g1000`, the same RTL, outline and
pins closed at 1.0 GHz. Both carry spare cells in their base layers for metal-only changes, and
each comes in three steppings: A0 as laid out, the metal revision A1, in which a flush ends only
once L2 has returned every credit, and the all-layer stepping B0, which carries A1's function in
its RTL and clocks each register-file port only in the cycles that use it. The derivative
`rcb-l128` carries A1's function with 128 lines per bank in twelve register files, on a larger die
of its own.

<img src="doc/layout.png" alt="Final layout of the base design A0: six register files on the south edge, ingress pins on the north edge" width="420"> <img src="doc/layout_b0.png" alt="Final layout of the base design's stepping B0 on the same floorplan" width="420">

*Final layouts of the base `rcb`, 147.8 x 98.6 um, with their clock nets: left A0 from the clean
checkout of a22fcaf, right B0 from f99bc70. Six register files on the south edge, ingress pins
north, L2 east, AHB west, clock at the south-west corner. B0 keeps A0's floorplan, pins and grid
and is laid out again on every layer. A0's spare clusters are marked in
`doc/layout_spares.png`; the grade's pictures are `doc/layout_g1000.png` and
`doc/layout_spares_g1000.png`.*

## Status: Release 1.6

Release 1.6 holds seven designs: A0 and A1 of the base `rcb` and of the speed grade `rcb-g1000`,
unchanged since release 1.4, the derivative `rcb-l128`, unchanged since release 1.5, and stepping
B0 of both designs, released here for the first time. A0, A1 and the derivative keep their RTL
and bench, and their layouts are built again byte for byte (`make rebuild-compare`). `make
signoff` signs off all seven, each with its checks and path report, in two lanes side by side.

Release 1.6 is commit d2d67ba. Every figure below comes from one clean clone of it with an empty
`build/` (runs/ record 032):

* `make signoff SIGNOFF_FLAGS=--release`: **SIGNOFF PASS** for all seven, rcb (32 passed),
  rcb-a1 (31), rcb-g1000 (32), rcb-g1000-a1 (31), rcb-l128 (31), rcb-b0 (32) and rcb-g1000-b0
  (32), each with `CHECKS PASS` and nothing pending, in 107 min with the two lanes side by side.
  Every `record` check passed 20 of 20 items, and B0's `faults` items caught both planted gate
  faults.
* The final DEFs of A0, A1 and the derivative equal release 1.5's byte for byte, and B0's equal
  those of the first B0 runs, whose rows `runs/signoff.csv` holds (f99bc70).
* In the same clone: B0's three wrong RTLs rejected, its two proofs and their bad inputs, and its
  unit case.
* CI (`.ci/run`, that is `make test`) passed on a clean clone with an empty `HOME`.

### Stepping B0 of both designs

B0 is an all-layer stepping and a drop-in part for A0 and A1: the same top `rcb`, ports, pin
positions and order, outline, macro placement and supply pins, with its LEF and pin order equal
to A0's byte for byte. Its function is A1's, now in the RTL. In each register-file wrapper the
read and write clocks pass clock gates of their own (`u_read_gate`, `u_write_gate`), enabled by
the port's own enable, so a file port is clocked only in the cycles that use it (specification,
section Stepping B0). The released sources stay as they are: `make b0-copy` applies A1's patches
and then `steppings/b0/` (RTL, the bank bench's register-file models, proofs) to a copy in
`build/b0`, and the flow lays it out as the variants `b0` and `g1000_b0` on A0's floorplan, grid
and spare plan. Its sign-off configurations are `signoff/rcb_b0.toml` (`rcb-b0`) and
`signoff/rcb_g1000_b0.toml` (`rcb-g1000-b0`), with the locked `signoff/rcb.limits.toml` and power
goals of 45.0 and 50.9 mW. Its views are in `build/handoff_b0` and `build/handoff_g1000_b0`.

Its targets row by row, against A1 of the same design, from the release's clean clone of d2d67ba, whose B0 layouts equal those of f99bc70 byte for byte (runs/ record 032):

| target | limit | `rcb` B0 (A1) | `rcb-g1000` B0 (A1) | run |
|---|---|---|---|---|
| power on the workload, TT | at most 45.0 / 50.9 mW (goal) | 42.35 mW (55.31), est. | 47.16 mW (62.13), est. | sign-off `goals` |
| of which register files | reported | 31.72 mW (44.55) | 34.32 mW (49.44) | sign-off `power` |
| core clock at SS | 1.176 / 1.000 ns | setup +70.3 ps (+81.5) | setup +75.5 ps (+73.0) | sign-off |
| hold at FF | 0 ps | +7.5 ps (+4.5) | +5.2 ps (+8.5) | sign-off |
| hazard-and-ready loop at SS | single cycle, no exception | +137.7 ps into S0 (+197.8), +127.1 ps back to the heads (+219.3) | +149.4 (+152.6), +145.5 ps (+150.0) | `make paths-b0`, `make paths-g1000-b0` |
| SRAM read into S1 at SS | single cycle, no exception | +614.9 ps data (+645.9), +169.9 ps tag (+179.8), est. | +477.7 (+439.2), +188.4 ps (+182.2), est. | as above |
| register-file clock gate enables | setup at SS and hold at FF met; no gate in either loop | 12 gates, worst +351.4 ps setup, +108.9 ps hold; every start point in its own bank | 12 gates, +293.7 ps, +102.3 ps; the same | as above |
| clock insertion delay at SS | at most 350 ps | 275.0 ps (267.9) | 276.6 ps (264.2) | `make checks-b0`, `make checks-g1000-b0` |
| clock skew at SS, register-file pins included | at most 80 ps | 34.9 ps (34.3), est. | 42.6 ps (36.8), est. | as above |
| clock slew at TT | at most 60 ps | 44.3 ps (52.2) | 49.7 ps (49.0) | sign-off `clocks` |
| static IR drop, VDD / VSS | at most 2% | 0.53% / 0.61% (0.75% / 0.90%), est. | 0.61% / 0.66% (0.84% / 1.01%), est. | sign-off `ir` |
| SLVT share | at most 35% of cells | 3.9% of 43,517 (3.5% of 43,568) | 5.5% of 43,805 (3.4% of 44,128) | `make checks-b0`, `make checks-g1000-b0` |
| cells | about 48,000 placed | 35,534 synthesized, 43,517 placed (35,445, 43,568) | 35,459, 43,805 (36,028, 44,128) | sign-off |
| distinct-entry, same-entry, sequential rates | 1, at least 1/7, reported | 1.0, 0.25, 0.483 (the same) | the same | sign-off bench |
| flush lengths seen by software | A1's, asserted exactly | idle 206, last credit back at the walk's end 207 cycles (the same) | the same | bench flush_phases, flush_credits |
| mutants | 85% and 70% | 29 of 30, 19 of 20 (the same) | 29 of 30, 19 of 20 (the same); 28 of 30 in its first run | sign-off |
| coverage | 90% lines and branches | 99.3% lines, 93.7% branches (the same) | the same | sign-off |
| outline, pins, pin order | A0's | equal (sign-off `frozen`; LEF and pin order equal to A0's byte for byte) | the same | sign-off, `make handoff-b0`, `make handoff-g1000-b0` |
| hand-off views | as A0's, checked | `HANDOFF CHECK PASS`; ten bad views rejected | the same | `make handoff-b0`, `make handoff-check-cases-b0`, and the grade's |
| trial slice | every pin reached, straps on the pins, flat hold positive | 1,097 pins, 26 of 26 straps, +27.4 ps worst flat hold at FF; models within the notes' pessimism list | - | `make slice-b0` |
| scan, four-state start | every chain flushed; no control output unknown after reset | 16 chains; pass on RTL and netlist | the same | `make checks-b0`, `make checks-g1000-b0` |

Figures marked est. rest on the register files' typical-only Liberty or stated power. A1's figures
are those of release 1.5's clean clone, whose A1 layouts release 1.6 built again byte for byte.

Closed for B0 in release 1.6 (runs/ record 032):

* Power: 23.4% and 24.1% below A0 and A1, both goals met at the first layout of each design.
  The register files' power fell by 12.8 and 15.1 mW, and every other part moved by 0.1 mW at
  most.
* The twelve gates of each design, their enables and the scan argument for tying their test
  enable low are in the specification; `make paths-b0` and `make paths-g1000-b0` show every gate
  enable starting at registers of its own bank, none in either loop (design review B1).
* The grade's power goal is 50.9 mW, 18.1% below A0 (design review B2).
* Design review A1-6: the line-buffer and drain terms of EMPTY are proved redundant on B0's RTL by `make formal-b0` (abc pdr, the whole core in the model), both under the link's credit rule and with the credit input free, and B0 keeps them (specification, section The EMPTY terms). The bad input that drops the credit rule does not fail, against what design review B3 expected; the bad input that fails judges every cycle of EMPTY, settled or not (`make formal-b0-case`).
* Wrong RTLs aimed at the gates (a write gate a cycle late, a data read gate without the flush
  walk, a tag write gate without the initialization) each fail a bench run (`make
  b0-bench-cases`, in CI), and two of them are `[[fault]]` entries of both configurations. The
  bank unit bench runs on B0 with register-file models that read X after a cycle without a clock
  edge (`make unit`, `make unit-case-b0`).
* Mutant 21, which the grade B0's first sign-off counted as a survivor, is proved equivalent on B0's RTL by `make formal-b0-forward` (abc pdr, in CI), whose two bad inputs fail (design review B4). The release run's own proof settled it too.
* CI runs B0's bench and wrong RTLs and the base B0's placement with its early sign-off and
  floorplan check: CI took 20 min 44 s on a clean clone of 0316939 and 23 min 49 s on one of 67a3362, against 16 min 10 s at release 1.5.

Open for B0:

* The base's loops lost 60 and 92 ps against A1 (and the data read 31 ps, the worst setup
  11 ps), since the new synthesis and the repair left slower cells on them; each still meets its
  requirement, and nothing was changed for it (record 032). The grade lost no figure by more than
  10 ps.
* The base B0's timing models read up to 19.0 ps more pessimistic than flat timing (hold at
  `ahb_hwdata[1]`) and up to 14.9 ps on the ingress inputs (integration notes, section Stepping
  B0); the slice's check holds them to that list. The grade's views had no slice.
* Mutants 22 and 97 survive, as on A0 and A1, and no input can show them.
* The bank bench's register-file models are stricter than the macro (a read word lasts one cycle)
  and caught nothing that the macro's model missed in four wrong read gates, only earlier and as X.
* With the initialization unclocked, the four-state bench fails at power-up on unknown outputs
  before any core reset, so that wrong RTL never reaches the core-reset check itself.

### Derivative rcb-l128, as in release 1.5

`rcb-l128` is the function of A1 with 128 lines per bank: the index is address bits 12:6 and the
tag bits 35:13, and each bank holds its lines in pairs of register files (lines 0 to 63 and 64 to
127), twelve files in all (specification, section Derivative rcb-l128). Ports, pin order per edge,
clocks, modes, port budgets, latencies, rates and registers are those of `rcb`. An idle flush
takes 398 cycles where `rcb` takes 206. The released sources stay as they are: `make l128-copy`
applies A1's patches and then the series in `derivatives/l128/` (RTL, register-file models,
reference model, bench, protocol models, unit benches, four-state benches, flow settings, formal
check) to a copy in `build/l128`, and the flow takes it as the variant `l128` with its own
outline, floorplan, pins, constraints and views (`flow/config_l128.mk`, `flow/outline_l128.mk`,
`constraints/rcb_l128_*.sdc`, `handoff/rcb_l128_pins.txt`). The top and every view name come from
the flow variable `RCB_TOP`, which defaults to `rcb`. Its sign-off configuration is
`signoff/rcb_l128.toml` with the locked `signoff/rcb_l128.limits.toml`, whose outline goal holds
the die of the RTL freeze.

Its RTL has been frozen since 58e11ff. The closing layout (bcb3a7e) keeps that RTL, outline,
floorplan and pins, with the register files' clock buffers on measured nets and the far input
buffers at their pins (runs/ record 031). Its targets, row by row, from release 1.5's clean clone
of 9426f44 (marked release) or from the run named:

| target | limit | `rcb-l128` | run |
|---|---|---|---|
| core clock at SS | 1.176 ns | setup +77.0 ps | sign-off, release |
| hold at FF | 0 ps | +8.1 ps | sign-off, release |
| hazard-and-ready loop at SS | single cycle, no exception | +150.7 ps into S0, +137.9 ps back to the heads | `make paths-l128`, release |
| SRAM read into S1 at SS | single cycle, no exception | +510.6 ps data, +170.5 ps tag, est. | `make paths-l128`, release |
| clock insertion delay at SS | at most 350 ps | 278.6 ps | `make checks-l128`, release |
| clock skew at SS, register-file clock pins included | at most 80 ps | 37.2 ps, est. (files at 241.4 to 254.6 ps, registers at 244.3 to 278.6 ps) | `make checks-l128`, release |
| clock slew at TT | at most 60 ps | 40.9 ps | sign-off `clocks`, release |
| SLVT share | at most 35% of cells | 2.2% of 45,048 | `make checks-l128`, release |
| static IR drop, VDD / VSS | at most 2% | 0.66% / 0.64%, est. | sign-off `ir`, release |
| power on the workload, TT | reported | 59.62 mW, of which register files 48.22 mW, est.; leakage 1.57 mW | sign-off `power`, release |
| die area (locked goal) | 17,759.2 to 17,759.6 um2 | 17,759.42 um2, 163.215 x 108.810 um | sign-off `goals`, release |
| utilization | 54% at the RTL freeze, every flop at scan area | 54.12% at the freeze; 59.65% placed | `make outline-l128`, 58e11ff; sign-off, release |
| cells | 92,000 at most; planned 36,000 synthesized, 46,000 placed | 36,281 synthesized, 45,048 placed | sign-off, release |
| distinct-entry rate per bank (4 lanes) | 1 beat per cycle | 1.0 | sign-off bench, release |
| same-entry rate | at least 1/7 | 0.25 | sign-off bench, release |
| sequential evicting rate per bank | reported | 0.483 | sign-off bench, release |
| mutants | 85% and 70% | 28 of 30 (one more proved equivalent), 19 of 20 | sign-off, release |
| coverage | 90% lines and branches | 99.3% lines, 93.8% branches | sign-off, release |
| flush lengths seen by software | the specification's, asserted exactly | idle 398, lines at 0 and 127 399, one or two credits held 400, three held 426, lines behind held credits 446, first after a core reset 436 cycles | bench flush_phases, flush_credits, release |
| pins in a cluster slice | placed unchanged, every pin reached | 1,097 pins and both supplies, global route overflow 0, no violation | `make slice-l128`, bcb3a7e |
| supply straps in a cluster slice | land on the M9 pins | 30 of 30 | as above |
| flat hold at FF in a cluster slice | positive at every boundary path | +28.5 ps worst (`ahb_hresp`), 1,014 paths a mode | as above |
| hand-off views | as `rcb`'s, checked | `HANDOFF CHECK PASS` on `rcb_l128.*`; ten bad views rejected | `make handoff-l128`, release; `make handoff-check-cases-l128`, bcb3a7e |
| signal layers, DRC, LVS | M1 to M7; no class beyond a stock block's | pass | sign-off, release |

Figures marked est. rest on the register files' typical-only Liberty or stated power, as in
`rcb`.

Closed for the derivative in release 1.5 (runs/ record 031):

* The outline goal of its locked limits passes on the closing layout, with no pin, row, site or
  macro moved.
* Its file clocks (design review L6): the tree script measured that the files' gates add 19 to 38
  ps that its pick of a net left out, and the west tag column had no early net in reach. Each
  gated file now tries the six best-estimated nets within 80 um and keeps the one that measured
  best. Skew over every sink went from 76.3 to 37.2 ps and insertion from 319.2 to 278.6 ps. The
  tag read gained 53.9 ps (+170.5, against `rcb`'s +180.0) and the data read 37.1 ps.
* Mutant 21 is proved equivalent by `make formal-l128` (abc pdr, in CI), with the allocator and
  both banks in the model and the register files' data free (design review L9).
* Wrong RTLs aimed at the reset checks: an initialization that resumes after a core reset and a
  walk that goes on through one each fail run core_reset (`make l128-bench-cases`, in CI; design
  review L10), and the configuration's two `[[fault]]` entries plant them for the sign-off's
  `faults` item.
* The message model with both banks on both files finishes with a symmetry reduction (`make
  model-l128-full`: 14,992,588 states, 359 s), and the pipeline model has the tag initialization,
  with four wrong models that fail it (`make model-l128-case`).
* `[[rebuilt]]` entries hold the pin order and the spare map.
* The hand-off views with `HANDOFF CHECK PASS`, their bad views rejected, a section Derivative
  rcb-l128 in the integration notes, and the trial slice (`make slice-l128`: `SLICE TRIAL PASS`,
  its model check holding the models to the notes' pessimism list). Input buffers more
  than 15 um from their pins now stand at them, so the timing models no longer read
  `l2_credit`'s hold 4.9 ps optimistic (design review L11).
* `make signoff` signs off the derivative too, and A0 and A1 of both designs still build byte for
  byte (`make rebuild-compare` at 1b22d13: 26 files the same).

Open for the derivative:

* Mutants 22 and 97 survive as on `rcb`, and the sign-off's own proof does not settle mutant 21,
  which counts as a survivor in its tally (28 of 30).
* The walk fault is caught first by the resets during a short flush in the same run. The walk
  check alone catches it only with those left out.
* The loops read 50 to 80 ps below `rcb`'s and move by up to 30 ps from one tree to the next
  with the repairs that follow; not traced further.
* The timing models read up to 19.5 ps more pessimistic than flat timing on some AHB and ingress
  ports (integration notes, section Derivative rcb-l128); the slice's check holds them to that
  list.
* The two-port pipeline models take 188 and 193 s of their 300 s limit.

<img src="doc/layout_l128.png" alt="Final layout of the derivative rcb-l128: twelve register files in six columns of two on the south edge" width="420"> <img src="doc/slice_l128.png" alt="Trial slice of the derivative with its neighbours and the parent's M9 straps" width="420">

*Left: the derivative's closing layout (bcb3a7e), 163.2 x 108.8 um, twelve register files in six
columns of two on the south edge. Right: its trial slice, built from its hand-off views.*

### A0 and A1 of both designs, as in release 1.4

Release 1.4 holds A0 and A1 of both designs. A0 is release 1.3's stepping, unchanged: the same
RTL, bench and flow, and a layout that is built again byte for byte. A1 is its first metal
revision: a flush now ends only once L2 has returned every credit, so flush busy falling tells
software that L2 has applied every line (specification, section Metal revision A1). A1 is made on
each design's routed A0 layout by a scripted metal-only change of four spare cells, and is signed
off on its own configuration with the same locked limits (`signoff/rcb_a1.toml`,
`signoff/rcb_g1000_a1.toml`). Its RTL, bench, model and unit-bench changes are patches in
`eco/a1/` that `make` applies to a copy in `build/a1`, so `tb/` stays as locked and `make` still
builds A0. Release 1.4's `make signoff` signed off these four, A0 and then A1 of each design.

Release 1.4 is commit 7f045c2. Every figure below comes from one clean clone of it with an empty
`build/` (runs/ record 029), where A0 is built again byte for byte and A1's layouts equal those of
the first A1 runs (record 028):

* `make signoff SIGNOFF_FLAGS=--release`: **SIGNOFF PASS** for all four, rcb (32 passed),
  rcb-a1 (31), rcb-g1000 (32) and rcb-g1000-a1 (31), each with `CHECKS PASS` and nothing
  pending, in 101 min. The A1 rows in `runs/signoff.csv` come from each A1 configuration's first
  run with `--record` (record 028), which the release's `record` check held to 20 of 20 items.
  A1: no cell added, removed, moved or resized; base layers, pins, pin order and outline unchanged
  against A0's routed layout; equivalence against the netlist synthesized from the patched copy.
* `make handoff-a1`, `make handoff-g1000-a1`: `HANDOFF CHECK PASS` for each, every bad view
  rejected, LEF and pin order equal to A0's byte for byte, and 10 GDS layers that differ from
  A0's (M2 to M6, V1 to V5), none of them a base layer.
* A1's bad inputs: equivalence rejects the patch with one literal changed and the compare of
  `credits[2]` alone (`make a1-equiv-cases`); the patched bench fails on A0's RTL at its new
  checks (`make a1-bench-on-a0`, in CI); A0's message model fails A1's new assertion (`make
  model-a1-case`); a moved cell fails the GDS layer check on 16 base layers (`make
  gds-layers-case`).
* `make unit` (new, in CI): every unit bench on A0 and A1, 274 runs, passing with 6 listed misses
  that lie in the benches (design review A1-8).

A1 beside A0, from the clean clone of 7f045c2 (runs/ records 028 and 029):

| figure | base A0 | base A1 | grade A0 | grade A1 | run |
|---|---|---|---|---|---|
| setup at SS | +81.5 ps | +81.5 ps | +73.0 ps | +73.0 ps | sign-off |
| hold at FF | +4.5 ps | +4.5 ps | +8.2 ps | +8.5 ps | sign-off |
| loop into S0 / back to the heads at SS | +197.8 / +219.3 ps | +197.8 / +219.3 ps | +152.6 / +150.0 ps | +152.6 / +150.0 ps | `make paths` |
| new logic at SS (setup) / FF (hold) | - | +430.8 / +104.3 ps | - | +247.9 / +108.6 ps | `make a1-paths` |
| nets rerouted; cells added, removed, moved | - | 10; 0, 0, 0 | - | 10; 0, 0, 0 | sign-off `frozen` |
| clock insertion / skew at SS | 267.9 / 34.3 ps | 267.9 / 34.3 ps | 264.2 / 36.7 ps | 264.2 / 36.8 ps | `make checks` |
| IR drop, worst rail | 0.90%, est. | 0.90%, est. | 1.01%, est. | 1.01%, est. | sign-off |
| power on the workload, TT | 55.31 mW | 55.31 mW | 62.12 mW | 62.13 mW | sign-off |
| mutants, all / control | 29/30, 19/20 (28/30 in 1.3) | 29/30, 19/20 | 29/30, 19/20 | 29/30, 19/20 | sign-off |
| flush of an idle block / lines at index 0 and 63 | 206 / 206 cycles | 206 / 207 cycles | the same | the same | bench flush_phases |

No A1 figure lost 10 ps or 2% against A0. Release 1.3's base sign-off counted mutant 21 as a
survivor because the check's own proof was stopped by its 15 s CPU limit (record 028); all four
sign-offs of this release proved it equivalent.

A0 of both designs, as signed off in release 1.3 (a22fcaf) and rebuilt unchanged:

| target | limit, base / grade | base `rcb` A0, 1.3 (1.2) | grade `rcb-g1000` A0, 1.3 (1.2) | run |
|---|---|---|---|---|
| core clock at SS (0.63 V, 100 C) | 1.176 ns / 1.000 ns | setup +81.5 ps (+74.5) | setup +73.0 ps (+66.7) | sign-off, a22fcaf |
| hold at FF | 0 ps | +4.5 ps (+8.9) | +8.2 ps (+8.9) | sign-off, a22fcaf |
| hazard-and-ready loop, routed at SS | single cycle, no exception | +197.8 ps into S0, +219.3 ps back to the heads (+177.1, +162.9) | +152.6, +150.0 ps (+129.8, +130.3) | `make paths`, `make paths-g1000`, a22fcaf |
| SRAM read into the forward select, routed at SS | single cycle, no exception | +645.9 ps data, +180.0 ps tag, est. (+621.7, +211.2) | +439.9, +182.1 ps, est. (+446.4, +188.6) | as above |
| port paths at SS, input / output | the budgets | +191.1 / +274.0 ps (+156.4 / +268.5) | +87.3 / +143.8 ps (+78.0 / +134.1) | as above |
| distinct-entry rate per bank (4 lanes) | 1 beat per cycle | 1.0 (1.0) | 1.0 (1.0) | sign-off bench, a22fcaf |
| same-entry rate | at least 1/7 | 0.25 (0.25) | 0.25 (0.25) | sign-off bench, a22fcaf |
| sequential evicting rate per bank | reported | 0.483 (0.483) | 0.483 (0.483) | sign-off bench, a22fcaf |
| crossing runs at an offset period | the grade: 1.002 ns | - | 7 of 7 pass (7 of 7) | `make bench-g1000-offset`, a22fcaf |
| clock insertion delay at SS | at most 350 ps | 267.9 ps; 263.6 without the spare flops (270.2) | 264.2 ps; 261.9 without (258.9) | `make checks`, a22fcaf |
| clock skew at SS, SRAM clock pins included | at most 80 ps | 34.3 ps; 29.9 without the spare flops, est. (48.2) | 36.7 ps; 34.4 without, est. (37.3) | `make checks`, a22fcaf |
| clock slew at TT | at most 60 ps | 52.2 ps at a spare flop (26.3) | 49.0 ps at a spare flop (32.6) | sign-off `clocks`, a22fcaf |
| port registers from the mean clock arrival | 5% of the period: 58.8 / 50 ps | 9.8 ps (8.7) | 9.8 ps (10.1) | sign-off `clocks`, a22fcaf |
| SLVT share | at most 35% of cells | 3.5% of 43,568 (3.7% of 42,628) | 3.4% of 44,128 (4.4% of 43,537) | `make checks`, a22fcaf |
| static IR drop per rail | at most 2% | 0.90% worst rail, est. (0.90%) | 1.01%, est. (1.16%); 1.05% with the SRAM power scaled (1.17%) | sign-off and study, a22fcaf |
| power on the workload, TT | reported | 55.31 mW, leakage 0.802 mW (55.19, 0.804) | 62.12 mW, leakage 0.816 mW (61.94, 0.816) | sign-off, a22fcaf |
| leakage at SS | reported | 1.002 mW (1.019) | 1.107 mW (1.101) | `make studies-g1000`, a22fcaf |
| die area (locked goal) | 14,568.0 to 14,568.4 um2 | 14,568.15 um2 | 14,568.15 um2 | sign-off goals, a22fcaf |
| outline, pins and pin order | release 1.2's | equal (sign-off `frozen`; a moved pin is rejected) | equal (sign-off `frozen`; LEF byte for byte the base's) | sign-off, `make frozen-pin-case`, `make handoff-g1000`, a22fcaf |
| spare cells | 50 to 55 clusters, 1% to 3% of cells, every row point within 20 um of each kind | 54 clusters, 864 cells (1.98%), worst reach 17.7 um | 54, 864 (1.96%), 18.1 um | `make spares`, spare check of the final layouts, a22fcaf |
| metal-only change | SIGNOFF PASS, nothing pending, no cell added, removed or moved | SIGNOFF PASS; 14 nets rerouted; setup +81.5 ps, hold +4.5 ps, as at its start | SIGNOFF PASS; 13 nets rerouted; setup +72.5 ps (start +73.0), hold +8.2 ps | `make signoff-eco-trial`, `make signoff-eco-trial-g1000`, a22fcaf |
| signal layers | M1 to M7 | no signal above M7 | no signal above M7 | sign-off routing, a22fcaf |
| DRC, LVS | no class beyond a stock block's | pass (36 of 150 windows drawn) | pass (36 of 150 windows drawn) | sign-off, a22fcaf |
| scan | full scan, 16 chains | 16 chains flushed in the final netlist; 108 spare flops off them | the same | `make checks`, a22fcaf |
| mutants | 85% and 70% | 28 of 30, 19 of 20 (29 of 30, 19 of 20); 29 of 30 in release 1.4's run | 29 of 30, 19 of 20 (the same) | sign-off, a22fcaf; 7f045c2 |
| coverage | 90% lines and branches | 99.3% lines, 93.7% branches | 99.3%, 93.7% | sign-off, a22fcaf |
| cells | about 48,000 placed (est.) | 35,627 synthesized, 43,568 placed (42,628) | 36,071 synthesized, 44,128 placed (43,537) | sign-off, a22fcaf |
| hold buffers | reported | 3,847 (3,569) | 3,908 (4,076) | final layouts, a22fcaf |
| hand-off views | GDS, LEF, Liberty per corner, pin order, spare map | all written and checked | all written and checked | `make handoff`, `make handoff-g1000`, a22fcaf |
| pins in a cluster slice | placed unchanged, every pin reached | 1,097 pins and both supplies, no overflow, no violation | the same | `make slice`, `make slice-g1000`, a22fcaf |
| supply straps in a cluster slice | land on the M9 pins | 26 of 26 | 26 of 26 | as above |
| flat hold at FF in a cluster slice | positive at every boundary path | +20.6 ps worst (+22.5) | +24.8 ps worst (+28.85) | as above |

Release 1.2's figures, in parentheses, are those of the clean checkout of c14be8c. Runs/ record
025 traces every figure that lost more than 10 ps of slack or 2%. The largest: the base's tag read
(-31.2 ps, now at bank 1's tag file, clocked later), its hold at the ingress inputs (4.5 ps at FF,
on a 60 um path to a late-clocked FIFO register), the clock slew at the spare flops (design
review S11) and the base's hold buffers (+7.8%, from a wider spread of register clock arrivals at
FF).

<img src="doc/slice.png" alt="Trial slice: the block with its neighbours' registers at each edge and the parent's M9 straps over it" width="420">

*Trial slice `rcb_slice`, built from the hand-off views of the clean checkout of 85ebe44:
174.2 x 127.4 um, the block at (12.096, 10.8) with its 2.16 um keep-out, the cores' registers
north, L2 east, the fabric west, and the parent's M9 straps over the block's supply pins.*

Closed in release 1.4: metal revision A1 of both designs (runs/ records 028 and 029). The netlist
change ORs a full three-bit compare of the credit count into the net that ends the flush's EMPTY
phase, with a NAND2, OR2, NOR2 and inverter of spare cluster c11 (`eco/a1/rcb.eco`,
`eco/a1/rcb_g1000.eco`), and the spare maps mark them used (`handoff/rcb_a1_spares.csv`,
`handoff/rcb_g1000_a1_spares.csv`; the maps now carry a state column). The patched bench adds
the run flush_credits and checks at every flush acknowledge that L2 holds no request of this
link; the reference and message models wait for the credits too, and the message model proves
its new assertion in 2,377,796 states. The specification, the interface document and the
integration notes each have a section on A1, and the design review rows A1-1 to A1-8. Release
1.3 (6fdba41) put the spare cells in and proved a metal-only trial on each design (records 025
to 027).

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
* A1 makes the EMPTY condition's line-buffer and drain terms look redundant: hand-placed mutants
  that drop either fail no bench run, and the sign-off's draw picked neither. It is not proved
  (design review A1-6).
* Six unit bench runs fail for reasons in the benches, not the design, and are listed in
  `tests/unit_misses.txt` (design review A1-8).
* DRC is judged on 36 of the die's 150 windows, as the sign-off command draws them.
* The timing models read more pessimistic than flat timing on some ports, and never more than
  1.0 ps optimistic. Base: up to 16.1 ps of hold (`ahb_hwdata[1]` at SS) and 6.6 ps of setup on
  ten port checks (integration notes, section Views), from the router's own delay calculation,
  which writes the models. Grade: on 288 port checks at SS, mostly ingress inputs, up to 19.3 ps
  of hold and 12.9 ps of setup (integration notes, section Speed grade rcb-g1000); the cause is
  not traced. The lists follow each layout, and the checks hold the models to them. Neither is
  mended.
* The hand-off constraints read less setup at SS than the sign-off, which extracts its own
  parasitics: 4.2 ps on the base (77.3 against 81.5 ps), 6.5 ps on the grade (66.6 against
  73.0 ps). The difference is not traced.
* A tree builder that reads the models' clock paths balances against the early path, which left
  the slice's neighbours ahead of the block's registers: 15.6 ps at SS and 9.3 ps at FF on the
  base, 18.8 and 11.6 ps on the grade. The flat hold figures include it, and the notes say so.
* The spare flops have the worst clock slew of each design (52.2 and 49.0 ps at TT, 60 allowed),
  where the nearest free-running leaf is far (design review S11). A used spare flop is not
  scanned unless the change inserts it into a chain (design review S10; integration notes).
* The metal-only stage's retry on a pin without access (DRT-1231) has never run: the router did
  not stop there in any trial.
* The slices are trials of the views and not products. The sign-off command does not run on
  them, and we write no DRC or LVS of our own for them; the router's count stands. Their flat
  timing runs in sta, since OpenROAD links a slice flat and can't read the block's SPEF with
  `-path`.
* The grade's crossing runs at 1.002 ns are an `[[extra_bench]]` of its configuration, which the
  sign-off's bench check does not run and which does not count at a release; their verdict is
  `make bench-g1000-offset`'s (in CI).
* Figures that rest on the register files' typical-only Liberty or stated power are estimates:
  the SRAM read paths, the hold at the SRAM inputs, the clock skew, the power and the IR drop.
  The leakage at SS and the grade's IR drop with scaled SRAM power come from study
  configurations (`signoff/study/`), not from the sign-offs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `macros/` | simulation models of the register files with the pins of their LEF views |
| `tb/` | the self-checking testbench (eleven runs; A1's patched copy has twelve), unit benches, the four-state and scan benches, the adder's formal check; locked as released |
| `model/` | reference model in Python, its self-test, the vector generator and the Murphi models |
| `tests/cases/` | vectors and bad inputs that the project writes, with their generators; `tests/unit_misses.txt`, the listed unit bench misses |
| `steppings/b0/` | stepping B0's patch series on top of A1's: the register-file clock gates in the RTL, the bank bench's register-file models, its proofs |
| `derivatives/l128/` | the derivative's patch series on top of A1's: RTL, register-file models, reference model, bench, protocol models, unit benches, four-state benches, its design file's flow settings, its tag-forward proof |
| `eco/` | the patches of the metal-only trials, one for each design; `eco/a1/`, revision A1: patches of the RTL, bench, unit benches and models, and the netlist change of each design |
| `tests/faults/` | deliberate test bugs that the sign-off's `[[fault]]` entries plant |
| `constraints/` | SDC of the `func` and `shift` modes, for the base (`rcb_*.sdc`), the grade (`rcb_g1000_*.sdc`) and the derivative (`rcb_l128_*.sdc`) |
| `flow/` | layout settings and hooks: floorplan, pins, macros, grid, scan, spare cells, clock tree, metal-only changes, hand-off; `config_g1000.mk` for the grade, `config_l128.mk` and `outline_l128.mk` for the derivative |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configurations of the base (`rcb.toml`), the grade (`rcb_g1000.toml`), their A1 revisions (`rcb_a1.toml`, `rcb_g1000_a1.toml`) and their metal-only trials (`rcb_eco_trial.toml`, `rcb_g1000_eco_trial.toml`), the derivative (`rcb_l128.toml`), stepping B0 of both designs (`rcb_b0.toml`, `rcb_g1000_b0.toml`), the locked limits of `rcb` and of the derivative, the frozen reference of release 1.2 (`frozen/`) and study configurations (`study/`) |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `handoff/` | the pin order and the spare maps written from the final layouts, A1's with its used spares, B0's of both designs; the derivative's pin order, whose rows `scripts/pin_table.py` first wrote from `rcb`'s |
| `slice/` | the trial slice `rcb_slice`: its netlist generator, constraints (base and grade), layout flow (with the derivative's settings in `config_l128.mk`), checks and boundary timing |

## Building

The tools are those of the machine: the sign-off command `signoff`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Yosys, OpenROAD and KLayout, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`. `build/` holds every product and is never
committed.

| command | what it does | time |
|---|---|---|
| `make test` | CI: model self-test, function sign-off (bench, coverage, mutants), the bench from random starts, synthesis, flow through placement with its checks, equivalence of the placed netlist, early sign-off, floorplan and scan targets; for the grade, its bench (`bench-g1000`), its crossing runs at 1.002 ns (`bench-g1000-offset`) and its early sign-off on its own placed layout (`early-g1000`); the spare check of both placed layouts with its bad inputs (`spares`, `spares-g1000`); the unit benches on A0, A1, the derivative and B0 (`unit`), A1's model tests, A1's bench on both designs and A1's bench on A0's RTL; for the derivative, its model tests, bench and wrong RTLs, its tag-forward proof with its bad inputs, its early sign-off and its floorplan, spare and derate checks with their bad inputs on its placed layout; for B0, its bench, its wrong RTLs, its tag-forward proof with its bad inputs, and the base B0's early sign-off and floorplan check on its placed layout | 21 to 24 min |
| `make bench-random-start` | the ten bench runs in the four-state simulator from three random two-state starts of the block (part of `make test`) | about 15 s |
| `make finish` | synthesis and the whole layout to GDS | about 3 min |
| `make handoff` | after `finish`, the views in `build/handoff/` (GDS, abstract LEF, Liberty for SS, TT and FF, netlist, SPEF, SDC for each mode and corner, pin order) and their check, which ends in `HANDOFF CHECK PASS` or fails | about 7 min, 3.5 of it the views and check |
| `make signoff` | rebuilds everything from the checkout and signs off all seven designs, each with its checks and path reports: A0's layout and views first, then A0, A1, the derivative and B0 of the base in one lane (`signoff-base`, `signoff-a1`, `signoff-l128`, `signoff-b0`) and A0, A1 and B0 of the grade in another beside it (`signoff-g1000`, `signoff-g1000-a1`, `signoff-g1000-b0`); each part's output goes to `build/signoff_parts` and is printed once both lanes end; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv; A0 has its spare cells unused | 107 min in release 1.6's clean clone: 5 min for A0's views, then 100 min in the base's lane (20, 28, 27 and 25 min) beside 91 in the grade's (27, 31 and 33 min) |
| `make slice` | after `handoff`, the trial slice: its layout from the hand-off views, pin, route and strap checks with their bad inputs, boundary timing with the models and flat at SS, TT and FF, the model check with its bad input, hold repair and pictures; ends in `SLICE TRIAL PASS` | about 8 min after `handoff` |
| `make paths` | the worst setup path at SS and hold path at FF by group, from the last whole sign-off's database and extraction | about 3 min |
| `make finish-g1000`, `make signoff-g1000`, `make handoff-g1000`, `make paths-g1000`, `make slice-g1000` | the same for the 1.0 GHz grade, in `build/flow/results/asap7/rcb/g1000`, `build/signoff/rcb_g1000`, `build/handoff_g1000`, `build/checks_g1000` and `build/slice_g1000`; `signoff-g1000` builds the base layout first (the grade's frozen start), and `handoff-g1000` the base's views, whose pins the grade's must equal | about 3, 30, 10, 3 and 12 min |
| `make reading-g1000` | the base layout timed at 1.0 GHz, with the worst path of each group cell by cell (record 020) | about 15 min |
| `make g1000-period-case` | the grade's period goal on constraints with a 1.05 ns clock, which it must reject | about 4 min |
| `make studies-g1000` | power at SS of both designs and the grade's IR drop with the SRAM power scaled to 1.0 GHz (record 023) | about 17 min |
| `make eco-trial`, `make eco-trial-g1000` | the metal-only trial on each design's routed layout, in `build/flow/results/asap7/rcb/eco_base` and `eco_g1000` | about 1 min each after `finish` |
| `make signoff-eco-trial`, `make signoff-eco-trial-g1000` | the trial and its whole sign-off | about 17 min each |
| `make eco-cases` | the metal-only stage's bad inputs: a floating lifted input and a moved cell | about 3 min |
| `make frozen-pin-case`, `make frozen-reference` | the base's sign-off on a layout with a moved pin, which it must reject; the frozen reference written again from release 1.2's checkout | about 1 and 2 min |
| `make pictures-spares` | the final layouts with their spare cells marked | seconds after `finish` |
| `make a1`, `make a1-g1000` | A1's layout: the metal-only change of `eco/a1/` on each design's routed A0 layout, in `build/flow/results/asap7/rcb/a1_base` and `a1_g1000` | under 1 min each after `finish` |
| `make signoff-a1`, `make signoff-g1000-a1` | A1's synthesis from the patched copy, its layout and views, the whole sign-off, `make checks`, `make paths` and `make a1-paths` | about 23 and 28 min |
| `make handoff-a1`, `make handoff-g1000-a1` | A1's views in `build/handoff_a1` and `build/handoff_g1000_a1`, their check, the LEF and pin order against A0's, and the list of GDS layers that differ from A0's | about 8 min |
| `make a1-copy`, `make bench-a1`, `make bench-g1000-a1` | the patched copy in `build/a1`; A1's bench on each design (in CI) | about 1 min each |
| `make a1-equiv-cases`, `make a1-bench-on-a0`, `make gds-layers-case` | A1's bad inputs: equivalence of a one-literal and a `credits[2]` patch, the patched bench on A0's RTL (in CI), a moved cell in the GDS layer check | about 4 min, seconds, 1 min |
| `make unit`, `make unit-case` | every unit bench on A0, A1, the derivative and B0 against the listed misses (in CI); a drain fault that they must catch | about 75 and 11 s |
| `make model-a1`, `make model-a1-case`, `make model-test-a1` | A1's protocol models (outside CI); A0's message model with A1's assertion, which must fail; A1's reference model tests (in CI) | about 4 min, seconds, seconds |
| `make l128-copy`, `make bench-l128`, `make function-l128`, `make model-test-l128` | the derivative's copy in `build/l128` with its case files; its bench (in CI); bench, mutants and coverage; its reference model tests (in CI) | seconds, 2, 8 min, seconds |
| `make l128-bench-cases`, `make unit-case-l128`, `make model-l128`, `make model-l128-full`, `make model-l128-case` | the derivative's four wrong RTLs in its bench (in CI) and its unit benches; its protocol models (outside CI), the message model with both banks on both files (outside CI) and four wrong pipeline models | seconds, 40 s, 8 min, 6 min, 1 min |
| `make formal-l128`, `make formal-l128-case` | the proof that S1's tag equals S0's whenever the two hold one index, with its covers, and its two bad inputs (in CI) | about 1 min and 10 s |
| `make outline-l128`, `make place-l128`, `make finish-l128`, `make handoff-l128`, `make picture-l128` | the derivative's outline (once, at its RTL freeze), layout and views in `build/flow/results/asap7/rcb/l128` and `build/handoff_l128` | seconds, 1, 5 and 8 min |
| `make early-l128`, `make floorplan-check-l128`, `make spares-l128`, `make derates-l128`, `make ir-estimate-l128`, `make l128-check-cases` | on the derivative's placed layout: early sign-off, floorplan, spare and derate checks, the grid's drop before routing, and the checks' bad inputs (all but the estimate in CI) | about 2 min, then seconds each |
| `make signoff-l128`, `make checks-l128`, `make paths-l128` | the derivative's synthesis, layout, views, whole sign-off, checks and paths | about 20 min |
| `make handoff-check-cases-l128`, `make handoff-figures-l128`, `make slice-l128` | the derivative's bad views, the figures of its section of the integration notes, and its trial slice (outside CI) | about 1 min, seconds, 25 min |
| `make rebuild-compare` | A0 and A1 of both designs and the derivative built in clean clones of release 1.5 and of this commit, compared file by file | about 15 min |
| `make b0-copy`, `make bench-b0`, `make bench-g1000-b0`, `make function-b0` | B0's copy in `build/b0`; its bench on each design (the base's in CI); bench, mutants and coverage | seconds, 1.5 min each, 8 min |
| `make b0-bench-cases`, `make unit-case-b0` | B0's three wrong gate RTLs in its bench (in CI); the walk read without its clock in the unit benches | 8 s, 20 s |
| `make formal-b0-forward`, `make formal-b0-forward-case`, `make formal-b0`, `make formal-b0-case` | the tag-forward proof on B0 and its two bad inputs (in CI); the proof of the EMPTY terms with and without the credit rule, and its bad input (outside CI) | 25 s, 5 s, 2 min, 2 min |
| `make finish-b0`, `make finish-g1000-b0`, `make handoff-b0`, `make handoff-g1000-b0`, `make picture-b0` | B0's layouts in `build/flow/results/asap7/rcb/b0` and `g1000_b0`, its views in `build/handoff_b0` and `build/handoff_g1000_b0` with their check and the LEF and pin order against A0's | about 2 min each; 9 min |
| `make early-b0`, `make floorplan-check-b0`, `make spares-b0` | on the base B0's placed layout: early sign-off, floorplan and scan targets (in CI), spare check | about 2 min |
| `make signoff-b0`, `make signoff-g1000-b0`, `make checks-b0`, `make paths-b0`, `make checks-g1000-b0`, `make paths-g1000-b0` | B0's synthesis, layout, views, whole sign-off, checks and paths, the paths with the twelve gate enables | about 25 min each |
| `make gate-enables-case-b0`, `make handoff-check-cases-b0`, `make handoff-check-cases-g1000-b0`, `make handoff-figures-b0`, `make slice-b0` | the gate-enable check's four bad inputs, B0's bad views, the figures of its section of the integration notes, and the base B0's trial slice (outside CI) | about 7 min, 2 min each, seconds, 12 min |
| `make model` | the Murphi protocol models (outside CI) | minutes |
| `make formal` | the formal check of the adder's outputs with an all-ones exponent (outside CI) | seconds |

`make -f flow/flow.mk handoff` writes and checks the views of the layout already in `build/`
without rebuilding it. `make -f flow/flow.mk handoff-check-cases` runs the check on the broken
views of `tests/cases/handoff` and expects each to fail, and `make -f flow/flow.mk handoff-figures`
prints the figures of the integration notes.

The test command is `make test`.

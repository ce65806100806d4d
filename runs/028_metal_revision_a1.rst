Metal revision A1
=================

A1 makes a flush end only once L2 has returned every credit (specification, section Metal
revision A1). It is made as a metal-only change of each design's routed A0 layout, on spare cells,
with its RTL, bench, model and unit-bench changes as patches in ``eco/a1`` that ``make a1-copy``
applies to a copy in ``build/a1``. The runs below were made in the development tree at the
commits named; runs/ record 029 repeats them from a clean checkout of the release.

The netlist change
------------------

Neither layout has a net for the EMPTY condition itself. Synthesis folded it into an OR5 whose
output is its complement: ``phase_settled && &bank_line_buffer_empty && drain_empty``, inverted,
with the line buffers' free bits, the phase count and the drain's two valid registers as inputs.
All three loads of that net take the end of EMPTY (the next ``flush_state[2]``, the phase
counter's restart, and through an inverter ``flush_state[1:0]``), and it has no other load. The
patch ORs ``credits != 4`` into it and moves the three loads to the new net. The credit flops
give QN only, so the compare is built from the inverted bits, all three of them:

::

  c0 | c1           = NAND2(credits_n[0], credits_n[1])
  credits != 4      = OR2(credits_n[2], c0 | c1)
  end of EMPTY      = NOR2(empty_n, credits != 4)
  not end of EMPTY  = INV(end of EMPTY)        onto the three loads

Four spares of cluster ``c11`` do it in each design, because c11 lies between the credit counter
and the flush state logic, on the same rows. The base's counter is 15 um east of it and the
state logic 17 um west. In the grade the counter stands at x 98 um, 34 um away, and no cluster
nearer to it lies nearer to both. Every input of the four cells is taken off its tie, and none is
left floating. The stage touched 10 nets in each design: the three credit nets, the condition's
net, the four new nets and c11's two tie nets, whose loads changed.

Results
-------

==============================================  ============  ============  ============  ============
figure (``make signoff-a1``, ``-g1000-a1``)      base A0       base A1       grade A0      grade A1
==============================================  ============  ============  ============  ============
sign-off                                        PASS, 31      PASS, 30      PASS, 31      FAIL, 29 + rebuilt
setup at SS                                     +81.5 ps      +81.5 ps      +73.0 ps      +73.0 ps
hold at FF                                      +4.5 ps       +4.5 ps       +8.2 ps       +8.5 ps
loop into S0 / back to the heads at SS          +197.8 /      +197.8 /      +152.6 /      +152.6 / +150.0 ps
                                                +219.3 ps     +219.3 ps     +150.0 ps
new logic, worst setup at SS                    -             +430.8 ps     -             +247.9 ps
new logic, worst hold at FF                     -             +104.3 ps     -             +108.6 ps
nets rerouted                                   -             10            -             10
cells added, removed, moved, resized            -             0, 0, 0, 0    -             0, 0, 0, 0
clock insertion / skew at SS                    267.9 /       267.9 /       264.2 /       264.2 / 36.8 ps
                                                34.3 ps       34.3 ps       36.7 ps
IR drop, worst rail                             0.90%         0.90%         1.01%         1.01%
power on the workload, TT                       55.31 mW      55.31 mW      62.12 mW      62.13 mW
wire length                                     263,929 um    264,034 um    269,327 um    269,486 um
mutants, all / control                          28/30, 19/20  29/30, 19/20  29/30, 19/20  29/30, 19/20
coverage, lines / branches                      99.3 / 93.7%  99.3 / 93.7%  99.3 / 93.7%  99.3 / 93.7%
==============================================  ============  ============  ============  ============

The grade's first A1 sign-off failed one check, ``rebuilt``, because the committed copy of its
A1 spare map did not exist yet (``handoff/rcb_g1000_a1_spares.csv``). It was committed from that
run's hand-off, and ``signoff run signoff/rcb_g1000_a1.toml --only rebuilt`` then passed. Every
other check passed, and the run recorded its rows, so the release runs of record 029 judge A1
against them.

::

  SIGNOFF PASS rcb-a1: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF FAIL rcb-g1000-a1 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

No figure lost 10 ps or 2%, so there is no loss to trace. The grade's hold at FF rose by 0.3 ps
because its worst path moved: A0's was a scan input (``scan_in[2]``, 8.2 ps), whose budget counts
from the mean clock arrival, and A1's extraction moves that mean by about a picosecond (the
rerouted nets couple to a few clock wires), so A1's worst is a register path of 8.5 ps. The new logic's worst setup path at SS
in the base runs from a line buffer's free bit through the OR5 and the new NOR2 and inverter to
``phase_cycles[1]`` (+430.8 ps); from the credit count it reaches ``flush_acknowledge`` with
+499.0 ps. In the grade it runs from ``u_drain.transfer_valid`` to ``flush_acknowledge``
(+247.9 ps), and from the credit count with +308.9 ps. The worst hold at FF through the new cells
is +104.3 ps (base) and +108.6 ps (grade). The tag read path moved by 0.2 ps in the base (+179.8
against +180.0 ps).

Equivalence and bad inputs
--------------------------

Equivalence proves the layout's netlist against the netlist synthesized from the patched copy
(``build/synth_a1``, ``build/synth_g1000_a1``), register by register from any values. Both bad
inputs of ``make a1-equiv-cases`` were rejected:

::

  PASS  one_literal rejected: fail registers: 8 of 8512 registers' next states differ from the
        synthesised netlist: u_core_control.accept_open, u_core_control.flush_acknowledge, ...
  PASS  credits2_only rejected: fail registers: 8 of 8512 registers' next states differ from ...

``one_literal`` is the base's patch with the NAND2 taking ``credits_n[2]`` for ``credits_n[1]``.
``credits2_only`` wires ``credits[2]`` alone, which matches the counts 0 to 4 that the design
reaches, and which equivalence still rejects because it starts from any register values.

The other checks and their bad inputs:

* ``make bench-a1``, ``bench-g1000-a1``: 12 runs pass on each design. ``make a1-bench-on-a0``:
  on A0's RTL the patched bench fails in flush_phases and flush_credits, each with its own
  message ("ingress closed for 206 cycles, 207 expected", "L2 still holds 1 request(s) of this
  link at the flush acknowledge", ...), and nowhere else.
* ``make unit``: 274 runs on A0 and A1, 6 failing, each listed with its reason (design review
  A1-8). With the EMPTY term left out of A1's RTL, all 100 control seeds fail. ``make
  unit-case``: a drain fault is caught.
* ``make model-a1``: no error in any of the three verifiers (2,377,796, 2,232,503 and 16,894,494
  states). ``make model-a1-case``: A0's message model with only the new assertion fails it.
* ``make model-test-a1``: 13 tests pass.
* ``make handoff-a1``: ``HANDOFF CHECK PASS`` and every bad view rejected; the LEF and the pin
  order are A0's byte for byte; ``GDS LAYERS PASS: 10 layers differ, none of them a base layer``.
  ``make gds-layers-case``: a moved cell fails on 16 base layers.
* The spare check of each A1 layout with the patch's spares in use:
  ``PASS  used  4 spares in use, every input on a logic net and every output loaded``.

Mutant 21 in release 1.3
------------------------

In release 1.3's base sign-off the check counted mutant 21 (``s1_tag == s0_entry.tag`` stuck at 1
in the logic of ``u_bank1.tag_equal_next``) as a survivor, where its ``--release`` run of the same
build, the grade's sign-off and release 1.2 proved it equivalent. We read both runs' proof logs.
The first proof, a bounded one, ends undecided in each run ("Reached limit on the number of
timeframes (8)"). The check then runs an unbounded proof (PDR in ABC) under ``prlimit --cpu=15``.
In the release run it found an invariant in frame 4 with 91 clauses ("Property proved. Time =
11.58 sec"). In the base's run its log ends in frame 2 with 2,339 clauses at 8.55 s and no
verdict, which is the process stopped by its 15 s CPU limit. The cause is therefore a time limit
in the check's own proof: the same mutant's proof took another course and did not converge within
the limit. The proof's inputs are deleted after each run, so why the two searches differed was
not found. In A1's sign-offs the same mutant was proved equivalent. The bars stay as they are.

What was not run
----------------

The slices were not built again for A1. A1's views differ from A0's by at most 0.01 ps in the
Liberty tables and up to 2.1 ps in the hand-off constraints' budgets (integration notes, section
Metal revision A1), and the pins are A0's. Gate-level runs of flush_credits were made only by the
sign-off's own ``gatesim``. Scan coverage is not measured.

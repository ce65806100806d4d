Metal-only change, trial on both designs
========================================

What was done
-------------

``flow/eco.tcl`` is the stage for a change of the metal layers alone. It opens a fresh session on
the routed database of either design, opens the incremental global route, runs the patch from
``eco/``, checks that no lifted input is left floating, sets ``dont_touch`` again on the spares
that it used, destroys the wires of every touched net, closes the incremental route and routes in
detail, with antennas mended by metal alone. The layout is then finished and streamed by the
stock flow from its fill step on, in a layout of its own (``eco_base``, ``eco_g1000``). The stage
adds, removes and moves no cell. Each trial has its own sign-off configuration
(``signoff/rcb_eco_trial.toml``, ``signoff/rcb_g1000_eco_trial.toml``) with the same locked limits,
``[frozen]`` keeping ``base_layers``, ``pins``, ``pin_order`` and ``outline`` against the DEF of
the routed layout it started from, goals of no added, removed or moved cell, and equivalence with
the start's netlist in place of ``logic``.

The trial patches keep the function and use what a real fix needs:

* an inverter pair from one cluster in one net (base: into the D input of
  ``u_core_control.requests[3]``; grade: from ``_49556_`` to ``_49557_/C2``);
* an AND2 with input A lifted from its tie-high and B left on it, a buffer in another net (base:
  into ``u_bank1.write_behind_word[0][8]``; grade: from ``_63790_`` to ``_63791_/A``);
* a spare flop that clones a register of high fanout, with the same D and clock, and takes the
  loads nearest to it: ``u_bank1.g_lane[3].u_add.s4_leading_zeros[4]`` in the base (24 loads,
  12 of its 23 logic loads moved), ``u_bank1.g_lane[1].u_add.s4_leading_zeros[0]`` in the grade
  (34 loads, 16 of its 33 logic pins moved). The scan load stays on the original, and the clone
  keeps SE and SI on its tie-low.

Each patch touched 13 nets, the tie nets and the clock leaves of the used flops among them, and
left no marker after the detailed route (``tools/logs/eco_trial_base.log``):

::

  eco: 4 spares used, 13 nets touched: _06075_ _21822_ _28904_ _33639_ clknet_leaf_94_clk ...
  [INFO DRT-0199]   Number of violations = 2.
  [INFO DRT-0199]   Number of violations = 0.
  eco: 0 markers after routing

Sign-off
--------

Both trials ran in the clean checkout of a22fcaf (record 027). The first sign-off of the base's
trial failed only at ``record``: ``runs/signoff.csv has no row for rcb-eco-trial``. Both were then
run with ``--record`` and their rows committed.

.. list-table::
   :header-rows: 1

   * - figure
     - base, start
     - base, trial
     - grade, start
     - grade, trial
   * - verdict
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 29 passed
   * - ``nets_rerouted``
     - -
     - 14
     - -
     - 13
   * - cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - -
     - 0, 0, 0, 0
   * - ``frozen``: base layers, pins, pin order, outline
     - -
     - 0 changes each
     - -
     - 0 changes each
   * - equivalence with the start's netlist
     - -
     - 8,802 registers, 335 outputs, 872 macro inputs
     - -
     - the same
   * - setup at SS, ``func``
     - +81.5 ps
     - +81.5 ps
     - +73.0 ps
     - +72.5 ps
   * - hold at FF
     - +4.5 ps
     - +4.5 ps
     - +8.2 ps
     - +8.2 ps
   * - power at TT
     - 55.31 mW
     - 55.31 mW
     - 62.12 mW
     - 62.13 mW

The two checks not applicable to a trial are ``rebuilt`` (no committed view is its own) and
``faults`` (the project's faults are planted in the designs' own runs).

The local slacks of the patch, by OpenSTA on the flow's netlist and parasitics (ps):

.. list-table::
   :header-rows: 1

   * - pin
     - base, start
     - base, trial
     - grade, start
     - grade, trial
   * - D behind the inverter pair, setup SS / hold FF
     - 693.6 / 45.4
     - 668.3 / 54.4
     - 615.3 / 68.9
     - 591.7 / 72.5
   * - input behind the AND2, setup SS / hold FF
     - 750.3 / 49.2
     - 718.7 / 63.2
     - 551.0 / 57.7
     - 519.1 / 71.8
   * - D of the cloned register, setup SS / hold FF
     - 124.6 / 65.2
     - 111.4 / 69.6
     - 80.4 / 76.7
     - 65.0 / 82.9
   * - D of the clone, setup SS / hold FF
     - -
     - 111.5 / 71.8
     - -
     - 67.6 / 79.3
   * - output of the cloned register, worst setup SS
     - 270.6
     - 298.5
     - 255.5
     - 280.6
   * - output of the clone, worst setup SS
     - -
     - 595.9
     - -
     - 277.7

The spares cost 24 to 32 ps of setup where they were put in and give 4 to 14 ps more hold. The D
input of a cloned register loses 13 to 15 ps of setup at SS, since its net now drives the clone's
D pin too, and the original's outputs gain 25 to 28 ps with half their loads gone.

Bad inputs (``make eco-cases``, on the base): a patch that lifts the AND2's input and leaves it
floating stops the stage before routing (``ECO FAIL: lifted inputs left floating:
spare_c06_and2/A``), and the trial patch with the NOR2 of the same cluster moved by two sites
fails the trial's sign-off at ``frozen``: ``fail base_layers: 2 changes: spare_c06_nor2``.

Not tried: a change of the RTL run through synthesis to a patch (no tool computes one here), and
the stage's retry after a pin without access (DRT-1231), which the router never reported.

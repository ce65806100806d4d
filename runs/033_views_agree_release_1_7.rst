Hand-off views that agree with sign-off, and release 1.7
=========================================================

Release 1.6 signed off seven designs, but its views did not give the sign-off's figures. The
hand-off SDC and SPEF read worst setup at SS 4.2 ps below sign-off on the base A0 and 6.5 ps
below on the grade, and the timing models read up to 19.5 ps more pessimistic hold than flat
timing. This record traces each gap to the step that wrote the view, mends that step, and keeps
every layout as it was: the final DEFs of all seven designs are release 1.6's byte for byte.

Each path below was timed twice on the same startpoint and endpoint, one session a way, and the
two reports are put side by side by ``make -f flow/flow.mk trace`` (``scripts/trace_path.tcl``
and ``scripts/trace_table.py``, tables in ``build/handoff_check*/trace``). The excerpts keep the
stages that differ by 0.3 ps or more and the sums of the differences.

Hand-off SDC and SPEF against sign-off
--------------------------------------

In one OpenSTA session a corner, the project's constraints give the same slacks as the hand-off
constraints to within 0.001 ps, with either SPEF, so the budgets as numbers were never the cause.
The gap is all in the parasitics: the hand-off SPEF was the router's own extraction of the final
layout, while sign-off extracts the DEF with OpenROAD, the platform's rules and the cut
resistances of the platform's RC settings. Worst setup at SS, the same path both ways (the router's
SPEF first, then the sign-off's extraction):

=====================  ===========================  ==========  ==========  ============================
design                 path                         router      sign-off    sums of stage differences
=====================  ===========================  ==========  ==========  ============================
``rcb`` A0             adder stage, ``u_bank1``     77.28 ps    81.53 ps    launch +0.40, data -4.61,
                       lane 1, s3 to s4                                     capture +0.22 ps
``rcb-g1000`` A0       adder stage, ``u_bank1``     66.56 ps    73.02 ps    launch -1.11, data -6.36,
                       lane 1, s3 to s4                                     capture -0.90 ps
``rcb-l128``           adder stage, ``u_bank1``     70.38 ps    76.95 ps    launch +0.80, data -6.93,
                       lane 1, s3 to s4                                     capture +0.78 ps
``rcb-b0``             ``addend`` to ``s3_sticky``  62.45 ps    70.26 ps    launch +1.60, data -8.80,
                                                                            capture +0.50 ps
=====================  ===========================  ==========  ==========  ============================

No stage carries the gap. On the base's path the router's extraction grounds every coupling and
reads the loads of the data path 1 to 2% higher, so each of some 60 stages loses 0.05 to 0.4 ps,
while the clock nets near the root read lower and the leaves higher::

  stage                                       delay router  delay sign-off   diff   cap     cap
  ^ clk (in)                                          4.88          5.48    +0.61   2.12    2.39
  ^ clkbuf_leaf_111_clk/Y (BUFx4_ASAP7_75t_L)        43.49         42.49    -1.01   9.12    8.53
  v _37343_/Y (INVx1_ASAP7_75t_SL)                   37.05         36.66    -0.40   7.65    7.55
  library setup time                                -31.33        -31.68    -0.36
  slack                                              77.28         81.53    +4.25

Worst hold at FF moves the other way on the base (5.68 against 4.51 ps, the clock wires' share)
and by 0.65 ps on the grade. The router's extraction was run with the same rules file and cut
resistances, and with each of its options and older engines; none gave sign-off's values
(tools/README.rst, section Hand-off views). The hand-off SPEF is now written by
``flow/parasitics.tcl`` from the final DEF, and equals the sign-off's parasitics byte for byte
apart from its header. With it, the hand-off SDC and SPEF give the sign-off's worst setup and
hold in every mode and corner of every design within 0.001 ps:

==================  ====================  ====================  ====================
design              SS setup / hold       TT setup / hold       FF setup / hold
==================  ====================  ====================  ====================
``rcb``             81.525 / 23.866       317.916 / 12.315      376.498 / 4.513
``rcb-a1``          81.525 / 23.871       317.950 / 12.352      376.498 / 4.512
``rcb-g1000``       73.023 / 26.313       183.593 / 14.615      233.936 / 8.216
``rcb-g1000-a1``    73.023 / 26.310       185.300 / 16.323      234.529 / 8.481
``rcb-l128``        76.949 / 29.497       297.036 / 18.265      370.131 / 8.103
``rcb-b0``          70.259 / 27.241       301.694 / 16.808      367.648 / 7.495
``rcb-g1000-b0``    75.472 / 28.386       176.734 / 16.630      229.317 / 5.234
==================  ====================  ====================  ====================

These are the ``func`` figures with the hand-off views, in ps. Release 1.6's sign-off reports give
the same to within 0.001 ps, and the shift mode agrees as closely.

Models against flat timing
--------------------------

The models were written by the router from its own SPEF, with its own timer. The new SPEF alone
moved the base's worst model pessimism only from 16.1 to 15.9 ps, so the cause lay in the timer.
The block alone was timed both ways as the model sees it (ideal clock source, no port driver),
from the worst port of each design to the register that sets its hold check:

==================  ============================  ==========  ==========  ==========================
design              path, hold at SS              router      OpenSTA     stage where they part
==================  ============================  ==========  ==========  ==========================
``rcb``             ``ahb_hwdata[1]`` fall to     58.55 ps    77.35 ps    ``_62575_`` OA331x1,
                    ``flush_busy``                                        +18.80 ps
``rcb-g1000``       ``ingress2_data[36]`` fall    60.01 ps    74.69 ps    ``_48293_`` AO32x1,
                    to its ``beat[36]``                                   +14.88 ps
``rcb-l128``        ``ahb_hwdata[1]`` fall to     64.32 ps    83.33 ps    ``_64232_`` OA331x1,
                    ``flush_busy``                                        +18.98 ps
``rcb-b0``          ``ahb_hwdata[1]`` fall to     62.54 ps    81.39 ps    ``_62383_`` OA331x1,
                    ``flush_busy``                                        +18.86 ps
==================  ============================  ==========  ==========  ==========================

Every other stage, the clocks and the check itself agree to 0.01 ps::

  stage                                       delay router  delay OpenSTA   diff   slew    slew
  v _62573_/Y (AO21x1_ASAP7_75t_R)                   33.25         33.25    +0.00  21.77   21.76
  v _62575_/Y (OA331x1_ASAP7_75t_R)                  24.73         43.53   +18.80   9.95    9.93
  library hold time                                   4.74          4.73    -0.00
  slack                                              58.55         77.35   +18.80

The router's timer takes inputs of a gate that carry one signal as switching together, and takes
that time off the early arc of a stacked cell (its delay report: "Inputs that switch together:
delay -10.078" on this OA331x1 at the input slew of the rising arc). OpenSTA, sign-off's timer,
gives no such credit. The AO33x2 that release 1.1's trace found on ``ingress0_valid`` is a stacked
cell too, so it was most likely the same effect; release 1.1's layout was not timed again. The
models are
now written with the timer set to take the inputs one by one (``MODEL_TIMER_SETTING``, named in
tools/), from the hand-off netlist and SPEF with the libraries as sign-off reads them. On the
base's slice the worst model pessimism went from 15.9 to 1.7 ps.

Ruled out on the way: the SPEF (above), the constraints (the model's are the functional ones
without the driving cell, as before), the derates (the same 5% in both sessions, and no stage of
the clock or the check differs), CRPR (zero in both sessions of the block alone), the input slew
(both at 0 ps) and the index of the tables. OpenSTA's own model writer was tried on the same
inputs and not taken: its checks are scalars without the input slew, and its setup at
``ahb_haddr[0]`` read 25.8 ps below what OpenSTA itself times for that path, so the slice read it
up to 41 ps optimistic on setup and 166 ps on the hold of outputs.

What remains
------------

Every boundary path of every design's trial slice now reads within the model check's 3 ps or 2%.
A few read more than 1 ps optimistic on hold, with setup pessimistic on the same ports. They have
one cause, which lies in the layout: the model gives the parent a port's wire inside the block
as a capacitance only, so where a port's buffer stands away from its pin, the driver sees that
wire unshielded in the model and reads slow. Zeroing the output pins' capacitance was tried and is
wrong, since the model's tables count it in (errors up to 54 ps on ``l2_req_valid``).

======================  ======================  =================  ===============================  ============
design                  port, hold              SS / TT / FF       buffer to pin, wire inside       setup at SS
======================  ======================  =================  ===============================  ============
``rcb``, ``rcb-a1``     ``l2_credit``           +1.15 / +1.05 /    input buffer 44.7 um,            within 3 ps
                                                +0.96 (A1 +1.12    6.63 fF, 762 ohm
                                                at SS)
``rcb``, ``rcb-a1``     ``ahb_hrdata[2]``       +1.07 at SS        output buffer 5.0 um, 160 ohm    -1.68
                                                (A1 +1.08)
``rcb-g1000``,          ``l2_req_data[159]``    +1.37 at SS        output buffer 5.1 um, 158 ohm    within 3 ps
``rcb-g1000-a1``                                (A1 +1.39)
``rcb-g1000``,          ``l2_req_addr[13]``     +1.35 at SS        output buffer 35.8 um, 1053 ohm  -2.46
``rcb-g1000-a1``                                (A1 +1.34)
``rcb-l128``            ``l2_req_data[164]``    +1.17 at SS        output buffer 13.9 um, 328 ohm   -1.68
``rcb-b0``              ``l2_req_data[4]``      +1.66 / +1.23      output buffer 13.5 um, 314 ohm   -2.54
``rcb-b0``              ``l2_credit``           +1.39 / +1.25 /    input buffer 43.7 um, 743 ohm    within 3 ps
                                                +1.13
``rcb-b0``              ``ahb_hrdata[2]``       +1.27 at SS        output buffer 5.5 um, 154 ohm    within 3 ps
``rcb-g1000-b0``        ``l2_req_data[107]``    +4.46 / +3.65 /    output buffer 23.4 um, 486 ohm   -7.73 (2%)
                                                +2.14
``rcb-g1000-b0``        ``l2_req_data[250]``    +4.08 / +3.41 /    output buffer 23.7 um, 482 ohm   within 2%
                                                +2.10
``rcb-g1000-b0``        ``l2_req_data[4]``      +2.78 / +2.47 /    output buffer 21.9 um, 472 ohm   within 2%
                                                +1.36
``rcb-g1000-b0``        ``l2_req_addr[7]``      +1.63 / +1.04      output buffer 26.8 um, 584 ohm   within 2%
``rcb-g1000-b0``        ``l2_credit``           +1.13 / +1.03      input buffer 43.4 um, 985 ohm    within 3 ps
======================  ======================  =================  ===============================  ============

The two 5 um outputs show that the buffer's distance is not the whole story; their wires run
further than the cells lie apart. These ports are the slice model check's only allowances, each
at its figure rounded up to 0.1 ps, and they stay open for the next stepping, which can put the
port buffers at their pins as the derivative's placement already does for inputs beyond 15 um.

The clock tree paths
--------------------

A tree builder that reads the models (the slice's does) balances the neighbours against
``min_clock_tree_path``, the earliest register at the early derate, not against the mean register
arrival. On the new slices the neighbours' registers on ``clk`` sit ahead of the block's mean
arrival by 18.4, 12.3 and 9.6 ps at SS, TT and FF on the base, 17.5, 10.4 and 7.2 ps on the
grade, 18.9, 14.2 and 12.0 ps on the derivative and 24.7, 17.1 and 13.1 ps on the base B0. A
Liberty model has no arc for the mean, so no view-writing step can mend this. The integration
notes, section Clock, give each design's mean register latency behind the clock pin and the
gap, and say how to balance the neighbours to it.

Checks and their bad inputs
---------------------------

* The hand-off check now holds the hand-off SDC and SPEF to the sign-off report's worst setup and
  hold within 1 ps as a real check, after each design's sign-off in ``make signoff``
  (``handoff-signoff-check``). Fed the router's SPEF, it fails at ``func`` SS by 4.245 ps
  (``handoff-signoff-check-case``). Its model figures may read no more than 1 ps optimistic, and
  its list of accepted pessimism is empty; the ten bad views are still rejected, each at its own
  item. Release 1.6's base models, timed against the new flat figures, fail it on 15 items, for
  example the early clock to output of ``l2_link_reset`` at SS 3.56 ps optimistic and the late
  one of the AHB outputs at TT 5.98 ps pessimistic, which release 1.6's check had listed up to
  6.3 ps (a one-off run on this commit's base views).
* The slice's model check keeps its 3 ps or 2% and now fails any model more than 1 ps optimistic
  beyond the allowances above. Its pessimism allowances are gone for every design. Its bad
  inputs: a FF model with one input's hold 2 ps low (20 ps before), rejected as optimistic, and
  a SS model written with the router's timer as it stands, rejected as pessimistic.

Views and slices
----------------

All seven designs' views were written again from release 1.6's layouts, which the flow rebuilt
byte for byte, and each ended in ``HANDOFF CHECK PASS`` with its bad views rejected. Each LEF and
pin order equals release 1.6's byte for byte. ``make slice-a1``, ``slice-g1000-a1`` and
``slice-g1000-b0`` are new, so all seven designs have a trial slice.

Layouts
-------

``make rebuild-compare`` now builds A0, A1 and B0 of both designs and the derivative from release
1.6 and from the checkout, side by side, and compares them file by file. At e0f46ee, which holds
every change to the flow, it printed::

  same  g1000_b0             6_final.spef     byte for byte
  same  g1000_b0             6_final.gds      6800520 records equal, 247 of them apart from their dates
  BUILDS SAME: 50 files

in 21 min 46 s, beside the slices.

CI
--

CI runs its checks in eight groups at once, each group's targets one after another, and no two
groups write the same folder. Nothing left CI. A clean clone of bf55a74 with an empty ``HOME``
passed in 5 min 15 s (release 1.6: 23 min 49 s), while the release run below went on::

  pass  place equiv-placed early floorplan-check spares  249 s
  pass  early-b0 floorplan-check-b0 bench-b0 b0-bench-cases  315 s
  CI PASS in 315 s

Release 1.7
-----------

Release 1.7 is commit bf55a74. One clean clone of it, with an empty ``build/``, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then the seven slices and the views' bad inputs:

* **SIGNOFF PASS** for all seven, rcb (32 passed), rcb-a1 (31), rcb-g1000 (32), rcb-g1000-a1
  (31), rcb-l128 (31), rcb-b0 (32) and rcb-g1000-b0 (32), each with ``CHECKS PASS`` and nothing
  pending, in 108 min with the two lanes side by side. Every ``record`` check passed 20 of 20,
  and the ``faults`` items caught their planted faults. Every figure of the seven reports equals
  release 1.6's, apart from the time of the RTL simulation.
* After each sign-off, the hand-off SDC and SPEF gave its worst setup and hold in every mode and
  corner within 0.001 ps (42 of 42 comparisons), and the router's SPEF was rejected at ``func``
  SS by 4.245 ps.
* The final DEFs of all seven designs equal release 1.6's byte for byte, and so do their LEFs and
  pin orders.
* Then, in the same clone, all seven slices (``make slice``, ``slice-a1``, ``slice-g1000``,
  ``slice-g1000-a1``, ``slice-l128``, ``slice-b0`` and ``slice-g1000-b0``) ended in ``SLICE TRIAL
  PASS``, 10 to 15 min each in three lanes. Each model check passed its 12,168 checks and
  rejected both bad models, and the hold repair added no cell. The views' bad inputs of the base,
  the derivative and both B0 designs were rejected, each at its own item (those of A1 and the
  grade run inside ``make signoff``).

Not run here
------------

The stage tables were made for the base, the grade, the derivative and the base B0. A1 of each
design is its A0 layout with a metal-only change, and the grade B0 is laid out by the grade's
flow; their gaps were read from their slices and hand-off checks, not traced stage by stage.

Hand-off views that stand alone, and their check
================================================

The hand-off constraints were copies of ``constraints/rcb_func.sdc`` and ``rcb_shift.sdc``, which
source a script of the sign-off installation to count the port budgets from the mean clock
arrival. An integrator does not have that script. ``make handoff`` now writes one SDC for each mode and corner
(``rcb_func_SS.sdc`` to ``rcb_shift_FF.sdc``): OpenSTA reads the project's constraints with the
tree built, ``write_sdc`` writes them out, and each budget that counts from a reference register
becomes a number, the budget plus the register's late arrival for ``-max`` and its early arrival
for ``-min``. We read that rule off ``report_checks -format full_clock_expanded`` for an input
and two outputs, and the slacks below bear it out. One file per mode does not serve both corners, because the mean arrival of
``clk`` is 232 ps at SS and 138 ps at FF. Written from the router's own timer, the budgets would
have counted from another reference register, and its worst setup slack at SS read 15.4 ps
against OpenSTA's 17.3 ps, so the constraints are written in OpenSTA.

The abstract LEF blocked every layer over the whole die, the M9 supply pins included, so the
cluster's straps could not land on them. The M9 supply pins are now cut out of the blockage
(``flow/abstract_supplies.py``). We first cut every pin out, grown by one pitch, and put the block
into a small parent in OpenROAD with 418 pins connected on all four edges. The detailed router
then found no access point for ``ahb_hwdata[0]`` (DRT-0073), while the LEF as written, and the
one with only the supply pins cut out, routed with 0 violations. That holds with the block on the
parent's track grid (placed at 17.28, 17.28 um). Placed at 20, 20 um, off the grid, both LEFs
failed at the same pin.

The models stay as the router writes them. OpenSTA's ``write_timing_model`` was tried on the same
netlist and constraints at SS. Its setup and hold times came out 6 to 29 ps below flat timing and
its early clock to output 8 to 107 ps late. The router's models were within 1 ps on the same ports,
except the hold of ``ingress0_valid`` (8.4 ps, see below).

``make handoff`` ends with a check of the views (``scripts/check_handoff.py``, with the timing
sessions of ``scripts/handoff_timing.tcl``), 81 items on this layout. Some lines of it:

.. code-block:: text

   PASS  lef pins  1097 signal pins against 1097 rows of the pin table: 0 missing, 0 not in the table, 0 off their row
   PASS  lef supply access M9  0.0000 um2 of 26 supply shapes under the blockage
   PASS  gds labels  1099 labels: 0 of 1099 LEF pins without a label on their shape, 0 labels of no LEF pin
   PASS  sdc func FF  setup 364.420 ps (project 364.420), hold 8.871 ps (project 8.871), largest difference 0.000 ps in setup (at most 1)
   INFO  sign-off func FF  setup 364.417 ps, hold 8.251 ps against 364.420 and 8.871 here; outputs setup 423.990, hold 51.327 against 425.342 and 51.539
   PASS  lib SS ingress0_data[0] hold  hold 134.26 ps, flat 133.69 ps, difference +0.56 (at most 3.00)
   PASS  lib FF ahb_outputs late  clock to output, late 194.53 ps, flat 191.89 ps, difference +2.63 (at most 3.84)
   PASS  lib FF fast  late clock to output of FF over SS, 0.50 to 0.54 over 5 groups (at most 0.8)
   HANDOFF CHECK PASS

==================================  =======================  ==========================
views of the layout of 5ebbe20      before                   after
==================================  =======================  ==========================
SDC                                 two, source a script     six, stand alone
M9 supply pins                      under the blockage       open
check                               none                     81 items, PASS
``make -f flow/flow.mk handoff``    views only               3 min 33 s, 4 jobs
==================================  =======================  ==========================

Worst slacks in ps. Project and hand-off are plain OpenSTA on the hand-off netlist and SPEF.
Sign-off extracts its own parasitics. The 7 ps of setup between it and the flow's SPEF at SS were
not traced.

=====  ======  ==============  ===============  ===============  =============  ==============  ==============
mode   corner  setup, project  setup, hand-off  setup, sign-off  hold, project  hold, hand-off  hold, sign-off
=====  ======  ==============  ===============  ===============  =============  ==============  ==============
func   SS      17.273          17.273           24.370           31.826         31.826          31.160
func   TT      291.914         291.914          294.604          18.402         18.402          17.997
func   FF      364.420         364.420          364.417          8.871          8.871           8.251
shift  SS      762.349         762.349          765.664          31.826         31.826          31.160
shift  TT      902.156         902.156          904.349          18.402         18.402          17.997
shift  FF      975.756         975.756          976.959          8.871          8.871           8.251
=====  ======  ==============  ===============  ===============  =============  ==============  ==============

The check also compares the worst slack from the inputs and to the outputs. The largest
difference between project and hand-off constraints in any figure is 0.001 ps.

``make -f flow/flow.mk handoff-check-cases`` ran the check on the eight broken views of
``tests/cases/handoff``, and each failed at its own item:

======================  ===================================================================
case                    first failing line
======================  ===================================================================
lef_pin_moved           ``lef pins`` ... 1 off their row (ahb_haddr[0])
lef_m5_open             ``lef blockage M5`` 14566.7071 um2 of the die neither blocked nor pin
lef_supplies_blocked    ``lef supply access M9`` 5881.0752 um2 of 26 supply shapes under the
                        blockage
gds_renamed             ``gds top cell`` rcb_final, LEF macro rcb
lib_ff_slow             ``lib FF ingress0_data[0] setup`` 31.26 ps, flat 5.41 ps (17 items)
sdc_ss_at_ff            ``sdc func FF`` setup 261.825 ps (project 364.420), hold -31.848 ps
sdc_sourced             ``sdc stand-alone func SS`` 33 lines need scripts or variables
view_missing            ``views`` 13 of 14 files, missing or empty: rcb_TT.lib
======================  ===================================================================

What was not checked or did not work:

* The check compares one register input of each interface. A one-off comparison of every port
  at SS and FF found the models more pessimistic than flat timing on a few: ``ingress0_valid``
  and ``ingress1_valid`` hold by 8.4 and 9.0 ps at SS, ``ahb_hwdata[1]`` by 14.7 ps, and the
  latest clock to output of ``ahb_hrdata[1]`` and ``[2]`` by 4.5 ps at FF. On the hold path of
  ``ingress0_valid`` the router times an AO33x2 7 ps faster than OpenSTA. They are listed in the
  integration notes. The ``rst_n`` arcs differ by 128 to 209 ps because the models leave out its
  path exceptions.
* The keep-out and the landing of the cluster's M8 and M9 straps are derived in the integration
  notes and were not tried in a parent grid. Pin access was tried only in the small parent above.
* ``make handoff`` from the main Makefile was not run, since it builds the layout first. Every
  run here used ``make -f flow/flow.mk handoff`` on the layout of 5ebbe20 in ``build/``, with the
  sign-off report of that layout. The models written afresh equal the earlier ones.
* A dry run of ``make signoff`` (``make -n``), with the hand-off and the sign-off command briefly
  on one recipe line, ran the whole sign-off, because make runs a line with ``$(MAKE)`` even then.
  It gave SIGNOFF PASS with the figures above. The recipe was put back as it was.

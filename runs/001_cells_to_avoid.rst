Cells to avoid before the floorplan's sizing
============================================

The first floorplan of the flow (commit 2002c6a) left about 1,500 cells in the
netlist that the platform bars, among them the thin ``*x1p*`` and ``*xp*``
cells and DFFHQx4, which has no scan twin. The floorplan step sizes cells for
timing before it reads the list of cells to avoid, so its repair was free to
pick them. The report of that run was not kept, and the count comes from the
commit that fixed it.

The fix sets the list in a hook that runs ahead of the floorplan
(``PRE_FLOORPLAN_TCL``), with the same ``DONT_USE_CELLS`` that the make
include passes to every later stage (commit 97d4d80).

We ran the floorplan again at commit 2cf9b73 with the hook left out
(``FLOW_VARIANT=avoid_late PRE_FLOORPLAN_TCL=``). On the current netlist the
floorplan's repair finds no setup violation and sizes nothing:

.. code-block:: text

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup ...
   [INFO RSZ-0098] No setup violations found

==========================  ============  ============  ============
Floorplan                   set late      set late      set first
                            (2002c6a)     (2cf9b73)     (120a562)
==========================  ============  ============  ============
Barred cells after sizing   about 1,500   0             0
Design area less macros     not kept      5,803 um2     5,803 um2
==========================  ============  ============  ============

Open: the rerun cannot show the fault again, because synthesis now bars the
same cells and its netlist meets timing at the floorplan. The hook stays as a
guard for a netlist that does not.

Spare cells in both designs
===========================

What changed, and why
---------------------

Neither released layout had a spare cell, so any fault found once the base layers were made would
have needed a new revision of every layer. A placement stage of both designs (``flow/spares.tcl``,
run by ``flow/post_global_place.tcl`` after the scan stitch and before the repairs and the tree)
now adds 54 clusters of 16 cells: two inverters, two buffers, NAND2, NOR2, AND2, OR2, XOR2, AO21,
OA21, AO22, two scan flops of the design's own master (SDFHx1, RVT), a tie-high and a tie-low.
Every input is tied to its cluster's ties, no output is connected, and every spare and tie net is
``dont_touch``. The spare flops are clocked from ``clk`` at placement, taken off the clock before
the tree (``flow/cts.tcl``) and hung on the nearest free-running leaf after it
(``flow/post_cts.tcl``), after the register files' clock buffers were placed against the earliest
register. The settings stand in ``flow/config.mk`` (section Spare cells). The RTL, the netlist
from synthesis and the bench are unchanged.

The first layouts with spares showed four faults, each mended before any whole sign-off:

* ``post_cts.tcl`` stopped at the earliest-register search (``get_property wants one object``):
  a spare flop's clock pin, off the clock, has no clock. Such pins are now skipped.
* The spare flops took the nearest clock net with any sequential clock pin, which included nets
  into clock gates and trunk nets. At SS they were clocked at 154 ps against 220 ps for the first
  functional register, and the skew over all sinks rose to 117.7 ps (limit 80). A leaf now clocks
  registers alone (design review S6).
* Cells placed from the cluster's point to the east left the flops 18.9 um (base) and 19.2 um
  (grade) from the west core edge against the 20 um rule. Centred on the point, they stand at
  17.7 and 18.1 um.
* A call of the layout flow that named only the grade's variant, to write its spare map, laid the
  grade out from the base netlist. Its timing read -94.5 ps of setup at SS, on a ripple adder of
  17 full adders (the grade's own netlist has a faster one). The flow now gives the variant its
  own netlist, constraints and views (design review S7).

Checks
------

``scripts/check_spares.py`` checks the placed and the final layout of each design: cluster count
and mix, the 20 um reach from every point of the rows, the ties, unloaded outputs, flops off the
chains and on a free-running leaf. CI runs it on both placed layouts (``make spares``,
``make spares-g1000``), with three bad inputs, each rejected at its own item. The floorplan check
counts the spare flops apart from the chains. The placed equivalence and the early sign-off, run
with the spares in before any other layout work, passed on both designs. On the base's final
layout, and on the bad inputs made from its placed layout, in the release checkout (record 027):

::

  PASS  clusters               54 clusters of 16 cells (50 to 55 expected)
  PASS  share                  864 spare cells of 43568 logic cells, 1.98% (1% to 3%)
  PASS  reach                  worst 17.74 um to a flop1, at (2.160, 83.025) in ROW_299 (20 um allowed)
  PASS  clock                  108 flops on 43 free-running leaves of clk
  PASS  cluster_removed rejected: FAIL  clusters  53 clusters of 16 cells (50 to 55 expected), wrong: c27 missing
  PASS  output_connected rejected: FAIL  outputs  spare_c00_nand2/Y on _00001_ (1 in all)
  PASS  flop_clock_gated rejected: FAIL  clock  spare_c00_flop0 on _08897_, not clk (1 of 108 flops)

The final base layout's spare map is written into the hand-off (``rcb_spares.csv``) and held to
``handoff/rcb_spares.csv`` by the sign-off's ``rebuilt`` check, the grade's to
``handoff/rcb_g1000_spares.csv``. Both sign-offs hold outline, pins and pin order to a reference
written from release 1.2's final layout (``signoff/frozen/rcb_release_1_2.def``, made again byte
for byte from 713c498 by ``make frozen-reference``). ``make frozen-pin-case`` moves one north pin
by 0.144 um and the base's sign-off rejects it: ``fail pins: 1 changes: ingress0_data[0]``.

Closure
-------

Both designs were built and signed off again from the clean checkout of a22fcaf (record 027):
SIGNOFF PASS with 31 checks passed for each, on the locked limits, and ``CHECKS PASS``. Their
figures beside release 1.2's (the clean checkout of c14be8c):

.. list-table::
   :header-rows: 1

   * - figure (whole sign-off and ``make checks``)
     - base, release 1.2
     - base, release 1.3
     - grade, release 1.2
     - grade, release 1.3
   * - setup at SS, ``func``
     - +74.5 ps
     - +81.5 ps
     - +66.7 ps
     - +73.0 ps
   * - hold at FF
     - +8.9 ps
     - +4.5 ps
     - +8.9 ps
     - +8.2 ps
   * - loop into S0 / back to the heads, SS
     - +177.1 / +162.9 ps
     - +197.8 / +219.3 ps
     - +129.8 / +130.3 ps
     - +152.6 / +150.0 ps
   * - data read / tag read into S1, SS (est.)
     - +621.7 / +211.2 ps
     - +645.9 / +180.0 ps
     - +446.4 / +188.6 ps
     - +439.9 / +182.1 ps
   * - input port / output port paths, SS
     - +156.4 / +268.5 ps
     - +191.1 / +274.0 ps
     - +78.0 / +134.1 ps
     - +87.3 / +143.8 ps
   * - crossings into ``clk`` / ``hclk``, SS
     - +768.4 / +929.5 ps
     - +773.2 / +877.2 ps
     - +585.9 / +724.8 ps
     - +595.5 / +716.0 ps
   * - clock insertion at SS
     - 270.2 ps
     - 267.9 ps (263.6 without spares)
     - 258.9 ps
     - 264.2 ps (261.9 without spares)
   * - clock skew at SS, SRAM pins included (est.)
     - 48.2 ps
     - 34.3 ps (29.9 without spares)
     - 37.3 ps
     - 36.7 ps (34.4 without spares)
   * - worst clock slew at TT
     - 26.3 ps
     - 52.2 ps (``spare_c52_flop0``)
     - 32.6 ps
     - 49.0 ps (``spare_c52_flop1``)
   * - port registers from the mean arrival, SS
     - 8.7 ps
     - 9.8 ps
     - 10.1 ps
     - 9.8 ps
   * - SLVT share of logic cells
     - 3.71% of 42,628
     - 3.49% of 43,568
     - 4.39% of 43,537
     - 3.37% of 44,128
   * - hold buffers
     - 3,569
     - 3,847
     - 4,076
     - 3,908
   * - cell area
     - 6,357.0 um2
     - 6,483.6 um2
     - 6,452.0 um2
     - 6,573.5 um2
   * - power at TT / leakage at TT
     - 55.19 / 0.804 mW
     - 55.31 / 0.802 mW
     - 61.94 / 0.816 mW
     - 62.12 / 0.816 mW
   * - static IR drop, worst rail (est.)
     - 0.90%
     - 0.90%
     - 1.16%
     - 1.01%

Each loss of more than 10 ps of slack or 2% of a figure was traced:

* Base tag read, -31.2 ps. The worst read moved from bank 0's tag file to bank 1's
  (``rdata_out[13]`` to ``u_line_buffer.free[1]``). Bank 1's tag file is clocked at 242.0 ps
  against 227.7 ps at bank 0's in release 1.2, because the register files' clock buffers follow the
  earliest register, and the path is 16.6 ps longer in cells.
* Base crossing into ``hclk``, -52.3 ps. The same path as before, from the core reset to the
  fabric's reset synchronizer. The repair sized the next inverter of the core reset's tree from
  INVx2 to INVx13, which loads the INVx1 in front of the synchronizer with 10.3 fF against 4.4 fF
  (99 ps against 58 ps). 877 ps remain against the crossing's bound.
* Clock slew, 52.2 ps (base) and 49.0 ps (grade) against 26.3 and 32.6 ps, at spare flops. Near
  bank 1's tag file the nearest free-running leaf is driven from 48 um away, and the branch to the
  spare flops is that long (design review S11). 60 ps are allowed.
* Base hold at the ingress input registers, 23.9 ps at SS against 44.0 and 4.5 ps at FF against
  10.7 (section Hold at the ports of the integration notes). The worst input now runs about
  60 um, from ``ingress3_addr[35]`` to a register of FIFO 3's entry 0 (17.5 ps of wire), which is
  clocked 22 ps after the mean arrival at SS. In release 1.2 it was a local path. The flow's hold
  repair works at FF with its own 10 ps margin and left 4.5 ps by the sign-off's extraction.
* Base ``ingress*_ready`` clock to output, 576.5 ps at SS against 509.8 ps (OpenSTA on the final
  netlist and SPEF), which the slice reads as 61.6 ps less setup on the ingress outputs
  (778.7 ps left). The INVx1 behind ``g_ingress[2].u_fifo.in_ready`` drives 13.7 fF of wire and
  pins to the port's buffer against 6.9 fF in release 1.2. With 280 ps of slack the repair
  leaves it at the smallest size.
* Base hold buffers, +7.8%. The tree built on the new placement spreads the registers' clock
  arrivals at FF over 19.7 ps against 15.5 ps, and the repair after it found 4,054 endpoints short
  of hold against 3,687 (3,063 buffers against 2,532). 248 more buffers serve register inputs and
  30 more the register files.
* Base clock insertion and skew, and the port registers' window (+1.0 ps): the tree was rebuilt on
  a new placement. The spare flops are the latest sinks at SS in both designs (+4.3 ps over the
  latest register in the base, +2.3 ps in the grade), so the skew is given both ways.
* Placed cells, +2.2% (base) and +1.4% (grade): the 864 spares, with 278 more hold buffers in the
  base and 168 fewer in the grade. Cell area +2.0% and +1.9%.
* Sequential power, +2.8% (base) and +2.5% (grade), and the grade's clock power (+2.1%): the 108
  spare flops are clocked. The base's clock power fell 2.7% with its new tree.
* The grade's IR drop fell from 1.16% to 1.01%: release 1.2's worst point was the clock buffer of
  bank 1's low data file at (115.2, 33.5), which now stands at (111.1, 35.4), and the worst point
  is at bank 1's tag file.

SLVT fell in both designs (3.49% and 3.37%), with fewer SLVT cells needed by the repairs. The
hand-off constraints read 4.2 ps less setup at SS than the sign-off on the base (77.3 ps against
81.5 ps; 5.2 ps in release 1.2).

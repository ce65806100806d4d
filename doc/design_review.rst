===========================
Orangutan-RCB design review
===========================

The design was reviewed before any design work by reviewers who had no part in it and who got only
the requirements and the first version of the specification. They worked concrete cases through it
cycle by cycle, recomputed its budgets and reported only faults that they could show with a failing
case. R15 to R19 were found later, when the module boundaries and timing were settled, M1 to M3 by the
protocol models, and I1 and I2 by the trial integration in a cluster slice. Every fix below is in
the Orangutan-RCB specification, and those of I1 and I2 in the integration notes. The rows of the
1.0 GHz grade rcb-g1000 stand in a table of their own, section Speed grade rcb-g1000, and those
of the spare cells in section Spare cells and metal-only changes, those of metal revision A1
in section Metal revision A1, and those of the derivative rcb-l128 in section Derivative rcb-l128.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
     - state
   * - R1
     - high
     - A same-entry stream from port 1 to line *i* (tag X) keeps an X beat in S0 to S5 in every
       cycle, so port 0's head on line *i* with tag Y fails rule 2 for good.
     - A refused head takes a claim on its index, and while a claim stands only the oldest
       claimed head of that index can be granted (grant rule 3).
     - bench run hotline (the other-tag head is granted within 31 cycles), pipeline model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R2
     - high
     - Beat A (mask 0001) is in write-behind when beat B (mask 0010) to the same entry reads. A
       forward of only the written lanes has no value for lane 1, so B adds to garbage.
     - Lanes with a clear mask bit carry their S1 operand through the adder as x + (-0.0), so S5
       and write-behind hold the whole word.
     - bench run hotline (disjoint masks at spacings 4, 5, 6 and 7, SRAM model that returns X on
       a read meeting a write of its address), pipeline model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R3
     - high
     - At two lanes an eviction blocks a grant that was not due anyway. S0 is never empty, and a
       later beat overwrites the old other half before it is read.
     - A pending second-half read takes the first cycle with no pass in S0 (rule 4), or the S0
       beat's own read of the other half serves.
     - bench with ``ADDER_LANES`` = 2 and back-to-back evictions, outside sign-off
     - passes: ten runs at two lanes (vectors left out, it is written for four), 5ac35d5
   * - R4
     - high
     - With toggle handshakes a fabric reset sets the flush request back to 0 while the core's
       acknowledge is 1, so the core starts a flush nobody asked for. A core reset alone makes a
       counter read complete with a word from a request that no longer exists.
     - Four-phase handshakes. The core acts on a rising request only, each side's reset clears
       its own wire, and the fabric withdraws a pending request when it sees the core in reset.
     - bench runs fabric_reset and core_reset (each phase of a flush and of a counter read),
       reset_both, message model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R5
     - high
     - ``ahb_hresetn`` through a two-flop synchronizer keeps the slave in reset two cycles after
       the master, so a NONSEQ write in the first cycle after reset gets OKAY and is lost.
     - ``ahb_hresetn`` is synchronous to ``hclk`` and used directly, timed with the AHB budget.
     - bench run registers (write, then read, in the first cycle after the fabric reset)
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R6
     - high
     - A core reset alone restarts the credit count at 4 while L2 still holds four requests. L2
       then returns four credits, so the count reaches 8 (L2 overflow) or wraps to 0 (deadlock).
     - The count resets to zero. New output ``l2_link_reset``: L2 returns its credits after it
       falls, and credits during it are dropped.
     - bench run core_reset (all credits out, the L2 model flags overflow, the run must drain
       afterwards), message model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R7
     - medium
     - After a flush write the core's busy bit needs about four ``hclk`` cycles to come back, so a
       status poll reads not busy and stops before the flush has started.
     - Flush busy is kept on the fabric side, set by the write and cleared by the acknowledge.
     - bench run flush (status read in the first data phase after the write reads busy)
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R8
     - medium
     - With credits held at zero, a flushed line sits in the transfer or egress register after
       the walks are done and the line buffers are empty, so the flush reports done early.
     - The flush ends only when the line buffers, the transfer register and the egress register
       are empty.
     - bench run flush (credit starvation, busy stays set until the last request leaves),
       message model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R9
     - medium
     - The loop from FIFO 3's head to allocator 0 and back to bank 0's S0 crosses about 200 um,
       and its budget had no skew, no clock OCV and too small a clock to Q: about 1,070 ps of
       1,176.
     - Allocators, stage copies and crossbar in one block at the centre, above both S0 registers.
       The budget now has skew and OCV rows (1,015 ps est.).
     - runs/ record of the first placement (worst loop path at SS with scan flops)
     - met: loops +177.1 and +162.9 ps routed and extracted at SS on the final layout (runs/
       record 013)
   * - R10
     - high
     - A hand-built trunk with the tree built per net leaves gated branches unbalanced (the ICG
       and a leaf buffer add about 75 ps), so skew exceeds 80 ps.
     - No hand-built trunk. The tree builder balances the whole tree from the root at the pin,
       with its skew bounded.
     - own insertion and skew script on the routed layout, over every sink including SRAM clock
       pins
     - met: skew 48.2 ps (est.) at SS over 8,469 sinks, whole sign-off of a5788e1 (runs/
       record 015)
   * - R11
     - medium
     - The SRAM clock pins (50 fF a macro) on a leaf that also drives flops push its slew over
       60 ps and delay its flops, and the SRAM inputs' 50 ps hold at FF then needs three or four
       buffers each.
     - Each SRAM's clock pins on a buffer of their own, arriving at the early end of the window.
       Hold buffers are counted in the cell estimate.
     - sign-off clock slew at every clock pin, and hold at FF on the SRAM inputs, kept in runs/
     - met: sign-off clocks pass, hold at FF +8.9 ps, +13.1 ps (est.) on the SRAM inputs
       (runs/ records 013 and 015)
   * - R12
     - medium
     - A core sized at 54% with plain-flop area grows to 58% when the scan swap adds about
       560 um2, failing the utilization target.
     - The 54% counts every flop at scan-flop area.
     - floorplan check script in CI (utilization with scan flops)
     - met: 54.19% in CI
   * - R13
     - medium
     - A sequential stream past 4 KB evicts on every other beat, and rule 4 costs a grant each
       time: 0.667 beats per cycle per bank.
     - The S0 beat that is the other half of the evicted line supplies the old half from its own
       read, and then no cycle is kept free.
     - bench run workload (sequential evicting rate printed beside the other two)
     - fix in; 0.48 measured, bound by rule 5 (specification, Performance); open
   * - R14
     - low
     - A byte or halfword write to CONTROL takes the enable and flush bits from byte lanes that
       the master need not drive.
     - Accesses other than 32-bit words get an ERROR response.
     - bench run registers (byte and halfword accesses get a two-cycle ERROR and change nothing)
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R15
     - high
     - A flush completes while beats that the ports had already handed over still wait in the
       ingress FIFOs, so their sums never reach L2 with the flush.
     - The flush first closes ingress and grants the FIFOs empty (DRAIN phase), whatever the
       enable.
     - bench run flush (flush with full FIFOs and the enable clear)
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R16
     - high
     - Rule 1 with round robin locks a port out of an entry that two ports use: ports 0 and 1 send to entry A,
       ports 2 and 3 to other entries of the same bank, and port 1 is never granted.
     - Claim rule 3 replaces the index reservation: refused heads claim in age order, and every
       head is granted within 31 cycles in which its bank can grant.
     - bench run hotline, pipeline model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R17
     - medium
     - A flush written while the previous flush handshake has not returned to zero is lost.
     - The write is queued and requested once the handshake is back at zero. Busy stays set.
     - bench run flush (second flush written during the first)
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R18
     - medium
     - A core reset during a flush leaves flush busy set for good, since the acknowledge never
       comes.
     - The fabric clears busy, the queued flush and the request while it sees the core in reset,
       and ignores flush writes then.
     - bench run core_reset (reset during a flush), message model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - R19
     - medium
     - A core reset changes the counter holding register while the fabric samples it.
     - The holding register has no reset and loads only on a new request.
     - bench run core_reset (reset during a counter read)
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - M1
     - high
     - With claims taken only on rules 1 and 2, ports 0 and 1 streaming to one entry claim in
       turn, and port 2's head on the other half of that line is refused by rule 3 for good.
     - A head refused by rule 3 takes a claim as well.
     - bench run hotline, pipeline model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - M2
     - medium
     - The core acknowledges a flush from its edge detector's copy of the request. A fabric reset
       withdraws the request after the core has started the flush, the flush ends before the core
       registers the fall, and the fabric gets an acknowledge that no request asked for.
     - The core raises an acknowledge only while the synchronized request itself is high.
     - bench run fabric_reset (fabric reset during a flush, flush written right after), message
       model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - M3
     - medium
     - A flush written just before the fabric sees a core reset reaches the core after the reset
       has ended, and starts a flush that the fabric has already withdrawn.
     - A request that rises during the tag initialization is held and dropped if it falls first.
       The 64-cycle initialization outlasts the withdrawal.
     - bench run core_reset (flush written just before the fabric sees the reset), message model
     - passes at a5788e1 (whole sign-off, runs/ record 015)
   * - I1
     - high
     - A parent's M9 strap laid on a supply pin must reach the parent's M8 beyond the block, but
       the abstract of release 1.0 blocked M9 across both ends of every stripe. In the trial
       slice all 26 straps crossed the blockage and the router counted 104 M9 shorts.
     - The abstract opens a column over each stripe for the die's whole height and 1 um beside
       it. The block has no M9 there, which the hand-off check holds the GDS to.
     - hand-off check items lef supply reach M9 and gds supply columns M9 (bad inputs
       lef_supply_ends_blocked and gds_m9_in_column), slice strap check (bad input
       lef_release_1_0)
     - passes at 85ebe44 (runs/ records 017 and 019)
   * - I2
     - low
     - The integration notes listed the model differences of the layout of 5ebbe20. On the
       release layout ``ahb_hwdata[1]`` reads 16.7 ps more hold in the SS model than flat
       (notes: 15) and ``ingress3_valid`` up to 8.5 ps (not listed).
     - The notes give the differences of the release layout at SS, TT and FF.
     - slice model check (bad input hold_lowered)
     - passes at 85ebe44 (runs/ record 018)

The rows that name a model are also covered by the protocol models (``make model``), which pass:
the message model in 2,379,012 states (31 s), the bank pipeline model in 2,232,503 states with
three ports on one index (26 s) and in 16,894,494 states with two ports on two indices (178 s).
What the models leave out is listed in the Orangutan-RCB specification, section What the models
leave out.

Speed grade rcb-g1000
---------------------

The grade is the same RTL at a 1.000 ns core clock (``signoff/rcb_g1000.toml``). G1 to G5 came
from a reading of the plan for the grade against its budgets and limits, the sign-off command's
rules and the released records, hunting faults at mode changes. G6 to G9 are the grade's own
risks: what a faster clock and more SLVT cells could break. Each row's run is named with its
commit; runs/ records 020 to 023 hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
     - state
   * - G1
     - high
     - A fallback release at a slower clock would loosen the grade's own period goal, so a pending
       row for 1.0 GHz would have nothing failing under it, or the release run would fail on it.
     - The target stays 1.000 ns: the grade's configuration sets a goal on ``period_ns`` at most
       1.000, which a slower clock fails. The grade met it at the first run, so no fallback and
       no pending row exist.
     - ``make g1000-period-case``: the constraints of ``tests/cases/g1000`` with a 1.05 ns clock
       fail the goal's own item (``fail period_ns: 1.05 (at most 1)``); the grade's sign-off
       passes the goal at 1.000 ns
     - passes at c14be8c (records 022 to 024)
   * - G2
     - medium
     - At exactly 1.000 and 2.500 ns the clocks repeat every 5 ns, so each run sees only two
       alignments of ``hclk`` against ``clk``, and the crossing handshakes are barely exercised
       at the new ratio. The core reset's 2 Th + Tc minimum equals the bench's six cycles at
       1.0 GHz.
     - The crossing runs also run at 1.002 ns, where the alignment moves through hundreds of
       positions. The integration notes give the reset lengths for the grade.
     - ``make bench-g1000-offset`` (in CI): registers, flush phases, core, fabric and both
       resets, random with seeds 1 and 2 at 1.002 ns, 7 of 7 pass; each run's log is checked for
       the 1.002 ns period. Bad inputs: a run at the bench's default period and a run of an
       unknown test both fail it
     - passes at ae30332 and c14be8c (record 024)
   * - G3
     - medium
     - The clocks check holds port registers to 5% of the period, 50 ps at 1.000 ns against
       58.8 ps at 1.176 ns. Useful skew at the ingress registers to save the ``ingress2_valid``
       path would fail it while the 80 ps skew target still passes.
     - Port registers within 50 ps of the mean arrival at every corner is a target of the grade.
       No useful skew was used: the ingress inputs met at the first run.
     - reading of the released layout (record 020: 8.7 ps at most); the grade's sign-off
       ``port_skew`` items: 10.1 ps at SS, 7.6 ps at TT, 7.3 ps at FF, 0 of 2,987 port
       registers over
     - passes at c14be8c (records 022, 024)
   * - G4
     - medium
     - CI only read the grade's configuration, so a broken constraint file of the grade (a name
       that matches nothing, a missing derate) would pass CI and fail twenty minutes into the
       grade's sign-off.
     - CI runs the grade's ``--early`` sign-off on the layout that its own flow placed, and its
       ``--only lock,design,bench``.
     - CI (``make test``: ``early-g1000``, ``bench-g1000``)
     - passes at ae30332 and c14be8c (record 024)
   * - G5
     - low
     - The 985 ps of cell delay cited for the worst adder path belongs to 5ebbe20, not to the
       released layout.
     - The figure is labelled with its layout, and the grade's breakdown comes from its own
       first reading.
     - runs/ record 020: on the released layout the worst adder path has 958.1 ps of cells and
       3.0 ps of wire in 39 cells
     - done at 82b638b (record 020)
   * - G6
     - medium
     - Faster cells at the grade's clock shorten hold paths at FF, and the repair's hold buffers
       can land on setup paths (the reading found a hold buffer on the worst loop path and on
       ``ingress2_valid``).
     - None needed: the grade's synthesis took little SLVT (4.39% of logic cells against 3.71%),
       and the repair held the base's hold margin.
     - the grade's sign-off: hold +8.9 ps at FF in both modes; ``make paths-g1000`` by class
       (SRAM inputs +14.0, ingress inputs +12.7, AHB inputs +10.5 ps); 4,076 hold buffers
       against the base's 3,569
     - passes at c14be8c (records 022, 024)
   * - G7
     - medium
     - More SLVT cells and a faster clock raise leakage and the supply current, and with it the
       static IR drop toward its 2% limit.
     - None needed: leakage and the drop stay well inside the limits.
     - the grade's sign-off (leakage at TT 0.816 mW against 0.804, IR 1.16% worst rail against
       0.90%), the power study at SS and the IR study with the register files' power scaled to
       1.0 GHz (record 023)
     - passes at c14be8c (records 023, 024)
   * - G8
     - medium
     - The ingress budget stays 530 ps outside the block in absolute time, so at 1.000 ns the
       block keeps 176 ps less for its input paths: on the released layout ``ingress2_valid``
       missed by 19.6 ps.
     - Synthesis at the grade's clock; the budgets are not eased.
     - the grade's sign-off setup at SS (all ports within their locked budgets); ``make paths``
       input ports +78.0 ps (``ingress3_valid`` to its head's clock gate), output ports
       +134.1 ps
     - passes at c14be8c (records 022, 024)
   * - G9
     - medium
     - The clock ratio at the crossings moves from 2.13 to 2.5 ``clk`` cycles per ``hclk`` cycle,
       and the crossing bounds follow the core period (1.000 ns): the four-phase handshakes and
       the counter's holding register must still settle within them.
     - The crossing bounds of both modes are one core period, 1.000 ns, in the grade's
       constraints; the handshakes are the base's, counted in cycles of each side.
     - the grade's sign-off (crossings, constrained, slack): crossing paths +585.9 ps into
       ``clk`` and +724.8 ps into ``hclk`` under the 1.000 ns bound; bench runs flush_phases and
       registers at 1.000 and 1.002 ns
     - passes at c14be8c (records 022, 024)

Spare cells and metal-only changes
----------------------------------

Release 1.3 puts spare cells into the base layers of both designs and proves a metal-only change
on each (``flow/spares.tcl``, ``flow/eco.tcl``). S1 to S5 came from a reading of the plan for
this work against the flow as built, at mode changes and against the budgets. S6 to S11 are the
faults and risks found while it was done. Runs/ records 025 to 027 hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
     - state
   * - S1
     - high
     - Spare scan flops added before the scan stitch would be taken into chains 0 to 14 with their
       SE and SI rewired. Added after it, the floorplan check counts them as scan flops off every
       chain with SE away from ``scan_en`` and fails CI, and the placed equivalence has never met
       registers that the RTL lacks.
     - Spares are added after the stitch under the prefix ``spare_``. The floorplan check counts
       spare flops apart from the chains and wants SE on a tie-low, and the spare check wants D, SI
       and SE on the cluster's tie-low. The placed equivalence and the early sign-off ran with the
       spares in before any other layout work.
     - CI's floorplan check (``spare_flops``: 108 apart from the 16 chains), placed equivalence and
       early sign-off on both designs; the spare check's flop item
     - passes at a22fcaf (records 025, 027)
   * - S2
     - high
     - A patch that edits the routed database before ``global_route -start_incremental`` leaves the
       router no changed nets and stale guides. odb refuses to connect a pin of a ``dont_touch``
       cell. An ECO's detailed route can stop on a pin without access (DRT-1231) on nets that it did
       not touch.
     - The stage opens the incremental route before the first edit, clears ``dont_touch`` on the
       spares and tie nets that it uses and sets it again, destroys the wires of every touched net
       and closes the incremental route before the detailed route. On DRT-1231 it destroys the named
       nets' wires and routes again. ``[frozen]`` starts from the DEF of the routed database, and
       fillers stay.
     - the trials on both designs (runs/ record 026): 13 nets touched, 0 markers after the detailed
       route; DRT-1231 did not occur, so its retry is untried
     - passes at a22fcaf (record 026); the DRT-1231 retry untried
   * - S3
     - medium
     - An inverter pair passes equivalence and ``[frozen] logic`` by definition, so a trial of one
       alone would not show that a spare flop can be clocked and meet hold at FF, that one input of
       a gate can be lifted from its tie, or that an existing net can be driven from a spare. A
       trial allowed to end with listed misses proves nothing.
     - The trial patch also clones a register of high fanout onto a spare flop that takes about half
       its loads, and uses an AND2 with one input lifted. ``logic`` is not kept, so equivalence with
       the start netlist proves the patch. The trial must end in SIGNOFF PASS with nothing pending.
     - the trials' whole sign-offs, with nets rerouted, setup at SS and hold at FF beside the
       start's; bad inputs ``floating_input`` (stopped by the stage) and ``moved_cell`` (fails
       ``frozen`` at ``base_layers``)
     - passes at a22fcaf (records 026, 027)
   * - S4
     - medium
     - The register files' clock buffers are placed to match the earliest register clock arrival
       over every CLK pin. Spare flops alone on lightly loaded leaves would become that earliest
       sink, pull the register files' clocks early and widen the skew.
     - Spare flops are taken off the clock before the tree is built and join the nearest free-
       running leaf after the tree and after the earliest-register search, as the register files'
       pins do. Insertion and skew are reported with and without them.
     - ``make checks`` of both designs (clock check, both ways)
     - passes at a22fcaf (record 025)
   * - S5
     - low
     - A plain 8 by 5 grid puts eight of its forty points inside the data register files and some in
       the tag files' halos, and legalization spreads a cluster over several rows, so the 20 um rule
       fails near the register files.
     - 54 clusters: 8 by 5 above the register files and two rows in each free column beside them,
       off the pin edges. The rule is measured on the final DEF from every point of the rows.
     - the spare check (``reach``) on both final layouts: worst 17.7 um (base) and 18.1 um (grade)
     - passes at a22fcaf (record 025)
   * - S6
     - medium
     - Spare flops hung on the nearest net of the tree that had any sequential clock pin landed on
       nets into clock gates and on trunk nets: at SS they were clocked at 154 ps against 220 ps for
       the first functional register, and the skew over all sinks rose to 117.7 ps (limit 80).
     - A leaf is a net of the free-running tree that clocks registers alone (no clock gate, no
       buffer). Found on the first layout with spares and mended before any sign-off.
     - the spare check's ``clock`` item on both final layouts; the clock check with and without the
       spares (base at SS 51.4 and 50.6 ps)
     - mended; passes at a22fcaf (record 025)
   * - S7
     - medium
     - A call of the layout flow that named only the grade's variant laid the grade out from the
       base netlist, which was then read as the grade's: its setup at SS fell to -94.5 ps on a
       ripple adder of 17 full adders. It happened once here, when the grade's spare map was
       written.
     - The flow gives the variant ``g1000`` its own netlist, constraints, settings and view folders,
       so a call that names only the variant builds the grade.
     - the grade's sign-off (``slack``); its netlist checked unchanged by content after such a call
     - mended; passes at a22fcaf (record 025)
   * - S8
     - medium
     - The router may cure an antenna on a rerouted net with a repeater, and a cell added that way
       breaks ``base_layers``.
     - The stage routes with antenna cures by metal alone (the router's option in ``tools/``), and
       the trial's goals allow no added, removed or moved cell.
     - the trials' sign-offs (``frozen``, ``goals``, ``antenna``)
     - passes at a22fcaf (record 026)
   * - S9
     - low
     - With the spares in, the FF model read the latest clock to output of the AHB outputs 4.2 ps
       late against flat timing (at most 3.78 ps): ``ahb_hrdata[1]`` and ``[2]``, whose pessimism
       the notes already list, set the group's figure.
     - The hand-off check accepts pessimism beyond its tolerance only where the notes list it, up to
       the listed figure. The cause in the model writer's delay calculation is not traced.
     - ``make handoff`` of both designs, and its bad views
     - passes at a22fcaf (record 027); cause not traced
   * - S10
     - low
     - A spare flop used as a register stays off the scan chains, so the test can neither load nor
       read it.
     - The integration notes say how to insert a used spare into a chain with metal alone, and what
       must be written again. The trials leave their clones off the chains.
     - none: scan coverage is not measured by the project
     - open, documented
   * - S11
     - low
     - Near bank 1's tag file and in the north-east corner the clusters are far from every
       free-running leaf: the leaves that spares c39, c52 and c53 join are driven from 33 to 48 um
       away, and their nearest registers lie 31 to 46 um away. The added branches give the spare
       flops the worst clock slew of the block, 52.2 ps at TT against 60 ps allowed (release 1.2:
       26.3 ps at a register).
     - None. Taking the leaf with the nearest register instead of the nearest driver left c52 46 um
       away, and hanging such spares on the register files' clock nets, whose own slew is higher,
       raised their slew to 54.6 ps in OpenSTA. A spare flop that is used there should take the
       clock of the register it joins.
     - the sign-off's ``clocks`` check (slew) on both designs
     - open; within the limit at a22fcaf (record 025)

Metal revision A1
-----------------

Revision A1 makes a flush wait until L2 has returned every credit, as a change of the metal
layers on the spare cells of A0 (specification, section Metal revision A1). A1-1 to A1-5 came from
a reading of the plan for it against the RTL, the bench and the sign-off as built. A1-6 to A1-8
were found while it was done. Runs/ record 028 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
     - state
   * - A1-1
     - high
     - Valid lines at index 0 and 63 with a prompt L2: bank 0's last line is the last request, its
       credit is registered and counted three cycles after the request, so EMPTY ends a cycle
       later than in A0 and the bench's exact 206-cycle check of flush_phases fails.
     - The specification gives 207 cycles for a flush whose last line leaves at the end of the
       walk, keeps 206 for an idle one and states the rule for held credits. The patched bench
       expects each.
     - the patched flush_phases (206 idle, 207 for the lines at index 0 and 63); on A0's RTL it
       fails with "ingress closed for 206 cycles, 207 expected" (``make a1-bench-on-a0``)
     - passes at 7f045c2 (records 028, 029)
   * - A1-2
     - high
     - With the A0 netlist as the synthesized netlist, as in the metal-only trial, equivalence
       fails at ``flush_state`` in any settled EMPTY state with a count other than 4. A wiring of
       ``credits[2]`` alone matches the counts 0 to 4 that the design reaches, but differs at 5 to
       7, and the check starts from any register values.
     - The patched copy is synthesized and that netlist is the A1 configurations' synthesized
       netlist. The netlist change wires the full three-bit compare from four spares of cluster
       c11 (NAND2, OR2, NOR2, INV).
     - A1's sign-off ``equiv`` and ``rtl``; ``make a1-equiv-cases``: a patch with one literal
       changed and one with ``credits[2]`` alone are each rejected at 8 registers
     - passes at 7f045c2 (records 028, 029)
   * - A1-3
     - medium
     - The link reset is the core reset one cycle later, so a link reset while L2 withholds credits
       also resets the core, cancels the flush with no acknowledge and clears flush busy. A bench
       that took busy falling as completion would then find L2 still holding requests.
     - A core reset during a flush that waits for credits expects the flush cancelled, and the
       next flush must end only after L2's four post-reset credits.
     - flush_credits, core resets with two and with four credits held (the next flush 244 cycles)
     - passes at 7f045c2 (records 028, 029)
   * - A1-4
     - medium
     - With the credit term in the drain's ``empty``, the drain unit bench's check that ``empty``
       is true exactly when no line is in the drain fails in the cycles after a send while the
       credit is out.
     - The term enters the EMPTY condition in ``rcb_core_control`` through a new input,
       ``credits_home``, and the drain's ``empty`` keeps its meaning. The control unit bench drives
       the new input and checks that EMPTY waits for it.
     - ``make unit``: the drain and control unit benches on A1 (one drain seed and two control
       seeds fail on both revisions for reasons in the benches, listed, see A1-8); with the term
       left out, every control seed fails
     - passes at 7f045c2 (records 028, 029), with the listed misses
   * - A1-5
     - low
     - ``runs/signoff.csv`` has no rows for ``rcb-a1`` or ``rcb-g1000-a1``, so the first sign-off
       of each fails ``record``, as the metal-only trial's did.
     - The first sign-off of each A1 configuration runs with ``--record``, and its rows are
       committed before the release runs.
     - ``--release`` of both A1 configurations
     - passes at 7f045c2 (records 028, 029)
   * - A1-6
     - low
     - With ``credits_home`` in the EMPTY condition, hand-placed mutants that drop
       ``drain_empty`` or ``&bank_line_buffer_empty`` from it fail no bench run. A line still in
       the drain would hold a credit out, so the credit term seems to imply the others whenever
       EMPTY has settled. This is not proved.
     - None in A1, whose terms are A0's logic. Settled on B0's RTL by a proof (row B3): once EMPTY
       has settled, ``credits_home`` implies both line buffers and the drain empty, so the two
       terms never change when the flush ends and the mutants that drop them are equivalent. B0
       keeps the terms, since the proof rests on the four-cycle minimum of the phase and on a
       drain that sends whenever it holds a line and a credit, and a later change of either
       would need them again.
     - ``make formal-b0`` (abc pdr, with the credit rule and with the credit input free), ``make
       formal-b0-case``
     - proved at 8f8cdc8
   * - A1-7
     - low
     - The scoreboard's check that L2 holds no request runs when software reads busy clear, 8 to
       12 clk cycles after the core's acknowledge. A credit returned in that window hides an
       acknowledge that came too early.
     - flush_credits also checks the exact flush length of every case, which covers that window.
     - flush_credits on A0's RTL: every length check fails
     - passes at 7f045c2 (records 028, 029)
   * - A1-8
     - low
     - No make target ran the unit benches before A1. Run over 100 seeds, the control bench fails
       two on each revision: with ``hclk`` faster than ``clk`` its core reset is two clk cycles,
       and a flush written with it is counted as started after it. The drain bench fails seed 3 on
       both: its L2 model stalls 40 cycles within the 60 quiet cycles before the count is read.
       Neither is a fault of the design.
     - The runs stay in and are listed with these reasons; ``make unit`` (in CI) passes only when
       the failures equal the list.
     - ``make unit``, ``make unit-case`` (a drain fault is caught)
     - open, listed

Derivative rcb-l128
-------------------

The derivative ``rcb-l128`` has 128 lines per bank in twelve register files (specification,
section Derivative rcb-l128). L1 to L4 came from a reading of its plan against the released RTL,
scripts and checks before any of its work. L5 to L9 were found while it was done, on its layouts and sign-offs (runs/ record 030), and L10 and
L11 during its closure (record 031).

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - test or run that covers it
     - state
   * - L1
     - high
     - A read select taken from the beat's registered S1 index moves only when S0 holds a beat,
       but the second-half read of an eviction and the flush walk use the read port with S0
       empty. Beat A to line 5 evicts while beat B to line 70 sits in S0: the other half of line 5
       is read from the file of lines 0 to 63 and the fill selects the other file, so L2 gets line
       69's half as line 5's. Every walked line comes from the file of the last beat.
     - Each read source enables only the file of its own address, and a flop loaded in every cycle
       from index bit 6 of the read address selects the word and feeds the fill. The simulation
       models return X from a file that was not read-enabled.
     - bench runs hotline (evictions whose second-half read follows a beat to the other file;
       lines *i* and *i* + 64 back to back) and flush (flushes after traffic that ends in either
       file, lines *i* and *i* + 64 valid and different); ``make l128-bench-cases`` (a select by
       the S1 index fails every run, a forward compare on index bits 5:0 fails hotline); the bank
       unit bench (``make unit``, and ``make unit-case-l128``); the pipeline model at the size of
       two files, which a select loaded only with a beat in S0 fails in 965 states (``make
       model-l128-case``; 1,150 before the model gained the tag initialization)
     - passes at 58e11ff (record 030)
   * - L2
     - medium
     - Sign-off adds the locked 3 and 2 mW to each file's per-access Liberty power. ``rcb``'s files
       drew 44.55 mW at TT (16 locked, about 28.5 per access), so the derivative's draw about 60
       mW, up to 7.8 mW in one file. A grid sized on 32 mW sees about twice the current.
     - ``rcb``'s grid with its memory straps over all twelve files, checked before routing with
       the locked figures plus ``rcb``'s per-access power, one file of each pair taking every
       access.
     - the floorplan estimate ``make ir-estimate-l128`` (0.90% on VSS with the upper files taking
       every access, 0.89% with the lower ones), then the sign-off's ``ir`` item
     - passes at 58e11ff: the sign-off's ``ir`` item reads 0.48% on VDD and 0.45% on VSS with the
       files' clocks gated (0.90% and 0.91% in the first pass, every file clocked)
   * - L3
     - medium
     - The released floorplan, corner and scan scripts link ``rcb``, the timing model names its
       cell ``rcb`` and every hand-off view is ``rcb.*``, so the outline step and the hand-off
       cannot run for ``rcb_l128``.
     - The top and every view name come from the flow variable ``RCB_TOP``, which defaults to
       ``rcb``. The hand-off check reads the names from it.
     - ``make outline-l128``, ``make handoff-l128`` with its check, the derivative's targets in CI,
       and A0 and A1 of both designs rebuilt byte for byte (record 030)
     - passes at d0c4a8b: ``HANDOFF CHECK PASS`` on the ``rcb_l128`` views; A0 and A1 of both
       designs equal release 1.4's (``make rebuild-compare`` at 58e11ff: 26 files)
   * - L4
     - medium
     - The floorplan check requires six files flush on the south edge, and the spare band ends at
       the lowest file top (28 um), so three of its five grid rows land on the upper files' pin
       edges, and the spare check accepts only 50 to 55 clusters.
     - The variant's settings give the stacked pairs, a spare band up to the top of the tallest
       column and its own cluster range (55 to 65). The spare check gains an item, pin edges, for
       the derivative. With ``rcb``'s band, 126 spare cells landed on pin edges and the reach
       failed at 22.25 um.
     - ``make floorplan-check-l128`` and ``make spares-l128`` on the placed layout (in CI), the
       final layout's spare check in the hand-off, and ``make l128-check-cases`` (an upper file
       off its column, 54 clusters, a cluster on a pin edge, a file left out of the derate)
     - passes at 58e11ff
   * - L5
     - medium
     - The register files' Liberty views put their internal power on the clock pins (1.345 pJ at
       each edge of ``rclk`` and ``wclk``), whether the port is enabled or not. Clocked in every
       cycle, the twelve files drew 88.70 mW at TT and the block 100.44 mW, against 44.55 and
       55.31 mW in ``rcb``, although a beat reads one file of each pair.
     - Each port of each file has its own clock gate, enabled by that file's read or write enable
       (specification, section Register-file clocks).
     - the sign-off's ``power`` item: 48.22 mW in the files and 59.64 mW in all
     - closed at 58e11ff
   * - L6
     - medium
     - The register files' clock buffers take a free-running clock net within 40 um, and their
       pick leaves out the delay of the derivative's file clock gates (19 to 38 ps on the tree
       stage's estimate). Bank 1's tag column had no net in reach and stopped the tree stage, and
       once it took the nearest net the tag files' clocks arrived up to 44 ps after the latest
       register: skew over every sink 76.3 ps (80 allowed), and the tag read 63 ps short of
       ``rcb``'s.
     - A file with no net in reach takes the nearest one (27dd03a). A file behind its own clock
       gates is then measured in place, the six nets within 80 um whose estimate with that file's
       measured offset lands nearest the earliest register are tried, and the file keeps the net
       that measured best (82091dc). ``rcb``'s files have no gates, so their trees are unchanged.
     - the tree stage on the derivative, the clock check of ``make checks-l128``, ``make
       paths-l128`` and ``make rebuild-compare``
     - closed at bcb3a7e: skew 37.2 ps over every sink at SS and insertion 278.6 ps, the files
       at 241.4 to 254.6 ps and the registers at 244.3 to 278.6 ps; tag read +170.5 ps and data
       read +510.6 ps (runs/ record 031)
   * - L7
     - medium
     - The upper files, stacked 33.6 um above the lower ones, stood off the row grid. The
       sign-off's routing check found 6 and then 9 M5 end-of-line keep-out markers at the upper
       data files' pin edges, between neighbouring read-data nets.
     - The upper files start on the next row boundary (``MACRO_STACK_ON_ROWS``).
     - the sign-off's ``routing`` item, 0 markers in the third pass
     - closed at 58e11ff
   * - L8
     - medium
     - The files' clock gates, left at ICGx1, drive a 50 fF clock pin: 325 ps of slew at SS, over
       the 320 ps limit, at three files.
     - The tree script sizes each file's gate to ICGx3 when it hangs it on the file's clock buffer.
     - the sign-off's ``electrical`` item
     - closed at 58e11ff
   * - L9
     - low
     - Mutant 21 (``s1_tag == s0_entry.tag`` stuck at 1 in bank 1's tag forward) survives the
       derivative's bench, and the sign-off's proof did not settle it, where it proved the same
       mutant of ``rcb`` equivalent. Grant rule 2 refuses a beat while a beat of the same index
       with another tag is in S0 to S5, so beats in S0 and S1 on one index always carry one tag,
       and no input can show the mutant. Mutants 22 and 97 survive as in ``rcb`` (section
       Mutants).
     - None needed in the design. The derivative's formal check proves the invariant with the
       allocator and both banks in the model, every input free and the register files' read data
       free, so the compare that the mutant sticks at 1 is 1 whenever it is selected.
     - ``make formal-l128`` (abc pdr, about 60 s, with covers that reach the forward from S1 and
       S2 and a head of another tag behind S0); ``make formal-l128-case`` fails the proof with a
       trace when grant rule 2 leaves out S0 or when the banks load without the allocator
     - proved at d1b9e62; the sign-off's ``mutants`` item still counts it as a survivor (28 of
       30)
   * - L10
     - medium
     - A tag initialization that resumes at its index after a core reset during it passed the
       bench. The first initialization has already cleared the lines below that index, so the
       check's data comparison sees no stale tag.
     - The initialization check also times ``ready`` after the second of two close resets, and
       fails when it rises before a whole initialization.
     - ``make l128-bench-cases`` (CI): the resuming initialization and a walk that goes on through
       a core reset each fail run core_reset; the sign-off's ``faults`` item plants both (2 of 2)
     - closed at e5f8ed6. The walk case is caught first by the resets during a short flush in the
       same run; the walk check alone catches it only with those left out
   * - L11
     - medium
     - The global placer pulled the input buffers of ``l2_credit`` (66 um), ``scan_en`` (43 um)
       and ``rst_n`` (18 um) towards their loads in the derivative's wider die. The timing model
       then lumps the whole wire on the pin (15.7 fF on ``l2_credit``, 7.0 fF in ``rcb``), and the
       trial slice read the model's hold for ``l2_credit`` 4.9 ps optimistic at SS, beyond the
       slice check's 3 ps.
     - The derivative's placement moves an input buffer more than 15 um from its pin to the pin
       before repair (``flow/port_buffers.tcl``, bcb3a7e).
     - ``make slice-l128``, its model-against-flat check
     - closed at bcb3a7e: the most optimistic model check reads +0.5 ps at SS (``ahb_haddr[7]``
       hold)

Stepping B0
-----------

Stepping B0 of both designs gates each register file's read and write clocks by the port's own
enable and carries A1's function in its RTL (specification, section Stepping B0). B1 to B3 came
from a reading of its plan against the released RTL, the derivative's patches and tree scripts,
and the runs records, before any of its work, and B4 and B5 from its first layouts. Scan shift with the gates' test enable tied low, the
tag initialization behind the write gate, the four-state start and the power arithmetic were
worked through and held. Runs/ record 032 holds the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 22 8

   * - row
     - severity
     - failing case
     - fix
     - test or run
     - state
   * - B1
     - medium
     - The plan took the read enable as driven by the grant, expected the loops to lose about
       38 ps, and then required the loops and SRAM reads within 10 ps of A1. In ``rcb_bank`` every
       gate enable starts at a register (``s0_valid``, the second-half and walk state,
       ``stage_valid``, ``init_busy``), so the loop never reaches a gate. An all-layer layout also
       moves these figures by about 30 ps with unchanged RTL (the tag read from +211.2 to
       +180.0 ps between releases 1.2 and 1.3), so a B0 tag read of +165 ps would meet every
       requirement and fail the plan.
     - The loop estimate is dropped. The twelve gate enables are register-to-gate endpoints,
       clocked a gate delay ahead of their files. Loops and reads are judged by the requirement
       (setup met at SS at 1.176 and 1.0 ns, no exception), and their change against A1 is
       reported, with its cause for any figure that loses more than 10 ps.
     - ``make paths-b0`` and ``make paths-g1000-b0`` (every enable's start points in its own
       bank, none of the allocator or the heads; worst setup at SS and hold at FF at each enable
       pin), ``make gate-enables-case-b0``; the B0 against A1 table of record 032
     - passes: no gate in either loop; the worst enable reads +351.4 ps setup and +108.9 ps hold
       on ``rcb``. The loops lose 60 and 92 ps against A1 and stay above +127 ps (record 032)
   * - B2
     - low
     - The grade's goal of 51.0 mW is 17.9% below A0's 62.12 mW, not the 18% that the plan
       claims, so 50.98 mW would pass the goal and contradict the claim.
     - The grade's goal is 50.9 mW.
     - the sign-off's ``goals`` item under ``rcb-g1000-b0``
     - passes at 47.16 mW
   * - B3
     - low
     - A proof of A1-6 (EMPTY's line-buffer and drain terms redundant) with the credit input free
       fails or misleads: L2 returning a fifth credit brings the count to 4 with a line still in
       the drain.
     - The proof assumes the link's rule that L2 never returns more credits than the block sent,
       and states it.
     - ``make formal-b0`` on B0's RTL, and ``make formal-b0-case``, which drops the assumption and
       must fail
     - proved at 8f8cdc8 under the rule; the bad input that drops the rule does not fail.
       With the credit input free abc pdr proves the property too: a line can meet a full count
       only in EMPTY's first cycle, when bank 0's last line enters the transfer register as the
       walk ends, and the phase's four settling cycles cover it. The bad input that fails is the
       same property judged in every cycle of EMPTY, settled or not (trace: count at 4 with the
       line in the transfer register in EMPTY's first cycle)
   * - B4
     - low
     - The grade B0's sign-off counts mutant 21 (``s1_tag == s0_entry.tag`` stuck at 1 in bank
       1's tag forward) as a survivor, 28 of 30, where A1's runs proved it equivalent with the
       check's own proof. Grant rule 2 keeps one tag per index in S0 to S5, so the compare is
       always true when it is used.
     - ``make formal-b0-forward`` proves on B0's RTL that S1's tag equals S0's whenever the two
       hold one index, as ``make formal-l128`` does for the derivative.
     - ``make formal-b0-forward`` (abc pdr, 19 s, in CI), ``make formal-b0-forward-case`` (the
       banks loaded without the allocator, and grant rule 2 without S0, each fail with a trace)
     - proved at 03c4354; the release run's own proof settled it too (29 of 30)
   * - B5
     - low
     - The first trial slice of the base B0's views failed the model check on 31 port checks
       against the base's allowances, every one pessimistic: up to 19.0 ps of hold at
       ``ahb_hwdata[1]`` and 14.9 ps at the ingress masks, 8.2 ps of setup at the ingress data.
       The most optimistic check read +1.26 ps.
     - The integration notes list B0's own pessimism by port class and corner (section Stepping
       B0), and the slice's check holds the models to that list. The cause is not traced, as for
       the grade's views of release 1.2.
     - ``make slice-b0``
     - passes at f99bc70 with the list; the list is gone since release 1.7 (runs/ record 033),
       whose models are written with the router's timer taking a gate's inputs one by one
   * - B6
     - medium
     - Release 1.7's slices read the models up to 4.46 ps optimistic on hold at L2 outputs of the
       grade B0, and more than 1 ps at ports of every design. Traced stage by stage, the models
       were right: the flat timing they were held to read the block's SPEF under its instance and
       lost every coupling capacitance on a node named after a block pin (2.0 fF of 4.7 fF at
       ``l2_req_data[107]``), so it timed those outputs fast.
     - The slice's flat session grounds every coupling at its own net's node before reading the
       block's SPEF, and a check holds each net at a block pin to the two SPEFs' totals. The
       integration notes tell an integrator who times the block flat to do the same.
     - ``make -f slice/slice.mk flat-caps-check`` and ``flat-caps-check-case`` (the SPEF as handed
       off fails on 235 pins) in every slice; ``make slice-trace-g1000-b0``
     - closed at 0dcf41a; every slice's optimism list but A0's and A1's ``l2_credit`` is gone
       (runs/ record 034)
   * - B7
     - low
     - B0's input buffer of ``l2_credit`` stood 44 um from its pin, as in A0, so the model lumps
       7.6 fF of wire on the pin and reads hold 1.39 ps (grade 1.13 ps) optimistic; B0's output
       buffers stood up to 92 um from their pins.
     - B0's placement moves every input and output buffer more than 15 um from its pin to it
       before repair (the limit from the trace: at most 0.3 ps at 15 um), and repair sizes it.
       A0 and A1 keep their layouts and list ``l2_credit`` at its figure.
     - ``make slice-b0``, ``make slice-g1000-b0``, ``make slice-trace-b0``, ``make signoff-b0``,
       ``make signoff-g1000-b0``
     - closed at 2573810: ``l2_credit`` reads -0.06 ps in both B0 slices, and both B0 slices
       read at most 0.23 ps optimistic with no allowance (runs/ record 034)

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic. At
5ac35d5 the bench catches 29 and 19 of them, and three more are proved equivalent by the check
itself. The rows below are the four that survived the runs before flush_phases. Two of them no
input can show. The sign-off's own proof cuts the register files out, so it can't settle those
two, and they stay survivors in its count, within the limits (26 of 30, 14 of 20).

.. list-table::
   :header-rows: 1
   :widths: 6 24 36 22 12

   * - mutant
     - change
     - what it does at the ports
     - test or check
     - state
   * - 3
     - ``phase_cycles[1]`` stuck at 1 in ``rcb_core_control``
     - Every flush phase ends after two cycles instead of four. The status that the phases read
       shows a push, a grant or a walk start within one cycle, so no beat or line is lost and the
       data checks pass. The flush is six cycles shorter (200 cycles for an idle block).
     - bench run flush_phases (an idle flush keeps ``ready`` low for 206 cycles)
     - caught at 5ac35d5
   * - 100
     - bit 0 of ``phase_cycles + 2'd1`` stuck at 1
     - The count goes 0, 1, 3, so every phase ends after three cycles. As for mutant 3 nothing
       is lost, and an idle flush takes 203 cycles.
     - bench run flush_phases
     - caught at 5ac35d5
   * - 22
     - bit 5 of ``a`` dropped from the NaN test of ``a`` in lane 1 of bank 1
     - None. The NaN test changes only for ``a`` = 0x7F800020 or 0xFF800020. Port ``a`` is the
       stored operand, which is -0.0 for an untouched lane, an empty line or an eviction, and
       otherwise an earlier sum of the same lane from S5, write-behind or the data SRAM. The
       data SRAMs are written only from the sums, and a touched bit is set only by a beat whose
       S5 writes that lane. A sum with an all-ones exponent is an infinity or 0x7FFFFFFF. The
       beat's own value enters as ``b``.
     - ``make formal`` (the adder's output, any inputs), and the pipeline model for where each
       stored word comes from
     - survives, no input shows it
   * - 97
     - reset value of bank 0's ``walk_index`` 32 instead of 0
     - None. ``walk_index`` is read only while ``walk_busy`` is high (walk read address, line
       buffer index, tag clear) and as the tag read address while the tag read enable is low.
       ``walk_busy`` rises only at ``walk_start``, which loads ``walk_index`` with 0 at the same
       edge, so the reset value is overwritten before any walk uses it.
     - bench run flush_phases (first walks after a core reset, lines at index 0 and 63) passes
       on the mutant as on the RTL
     - survives, no input shows it

Derivative rcb-l128 closed, and release 1.5
===========================================

The derivative's RTL stayed frozen at 58e11ff. Its locked limits gained the outline goal, the die
of the freeze, and we changed two steps of its flow and none of ``rcb``'s. Every run of this part
was made in the development tree, one whole sign-off at a time.

File clock tree
---------------

The third pass of record 030 clocked the register files at 269.8 to 319.2 ps at SS and the
registers at 242.9 to 275.6 ps, so the skew over every sink read 76.3 ps against 80 allowed. The
tree stage's own log showed the cause. Each file's clock buffer went on the free-running net whose
estimate (the net's arrival, 55 ps for the buffer and 1 ps/um of wire) landed nearest the earliest
register, and the estimate left out the file's clock gate::

  u_bank0.u_tag.u_ram0: clock from clknet_leaf_19_clk, 309.8 ps expected
  u_bank0.u_tag.u_ram0/rclk arrives at 336.2 ps
  u_bank1.u_data_low.u_ram0: clock from clknet_leaf_16_clk, 255.9 ps expected
  u_bank1.u_data_low.u_ram0/rclk arrives at 291.8 ps

The twelve files arrived 19 to 38 ps after their estimates, and bank 0's tag file of lines 0 to
63, at the west edge, had no net in 40 um and took the nearest leaf, 26 ps late before its gate.

A first fix measured each gated file after its buffer was placed and moved it, in three rounds, to
the net that the estimate plus the file's measured offset put nearest the earliest register
(dd2cb02). It reached 44.5 ps of skew, but the offset grows with the wire to a far net, so the
rounds oscillated: on the next layout two files ended 40 ps late and 34 ps early. The script
now (82091dc) measures each file once, tries the six best-estimated nets within 80 um for all
files at once, and keeps for each file the net that measured best. On the placed database the
files then land at 257.6 to 271.3 ps, with the earliest register at 260.2 ps.

Input buffers at their pins
---------------------------

The trial slice of the derivative's views failed its model check at one port::

  FAIL  func SS  l2_credit hold: ... optimistic beyond 3.00 (4.90 ps)

The global placer had pulled the input buffer of ``l2_credit`` 66 um in from its pin, towards its
loads (``scan_en``'s 43 um, ``rst_n``'s 18 um). The timing model lumps the pin's wire on the pin,
15.7 fF against 7.0 fF in ``rcb``, and its delay calculation reads the driver's delay into that
lumped load 4.6 ps slower than into the real wire. A step of the derivative's placement, before
repair, now moves an input buffer more than 15 um from its pin to the pin (bcb3a7e), and the
slice's most optimistic check reads +0.5 ps.

Results
-------

Each row is a whole ``make signoff-l128`` (sign-off, checks and paths) on the layout named:

==================================  ===============  ===============  ===============  ===============
figure                              pass 3, 58e11ff  rounds, dd2cb02  pins, rounds     closing, bcb3a7e
==================================  ===============  ===============  ===============  ===============
sign-off                            PASS, 28         PASS, 30 [#]_    PASS, 30         PASS, 30
setup at SS                         +69.3 ps         +75.1 ps         +71.5 ps         +77.0 ps
hold at FF                          +7.8 ps          +7.0 ps          +8.7 ps          +8.1 ps
clock insertion at SS               319.2 ps         280.8 ps         283.5 ps         278.6 ps
clock skew at SS, every sink        76.3 ps          44.5 ps          47.1 ps          37.2 ps
register files at SS                269.8-319.2 ps   236.3-255.3 ps   236.4-283.5 ps   241.4-254.6 ps
registers at SS                     242.9-275.6 ps   247.4-280.8 ps   248.1-280.4 ps   244.3-278.6 ps
tag read into S1 at SS              +116.6 ps        +145.5 ps        +154.1 ps        +170.5 ps
data read into S1 at SS             +473.5 ps        +515.0 ps        +487.7 ps        +510.6 ps
loop into S0 / back to the heads    +150.2 / +168.3  +118.0 / +124.0  +154.4 / +132.9  +150.7 / +137.9
clock slew at TT                    47.6 ps          43.7 ps          41.5 ps          40.9 ps
IR drop, worst rail                 0.48%            0.64%            0.65%            0.66%
power at TT                         59.64 mW         59.48 mW         59.62 mW         59.62 mW
==================================  ===============  ===============  ===============  ===============

.. [#] 30 passed after the pin table and spare map were committed; the first run failed only
   ``rebuilt``, on the spare map (twelve clusters moved by a few sites) and the pin table's header.

The loops moved by up to 44 ps from one tree to the next with no change near them. Their worst
path after dd2cb02 ran through a hold buffer (39 ps) on a head register's input, which the next
tree did not need. We did not trace them further: they keep 138 ps or more. The closing run took
about 20 minutes, 4 of them the two faults, and its ``--record`` renewed the derivative's rows of
``runs/signoff.csv``. Its final DEF has the SHA-256 digest de09cc9d18a0...625d3da.

Closing sign-off, as printed::

  PASS  rebuilt      2 of 2 items passed
  PASS  goals        4 of 4 items passed
  PASS  faults       2 of 2 items passed
  SIGNOFF PASS rcb-l128: 30 passed; not applicable: frozen, antenna, levels, record
  PASS  func   SS  insertion  278.6 ps (measured)  skew  37.2 ps (estimate)  sinks 8617, 24 on
        register files at 241.4 to 254.6 ps (estimate)  registers alone 244.3 to 278.6 ps
  CHECKS PASS

``goals`` reads the die at 17,759.42 um2 against the locked 17,759.2 to 17,759.6 um2.

``make rebuild-compare`` then built A0 and A1 of both designs in clean clones of release 1.4
(7f045c2) and of 1b22d13, which holds every flow change above, and compared them::

  BUILDS SAME: 26 files

The file clock step runs only for a file behind its own clock gates, and only the derivative's
settings source the input buffer step, so ``rcb``'s layouts do not move.

Function, proofs and models
---------------------------

=========================================  ================================================  ============
run                                        result                                            time
=========================================  ================================================  ============
``make formal-l128``                       PASS (abc pdr), every cover reached               about 70 s
``make formal-l128-case``                  both bad inputs fail the proof with a trace       10 s
``make l128-bench-cases``                  four wrong RTLs rejected, each by its run          7 s
``signoff ... --only ...,faults``          2 of 2 faults caught by run core_reset            6 min
``make model-l128``                        five sizes, no error                              8 min
``make model-l128-full``                   14,992,588 states, no error                       6 min
``make model-l128-case``                   four wrong models fail                            1 min
``make bench-l128``                        16 of 16 items                                    2 min
``make bench-random-start-l128``           36 runs pass                                      16 s
=========================================  ================================================  ============

Before the initialization check timed ``ready`` after the second of two close resets, the
resuming initialization passed every bench run (design review L10).

Release 1.5
-----------

Release 1.5 is commit 9426f44. One clean clone of it, beside the main checkout so that the lock
check reads the locked files, with ``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release``, which signs off the five designs in turn with the release bars:

::

  SIGNOFF PASS rcb: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-a1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rcb-g1000: 32 passed; not applicable: antenna, levels
  SIGNOFF PASS rcb-g1000-a1: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rcb-l128: 31 passed; not applicable: frozen, antenna, levels

Each part ended in ``CHECKS PASS`` and, where the design has views, ``HANDOFF CHECK PASS``. The
whole command took 126 min 58 s and ended with exit 0: about 24 min for the base, 27 for its A1,
25 for the grade, 27 for its A1 and 24 for the derivative. Nothing is pending, and each
``record`` check passed 20 of 20 items.

The layouts are those of the development runs. The final DEFs of A0 and A1 of both designs equal
release 1.4's byte for byte, as do their placed, tree and routed DEFs of A0. The derivative's final
DEF has the digest of the closing run whose rows ``runs/signoff.csv`` holds (de09cc9d18a0...), and
every figure of its report equals that run's, apart from the simulation's run time.

Beside the sign-off, in the same clone:

=========================================  ================================================  ======
run                                        result                                            time
=========================================  ================================================  ======
``make l128-bench-cases``                  four wrong RTLs rejected, each by its run          8 s
``make formal-l128``                       PASS (abc pdr), every cover reached               48 s
``make formal-l128-case``                  both bad inputs fail the proof with a trace       4 s
``make model-l128-case``                   four wrong models fail (965, 39, 558, 137         35 s
                                           states)
``make model-l128``                        633,340, 297,748, 2,266,540, 16,905,957 and       8 min
                                           16,906,071 states, no error
``make model-l128-full``                   14,992,588 states, no error                       7 min
``make unit-case-l128``                    both wrong RTLs caught by the bank bench           26 s
=========================================  ================================================  ======

Not run in this clone: the slices, the derivative's bad views and the rebuild comparison, whose
inputs are those of the development runs above (``make slice-l128``: ``SLICE TRIAL PASS``; ``make
handoff-check-cases-l128``: ten bad views rejected; ``make rebuild-compare``: 26 files the same).

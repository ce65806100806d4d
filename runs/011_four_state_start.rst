Assertions from a random four-state start
=========================================

The bench passed in Verilator from random starts and in the four-state simulator from its
unknown start, but not in the four-state simulator from a random two-state start of the block,
in which every register of ``rcb`` starts at 0s and 1s drawn from a seed. The new target ``make bench-random-start``
runs all ten bench runs of ``design.json`` that way from the seeds 1, 2 and 3, and fails unless
every run exits 0 and ends in BENCH PASS. The simulator's options are ``RANDOM_START_SIM`` in
``tools/sim_checks.mk`` (f33b7ce). The target came first (74655f2), and on the RTL of 45edccc it
failed all 30 runs, ``reset_both`` among them, on assertions at the first two ``clk`` edges::

    FAIL  seed 1  +test=reset_both +seed=3 +verilator+rand+reset+2  (exit 1, ...)
          ERROR: rtl/rcb_bank.sv:613: [ProcAssertFail] concurrent assertion failed
                 Time: 588  Scope: rcb_tb.dut.u_bank0.load_when_open
    ...
    RANDOM START FAIL: 30 of 30 runs from seeds 1 2 3

At seed 1 the run printed BENCH PASS after nine assertion failures; the simulator exited 1 on
them. The failing assertions were load_when_open, walk_when_empty and tag_port_one_writer in the
bank, and tail_free_when_open, never_overflows, one_write_per_cycle and fill_completes_entry in
the line buffer, all at 0.588 or 1.764 ns. A trace of seed 1 showed ``reset`` at a random 0 from
time 0 until the third edge (2.940 ns), while ``rst_n`` was still in the synchronizer. Every
assertion had ``disable iff (reset !== 1'b0)``, so it judged register contents that no reset had
defined. The specification (Resets; Minimum reset lengths) has every core register use ``reset``
as a synchronous reset, ``reset`` follow ``rst_n`` three edges later, and every core register
clear at one edge. The state is therefore defined from the first edge at which ``reset`` is
sampled high. The drain's ``credits_bounded`` has the same fault: on the old RTL it fired in 15 of
60 random starts of the ``registers`` run, just not at seeds 1 to 3. The AHB slave's
``select_held`` takes ``ahb_hresetn`` straight from the pin, which is known from the start. It
never fired and does not share the fault.

The fix (3863886) changes assertions only. Inside an ``ifndef SYNTHESIS`` region, each of the
three modules sets ``reset_sampled`` once an edge has sampled ``reset`` high, and ``reset_seen``
one edge later. Every assertion's disable condition also waits for ``reset_seen``. One flag was
not enough. At seed 2 ``reset`` started at a random 1 and fell at the first edge. A disable
condition takes current values, so the assertions at that edge already saw the flag set and
``reset`` low, and they judged the state from before the edge. ``make synth`` gave a
``build/synth/rcb.v`` that is byte for byte the same as before the change: 35,633 cells,
6,672.693 um2, 8,512 registers (8,490 DFFHQNx1, 19 x2, 3 x3), the same register record, and no
flag in the netlist. After the fix::

    pass  seed 1  +test=reset_both +seed=3 +verilator+rand+reset+2
    ...
    RANDOM START PASS: 30 runs from seeds 1 2 3

The target took 13 to 16 s of wall time in each of its runs here. It also passed 120 of 120
runs from the seeds 4 to 15, and all ten runs passed in the four-state simulator from the unknown start.
``signoff run signoff/rcb.toml --only lock,design,bench`` passed (bench 14 of 14 in Verilator,
the same four figures). ``--only coverage`` passed with 99.33% of lines and 93.65% of branches.
The flags' lines and branches are all covered. ``--only mutants`` passed with 28 of 30 and 18 of
20 caught, as at 33191f6. Yosys reads the RTL with ``SYNTHESIS`` defined, so no mutant falls on
the flags. ``make bench-random-start`` is now part of ``make test`` (ddc9923).

A planted fault shows that the guarded assertions still judge what a reset misses. The patch
``tests/faults/line_buffer_wanted_unreset.patch`` takes the line buffer's ``wanted`` bits out of
the core reset. It is the sign-off ``[[fault]]`` with ``command = "make bench-random-start"`` and
``says = "RANDOM START FAIL"`` (c6aa293). In a scratch copy with the patch applied, the target
failed all 30 runs on ``fill_completes_entry`` at 13.524 ns, after the reset::

    ERROR: rtl/rcb_line_buffer.sv:201: [ProcAssertFail] concurrent assertion failed
           Time: 13524  Scope: rcb_tb.dut.u_bank1.u_line_buffer.fill_completes_entry
    RANDOM START FAIL: 30 of 30 runs from seeds 1 2 3

The same copy without the patch passed 30 of 30. The bench's own checks pass on this fault and
only the assertion catches it. Verilator's sign-off bench catches it too, in its random-start run
``reset_both`` (same assertion). Taking ``occupied`` out of the reset was tried first. The bench's
scoreboard caught it (unexpected L2 requests) before any assertion did, so it was not used.
``signoff run signoff/rcb.toml --only faults`` passed: "the command exited with 2 and printed
'RANDOM START FAIL'".

Not run: the whole sign-off, the flow and the layout checks, because the netlist they start from
is unchanged. Gate-level simulation and equivalence were not run either, for the same reason.
The design review has no row for this: it lists faults of the design, and the logic did not
change.

Mutant survivors: the flush phases, the walk index and a NaN bit
================================================================

The mutant run of the last whole sign-off (33191f6) caught 28 of 30 drawn mutants over all modules
and 18 of 20 in control logic. Four survived. Mutants 3 and 100 in ``rcb_core_control`` cut every
flush phase to two and to three cycles, mutant 97 starts bank 0's ``walk_index`` at 32 after
reset, and mutant 22 drops payload bit 5 from the NaN test of the stored operand in lane 1 of
bank 1.

The specification gives every flush phase at least four cycles, because the status that a phase
waits for may lag a push, a grant or a walk start. In the RTL that status is closer than the
margin assumes. ``fifo_empty`` is the head valid flag, which shows a beat pushed in the last cycle
before ``ready`` falls at the very next edge, ``pipeline_empty`` is made from the stage valid
bits, and ``walk_busy`` rises one cycle after ``walk_start``. A two-cycle phase therefore still
reads every status right, and on both mutants no beat or line was lost. What changes at the ports
is only the length of the flush, so the new bench run ``flush_phases`` counts the cycles in which
every ``ready`` is low. An idle flush must take exactly 206 of them (DRAIN, SETTLE and EMPTY four
each, the walk 194), which the specification now states under Flush. The run also walks lines at
index 0 and 63 right after a core reset, and writes a flush at 28 offsets into a burst that leaves
beats in the FIFOs, the adder stages and the line buffers. The model takes its snapshot of due
lines at the first closed cycle, so every beat handed over before ingress closed must be at L2 when
flush busy reads clear, and no flush may be shorter than 206 cycles.

Each mutant was planted by hand in a scratch copy of the RTL and the bench built there with
Verilator. The run fails on mutant 3 with 11 errors and on mutant 100 with 9, and only on the cycle
count::

    mutant 3:   BENCH ERROR flush_phases: idle flush 0: ingress closed for 200 cycles, an idle flush takes 206 at 460000
    mutant 100: BENCH ERROR flush_phases: idle flush 0: ingress closed for 203 cycles, an idle flush takes 206 at 458000

The sign-off's bench check on a full scratch copy with mutant 100 gave
``FAIL  bench  14 of 15 items passed`` with the line above.

No input shows mutants 22 and 97, and the design review gives the reasons in its section Mutants.
The stored operand of a sum is -0.0 or an earlier sum of the same lane, and ``make formal`` proves
that the adder puts out no all-ones exponent other than an infinity or 0x7FFFFFFF, so the NaN test
never sees 0x7F800020. The proof (k-induction, depth 4) was seen to fail on an adder whose NaN
result is 0x7F800020 and on one whose overflow test is ``> 255``. The walk index is read only
while ``walk_busy`` is high or while the tag read enable is low, and ``walk_busy`` rises only at
``walk_start``, which loads the index with 0. This part rests on reading the RTL. Every run passed
on scratch copies with mutant 22 or 97, ``flush_phases`` included. The sign-off's own proof cuts the
register files out and can't settle either, so both stay survivors in its count.

=======================  ==============  ==========================
mutants caught           33191f6         5ac35d5
=======================  ==============  ==========================
all modules (bar 26)     28 of 30        29 of 30 (22 survives)
control logic (bar 14)   18 of 20        19 of 20 (97 survives)
proved equivalent        2 and 1         2 and 1 (10, 21 and 109)
=======================  ==============  ==========================

The draw was the same mutant for mutant, and no verdict other than those of 3 and 100 changed::

    PASS  mutants      2 of 2 items passed, 111 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

At 5ac35d5 the sign-off's lock, design and bench checks passed (15 of 15 runs), and coverage
stayed at 99.3% of lines and 93.5% of branches. The bench with two adder lanes passed every run
but vectors, which it leaves out as before, and ``flush_phases`` passed in the four-state
simulator with the same 206 cycles. The gate-level runs, the whole sign-off and the protocol models
were not run, so ``flush_phases`` has not yet been run on the synthesized or the final netlist.

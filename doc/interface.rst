=========================
Orangutan-RCB interface
=========================

This is what the cores, L2, the fabric and the cluster integrator see of ``rcb``, and what a
testbench checks at its ports. How the block works inside is in the Orangutan-RCB specification.
Cycles are ``clk`` cycles unless ``hclk`` is named.

Ports
=====

Every output is driven from a flip-flop, except ``ahb_hrdata``, ``ahb_hresp`` and
``ahb_hreadyout``, which come from a small multiplexer of registers in the data phase. Every input
goes into a flip-flop before any logic of note. Timing budgets are the external delay on each side
of the port, as a share of the 1.176 ns ``clk`` period or the 2.5 ns ``hclk`` period.

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 7 9 45

   * - name
     - width
     - dir
     - clock
     - edge
     - timing budget and notes
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 850 MHz, pin at the south-west corner
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low, next to ``clk``
   * - ``hclk``
     - 1
     - in
     -
     - west
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``ingress``\ *n*\ ``_valid``
     - 1
     - in
     - clk
     - north
     - 530 ps input delay. *n* = 0 to 3, port 0 at the west end
   * - ``ingress``\ *n*\ ``_ready``
     - 1
     - out
     - clk
     - north
     - 530 ps output delay
   * - ``ingress``\ *n*\ ``_addr``
     - 36
     - in
     - clk
     - north
     - 530 ps, byte address, bits 3:0 zero
   * - ``ingress``\ *n*\ ``_mask``
     - 4
     - in
     - clk
     - north
     - 530 ps, bit *i* set: lane *i* is added
   * - ``ingress``\ *n*\ ``_data``
     - 128
     - in
     - clk
     - north
     - 530 ps, lane *i* in bits 32\ *i* + 31 to 32\ *i*
   * - ``l2_req_valid``
     - 1
     - out
     - clk
     - east
     - 590 ps output delay, high for one cycle per request
   * - ``l2_req_addr``
     - 31
     - out
     - clk
     - east
     - 590 ps, line address (byte address bits 35:5)
   * - ``l2_req_mask``
     - 8
     - out
     - clk
     - east
     - 590 ps, bit 4 x half + lane
   * - ``l2_req_data``
     - 256
     - out
     - clk
     - east
     - 590 ps, half *h* lane *i* in bits 128\ *h* + 32\ *i* + 31 to 128\ *h* + 32\ *i*
   * - ``l2_credit``
     - 1
     - in
     - clk
     - east
     - 590 ps input delay, one credit per cycle high
   * - ``l2_link_reset``
     - 1
     - out
     - clk
     - east
     - 590 ps
   * - ``ahb_hresetn``
     - 1
     - in
     - hclk
     - west
     - 1.0 ns, fabric reset, active low, released on an ``hclk`` edge
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - 1 each
     - in
     - hclk
     - west
     - 1.0 ns input delay
   * - ``ahb_haddr``
     - 8
     - in
     - hclk
     - west
     - 1.0 ns
   * - ``ahb_htrans``
     - 2
     - in
     - hclk
     - west
     - 1.0 ns
   * - ``ahb_hsize``
     - 3
     - in
     - hclk
     - west
     - 1.0 ns
   * - ``ahb_hwdata``
     - 32
     - in
     - hclk
     - west
     - 1.0 ns
   * - ``ahb_hrdata``
     - 32
     - out
     - hclk
     - west
     - 1.0 ns output delay
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - 1 each
     - out
     - hclk
     - west
     - 1.0 ns
   * - ``scan_en``
     - 1
     - in
     - clk, hclk
     - south
     - half the period outside. Holds 0 in functional mode
   * - ``scan_in``
     - 16
     - in
     - clk, hclk
     - south
     - half the period outside. Chain 15 is on ``hclk``
   * - ``scan_out``
     - 16
     - out
     - clk, hclk
     - south
     - half the period outside. Tied low in the RTL, driven after stitching

In scan shift mode both clocks run at 100 MHz and every port has half the period outside.

Ingress ports
=============

A beat is transferred at a rising ``clk`` edge at which ``valid`` and ``ready`` are both high.
``ready`` is a register: it is high when the FIFO will hold fewer than four beats in the next
cycle and ingress is open. A sender may raise ``valid`` whatever ``ready`` is, and must hold the
beat until it is transferred. A beat transferred into an empty FIFO reaches its bank's S0 two
cycles later at the earliest.

``ready`` is low while the core is in reset, during the 64-cycle tag initialization after it, and
from one cycle after a flush starts until it ends. After ``rst_n`` rises, ``ready`` rises within
72 cycles. The enable does not close ingress: with the enable clear each FIFO still takes four
beats and then holds ``ready`` low.

A beat with a zero mask is legal. It is counted, can allocate or evict a line like any beat, and
adds nothing. A line that only such beats touched is sent with a zero mask.

L2 link
=======

A request is valid for exactly one cycle with ``l2_req_valid``, and L2 must take it (there is no
ready). The block sends a request only while it holds a credit. L2 returns one credit by holding
``l2_credit`` high for one cycle for each request it has taken off its queue.

``l2_link_reset`` is high from one cycle after the core enters reset until one cycle after it
leaves. While it is high L2 must forget the credits it owes this link. After it falls L2 raises
``l2_credit`` once for each of its four queue slots as that slot becomes free, so the block again
holds four credits once L2 has finished the requests it still held. A credit that arrives while
``l2_link_reset`` is high is dropped. A request sent in the cycle before ``l2_link_reset`` rises is
a normal request, which L2 completes.

Request format:

==============  ========================================================================
field           contents
==============  ========================================================================
address         byte address bits 35:5 of the line: {tag, index, bank}. Bit 0 is the bank.
mask            touched bits: bit 4 x half + lane is set if any beat wrote that lane
data            the line's sums, half 1 above half 0, lane 3 above lane 0 in each half.
                Lanes whose mask bit is clear are zero.
==============  ========================================================================

L2 must add a request into its copy of the line lane by lane, for the set mask bits, in arrival
order.

Registers
=========

The slave decodes ``ahb_haddr[7:0]``. A transfer is taken at an ``hclk`` edge with ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` high.

========  =========  ========  ==================================================================
offset    name       access    contents
========  =========  ========  ==================================================================
0x00      CONTROL    RW        bit 0 enable. Bit 1 flush: writing 1 starts a flush, reads 0.
                               Other bits read 0 and are ignored when written.
0x04      STATUS     RO        bit 0 flush busy, bit 1 tag initialization busy (as seen by the
                               core, synchronized), bit 2 enabled (as seen by the core,
                               synchronized; 0 while the core is in reset). Other bits 0.
0x10      BEATS0     RO        beats granted to bank 0, 32 bits, wrapping
0x14      BEATS1     RO        beats granted to bank 1
0x18      EVICTS     RO        lines evicted in both banks (flushed lines not counted)
0x1C      REQS       RO        L2 requests sent
========  =========  ========  ==================================================================

After a fabric reset CONTROL and flush busy are 0. After a core reset the four counters are 0.

AHB behaviour
-------------

* CONTROL and STATUS answer with no wait state.
* A counter read holds ``ahb_hreadyout`` low while the counter crosses from the core. It takes at
  most 7 wait states when its address phase comes at least five ``hclk`` cycles after the previous
  counter read completed, and at most 10 otherwise. It then returns the counter's value at some
  time between the address phase and the completion.
* An access whose ``ahb_hsize`` is not 3'b010 (32 bits), or whose offset is not in the table (0x08,
  0x0C, 0x20 to 0xFC, or any offset with bits 1:0 not zero), gets a two-cycle ERROR response
  (first cycle ``ahb_hreadyout`` low and ``ahb_hresp`` high, second cycle both high) and changes
  nothing.
* A write to STATUS or a counter is ignored with OKAY and no wait state.
* IDLE and BUSY transfers get OKAY with no wait state.

Flush busy is set by the write that starts a flush, so a STATUS read in the next data phase reads
busy. It clears when the last line of the last requested flush has been sent. For a flush,
``ready`` is low at the latest from the fifth ``clk`` edge after the ``hclk`` edge that ends the
data phase of its write, or from the 23rd ``clk`` edge after ``ready`` rose at the end of the flush
before, whichever is later.

Where requests meet
===================

Every case in which two requests can meet on one address or one resource, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Two ports send to one entry
     - Each bank grants one head a cycle, so the two beats are accepted in different cycles and
       added in grant order, which grant rules 1 to 6, the claims and the round robin fix from the
       port inputs (Orangutan-RCB specification, section Grant rules). Beats of one port are
       accepted in port order.
   * - A beat meets a same-entry beat in flight
     - It is refused while the other is in S0 to S2 and is then accepted. Its sum includes the
       earlier beat (forwarding). Same-entry beats from one port are accepted every four cycles.
   * - A beat meets another tag on its line in flight
     - It waits at its head, claims the index and is accepted within 31 cycles in which its bank
       can grant. It then evicts the line, which reaches L2 with every beat accepted before it.
   * - Several heads wait on one index
     - They are accepted in claim order. Claims taken in one cycle go to the lower port first.
   * - An eviction meets the other half of the line
     - The old line goes to L2 with both halves as they were before the evicting beat, whether the
       other half comes from the next beat's read or from a second-half read. Beats of the new tag
       to the other half start from an empty half.
   * - Line buffer full
     - Grants to that bank stop (rule 5) until the drain frees entries. Ingress then fills and
       holds ``ready`` low.
   * - No credits
     - Lines wait in the line buffers and the transfer register. Nothing is lost, and the block
       resumes when credits return.
   * - Lines of different addresses reach L2
     - Lines of one bank leave in the order in which they were evicted or walked. Lines of
       different banks leave in an order that depends on timing, and **the order is free**
       between banks. Requests for one line address always arrive in order (one bank).
   * - One line evicted twice
     - Both requests are sent, in eviction order. L2 adds both.
   * - Flush meets traffic
     - Beats handed over before the flush (in the FIFOs) are added and their lines are sent by the
       flush. Beats offered from one cycle after the flush starts wait, with ``ready`` low, until
       the flush ends, and then go to empty lines. Within a bank the flushed lines follow the
       lines already waiting, in index order.
   * - Flush with the enable clear
     - The FIFOs are still granted empty and every line is sent. Grants stop again afterwards.
   * - Flush written while a flush runs
     - Queued and started when the first one's handshake has returned to zero. Further writes
       merge into the queued one. Busy stays set until the last one ends.
   * - Flush written while the core is seen in reset
     - Ignored. Busy is not set.
   * - Core reset during a flush
     - The flush ends unfinished, lines are lost, busy clears.
   * - Fabric reset during a flush
     - The core finishes the flush, busy reads 0 from the reset on. A flush written after the reset
       while that flush still runs starts as it ends, with ``ready`` kept low, and is dropped if a
       fabric reset withdraws it before that flush ends. Both hold when the write's data phase
       ends, or the reset's first low ``hclk`` edge comes, at least six ``clk`` cycles before that
       flush ends. Nearer its end the outcome is free: ``ready`` may rise before the new flush
       starts, and a withdrawn flush may still run.
   * - Counter read meets a core reset
     - Completes with either the counter's value from before the reset or zero. It never returns
       another counter or a partial word.
   * - Counter read meets a fabric reset
     - The transfer is abandoned with the AHB master's reset. The next read after the reset is
       answered normally.
   * - Credit returned during link reset
     - Dropped. A credit counts only if ``l2_link_reset`` is low in the cycle in which it
       arrives.
   * - Core reset with requests at L2
     - L2 keeps and completes them. The credit count restarts at zero and L2 returns four credits
       after the link reset.
   * - Push and pop on one FIFO in one cycle
     - Both happen. A beat pushed into an empty FIFO becomes its head in the next cycle, and can
       never be granted in the cycle of its push.
   * - Beats to both banks in one cycle
     - Both banks grant, one head each, in the same cycle.
   * - Two banks' lines ready for the drain
     - Round robin between the banks, starting with bank 0 after reset.
   * - Access in the first cycle after a reset
     - After the fabric reset an AHB transfer in the first cycle is taken. After the core reset
       ``ready`` stays low until the tag initialization is done, so no beat is taken.

Reset lengths
=============

``rst_n`` must be low for at least 6.2 ns, which is 6 ``clk`` cycles, or 3 ``hclk`` cycles when
counted in the fabric clock. ``ahb_hresetn`` must be low for at least 6 ``hclk`` cycles. Either reset may come
alone, and at any time. The derivation is in the Orangutan-RCB specification, section Resets.


Metal revision A1
=================

Everything above describes stepping A0. Revision A1 changes one rule at the ports: a flush ends,
and flush busy falls, only once L2 has returned every credit of this link. The pins, the port
timing, the registers and every other case above are those of A0.

================================  ====================================================================
item                              A1
================================  ====================================================================
flush busy (STATUS bit 0)         clears when the last line of the last requested flush has been sent
                                  and ``l2_credit`` has returned all four credits, so L2 then holds no
                                  request of this link
flush length                      the longer of A0's length and *c* + 4 cycles of ``ready`` low, where
                                  *c* is the cycle (from 0, the first cycle with ``ready`` low) in
                                  which the last credit still owed arrives; 206 for an idle flush with
                                  every credit home, 207 when the last line leaves at the end of the
                                  walk and L2 returns its credit in the next cycle
L2 that withholds credits         the flush waits for them; with credits never returned it never ends
================================  ====================================================================

For example, with three credits held before a flush and returned in cycles 204, 206 and 230 of
it, ``ready`` stays low for 234 cycles, where A0 holds it low for 206 and acknowledges with one
request still at L2.

Where requests meet in A1
-------------------------

The cases of section Where requests meet keep their outcomes, except these:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome in A1
   * - Flush meets held credits
     - The flush stays in its last phase, with ``ready`` low and busy set, until the credits
       return. Beats offered meanwhile wait.
   * - Core reset during a flush that waits for credits
     - The flush is cancelled: no acknowledge, busy clears, as for any flush. L2 keeps the
       requests that it holds and completes them.
   * - Flush written after a core reset
     - It ends only after L2 has returned the four credits that it gives after the link reset, so
       its acknowledge also covers the requests that L2 held over the reset.


Derivative rcb-l128
===================

The derivative ``rcb_l128`` has the ports, pin order on each edge, port timing, registers and
link protocol of ``rcb`` A1, with 128 lines per bank. Only the items below differ.

================================  ====================================================================
item                              rcb-l128
================================  ====================================================================
address split                     bit 4 the half, bit 5 the bank, bits 12:6 the line index, bits 35:13
                                  the 23-bit tag
L2 request address                still byte address bits 35:5 of the line, {tag, index, bank}
``ready`` after ``rst_n``         as in ``rcb``: the tag initialization still takes 64 cycles, and
                                  ``ready`` rises within 72 cycles
flush length                      398 cycles of ``ready`` low for an idle flush with every credit
                                  home (``rcb``: 206), 399 when the last line leaves at the end of the
                                  walk and L2 returns its credit in the next cycle, and otherwise
                                  the longer of 398 and *c* + 4, where *c* is the cycle in which the
                                  last credit still owed arrives, as in A1. These lengths hold for a
                                  flush that finds the FIFOs empty. Beats waiting there are granted
                                  first, which lengthens the flush by the cycles that their grants
                                  take, and its exact length is then free.
pin positions                     ``rcb``'s order on every edge, on a die of 163.215 x 108.810 um;
                                  ``clk`` and ``rst_n`` at the south-west corner
================================  ====================================================================

Lines *i* and *i* + 64 of a bank are different lines. Two beats to them never meet on an entry, a
tag or a line buffer entry, so the cases of section Where requests meet apply to them as to any
two lines with different indices. A beat meets another tag on its line only when its full 7-bit
index matches.


Stepping B0
===========

Stepping B0 of ``rcb`` and of ``rcb-g1000`` has the function of A1, now in its RTL, and the pins,
pin order, outline, port timing, registers and link protocol of A1. Everything that software and
the cluster see is A1's, including the flush lengths (206 cycles of ``ready`` low for an idle
flush with every credit home, 207 when L2 returns the last line's credit in the next cycle) and
the outcomes of section Where requests meet in A1. Inside the block each register file's read and
write clocks are gated by the port's own enable, which takes the power on the sign-off's workload
from 55.31 to 42.35 mW for ``rcb`` and from 62.12 to 47.16 mW for ``rcb-g1000`` at TT. No port
or budget changes with it.

=============================
Orangutan-RCB specification
=============================

The reduction combining buffer (``rcb``) sits between the cores of one GPU processing cluster
and L2. Cores send bulk reduce-stores as 16-byte beats of four FP32 values. The block adds beats
to the same address in on-chip lines and sends each combined line to L2 once, as a 256-bit
reduction request, when the line is evicted or flushed. Every cluster of the GPU has one of
these blocks.

The block is one flat ASAP7 layout closed at 850 MHz on the core clock ``clk`` at the slow
corner (SS, 0.63 V, 100 C). Its register slave runs on the fabric clock ``hclk`` (400 MHz),
which is asynchronous to ``clk``. Port names, widths, timing budgets, the register map and the
outcomes at the ports are given in the Orangutan-RCB interface document. This document says how
the block works and why it meets its targets.

Sizes marked *est.* are estimates that the first synthesis replaces. Figures that rest on the
abstract SRAM models (the kit's register files have typical-corner Liberty only) are estimates
too, wherever they appear.


RTL freeze
----------

The RTL is frozen at commit a2f2846 (the last change to ``rtl/``), with the outline given under
Floorplan and clocking. From here on an RTL change needs a reason from a report, a review row or a
failing test, named in its commit, and the outline does not change.

===========  ===================================================================================
commit       change after the freeze, and its reason
===========  ===================================================================================
33191f6      Ingress ready falls at the edge at which ``reset`` rises. Reason: Core reset alone
             requires ready low in every cycle with ``reset`` high, and ready stayed high in the
             first one.
3863886      Assertions only, no logic (the synthesized netlist is byte for byte the same): the
             assertions of the bank, the line buffer and the drain wait until ``reset`` has been
             sampled high, through flags that exist in simulation alone. Reason: a failing test,
             ``make bench-random-start``, in which they judged registers that no reset had yet
             defined (Resets) and failed every run from a random start.
===========  ===================================================================================

Function
========

Four ingress ports take one beat per cycle each, with valid and ready. A beat carries four FP32
values, a 4-bit lane mask and a 36-bit byte address. A 4x2 crossbar steers each beat to one of
two banks by address bit 5. Each bank holds 64 lines of 32 bytes, so a line is two beats wide.
A bank reads the addressed half of the line, adds the beat lane by lane and writes the sum back.
A beat to an empty line writes its values directly. A beat that finds its line held by another
address waits at its ingress head until no beat of that line is in flight, and then evicts the
line, which the drain unit sends to L2. A flush, started through the register slave, sends every
valid line to L2.

Address split
-------------

=========  =======================================================
bits       use
=========  =======================================================
3:0        zero (beats are 16-byte aligned)
4          half of the 32-byte line
5          bank
11:6       line index (64 lines in each bank)
35:12      tag (24 bits)
=========  =======================================================

An *entry* is one half of one line, named by (index, half, tag). A bank has 128 entries.

Arithmetic
----------

Every add is an IEEE binary32 add with round to nearest even, with these exceptions:

* A subnormal input is read as a zero of the same sign.
* A result whose magnitude is below 2\ :sup:`-126` is flushed to a zero of the same sign. The
  exact sum of two normal numbers that is this small is a multiple of 2\ :sup:`-149`, so it
  needs no rounding and the order of rounding and flushing does not matter.
* Any NaN input, and infinity plus infinity of the other sign, gives 0x7FFFFFFF.
* An exact zero sum of operands of opposite sign is +0. The sum (-0) + (-0) is -0.
* Overflow gives infinity of the sign of the result.

A lane that a beat writes into an empty slot is added to -0.0. This leaves the value unchanged
except that a subnormal becomes zero and a NaN becomes 0x7FFFFFFF, so direct writes obey the same
rules as sums. Beats to one entry are added in bank acceptance order, which the grant rules below
fix from the port inputs alone, so every sum is bit-exact against the reference model
(``model/rcb_model.py``).


Units and data flow
===================

A beat enters one of four ingress FIFOs and waits at its head until the allocator of its bank
grants it. The grant pops the head and the crossbar carries the beat into the bank input register
S0. From there it runs through a fixed six-stage pipeline that reads the entry, adds and writes
back. Nothing stalls after S0, so every wait happens at the ingress heads. Lines leave through a
three-entry line buffer in each bank and the drain unit, which sends them to L2 over a credit link.

.. list-table::
   :header-rows: 1
   :widths: 18 8 54 12

   * - unit (module)
     - count
     - function
     - cells (est.)
   * - ingress FIFO (``rcb_ingress_fifo``)
     - 4
     - four beats of 168 bits, the oldest in a fixed head register, registered ``ready``
     - 5,500
   * - allocator and crossbar (``rcb_allocator``)
     - 1
     - per bank the grant rules, claims and round robin, from stage copies kept beside it
     - 2,500
   * - bank (``rcb_bank``)
     - 2
     - pipeline S0 to S5, two data SRAMs and a tag SRAM, forwarding, eviction, tag
       initialization and flush walk
     - 9,000
   * - FP32 adder lane (``rcb_fp32_add``)
     - 2 x ``ADDER_LANES``
     - three-stage add as under Arithmetic
     - 18,000
   * - line buffer (``rcb_line_buffer``)
     - 2
     - three lines in allocation order, second-half read requests
     - 2,000
   * - drain (``rcb_drain``)
     - 1
     - round robin over the two banks, transfer register, egress register, credit counter
     - 1,500
   * - core control (``rcb_core_control``)
     - 1
     - reset synchronizer, enable, flush sequence, counters, core half of the handshakes
     - 800
   * - register slave (``rcb_ahb_slave``)
     - 1
     - AHB-Lite slave on ``hclk``, fabric half of the handshakes
     - 500
   * - wrappers
     -
     - SRAMs, clock gates, two-flop synchronizers
     - 300

The unit estimates came to about 40,000 cells at synthesis and 48,000 placed. The block as built
is smaller:

======================================  ===========  ===============================================
count                                   cells        run
======================================  ===========  ===============================================
synthesized netlist                     35,627       whole sign-off of the clean checkout of a22fcaf
placed, with tree, repair and spares    43,568       whole sign-off of the clean checkout of a22fcaf
registers                               8,512        same
======================================  ===========  ===============================================

``ADDER_LANES`` (FP32 adders per bank) is 4, its largest allowed value, and 2 would have been
taken only if synthesis had landed far above the estimate. With 2 lanes a beat takes two passes
(see Two-lane configuration). Nothing was added to or removed from the design to meet a count.

Memories
--------

=========  ===================  =========  ============  ==================================================
SRAM       macro                per bank   size (um)     contents
=========  ===================  =========  ============  ==================================================
data low   fakeregfile_128x64   1          8.36 x 33.60  lanes 0 and 1 of each entry, word {index, half}
data high  fakeregfile_128x64   1          8.36 x 33.60  lanes 2 and 3 of each entry, word {index, half}
tag        fakeregfile_64x64    1          8.36 x 28.00  tag word of each line, word index
=========  ===================  =========  ============  ==================================================

Every macro has one read port and one write port with a bit mask, both on ``clk``. Read data
appears 218 ps after the clock (typical, so the constraints derate these instances by 10%). The
pipeline never relies on a read and a write of one address at the same edge, because it forwards
around them. The tag word holds the tag in bits 23:0, the valid bit in bit 24 and eight touched
bits in bits 32:25 (bit 25 + 4 x half + lane). Bits 63:33 are zero. A touched bit says that the
lane holds a value. An untouched lane's data word is undefined and is never used.


Bank pipeline
=============

A grant in cycle *g* loads S0 at the edge that ends *g*. The beat is then in S0 during cycle
*g+1*, in S1 during *g+2* and so on, in S5 during *g+6* and in the write-behind register during
*g+7*. In every stage a beat is a *pass*. At four lanes a beat is one pass.

=====  ==========  =====================================================================
stage  cycle       work
=====  ==========  =====================================================================
S0     *g+1*       read address {index, half} to both data SRAMs and index to the tag SRAM.
                   Forward selects for S1 are computed by comparing the entry with S4 and
                   S5, and registered.
S1     *g+2*       data word: S5's sum if forwarded from S5, else the write-behind word if
                   forwarded from there, else the SRAM word. Tag word: S2's new tag word if
                   S2 holds the same index, else S3's, else the SRAM word. Outcome: hit,
                   empty line or eviction. New tag word and lane operands are registered.
S2     *g+3*       tag SRAM write of the new tag word. Adder stage 1.
S3     *g+4*       adder stage 2
S4     *g+5*       adder stage 3, sum registered into S5
S5     *g+6*       data SRAM write of the word at {index, half}, masked by the lane mask
                   (write enable only with a mask bit set). The word also goes to the
                   write-behind register.
WB     *g+7*       holds S5's word and entry for one cycle, for forwarding only
=====  ==========  =====================================================================

A beat's sum is written at the end of S5, six cycles after the beat entered S0. The limit is
seven cycles.

S1 outcome and operands
-----------------------

The outcome in S1 comes from the tag word that S1 sees:

* *hit*: the line is valid and its tag equals the beat's tag. The new touched bits are the old
  ones OR the beat's mask in this half's four bits.
* *empty*: the line is not valid. The new touched bits are the beat's mask in this half.
* *eviction*: the line is valid with another tag. The new touched bits are the beat's mask in
  this half, and the old line goes to the line buffer (see Eviction).

The new tag word is {touched, valid = 1, beat's tag}. For each lane *i* the adder gets
*a* = stored value if the lane is touched, else -0.0 (every lane counts as untouched on empty
and eviction), and *b* = the beat's value if mask bit *i* is set, else -0.0. A lane with a clear
mask bit and a touched value therefore goes through as stored + (-0.0), which is the stored value
since every stored value already came out of an adder. S5 and the write-behind register hold the
whole updated word, which a forward needs, while the SRAM write itself is masked.

For example, beat A with mask 0001 and beat B with mask 0010 go to one entry four cycles apart.
When B is in S1, A is in S5 and B takes A's whole word, lane 1 included, from the forward path.

Forwarding
----------

Data of an older beat of the same entry is in one of three places when a new beat is in S1: S5
(not yet written), write-behind (written at the edge at which the new beat's read was taken, so
the SRAM word is not used) or the SRAM (written earlier). Rule 1 below keeps any same-entry beat
out of S2 to S4 at that time, so these three cases are all there is. The forward select for S1
is computed one cycle early in S0 against S4 (which becomes S5) and S5 (which becomes
write-behind), so the S1 multiplexer sees a registered select right behind the 218 ps SRAM read.

The tag word of an older beat of the same index is in S2 (not written yet), in S3 (written at
the edge of the new beat's read) or in the tag SRAM. S2 has priority over S3 because it is newer.
Older beats of the same index but the other half reach the tag word this way, which keeps the
touched bits of both halves right.


Grant rules
===========

The allocator decides once a cycle for each bank, from registers only: the four heads, the
stage copies of both banks and its own claim and pointer registers. The stage copies are the
allocator's own (valid, index, half, tag) for S0 to S5 of each bank, shifted from its own grants.
They match the bank's stage registers because nothing stalls after S0.

A head is a *candidate* for bank *b* in cycle *g* when it is valid, its address bit 5 is *b*,
and ``grant_enable`` is high. A candidate is refused when any of these holds:

1. A beat of the same entry (index, half and tag) is in S0, S1 or S2. A same-entry beat in S3 or
   later is in S5 or write-behind when the new beat reaches S1, and is forwarded.
2. A beat of the same index with another tag is in S0 to S5. A line is replaced only after every
   beat of it has been written.
3. Claim rule. Another port holds a claim on the same bank and index, and this head holds no claim
   or holds a younger one.
4. A second-half read is pending in the bank and S0 holds a pass in cycle *g*.
5. The bank's free line-buffer entries are fewer than the passes in S0 and S1 plus one. Each of
   these passes and the new beat may evict, and none of them can wait later.
6. ``grant_enable`` is low. It is high when the enable is set, no flush runs and the tag
   initialization is done, and also during the DRAIN phase of a flush whatever the enable.

Among the remaining candidates the bank's round-robin pointer picks the first one at or after
the pointer, in the order 0, 1, 2, 3, 0, and the pointer moves to the port after the granted one.
It is reset to port 0. A bank grants at most one head a cycle, and a head belongs to one bank,
so a cycle can have two grants, one in each bank.

Claims
------

A candidate that holds no claim and is refused by rule 1, 2 or 3 takes a claim at the end of the
cycle, whatever rules 4 and 5 say. The claim names the bank and index of its head, which does not
change until the head is popped, and it ends when the head is granted. A claim taken in an earlier
cycle is older. Claims taken in one cycle are ordered by port number, the lower port being older.
A core reset clears every claim.

Rule 3 makes the heads that wait on one index form a queue in claim order. While the oldest
claimed head waits for its in-flight conflicts to leave, no other head of that index can put a
new beat into the pipeline. The heads of other indices are not affected.

Note that a head refused by rule 3 alone must take a claim too. If only rules 1 and 2 gave claims,
two ports streaming to one entry would alternate their claims without a gap, while a third port's
head on the other half of that line, which never meets rule 1 or 2, would be refused by rule 3 in
every cycle (see Findings of the models, M1).

Example, in bank 0 with ports 0 and 1 sending to entry E and ports 2 and 3 to other indices:

======  =========================================================================
cycle   allocator
======  =========================================================================
0       port 0 granted to E
1       port 1 refused by rule 1, takes a claim. Ports 2 and 3 may be granted.
2, 3    port 1 refused by rule 1. Port 0's next head (E) is refused by rule 1 and
        takes a claim, younger than port 1's.
4       port 1 eligible and granted (the beat of cycle 0 is in S3). Port 0 refused
        by rule 3.
8       port 0 granted, its claim being the oldest. Port 1 has claimed again.
======  =========================================================================

How long a head can wait
------------------------

Count only the cycles in which the bank could grant, that is, in which rules 4, 5 and 6 do not
refuse every candidate. Rules 4 and 5 depend on evictions and on L2 credits, and rule 6 on
software, so they are added on top.

* A granted beat blocks a head of its index for at most 7 cycles: rule 2 holds while it is in S0
  to S5 (cycles *g+1* to *g+6*), and rule 1 only up to S2.
* While any claim on an index stands, only the oldest claimed head of that index can be granted
  there. Once its conflicts have left, nothing new can block it on rules 1 to 3, and the round
  robin reaches it after at most one grant to every other eligible port.
* Let a head take its claim in cycle *c* with *k* older claims on its index (*k* is at most 3).
  The other 3 - *k* ports are the only rivals in the round robin. Each claimed head in turn is
  granted at most 7 + (3 - *k*) cycles after the one before it (or after cycle *c* for the first),
  so the head is granted by cycle *c* + (*k* + 1)(10 - *k*), which is at most *c* + 28 (at
  *k* = 3).
* A head that is not refused by rules 1 to 3 loses at most three round-robin decisions before it
  is granted, or before it is refused and claims. So *c* is at most 3 cycles after the beat reached
  its head.

Every head is therefore granted within **31 cycles** after it reaches the head of its FIFO,
counting cycles in which the bank could grant. Beats to one entry from one port are accepted
every 4 cycles, which meets the requirement of one in seven. The reference model reports the
longest wait it sees, and the bench run hotline checks the bound.

The single-cycle loop
---------------------

The hazard check of a bank's next beat against its in-flight entries, the claims, the round robin,
the pop of the granted head and the crossbar into S0 close in one cycle. Every input of the loop is
a flop: the heads, the stage copies, the claims and pointers, the line-buffer free counts and the
pending-read flags (registers in the banks), and ``grant_enable``. The comparisons of four heads
against twelve stage copies run in parallel, so no SRAM output and no wide multiplexer is in the
loop. The loop budget is under Floorplan and clocking.


Eviction and the second-half read
=================================

A beat that finds its line valid with another tag in S1 (cycle *c*) evicts the line. Rule 5
guarantees a free line-buffer entry. The bank writes into it the old tag, the index, the old
touched bits (all eight) and the half that S1 has just read. Rule 2 ensures that no beat of the old
tag is in flight, so this is the line's final content.

The other half is read in one of two ways:

* If the pass in S0 during cycle *c* is the other half of the same index (it then has the
  evicting beat's tag, by rule 2), its own read returns the old other half in cycle *c+1*, and the
  line buffer copies it. This is the common case in a sequential stream and costs nothing.
* Otherwise the entry asks for a second-half read, and the bank's ``second_half_pending`` register
  is set. The read uses the S0 read port in the first cycle in which S0 holds no pass. Rule 4 keeps
  such a cycle coming: while a read is pending, a grant is refused whenever S0 holds a pass. The
  data arrives in the next cycle and completes the entry.

Either way the second half is read at most three cycles after the eviction, long before any beat
of the new tag can write that half (its S5 is at least six cycles after its S0). The evicting beat
goes on as a beat to an empty line. Pending reads are served in allocation order.

An entry becomes complete at the edge that writes its second half, and the drain can take it from
the next cycle. The line buffer hands entries to the drain strictly in allocation order, so a
later entry that completes first waits. Its free count is a register,
*free(t+1) = free(t) - allocated(t) + taken(t)*.


Drain and the L2 link
=====================

The drain takes complete line-buffer heads of the two banks in round robin and sends one request a
cycle while it holds a credit. Bank 0 lies at the west side and the drain at the east, so bank 0's
head first moves into a transfer register beside the drain.

In each cycle:

* If the credit count is above zero, the egress register is loaded from the transfer register or
  from bank 1's complete head. With both available the round robin decides, starting with bank 0
  after reset and taking the other bank after each send. ``l2_req_valid`` is high in the next
  cycle, for exactly one cycle, and the count drops by one.
* The transfer register takes bank 0's complete head when it is empty or is being sent in this
  cycle.
* ``l2_credit`` is registered. A credit counts one cycle later, unless ``l2_link_reset`` was high
  in the cycle in which the credit arrived.

The credit count is zero after reset and never exceeds ``L2_CREDITS`` (4). A request carries the
line address (address bits 35:5), the 256-bit line (half 1 above half 0, lane 3 above lane 0 in
each half) and the eight touched bits as lane mask. Untouched lanes are sent as zero.

``l2_link_reset`` is a register of the core reset, high from one cycle after the core reset starts
until one cycle after it ends. While it is high L2 forgets the credits it owes this link. After it
falls L2 returns its four credits as its queue for this link frees. Credits that arrive while it is
high are dropped. A core reset alone therefore neither loses credits nor overfills L2, whatever
requests L2 still held.

With a credit returned in every cycle the drain sends a line a cycle. Lines from one bank reach L2
in allocation order. Lines from different banks reach it in an order that depends on timing.


Flush
=====

Software starts a flush by writing 1 to the flush bit. The core runs this sequence (state
``flush_state`` in ``rcb_core_control``):

=======  ===========================================================================
phase    what happens, and when it ends
=======  ===========================================================================
IDLE     On a rising synchronized flush request, once the tag initialization is
         done, the core goes to DRAIN. A request that rises during the
         initialization is held until it ends, and dropped if the request falls
         first (M3).
DRAIN    Ingress is closed (``accept_open`` falls, every ``ready`` falls one cycle
         later). Grants go on under rules 1 to 5 whatever the enable. Ends when
         every FIFO is empty.
SETTLE   No grants. Ends when both pipelines are empty (no pass in S0 to S5)
         and no second-half read is pending. The write-behind word is already
         in the SRAM, so the walk may start while it is held.
WALK     Each bank walks lines 0 to 63. A valid line is read (tag word and both
         halves) into a line-buffer entry, waiting for a free one, and its tag word is
         written to zero. Ends when both walks are done.
EMPTY    Ends when both line buffers, the transfer register and the egress register
         are empty. The core raises the flush acknowledge and returns to IDLE.
=======  ===========================================================================

Each phase lasts at least four cycles, because the FIFO, bank and drain status lags the last push,
grant or walk start by up to two cycles and must not be read early. In particular a beat pushed in
the last cycle before ``ready`` falls is drained too. Beats that were in the FIFOs when the flush
started are therefore added into their lines and sent by the flush (review case R15). A flush ends
only when the last line has left the egress register, so the acknowledge means that every line is
at L2, even under credit starvation (R8).

A flush of an idle block (nothing in the FIFOs, the pipelines, the line buffers or the drain)
takes 206 cycles from DRAIN back to IDLE, and ``ready`` is low for as many. DRAIN, SETTLE and
EMPTY take their four cycles each. The walk takes 194: one cycle for the start to reach the banks,
three for each of the 64 lines (tag word and first half read, second half read, tag word cleared)
and one in which the core sees both walks done. Valid lines at index 0 and 63 alone leave within
the same 206 cycles when L2 returns its credits at once. No flush is shorter.

A flush request that rises while a flush is running gets a flush of its own, which starts as the
running one ends, with ``ready`` kept low. Lines reach L2 in this order within a bank: lines
already in the line buffer, then the walked lines in index order.


Tag initialization
==================

SRAM contents are undefined at power-up and after a core reset, so after the core reset ends each
bank writes an all-zero tag word (invalid, nothing touched) to lines 0 to 63, one a cycle, taking
64 cycles. ``init_busy`` is high from reset until the last write. ``accept_open`` rises the cycle
after it falls, and every ``ready`` one cycle later, so no beat enters while the tags are being
written. The data SRAMs are never initialized: an untouched lane is never read as a value, and the
drain zeroes it.


Registers and clock crossings
=============================

The register slave runs on ``hclk`` and holds CONTROL (enable, flush), STATUS (flush busy, tag
initialization busy, enabled as seen by the core) and four 32-bit counters kept in the core domain
(beats granted to bank 0 and to bank 1, evicted lines, L2 requests sent). The register map and the
AHB timing are in the Orangutan-RCB interface document, section Registers.

Every signal that crosses between the clocks goes through a two-flop synchronizer (``rcb_sync``),
except the counter select and the counter holding register, which are qualified by a handshake.

=============================  ===========  ==========================================================
signal                         direction    kind
=============================  ===========  ==========================================================
enable                         to core      level
flush request                  to core      four-phase handshake
counter request                to core      four-phase handshake, with the counter select held
                                            stable while the request is high
flush acknowledge              to fabric    four-phase handshake
counter acknowledge            to fabric    four-phase handshake
counter holding register       to fabric    32 bits, read only while the synchronized acknowledge
                                            is high
core in reset                  to fabric    level (the core's ``reset`` register)
init busy, enabled             to fabric    levels, read in STATUS
=============================  ===========  ==========================================================

Both handshakes are four-phase: the fabric raises a request only when its request and the
synchronized acknowledge are both low, the core acts on a rising synchronized request and raises
the acknowledge when it is done, the fabric drops the request when it sees the acknowledge, and the
core drops the acknowledge when it sees the request low. The core raises an acknowledge only while
the synchronized request itself is high, not its edge detector's copy, which may still hold a
request that a fabric reset has withdrawn (M2). The core's edge detectors follow the synchronized
requests through a core reset, so a request that is still high when the reset ends is not taken as
new.

Counter read
  The fabric sets the select and raises the request. On the rising request the core loads the
  selected counter into the holding register, and raises the acknowledge one cycle later. The
  fabric then takes the holding register, which cannot change before the next request, and
  completes the read. The holding register has no reset and loads only on a new request, so a core
  reset cannot change it while the fabric samples it (R19).

Flush
  Flush busy is kept on the fabric side, set by the flush write and cleared by the acknowledge, so
  a status poll right after the write already reads busy (R7). A flush written while the previous
  handshake has not returned to zero is queued and requested once it has, and busy stays set until
  the acknowledge of the last request (R17). Further writes while one is queued merge with it.

Core seen in reset
  While the fabric sees the core in reset it drops the flush request, the queued flush and flush
  busy, ignores flush writes, withdraws a counter request and answers a pending or new counter
  read with zero (R18).


Resets
======

``rst_n`` resets the core domain. It is asynchronous at the pin and passes through a two-flop
synchronizer and one more register, ``reset``, which every core register uses as a synchronous
reset. ``ahb_hresetn`` resets the fabric domain. The fabric's reset controller releases it on an
``hclk`` edge, so it is used directly as a synchronous reset without a synchronizer, and the slave
leaves reset on the same edge as the AHB master (R5). Synchronizer flops have no reset.

Core reset alone
----------------

* Every ingress ``ready`` is low in each cycle in which ``reset`` is high and until the tag
  initialization is done. The ready flops must therefore fall at the same edge at which ``reset``
  rises, which means taking the synchronizer output that feeds ``reset``, because a ready that is
  still high in the first reset cycle would accept a beat into a FIFO that is being cleared.
* The FIFOs, pipelines, line buffers, transfer and egress registers, claims and pointers are
  cleared. Beats and lines held in the block are lost. ``l2_req_valid`` is low.
* The credit count is zero, and ``l2_link_reset`` is high (see Drain and the L2 link).
* The counters and both acknowledges are zero. The holding register keeps its value.
* After ``reset`` falls the tags are initialized, and grants resume under the enable that the
  fabric still holds.
* The fabric sees the core in reset and acts as under Registers and clock crossings. STATUS shows
  the initialization busy, and the enable as 0.

Fabric reset alone
------------------

* CONTROL is cleared, so the enable falls. The core grants no more beats once it sees the enable
  low (at most four ``clk`` cycles). Beats in the FIFOs stay there, and the ports accept until the
  FIFOs are full. Beats in the pipelines finish, lines stay resident and evicted lines drain.
* Flush busy, the queued flush, both requests and the AHB state are cleared. A flush that the core
  is running finishes on the core side, but STATUS no longer shows it, and its acknowledge is not
  raised because the request is already low.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY from the first ``hclk`` edge at which
  ``ahb_hresetn`` is low until it rises, and a transfer in the first cycle after it rises is
  taken.

Minimum reset lengths
---------------------

With *Tc* = 1.176 ns (``clk``) and *Th* = 2.5 ns (``hclk``):

``rst_n`` must be low long enough for the core's synchronizer to take it and for the fabric to see
the core in reset through its own synchronizer. ``reset`` follows ``rst_n`` three ``clk`` edges
later, give or take one edge of alignment, so it stays high for at least the low time of ``rst_n``
less *Tc*. The fabric catches a level that is stable over two ``hclk`` edges, so ``reset`` must be
high for 2 *Th*. The pipelines and handshakes need nothing more: every core register clears at one
edge, and the edge detectors ignore a request left high. So ``rst_n`` must be low for at least
2 *Th* + *Tc* = 6.2 ns, which is **6 clk cycles** (7.1 ns), or **3 hclk cycles** counted in the
fabric clock.

``ahb_hresetn`` must be low long enough for the core to see the enable fall and for both handshakes
to return to zero. At the first low edge the fabric clears the enable and both requests. The core
sees the requests low within 3 *Tc* and drops its acknowledges at the next edge, and the fabric's
synchronizer shows them low at most 3 *Th* later. That is 4 *Tc* + 3 *Th* = 12.2 ns after the first
low edge, which the sixth low edge covers. So ``ahb_hresetn`` must be low for at least
**6 hclk cycles** (15 ns, 13 clk cycles). A flush that is still running on the core side is the
exception, since its acknowledge only comes at its end, but then it is not raised at all (see
Fabric reset alone).

The bench runs reset_both and core_reset apply the resets at exactly these lengths.


Scan and clock gating
=====================

Full scan uses mux-D scan flops (SDFH, which has only a QN output, so chains invert). The flops are
swapped after the floorplan and stitched by placement after global placement into 16 chains: 15
on ``clk`` and one on ``hclk``, so that no chain crosses a clock domain and no lockup latch is
needed. The ports ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are declared in the RTL, with
the outputs tied low until stitching. Scan shift runs at 100 MHz on both clocks (mode ``shift``).

Clock gates are ICG cells behind one wrapper (``rcb_clock_gate``), with their test enable on
``scan_en``. They gate the FIFO entries and head registers, the stage payload registers, the line
buffer entries, the transfer and egress registers and the counter holding register. Each gated
register keeps its load condition in the RTL, so it is right with the gate transparent.


Two-lane configuration
======================

With ``ADDER_LANES`` = 2 a beat stays in S0 for two passes. Pass 0 carries lanes 0 and 1 with mask
bits 1:0, pass 1 lanes 2 and 3 with mask bits 3:2, and each pass runs through S1 to S5 like a beat
with a two-lane mask. Both data SRAMs are read at each pass, so an eviction at pass 0 captures the
whole old half. The stage copies track passes, rules 1, 2, 4 and 5 count passes, and a grant is
made only when S0 will be free in the next cycle. The pass in S0 during an eviction by pass 0 is
its own pass 1, so the second half always needs its own read, which rule 4 places in the first
cycle with no pass in S0 (R3). The bank then takes a beat every other cycle.


Performance
===========

===============================================  ====================  =====================
figure                                           value                 limit
===============================================  ====================  =====================
distinct entries, beats per cycle per bank       1                     1 (4 lanes)
same entry, one port, beats per cycle            0.25                  at least 1/7
sequential evicting stream, per bank             0.67 or 0.50          reported
                                                 (model, see below)
beat to SRAM write                               6 cycles after S0     7 cycles
port to S0, empty FIFO                           2 cycles
longest wait of a head (bank able to grant)      31 cycles (derived)
===============================================  ====================  =====================

Distinct entries are accepted every cycle because rules 1 and 2 never hold and, without evictions,
three free entries always cover rule 5. Beats to one entry are spaced by rule 1 to four cycles.

In a sequential stream past 4 KB every other beat of a bank evicts a line. The next beat is the
other half and completes the entry at no cost (R13), but rule 5 then wants all three line-buffer
entries free whenever S0 and S1 both hold a pass, and an entry is held for two cycles after
its eviction. The bank then takes two beats in every three cycles. The reference model gives 0.67
beats per cycle per bank for this stream (``python3 model/rcb_model.py --figures``, with one port
writing each bank's lines in address order and a credit returned in the cycle of each request).
The bench measures 0.48 on the RTL at commit a2f2846 (bench run workload), with a different
stream: all four ports at once, each writing its own region in address order. Given that stream,
the reference model gives 0.50 per bank. In a bank the four ports' beats interleave, so the pass
in S0 behind an evicting beat is mostly another port's beat, and about four evictions in five need
a second-half read. Each read takes a cycle with S0 empty and keeps its line-buffer entry longer,
and rule 5 then holds the bank to about one beat in two cycles (``--figures`` prints this rate as
``four_port_sequential_rate``). The remaining 0.02 has not been traced. The bench's earlier phases
leave lines resident, which the model's stream starts without. A deeper
line buffer, or a rule 5 that counts only the passes that can evict, would raise the rate. Neither
is done, because the requirements ask only that it is reported. The bench run workload measures
all three rates and prints them as ``FIGURE distinct_entry_rate``, ``FIGURE same_entry_rate`` and
``FIGURE sequential_rate``, with ``FIGURE adder_lanes``.


Floorplan and clocking
======================

Outline
-------

The outline is a 3:2 rectangle (width to height) at 54% utilization, fixed at RTL freeze. The
utilization counts every flop at scan-flop area, because the scan swap comes after the floorplan
(R12).

=====================================================  ==============
item                                                   area (um2)
=====================================================  ==============
about 8,500 flops at SDFHx1 area, 0.3645 (est.)        3,100
about 31,500 other cells at 0.08 on average (est.)     2,520
clock gates, about 100 ICGx1 at 0.262 (est.)           30
SRAMs: 4 x 8.36 x 33.60 + 2 x 8.36 x 28.00             1,592
total                                                  7,240
core at 54%                                            13,410
=====================================================  ==============

A 3:2 core of 13,410 um2 is about 142 um wide and 95 um high (est.).

The first synthesis of the frozen RTL gave 35,454 cells with 8,520 flops, which is 5,728 um2 of
cells with every flop at SDFHx1 area, plus 1,592 um2 of SRAM. At 54% that is a core of 13,520 um2.

The outline was fixed at RTL freeze from that synthesis:

==========  =====================  ==============================
item        width x height (um)    note
==========  =====================  ==============================
core        143.478 x 94.230       54.1% with scan-flop area
die         147.825 x 98.550       3:2, core inset 2.16 um
==========  =====================  ==============================

The synthesized count of the final RTL and the placed count are given under Units and data flow.

Pins
----

================  ======  ===========================================================
edge              pins    contents
================  ======  ===========================================================
north             680     ingress ports 0 to 3 from west to east, on every second
                          M5 track (0.096 um)
east              298     L2 requests, credit and link reset
west              84      AHB-Lite slave and ``hclk``
south             35      ``clk`` and ``rst_n`` at the south-west corner, scan ports
================  ======  ===========================================================

Placement
---------

The six SRAMs stand on the south edge, where their rows keep full-length taps and the clock root
is near. Bank 0's macros are mirrored (MY) so that their pins, all on the left edge on M4, face
east, and bank 1's stand at R0 with their pins facing west. Each pin edge faces a channel of about
12 um that holds that SRAM's S1 logic. The lane datapaths lie above the macro of their lanes. The
allocators, the stage copies and the crossbar form one block at the centre, right under the FIFO
heads and right above both S0 registers, so that the farthest head is about 70 um from the grant
logic (R9). The drain and egress registers sit at the east edge, and the register slave with the
crossings at the west edge.

::

              north: ingress 0 | ingress 1 | ingress 2 | ingress 3
    +------------------------------------------------------------------+
    | FIFO 0       | FIFO 1        | FIFO 2        | FIFO 3            |
    |        allocators, stage copies and crossbar (centre)            |
    | AHB  | bank 0 tags, pipeline   S0 | S0   bank 1 tags, pipeline   | L2
    | regs | lanes 0-1 | lanes 2-3      |      lanes 2-3 | lanes 0-1   | drain,
    | CDC  | S1 | S1 | S1, line buffer | line buffer, S1 | S1 | S1     | egress
    |      [T0] [D0lo] [D0hi]           |           [D1hi] [D1lo] [T1] |
    +------------------------------------------------------------------+
     clk, rst_n (south-west corner)      scan ports (south)

Spare cells for metal-only changes sit in 54 clusters of 16 cells: an 8 by 5 grid above the SRAMs
and two rows in each free column beside them, kept off the SRAMs' pin edges, so that every point
of the rows lies within 20 um of a spare of each kind. Each cluster has two inverters, two
buffers, NAND2, NOR2, AND2, OR2, XOR2, AO21, OA21, AO22, two scan flops and its own tie cells.
The 864 cells are about 2% of the placed cells. The integration notes give the mix and the rules
for a change (section Spare cells and metal-only changes).

Single-cycle loop budget
------------------------

From the farthest head (FIFO 0 or FIFO 3) to the grant logic and on to a bank's S0 register, at
SS with scan flops:

================================================================  ==========
step                                                              ps (est.)
================================================================  ==========
clock to Q of a head or stage copy (scan flop, loaded)            90
31-bit compares and hazard OR                                     150
claims, eligibility and round robin                               180
grant fan-out to pop, pointer and the 168-bit select              180
crossbar multiplexer                                              90
wires, farthest head to the centre and on to S0 (2 x 70 um)       170
setup 20, uncertainty 35                                          55
clock skew between head and S0 registers                          40
OCV 5% on the data path and the clock path not in common          60
total                                                             1,015
================================================================  ==========

The period is 1,176 ps, which leaves 161 ps. The margin is small, so the RTL keeps the loop to
these steps and the floorplan keeps its parts together. Neither this loop nor the read path may
take an extra stage without losing throughput or the bit-exact order, and both must meet setup
without a multicycle or false-path exception.

The read path runs from the SRAM clock through the 218 ps read (240 ps with the 10% derate), the
forward multiplexer and about 20 um of wire to the S1 operand registers: about 370 ps (est.),
plus any skew between the SRAM clock pin and those registers.

On the final layout, routed and extracted at SS (whole sign-off of the clean checkout of a22fcaf,
runs/ record 027), the loop meets with +197.8 ps into S0 and +219.3 ps back to the heads. The
data read into the S1 forward select meets with +645.9 ps and the tag read with +180.0 ps. The
two read figures are estimates, because the register files' Liberty is typical only.

Clock tree
----------

The clock enters at the south-west corner. The tree builder balances the whole tree from the root
buffer at the pin, gated branches included, with its skew bounded. No hand-built trunk is used,
because the builder then leaves gated branches unbalanced (R10). Each SRAM's ``rclk`` and ``wclk``
hang on a buffer of their own, since their 50 fF would slow a leaf that drives flops as well
(R11), and that buffer is placed so that the SRAM clock arrives at the early end of the window,
which helps both the read into S1 and the hold time on the SRAM inputs.

The targets are 350 ps insertion delay, to match the neighbouring blocks, and 80 ps skew, over every
sink at the slow corner, SRAM clock pins included. The farthest sinks are about 95 + 142 = 237 um
of Manhattan distance from the pin. About six repeating stages cover that distance and five
levels of fan-out reach some 8,600 sinks, which at about 25 ps a stage plus 30 ps for a clock gate
comes to roughly 300 ps at SS (est.). Insertion and skew are measured on the routed layout by the
project's own script.

Power and Vt
------------

The grid has M1 rails, M5 and M6 straps (M5 over the macros reaches their M4 supply pins), a sparse
M7 landing set and M8 and M9 straps with the block's supply pins on M9. Signals use M1 to M7. Static
IR drop is held to 2% per rail with 3 mW in each data SRAM and 2 mW in each tag SRAM. LVT is the base
flavour (flops, tree, most logic), SLVT goes only where a path needs it (at most 35% of cells), and
RVT serves hold buffers and logic with slack to spare.


Verification
============

The reference model (``model/rcb_model.py``) has a bit-exact FP32 add in integer arithmetic and a
cycle-level model of the core domain: four FIFOs, both allocators with rules 1 to 6 and claims,
the stage timing, evictions and second-half reads, line buffers, the drain and the credit count.
It reproduces the acceptance order and the L2 requests from a port-level stimulus. Its generator
(``model/make_cases.py``) writes the adder vectors and a port-level case into ``tests/cases/``.

The self-checking testbench carries its own FP32 reference, which it checks against the adder
vectors. Its runs:

=============  ================================================================================
run            what it covers
=============  ================================================================================
workload       distinct-entry, same-entry and sequential evicting streams, and the four figures
random         random traffic with evictions, cross-port collisions and random credit return
hotline        lock-out cases R1 and R16 and model case M1, each head within 31 cycles;
               same-entry beats with disjoint masks at spacings 4 to 7 (R2)
flush          flush with full FIFOs (R15), under credit starvation (R8), status poll right
               after the write (R7), a second flush during the first (R17)
flush_phases   idle flushes with ``ready`` low for exactly 206 cycles, the first walks after a
               core reset with lines at index 0 and 63, and a flush written at 28 offsets into
               a burst that leaves beats in the FIFOs, the adder stages and the line buffers,
               after which every beat taken before ``ready`` fell must be at L2 when busy
               reads clear
registers      register map, ERROR responses (R14), counters across the clocks, a transfer in
               the first cycle after the fabric reset (R5)
core_reset     core reset alone in mid-traffic, during a flush (R18), during a counter read
               (R19), with all credits out (R6), a beat offered in the first cycle after, a
               flush written just before the fabric sees the reset (M3)
fabric_reset   fabric reset alone in mid-traffic and in each phase of a flush and a counter
               read (R4), a flush written in the first cycles after a fabric reset that hit
               a running flush (M2)
reset_both     both resets at minimum length, together and apart, from a random start and in
               each cycle of a crossing
fp_corners     NaN, infinity, subnormals, signed zeros, ties, overflow, and the adder vectors
vectors        the model's port-level case, L2 requests and grant cycles compared
=============  ================================================================================

The same bench with ``ADDER_LANES`` = 2 runs outside sign-off for R3. ``make bench-random-start``
(in CI) runs all ten in the four-state simulator from three random two-state starts of the block,
as after power-up. The assertions judge no register before ``reset`` has been sampled high, since
from such a start ``reset`` itself is random until ``rst_n`` has passed the synchronizer (Resets).


Protocol models
===============

The bank pipeline reads line state (tag word, touched bits, data) in S1 and writes it one and four
cycles later, with bypasses in between, and the drain runs a credit protocol across a reset. Both
are model-checked in Murphi before the RTL of the bank is written. ``make model`` in ``model/``
builds and runs both models, and fails on any violated property, on a deadlock and on a run of
more than five minutes.

Message model
-------------

``model/murphi/messages.m`` models the messages between the units: beats handed to ingress and
granted into two banks, lines evicted and walked into the line buffers, requests and credits on
the L2 link, the link reset, and the flush handshake across the two clocks, with a reset of either
domain at any time. Each line carries a count of its beats, and a ghost count per line address
follows acceptance. It checks that:

* L2 never receives a request without a credit or beyond its queue, and the core's credit count
  always equals the credits L2 has given (R6).
* A flush ends only when no beat is left in ingress (R15) and every accepted beat has reached L2
  (R8).
* Flush busy clears only after a flush that started after the last flush write has finished
  (R7, R17), and is set only while a flush is asked for (R18).
* The fabric never sees an acknowledge that no request asked for (R4).
* From every state, every accepted beat can reach L2 and the flush can finish (Murphi liveness,
  which also excludes deadlock).

Bank pipeline model
-------------------

``model/murphi/bank_pipeline.m`` models one bank cycle by cycle: the heads with claims and round
robin, rules 1 to 5, S0 to S5 and write-behind with the forward selects made in S0, the tag table
with forwarding from S2 and S3, eviction with the follower's read or a second-half read, and the
three-entry line buffer. It checks that:

* Every read in S1 that a sum uses takes its word from the youngest older beat of the same entry,
  or from an SRAM word that no beat in flight has still to write and that is not written at the
  edge of the read (so each sum is the sum of its beats in grant order), and that a tag read never
  meets a tag write at its edge.
* A line is replaced only when none of its beats is in flight (ownership), with the touched bits
  of its beats, and its old half is neither overwritten nor read at a write before the line buffer
  has it. Each line is evicted once, and the line buffer never overflows.
* A waiting head is passed on its index by at most 2 x (ports - 1) grants, and no head waits more
  than seven cycles after the last grant in which the bank could grant. Murphi's deadlock check
  covers the rest.

Results
-------

==============================================  ==========  ======  ===================
model and size                                  states      time    result
==============================================  ==========  ======  ===================
messages (2 banks, 2 tags, 2 credits)           2,379,012   31 s    no error, liveness
bank pipeline, 3 ports, 1 index                 2,232,503   26 s    no error
bank pipeline, 2 ports, 2 indices               16,894,494  178 s   no error
==============================================  ==========  ======  ===================

Times are with two threads. Each check was seen to fail on a model broken on purpose:

=====================================================  ============================================
change                                                 property that fails
=====================================================  ============================================
claims only on rules 1 and 2 (M1)                      overtake bound
rule 1 over S0 and S1 only                             stale word used in a sum
rule 2 over S0 to S3 only                              line replaced with a beat in write-behind
rule 5 as one free entry                               eviction with a full line buffer
no forward from write-behind                           stale word used in a sum
no tag forward from S3                                 tag read meets a write at its edge
credit count reset to four (R6)                        credits match those L2 has given
L2 keeps its credits over the link reset               credits match those L2 has given
flush ends with lines still in the line buffers (R8)   flush done before every beat reached L2
flush without the DRAIN phase (R15)                    flush done with a beat left in ingress
second flush write dropped (R17)                       busy cleared before the flush was done
busy kept over a core reset (R18)                      busy only while a flush is asked for
=====================================================  ============================================

What the models leave out
-------------------------

* Data values. A sum is checked by where each read takes its word, which by induction gives the
  sum in grant order. The FP32 arithmetic is covered by the reference model and the adder vectors.
* Lanes and masks. A model beat adds into one lane of its half, and a forward carries the whole
  word by construction. Disjoint masks (R2) are left to the bench run hotline.
* Four ports, more than two indices, and the two-lane configuration (R3, left to the bench with
  ``ADDER_LANES`` = 2). The three-port size covers the claims, the two-index size covers the line
  buffer, rule 5 and the second-half reads, and each was cut to run in under five minutes.
* Rule 6, the flush walk and the tag initialization in the pipeline model, the drain's exact timing
  (a nondeterministic take stands for the credits) and the stage copies, which are taken to equal
  the stage registers.
* In the message model: the pipeline timing (a grant adds a beat at once), the counter read
  handshake, the link's one-cycle registers (a request and a credit arrive at once, since both
  ends are on ``clk``), two credits and two line-buffer entries instead of four and three, and
  counts modulo 2.

What the writer had to decide
-----------------------------

* Data is abstracted to "newest writer" rather than counts, because counts in every stage and SRAM
  word multiplied the pipeline model past 160 million states without finishing.
* The bound on waits is checked as overtakes of the port that loses every tie (port 2 of 3), and as
  a stall bound, rather than as the 31-cycle figure, whose counter would multiply the state space.
  The reference model measures the cycle figure instead.
* A crossing is a level that the other side takes some steps later. The minimum reset lengths enter
  as guards: the core's reset ends only after the fabric has seen it, and the fabric's only after
  the core has seen the enable and the request low and the acknowledge is back at zero. The core's
  edge detector and the fabric's reaction to the core reset act on every level their synchronizer
  shows, since both sample it in every cycle.
* The tag initialization enters the message model as a guard too: it ends only after a request that
  the fabric raised just before it saw the core reset has been withdrawn, which its 64 cycles
  allow many times over.

Findings of the models
----------------------

M1 (high). Claim rule 3, with claims taken only on a refusal by rule 1 or 2, starves a head. Ports
0 and 1 stream to entry (index *i*, half 1, tag *T*) and port 2 holds a beat to (index *i*, half 0,
tag *T*). The two streams refuse each other by rule 1 and claim in turn, so a claim on index *i*
stands in every cycle. Port 2 never meets rule 1 or 2 and so never claims, and rule 3 refuses it
for good. The pipeline model found it in 21 steps. Fix: a head refused by rule 3 takes a claim as
well (section Claims). The bench run hotline covers it.

M2 (medium). If the core raises the flush acknowledge from its edge detector's copy of the request,
a flush that a fabric reset has withdrawn is acknowledged: the fabric writes a flush, the core sees
the request and starts, a fabric reset drops the request, and the flush ends before the core has
registered the fall. The acknowledge then arrives with no request. Fix: the core raises the
acknowledge only while the synchronized request itself is high (section Registers and clock
crossings). The bench run fabric_reset covers it with a fabric reset during a flush and a flush
written in the first cycles after the reset.

M3 (medium). A flush written just before the fabric sees a core reset can reach the core only after
that reset has ended, and would start a flush that the fabric has already withdrawn. The tag
initialization prevents it: a request that rises during the initialization is held, and dropped
when the request falls before the initialization ends. The bench run core_reset covers it with a
flush written in the last ``hclk`` cycles before the fabric sees the reset, after which no flush
may run and busy must read 0.

M4 (information). At four lanes rule 5 alone already keeps a cycle with S0 empty coming while a
second-half read is pending, because a pending entry takes a line-buffer entry and rule 5 then
refuses a grant whenever S0 and S1 both hold a pass. Removing rule 4 broke no property at either
size. Rule 4 stays, because at two lanes a beat holds S0 for two cycles and rule 5 no longer gives
the free cycle (R3).


Metal revision A1
=================

Releases up to 1.3 hold stepping A0 of both designs, and everything above describes A0. In A0 a
flush ends once the last line has left the egress register, but that line may still wait in L2's
queue for this link, so software that sees flush busy fall cannot tell whether L2 has applied
every reduction. Revision A1 mends this with a change of the metal layers alone, on the spare
cells of A0's base layers. Beats, their latencies and rates, the order of lines, the ports and the
registers are those of A0.

The EMPTY condition
-------------------

In A1 the EMPTY phase of a flush ends only when, in addition to A0's condition, the credit count
is back at ``L2_CREDITS`` (4). The drain gives a new output ``credits_home`` (``credits ==
L2_CREDITS``) to ``rcb_core_control``, whose EMPTY condition reads::

  phase_settled && &bank_line_buffer_empty && drain_empty && credits_home

The drain's ``empty`` keeps its A0 meaning (no line in the transfer register or the egress
register). L2 returns a credit only when it has freed the queue slot of a request of this link,
so four credits at home mean that L2 holds no request of ours. The flush acknowledge, and with it
flush busy falling, therefore tells software that L2 has applied every line of the flush.

Flush length
------------

We number the cycles of a flush from 0, the first cycle with ``ready`` low. A credit that arrives
at ``l2_credit`` in cycle *c* is registered in *c* + 1 and counted in *c* + 2, EMPTY ends after
that cycle, and ``ready`` rises in *c* + 4. So a flush lasts the longer of its A0 length and
*c* + 4 cycles, where *c* is the cycle in which the last credit still owed arrives:

* An idle flush with every credit home takes 206 cycles, as in A0.
* With valid lines at index 0 and 63 and a prompt L2 (a credit in the cycle after each
  request), bank 0's line at index 63 is the last request and its credit arrives in cycle 203.
  The flush takes 207 cycles, one more than in A0.
* A flush whose lines or whose earlier requests meet held credits ends four cycles after L2
  returns the last of them. With credits never returned it never ends, as an A0 flush with lines
  left does under credit starvation (R8).

A core reset during a flush that waits for credits cancels it, as it cancels any flush in A0: the
flush ends with no acknowledge and flush busy clears. The link reset follows the core reset one
cycle later, so L2 forgets the credits it owes, and the requests that it still holds stay in its
queue. The credit count is zero after the reset. A flush written after the tag initialization
therefore waits for the four credits that L2 returns after the link reset, as its queue for this
link frees.

Example
-------

The bench run flush_credits holds three credits across a flush. Before the flush L2 has kept the
credits of requests sent in cycles 12, 13 and 16 of the run's time line. It returns them in
cycles 204, 206 and 230 of the flush. A0 would end the flush after 206 cycles with one request
still at L2. A1 counts the last credit in cycle 232 and ends the flush after 234 cycles:

=====================================  =========  ==========
case (bench run flush_credits)         A0 length  A1 length
=====================================  =========  ==========
one credit held, back in cycle 204     206        208
three credits held, last in cycle 230  206        234
four credits home in cycles 199-202    206        206
four credits home, last in cycle 203   206        207
four lines behind held credits         210        254
first flush after a core reset, the    206        244
four credits back by cycle 240
=====================================  =========  ==========

Verification of A1
------------------

The RTL, bench, reference model and protocol model changes are patches in ``eco/a1`` that
``make a1-copy`` applies to a copy in ``build/a1``. The A0 sources stay as released. The bench
gains one run and one check:

=============  ================================================================================
run            what it covers
=============  ================================================================================
flush_credits  one to four credits held across a flush and returned late, one at a time and in
               the cycle in which EMPTY would otherwise end; lines behind held credits; a core
               reset while two and while four credits are held, which must cancel the flush
               with no acknowledge, then a flush that must wait for the four credits returned
               after the link reset
=============  ================================================================================

At every flush acknowledge, in every run, the scoreboard checks that L2 holds no request of this
link. The run flush_phases expects 206 cycles for the idle flushes and 207 for the first walks
after a core reset, which have lines at index 0 and 63. On A0's RTL the patched bench fails
exactly these checks (``make a1-bench-on-a0``).

The reference model gains a timed flush whose EMPTY phase waits for the count, and asserts at
every flush completion that L2 holds no request. The message model's "flush done" rule also
requires the count at ``CREDITS`` and asserts that L2's queue for this link is empty. ``make
model-a1`` runs the protocol models on the copy:

==============================================  ==========  ======  ===================
model and size                                  states      time    result
==============================================  ==========  ======  ===================
messages (2 banks, 2 tags, 2 credits)           2,377,796   25 s    no error, liveness
bank pipeline, 3 ports, 1 index                 2,232,503   22 s    no error
bank pipeline, 2 ports, 2 indices               16,894,494  167 s   no error
==============================================  ==========  ======  ===================

A0's message model with only the new assertion fails it in 3,544 states (``make model-a1-case``):
a line is sent with the last credit, and "flush done" fires while L2's queue still holds it.


Derivative rcb-l128
===================

The derivative ``rcb-l128`` serves a cluster that needs twice the combining capacity in each
bank. It is the function of ``rcb`` A1 (a flush ends only once L2 has returned every credit) with
128 lines per bank in place of 64. Ports and their order on each edge, clocks, modes, port
budgets, the bank pipeline, beat latencies and rates, the FP32 arithmetic and the registers are
those of ``rcb``, and ``ADDER_LANES`` stays at 4. The top module is ``rcb_l128``. Everything
above this section describes ``rcb`` and holds for the derivative except where this section says
otherwise.

The derivative is built from the released sources without changing them. ``make l128-copy``
applies A1's patches and then the series in ``derivatives/l128`` (RTL, register-file models,
reference model, bench, protocol models, unit benches) to a copy in ``build/l128``, so A0 and A1
of both released designs still build from the same files.

Address split
-------------

=========  =======================================================
bits       use
=========  =======================================================
3:0        zero (beats are 16-byte aligned)
4          half of the 32-byte line
5          bank
12:6       line index (128 lines in each bank)
35:13      tag (23 bits)
=========  =======================================================

A bank has 256 entries. An L2 request still carries address bits 35:5, now built from the
23-bit tag and the 7-bit index.

Memories
--------

Each bank holds twice the lines in the same kind of register files, so every array becomes a
pair. The file that holds a line is chosen by index bit 6, and the word within it by the low six
bits, so lines *i* and *i* + 64 share word addresses in different files.

=========================  ===================  ========  ==================================================
SRAM                       macro                per bank  contents
=========================  ===================  ========  ==================================================
data low, lines 0-63       fakeregfile_128x64   1         lanes 0 and 1, word {index[5:0], half}
data low, lines 64-127     fakeregfile_128x64   1         lanes 0 and 1, word {index[5:0], half}
data high, lines 0-63      fakeregfile_128x64   1         lanes 2 and 3, word {index[5:0], half}
data high, lines 64-127    fakeregfile_128x64   1         lanes 2 and 3, word {index[5:0], half}
tag, lines 0-63            fakeregfile_64x64    1         tag word, word index[5:0]
tag, lines 64-127          fakeregfile_64x64    1         tag word, word index[5:0]
=========================  ===================  ========  ==================================================

Inside each wrapper (``u_data_low``, ``u_data_high``, ``u_tag``) the file of lines 0 to 63 is
``u_ram0`` and that of lines 64 to 127 is ``u_ram1``, twelve files in all. The tag word holds the
tag in bits 22:0, the valid bit in bit 23 and the eight touched bits in bits 31:24 (bit 24 + 4 x
half + lane). Bits 63:32 are zero. Register-file area is 3,183 um2, twice that of ``rcb``.

Read enables and the read select
--------------------------------

Three sources use a bank's read ports: the beat in S0, the second-half read of an eviction and the
flush walk. The second-half read and the walk take the port only in cycles in which S0 holds no
pass. Each source presents its own index, and only the file that holds that index is
read-enabled (index bit 6 low for ``u_ram0``, high for ``u_ram1``). A write likewise enables only
the file of its own line. A beat therefore costs the same register-file accesses as in ``rcb``:
one read of each array and, at S5, one write.

The register files give their data in the cycle after the read, so the choice between the two
outputs must follow the address that was presented, not the beat that is now in S1. Each wrapper
holds a select flop that loads index bit 6 of the address on its read port in every cycle, with no
enable, and a 2:1 multiplexer on the two files' outputs that it drives. The multiplexer's output is
the wrapper's read data, which feeds the forward select of S1 and the line buffer's fill. A select
taken from the beat's S1 index would be wrong whenever the read came from a second-half read or the
walk: for example, beat A to line 5 evicts while beat B to line 70 sits in S0, so the other half of
line 5 is read from ``u_ram0`` while a select by the S1 beat would pick ``u_ram1``, and L2 would get
line 69's half as line 5's. The register-file models used in simulation return X from a file that
was not read-enabled, so a read taken from the wrong file cannot pass a test.

Every comparison of entries uses the full 7-bit index: the forwarding compares, the other-half
check at S1, the tag forward, the allocator's hazard check and its stage copies, the claims and the
line buffer. Lines *i* and *i* + 64 share word addresses but never forward into each other.

Tag initialization
------------------

After a core reset each bank writes the all-zero tag word to both tag files at once, words 0 to
63, one a cycle. The initialization still takes 64 cycles, so ``ready`` after a reset is as in
``rcb``.

Flush
-----

The flush runs the phases of ``rcb`` A1, and each bank's walk reads lines 0 to 127, three cycles a
line. An idle flush therefore takes 398 cycles where ``rcb`` takes 206: four cycles each for
DRAIN, SETTLE and EMPTY, and a walk of one cycle for the start, 3 x 128 for the lines and one in
which the core sees both walks done. The EMPTY phase waits for the credits as in A1, so a flush
lasts the longer of 398 cycles and *c* + 4, where *c* is the cycle in which the last credit still
owed arrives. These lengths hold for a flush that finds the FIFOs empty. Beats waiting there are
granted first, which lengthens the flush by the cycles that their grants take, and its exact length
is then free. The lengths below are asserted exactly by the bench:

==============================================================  ======  ==========
case                                                            cycles  ``rcb`` A1
==============================================================  ======  ==========
idle flush, every credit home                                   398     206
lines at index 0 and 127, prompt L2 (last credit in cycle 395)  399     207
lines at index 63 and 64                                        398     --
one credit held                                                 400     208
two credits held                                                400     208
three credits held                                              426     234
four credits home, the last in cycle 394                        398     206
four credits home, the last in cycle 395                        399     207
lines behind held credits                                       446     254
first flush after a core reset, two or four credits held        436     244
==============================================================  ======  ==========

The held-credit cases are those of the A1 example, with L2's credits returned 192 cycles later to
match the longer walk. A core reset during the walk cancels the flush as in ``rcb``, and the next
idle flush takes 398 cycles.

Register-file clocks
--------------------

The register files' Liberty views put their internal power on the clock pins: 1.345 pJ at each
edge of ``rclk`` and of ``wclk``, whether the port is enabled or not, which is 4.58 mW a file at
850 MHz. Clocked in every cycle, the twelve files would draw twice the power of ``rcb``'s six,
although a beat reads only one file of each pair. Each port of each file therefore has a clock
gate of its own (``g_file_clock[*].u_read_gate`` and ``u_write_gate`` in each wrapper), enabled
by that file's read or write enable, so a file is clocked only in the cycles in which it is used.
The gates' test enable is tied low, since the files hold no scan state. The gate sits where the
file's clock pin would be in the tree: the clock tree script takes the gate's clock pin off the
tree instead of the file's, and hangs it on the file's own clock buffer after the tree is built.

That buffer stands beside the file's pin edge, and its input goes on the free-running net whose
arrival, with the buffer and the wire to it, lands nearest the earliest register, as in ``rcb``.
The gate adds 19 to 38 ps that this estimate leaves out, and the west tag column of bank 0 has no
early net within reach, so the first passes clocked the tag files up to 44 ps after the latest
register. The script therefore measures each gated file once its buffer is placed, ranks the nets
within 80 um by their estimate plus that file's measured offset, tries the six best for all files
at once, and keeps for each file the net that measured nearest the earliest register. On the
placed database the twelve files then arrive within 10 ps of the earliest register, where they
had been 26 to 76 ps after it.

Size
----

The plan estimated about 36,000 cells at synthesis and 46,000 placed, of which about 300 are the
read selects, and 3,183 um2 of register files against 1,592 in ``rcb``. Synthesis at 1.176 ns
gives:

=================================================  ===========  ===========  ==========
netlist                                            cells        registers    area (um2)
=================================================  ===========  ===========  ==========
``rcb`` A1 copy                                    35,451       8,512        6,671
first synthesis of the derivative                  35,933       8,524        8,274
frozen RTL, with the register-file clock gates     36,293       8,524        8,298
=================================================  ===========  ===========  ==========

The count is within 1% of the plan, so the plan's size stands. The twelve more registers include
the six read select flops. The placed layout of the frozen RTL holds 40,852 cells besides 3,338
tap cells, against 39,334 and 2,350 in ``rcb``.

Outline and floorplan
---------------------

The outline is a 3:2 rectangle at 54% utilization with every flop at scan-flop area, from the
frozen RTL's synthesis (``make outline-l128``). It was fixed at the RTL freeze, and the first
synthesis had given the same rows and sites:

==========  =====================  ==============================================
item        width x height (um)    note
==========  =====================  ==============================================
core        158.868 x 104.490      5,800.2 um2 of cells at scan area, 3,183.5 um2
                                   of register files, 54.12%
die         163.215 x 108.810      3:2, core inset 2.16 um, 17,759 um2
==========  =====================  ==============================================

The floorplan is ``rcb``'s with each of the six macro columns two files high: the file of lines 0
to 63 on the south edge and that of lines 64 to 127 on top of it, starting on the next row
boundary. Bank 0's columns are mirrored with their pins east, bank 1's stand at R0 with their
pins west, as in ``rcb``. The channels in front of the pin edges are 14.5 um wide, for the S1
logic and read select of both files. On the first synthesis's placed layout, the router's global
route put 27 gcell edges over their adjusted capacity at 14.5 um, each by one M6 track with free
tracks left, against 36 at 12 um and 37 at 16.5 um. The pins keep ``rcb``'s order on every edge,
each group moved with the die (``scripts/pin_table.py`` writes the table), and ``clk`` and
``rst_n`` stay at the south-west corner. The spare band runs up the whole column height: 62
clusters, with a worst reach of 18.5 um (20 um allowed).

Verification of the derivative
------------------------------

The derivative's bench is ``rcb``'s A1 bench with the address split and the line model of 256
lines per bank. It keeps the twelve runs, since the sign-off's bench takes at most twelve, and
these gain the derivative's cases:

=============  ================================================================================
run            what it adds
=============  ================================================================================
hotline        lines *i* and *i* + 64 at spacings of 1 to 7 cycles, with a check that
               alternating beats are taken one a cycle; 64 evictions, each followed by a beat to
               the other file, so that the second-half read follows a beat to the other file
flush          eight flushes after traffic that ends in lines 0 to 63 or in lines 64 to 127,
               with lines *i* and *i* + 64 valid and different
flush_phases   the exact lengths of the table in section Flush, and lines at index 63 and 64
core_reset     six core resets during the tag initialization and six during the walk, each
               followed by an idle flush of 398 cycles
flush_credits  A1's cases at the derivative's lengths
=============  ================================================================================

Every run passes on the derivative (``make bench-l128``). ``make l128-bench-cases`` runs the bench
on four wrong derivative RTLs, one run each:

===================================================  ===========  ======================================
wrong RTL                                            run          first message
===================================================  ===========  ======================================
forward compare on index bits 5:0 alone              hotline      flushed line ... data ..., expected
data read select taken from the beat's S1 index      workload     X or wrong data in the L2 requests
tag initialization resumes at its index after a      core_reset   ready rose ... after the second
core reset during it                                              reset, before a whole initialization
flush walk goes on through a core reset              core_reset   unexpected request to line 003b00...
===================================================  ===========  ======================================

The resuming initialization leaves no stale tag, because the first initialization has already
cleared the words below the index where it stopped, so the initialization check also times
``ready`` after the second of two close resets. The walk check fills every line with tag 3B00
before its resets, and none of those lines may reach L2 afterwards. The same run meets the walk
fault first at the resets during a short flush, and the walk check alone catches it only with
those left out. The sign-off plants both reset faults on the copy (``[[fault]]``), and its
``faults`` item sees each fail run core_reset. The workload's figures are those
of ``rcb``: distinct-entry rate 1.0, same-entry rate 0.25 and sequential rate 0.483, with four
lanes.

The reference model takes the same split and walk, and its port-level case uses lines 1, 65 and
127 so that lines *i* and *i* + 64 meet: 364 beats, 188 evictions and 32 lines at the flush. Its 16
tests pass on the derivative's copy, and the released model fails the four new ones. The unit
benches of the bank, the front end and the drain take the 7-bit index and both files, and ``make
unit`` runs every unit bench on the derivative too. The protocol models name a line by its file
and word, return X from a file that was not read, and load the select flops in every cycle. The
message model folds states that differ only by a swap of the two banks, of the two files of one
bank or of the two tags of one line address, since every rule treats them alike and compares them
only for equality (the model's comments give the argument). The pipeline model starts from a
power-up state with every tag word valid, and a core reset may come at power-up or during the
initialization. It checks that no beat is granted and no tag word read before both files are
initialized, and the walk stays closed until then. ``make model-l128`` runs the first five rows,
``make model-l128-full`` the last, both outside CI:

===============================================  ==========  ======  ========
model and size                                   states      time    result
===============================================  ==========  ======  ========
messages (2 banks, 1 file)                       633,340     10 s    no error
messages (1 bank, lines *i* and *i* + 64)        297,748     3 s     no error
bank pipeline, 3 ports, 1 line                   2,266,540   26 s    no error
bank pipeline, 2 ports, lines *i* and *i* + 64   16,905,957  188 s   no error
bank pipeline, 2 ports, 2 lines of one file      16,906,071  193 s   no error
messages (2 banks, lines *i* and *i* + 64)       14,992,588  359 s   no error
===============================================  ==========  ======  ========

``make model-l128-case`` fails four wrong pipeline models: the select loaded only while S0 holds a
beat ("walk read the tag word of another line"), an initialization that writes one file and one
that resumes after a core reset ("beat granted before both tag files were initialized"), and a
walk that may start during the initialization ("tag word read before its initialization").

Grant rule 2 keeps one tag per index in S0 to S5, so S1's tag equals S0's whenever the two stages
hold beats of one index, and the tag forward's compare of the two is then always true. ``make
formal-l128`` proves this on the RTL with the allocator and both banks in the model, every input
free and the register files' read data free (SymbiYosys, abc pdr, about 60 s in CI), and covers
show the forward from S1 and from S2 and a head of another tag waiting behind S0. The proof fails
with a trace when grant rule 2 leaves out S0 or when the banks load without the allocator (``make
formal-l128-case``). It shows that mutant 21 of the sign-off's draw, which sticks that compare at
1, is equivalent.

Placed timing
-------------

The placed layout of the frozen RTL, at SS with scan flops, clock gates, the derates and the
uncertainty in and the clocks still ideal (``make -f flow/flow.mk timing FLOW_VARIANT=l128
STAGE=3_place``), meets every path:

=========================================================================  ========
path                                                                       slack
=========================================================================  ========
worst setup (an FP32 adder stage)                                          +42.1 ps
allocator loop into S0 (``g_ingress[0]`` head to ``u_bank1.s0_beat``)      +213.5 ps
allocator loop back to the heads                                           +227.9 ps
data file read, through the read select, into the line buffer              +535.1 ps
tag file read, through the read select and the tag compare, into S1        +266.8 ps
=========================================================================  ========

No path called for a change of the RTL. The first synthesis, before the register-file clock
gates, read +46.0 ps worst, +139.5 and +188.0 ps on the loops and +566.8 and +279.4 ps on the
reads, on the same floorplan.

Results of the full passes
--------------------------

Each pass ran the tree, routing, the GDS and the whole ``signoff run signoff/rcb_l128.toml``. The
first pass found the register files' clock power and the routing markers at the upper files' pin
edges (runs/ record 030), and the RTL was frozen after the second, with the clock gates. The third
pass is the frozen RTL's. The closing layout keeps that RTL, outline, floorplan and pins, with the
files' clock buffers on measured nets and the far input buffers at their pins (record 031):

=================================================  ===================  ===================  ===================  ===================
figure                                             ``rcb`` A1           rcb-l128, pass 1     rcb-l128, pass 3     rcb-l128, closing
=================================================  ===================  ===================  ===================  ===================
sign-off                                           PASS, 31             FAIL, 27 (routing,   PASS, 28             PASS, 30
                                                                        record)
setup at SS                                        +81.5 ps             +72.6 ps             +69.3 ps             +77.0 ps
hold at FF                                         +4.5 ps              +8.1 ps              +7.8 ps              +8.1 ps
loop into S0 / back to the heads at SS             +197.8 / +219.3 ps   --                   +150.2 / +168.3 ps   +150.7 / +137.9 ps
data / tag read into S1 at SS                      +645.9 / +180.0 ps   --                   +473.5 / +116.6 ps   +510.6 / +170.5 ps
clock insertion / skew at SS, SRAM pins included   267.9 / 34.3 ps      --                   319.2 / 76.3 ps      278.6 / 37.2 ps
clock slew at TT                                   52.2 ps              36.3 ps              47.6 ps              40.9 ps
IR drop, VDD / VSS                                 0.75% / 0.90%        0.90% / 0.91%        0.48% / 0.45%        0.66% / 0.64%
SLVT share of logic cells                          3.5% of 43,568       --                   2.8% of 45,667       2.2% of 45,048
power at TT on the workload                        55.31 mW             100.44 mW            59.64 mW             59.62 mW
of which register files                            44.55 mW             88.70 mW             48.22 mW             48.22 mW
=================================================  ===================  ===================  ===================  ===================

The loops and reads come from ``make paths-l128`` and the clock figures from ``make
checks-l128``, on the sign-off's database and extraction. In the third pass both tag columns,
which stand at the die's edges where the tree has no free-running net near, were clocked through
their gates up to 44 ps after the latest register, which put the skew over every sink at 76.3 ps
and cost the tag read 63 ps against ``rcb``. With the buffers on measured nets (section
Register-file clocks) the files arrive at 241.4 to 254.6 ps at SS and the registers at 244.3 to
278.6 ps, so the skew is 37.2 ps and the tag read gains 53.9 ps and the data read 37.1 ps. The
loops move by up to 30 ps from one tree to the next, with the repairs that follow it, and were
not traced further. They lie about 50 to 80 ps below ``rcb``'s on a die 15 um wider. Every figure
passes its limit.

RTL freeze
----------

The RTL of the derivative is frozen at the third pass (the patch series at commit 58e11ff), since
no report, review or test called for a further change. The outline is fixed with it:

=====================  ======================
item                   value
=====================  ======================
die                    163.215 x 108.810 um
die area               17,759.4 um2
core                   158.868 x 104.490 um
utilization            54.12% (scan-flop area)
=====================  ======================

The die-area goal entered the derivative's locked limits from these figures, 17,759.2 to
17,759.6 um2, and the closing layout's sign-off passes it at 17,759.42 um2. No pin, row, site or
macro moved for it. A later change of the RTL needs a reason from a report, a review or a failing
test.

The closing layout changed two steps of the flow and no RTL. Besides the file clocks, an input
buffer more than 15 um from its pin now moves to the pin before repair. The placer had pulled the
buffers of ``l2_credit``, ``scan_en`` and ``rst_n`` 66, 43 and 18 um towards their loads, and the
timing model, which lumps the pin's wire on the pin, read the hold of ``l2_credit`` 4.9 ps
optimistic in the trial slice (integration notes, section Derivative rcb-l128). The pin table
``handoff/rcb_l128_pins.txt`` is now the hand-off's own pin order, as ``rcb``'s is: the rows that
``scripts/pin_table.py`` wrote, under the header of the flow's pin order script.


Stepping B0
===========

B0 is the next all-layer stepping of both designs, ``rcb`` at 850 MHz and ``rcb-g1000`` at
1.0 GHz. It is a drop-in part for A0 and A1: the top ``rcb``, its ports, pin positions and pin
order, the outline, the macros' places and orientations and the supply pins are unchanged, and its
LEF and pin order equal A0's byte for byte. Its RTL carries A1's function, since a new base layer
takes the metal fix into its source, and it clocks each port of each register file only in the
cycles that use it. Beats, latencies, rates, the order of lines, the registers and the flush
lengths are those of A1.

=============================  ================================  ==================================
item                           A1                                B0
=============================  ================================  ==================================
EMPTY condition                waits for ``credits_home``, by a  the same, in the RTL
                               change of the metal layers
register-file clocks           ``rclk`` and ``wclk`` on the      each port behind its own clock
                               free-running ``clk``              gate, enabled by the port's enable
layout                         A0's base layers, spare cells     every layer new, on A0's
                               rewired                           floorplan, grid and spare plan
spare map                      A0's, with the spares A1 takes    its own
power at TT on the workload    55.31 mW (``rcb-g1000``:          at most 45.0 mW (50.9 mW)
                               62.12 mW)
=============================  ================================  ==================================

The sources stay as released. ``make b0-copy`` applies A1's patches and then B0's own series
(``steppings/b0``) to a copy in ``build/b0``, and the flow lays it out as the variants ``b0`` and
``g1000_b0`` of the two designs. A0, A1 and the derivative therefore still build byte for byte.

Register-file clock gates
-------------------------

The register files' Liberty views put their internal power on the clock pins, 1.345 pJ at each
edge of ``rclk`` and of ``wclk`` whether the port is enabled or not. That is 4.58 mW a file at
850 MHz, and about 27.5 mW of A1's 55.31 mW for the six files. In B0 each file wrapper
(``rcb_sram_data``, ``rcb_sram_tag``) holds two ``rcb_clock_gate`` cells, ``u_read_gate`` for
``rclk`` and ``u_write_gate`` for ``wclk``. Each gate is enabled by the wrapper's ``read_enable``
or ``write_enable``, the same net that drives the file's ``ren_in`` or ``wen_in``, so no enable
logic is added and a file port is clocked exactly when it reads or writes. Each bank has six
gates:

=============================================  ======================  ==========================================
gate                                           enable in ``rcb_bank``  sources
=============================================  ======================  ==========================================
``u_data_low``, ``u_data_high``: read          ``data_read_enable``    the S0 beat (``s0_valid``), the second-half
                                                                       read of an eviction, the flush walk's two
                                                                       reads (``walk_read``, ``walk_high``)
``u_data_low``, ``u_data_high``: write         ``data_write_enable``   S5 with a lane of that half in its mask,
                                                                       the sum or the direct write to an empty
                                                                       line
``u_tag``: read                                ``tag_read_enable``     the S0 beat, the walk's first read
``u_tag``: write                               ``tag_write_enable``    the tag initialization after a core reset
                                                                       (``init_busy``), the walk's clear, S2's
                                                                       allocation and eviction
=============================================  ======================  ==========================================

Every enable is a function of registers in its own bank, and the grant reaches the bank only at
S0's inputs, so neither the allocator's single-cycle loop nor the loop back to the heads passes a
file's gate. The twelve enable pins are new timing endpoints, each clocked a gate delay (19 to
38 ps) ahead of its file's pin. The tree takes each gate's clock pin, not the file's, off the
tree while it is built, and hangs it on the file's own clock buffer afterwards. That buffer goes
on the free-running net that measured nearest the earliest register, as in the derivative
(section Register-file clocks of the derivative). On the base B0 the six files arrive at 241.3
to 247.4 ps at SS and the registers at 240.1 to 275.0 ps.

Scan shift
----------

The gates' test enable is tied low. The files hold no scan state, so shift never needs their
clocks. In the ``shift`` mode the file ports are clocked only in the cycles in which the shifting
registers happen to raise an enable, and such a cycle can write any word, as in A0, whose files
were clocked in every shift cycle with the same enables. After scan the core reset starts the tag
initialization, which clears every valid bit and touched mask before a beat is accepted, so a word
written during shift is never taken for data, as in A0. A read during shift only loads registers
that the shift overwrites. The scan shift simulation passes through all
sixteen chains of both B0 layouts, and the four-state simulation finds no control output unknown
after reset, on the RTL and on the final netlists (``make checks-b0``, ``make checks-g1000-b0``).

Power targets
-------------

The sign-off's workload puts A0 and A1 at 55.31 mW (``rcb``) and 62.12 mW (``rcb-g1000``) at TT.
Of ``rcb``'s figure, 44.55 mW are the register files: 16 mW of the locked per-file figures
(3 mW a data file, 2 mW a tag file) and the rest the clock-pin power above. The derivative's gated
files drew 29% of their ungated clock power with one file of each pair idle, which puts ``rcb``
at about 16 mW locked, 15 mW of access power and 11 mW of logic, 42 mW in all, and the grade at
about 47 mW. The goals leave about 2 mW of margin over taking the derivative's 16.2 mW of access
power as it stands (43.0 and 48.5 mW) and keep each design at least 18% below A0:

=============  ========  ==========  =============  =================  =================
design         A0, A1    goal        reduction      B0, sign-off 1.6   B0, sign-off 1.8
=============  ========  ==========  =============  =================  =================
``rcb``        55.31 mW  45.0 mW     18.6%          42.35 mW (23.4%)   42.53 mW (23.1%)
``rcb-g1000``  62.12 mW  50.9 mW     18.1%          47.16 mW (24.1%)   47.15 mW (24.1%)
=============  ========  ==========  =============  =================  =================

The grade's goal is 50.9 mW and not 51.0 mW, since 51.0 mW is only 17.9% below 62.12 mW. Both
goals stand in the B0 sign-off configurations as goals on ``power_mw``. The register files'
figures rest on their typical Liberty and remain estimates.

The EMPTY terms
---------------

With ``credits_home`` in the EMPTY condition, the line-buffer and drain terms that A1 kept from A0
looked redundant (design review A1-6). ``make formal-b0`` settles it on B0's RTL. Its model holds
the whole core with every input free, the register files' read data free and the register slave's
requests free in every cycle, and it proves with abc pdr that once EMPTY has settled
(``phase_settled``), ``credits_home`` implies ``&bank_line_buffer_empty && drain_empty``. The
proof assumes the link's rule that L2 returns a credit only while it holds a request of ours,
and it holds with the credit input free as well. In EMPTY no beat is granted, the walk has ended
and every line-buffer entry is complete, so no new line can appear, and the drain sends in every
cycle in which it holds a line and a credit. A line can meet a full count only in EMPTY's first
cycle, when bank 0's last line enters the transfer register as the walk ends, and the phase's four
settling cycles cover that cycle. The same property judged in every cycle of EMPTY fails with that
trace (``make formal-b0-case``).

The two terms therefore never change the cycle in which EMPTY ends, and the mutants that drop them
are equivalent. B0 keeps them: the proof rests on the four-cycle minimum of the phase and on the
drain's sending rule, and a later change of either would need the terms again.

Verification of B0
------------------

A1's patched bench runs unchanged on B0 and passes every run on both designs, the flush lengths
included. The bench, the unit benches and the proofs gain these checks:

=====================================  ===============================================================
check                                  what it covers
=====================================  ===============================================================
``make b0-bench-cases`` (CI)           three wrong RTLs aimed at the gates, each rejected by one run: a
                                       data write gate enabled a cycle late (workload), a data read
                                       gate without the flush walk's reads (flush), a tag write gate
                                       without the initialization (core_reset, unknown ``ready``)
``make unit`` (CI)                     every unit bench on B0; the bank bench's register-file models
                                       turn the read word to X after a cycle without an ``rclk`` edge,
                                       since the macro's model would hold the last word of a port whose
                                       clock was gated off (``make unit-case-b0``: the walk read without
                                       its clock is caught by the bank bench alone)
``make formal-b0-forward`` (CI)        S1's tag equals S0's whenever the two stages hold one index, as
                                       for the derivative, so mutant 21 is equivalent; two bad inputs
                                       fail (``make formal-b0-forward-case``)
``make formal-b0``                     the EMPTY terms, above
``make checks-b0``                     scan shift through all sixteen chains and the four-state
                                       simulation, on each design's final netlist
sign-off ``faults``                    two of the wrong gate RTLs, planted on the copy, must fail the
                                       runs flush and workload
=====================================  ===============================================================

The sign-off's mutants and coverage on B0 equal A1's. The grade's first sign-off counted mutant 21
as a survivor, where its own proof did not settle it, and the release run's proof did. Mutants 22 and 97 survive as in A0 and A1 (design
review, section Mutants).

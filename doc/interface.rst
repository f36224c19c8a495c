Sphene-SCH interface
====================

Sphene-SCH takes up to two decoded instructions a cycle on two decode lanes, holds
them in a window of ``WINDOW_DEPTH`` entries and sends the oldest ready pair of
distinct classes to the operand collectors on two issue lanes. This document fixes
what is seen at the ports and registers. It is the reference for the testbench and
the reference model. Cycle and edge numbers refer to rising edges of ``clk``.

Parameters
----------

=================  =======  ================================================
Parameter          Default  Meaning
=================  =======  ================================================
``WINDOW_DEPTH``   48       window entries, even, 32 to 48
``CLASS_CREDITS``  8        credits of each class after core reset, 1 to 15
``PENDING_MEM``    12       memory entries that may wait for a tag at once
``PENDING_SFU``    8        SFU entries that may wait for a tag at once
=================  =======  ================================================

Ports
-----

=====================  ===  =====  ====================================================
Port                   Dir  Width  Use
=====================  ===  =====  ====================================================
``clk``                in   1      core clock, 800 MHz (900 MHz in the faster grade)
``rst_n``              in   1      core reset, low active, asynchronous assertion
``pclk``               in   1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``            in   1      APB reset, low active, asynchronous assertion
``dec0_valid``         in   1      lane 0 holds an instruction
``dec0_ready``         out  1      lane 0 can be taken at this edge
``dec0_instr``         in   138    decoded instruction
``dec0_warp``          in   4      warp of the instruction
``dec1_*``             ..   ..     the same for lane 1
``iss0_valid``         out  1      one instruction leaves on lane 0 in this cycle
``iss0_instr``         out  138    its decoded instruction, unchanged
``iss0_warp``          out  4      its warp
``iss0_tag``           out  6      its window entry, returned on a writeback port
``iss1_*``             ..   ..     the same for lane 1
``wb_mem_valid``       in   1      a memory writeback tag is present
``wb_mem_tag``         in   6      entry of the load that completed
``wb_sfu_valid``       in   1      an SFU writeback tag is present
``wb_sfu_tag``         in   6      entry of the transcendental that completed
``cr_return``          in   4      one credit of that class for each edge that samples it high
``apb_psel``           in   1      APB select
``apb_penable``        in   1      APB access phase
``apb_pwrite``         in   1      APB write
``apb_paddr``          in   12     byte address, word aligned
``apb_pwdata``         in   32     write data
``apb_prdata``         out  32     read data, valid with ``apb_pready``
``apb_pready``         out  1      the access completes at this ``pclk`` edge
``apb_pslverr``        out  1      the completing access failed
``test_mode``          in   1      0 in functional use
``scan_en``            in   1      0 in functional use
``scan_in``            in   8      scan chain inputs
``scan_out``           out  8      scan chain outputs
=====================  ===  =====  ====================================================

All outputs except ``scan_out`` come straight from registers, through at most one
AND gate with the synchronized reset. Every input of the core domain is sampled by
a register before it reaches the window logic, except that ``dec*_valid`` also
enables the lane registers.

Decoded instruction
-------------------

The scheduler reads bits 0 to 40. Bits 41 to 137 are stored and forwarded
unchanged.

=========  =====================  ===================================================
Bits       Field                  Use
=========  =====================  ===================================================
1:0        class                  0 FMA, 1 integer, 2 SFU, 3 memory
4:2        latency                cycles from pick to column clear, 1 to 7 (0 acts as 1)
5          destination valid
13:6       destination register
14         source 0 valid
22:15      source 0 register
23         source 1 valid
31:24      source 1 register
32         source 2 valid
40:33      source 2 register
137:41     opaque
=========  =====================  ===================================================

A register's bank is its number modulo 4. Each valid source counts one read in
its bank, so two sources that name one register count as two reads.

A memory or SFU instruction with its destination valid is a *tag waiter* (a load
or a transcendental). It returns its issue tag on the writeback port of its class,
and its column clears when that tag arrives. Every other instruction, stores
included, clears its column by its latency field and never returns a tag. A memory
instruction without a destination counts as a store in the ordering rule below.

Decode lanes
------------

A lane transfers at a rising edge of ``clk`` where its valid and ready are both
high. The decode column must hold valid and the instruction until then. A core
reset cancels the offers, so the decode column may drop ``dec*_valid`` while
``rst_n`` is low.

- Lane 0 carries the older instruction of a pair. ``dec1_ready`` is never high
  without ``dec0_ready``.
- The ready flags are registered. The flags loaded at edge T count the entries
  free in the cycle that ends at T, less those that the lanes ready at T would
  take, whether they transfer or not. ``dec0_ready`` is then high when at least one
  entry is left, and ``dec1_ready`` when an even and an odd entry are left. With
  exactly one even and one odd entry free and an idle decode column, both readies
  are high every other cycle if both were high, and ``dec0_ready`` stays high with
  ``dec1_ready`` low if ``dec0_ready`` alone was. A lone instruction on lane 1 needs
  ``dec1_ready``, so while ``dec0_ready`` alone is high it waits until two even
  entries are free.
- A transfer at edge T takes the lowest-numbered free entries of the cycle that
  ends at T. A pair takes the even entry on lane 0 and the odd entry on lane 1. A
  lone instruction on either lane takes the even entry if one is free and the odd
  one otherwise.
- An entry counts as taken from the edge of its transfer. It counts as free again
  in the cycle after the edge at which its column clears (see Release), so it can
  be taken at the next edge.

Dependences
-----------

At insert, the new entry ``i`` gets a producer bit for each live entry ``j`` of
the same warp for which any of these holds:

- ``j`` writes a register that ``i`` reads (a valid destination equals a valid source),
- ``j`` reads a register that ``i`` writes,
- both write the same register,
- both are memory class and at least one of them has no destination.

A live entry is one that is taken and whose column has not cleared. The second
instruction of a pair is compared against the first as well. A producer bit is
not set if the producer's column clears at the edge that writes the new row. An
entry is *ready* when it is taken, not yet picked, and has no producer bit set.
The row is written one edge after the transfer, so a transfer at edge E0 is first
ready in the cycle after E1.

Select
------

In each cycle an entry is *eligible* when it is ready, its class is enabled in
``CLASS_EN``, its class has at least one credit, and, for the memory and SFU
classes, fewer than ``PENDING_MEM`` or ``PENDING_SFU`` entries of that class are
waiting for a tag.

- Pick 0 is the oldest eligible entry.
- Pick 1 is empty while ``SINGLE_ISSUE`` is set. Otherwise it is the oldest
  eligible entry whose class differs from pick 0's and whose
  source reads, added to those of pick 0, come to at most two in each of the four
  banks. Pick 0 alone is never held back by the bank rule.
- Age is order of transfer. In a pair, lane 0 is older than lane 1.

A pick takes effect at the edge that ends its cycle (the grant edge, E2 for an
instruction taken at E0 with no wait). At that edge the class's credit count falls
by one, and a tag waiter becomes waiting and adds one to its class's pending count.

Issue
-----

Pick 0 leaves on issue lane 0 and pick 1 on issue lane 1. ``iss*_valid`` is high
for the cycle that ends at grant edge + 3, and the operand collector samples it at
that edge. ``iss1_valid`` is never high without ``iss0_valid``. The tag is the
entry index. ``iss*_instr``, ``iss*_warp`` and ``iss*_tag`` hold their values
while ``iss*_valid`` is low, so they change only in a cycle with the lane valid.
They are undefined until the lane's first issue after power-up, and a core reset
leaves them unchanged. Without contention, an instruction taken at edge E0 is sampled by the
collector at edge E0 + 5, so it leaves five cycles after it enters.

Release
-------

- A pick with latency 1 that is not a tag waiter clears its column at its grant
  edge. One with latency ``L`` clears it ``L - 1`` edges after its grant edge.
  A dependent entry of latency-1 producer is therefore picked in the cycle right
  after its producer's pick cycle.
- A writeback tag is sampled at edge T and matched against the entries that are
  waiting after edge T. If entry ``tag`` is waiting and is of the port's class (memory for ``wb_mem``, SFU for ``wb_sfu``), its column clears at
  edge T + 1 and the pending count of its class falls by one there. Otherwise the
  tag is ignored and counted in ``IGNORED_TAGS``. A tag of ``WINDOW_DEPTH`` or more
  is ignored and counted.
- An entry is freed at the edge at which its column clears.

Credits
-------

Each class has a credit count, ``CLASS_CREDITS`` after core reset. Each ``clk``
edge that samples ``cr_return[c]`` high adds one credit at the next edge. The count falls
by one at each grant edge of its class. At an edge with both, the count is
unchanged. A return that would take the count above ``CLASS_CREDITS`` is dropped
and counted in ``CREDIT_OVERFLOW``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two tags for one entry at one edge
     - only the port of the entry's class clears it, the other is ignored and counted
   * - the same tag twice, or a tag to a free entry
     - ignored and counted, once for each tag
   * - a tag sampled before its entry's grant edge
     - ignored and counted. The entry waits from its grant edge on
   * - a credit return and an issue of one class at one edge
     - the count is unchanged at that edge and nothing is dropped, even with the count full
   * - a return to a full class
     - dropped and counted in ``CREDIT_OVERFLOW``
   * - a clear and an insert that depends on it, at one edge
     - no producer bit is set
   * - an APB access during core reset
     - counter reads and writes end with ``apb_pslverr``, ``CLASS_EN`` works
   * - core reset asserting during a counter read
     - the read ends with ``apb_pslverr``, unless its ``apb_pready`` rises by the
       second ``pclk`` edge after ``rst_n`` falls
   * - an APB access during APB reset
     - no access completes. ``apb_pready`` stays low

A pick and a transfer never meet on one entry, because an entry freed at edge F
transfers at F + 1 at the earliest and is written at F + 2 or later, while its
last payload read is at F + 1 or earlier.

Resets
------

Each reset enters its domain through a synchronizer with asynchronous assertion
and a two-stage synchronous release. In ``test_mode`` the synchronizers are
bypassed and the reset ports drive the domains directly.

- Core reset alone (``rst_n`` low): ``dec*_ready`` and ``iss*_valid`` fall at once
  and stay low until two ``clk`` edges after ``rst_n`` rises. The window empties,
  credits return to ``CLASS_CREDITS``, pending counts and core counters clear.
  ``CLASS_EN`` keeps its value. ``dec*_ready`` is first high in the cycle after
  the third ``clk`` edge that samples ``rst_n`` high, and a transfer can complete
  at the next edge.
- The writeback and credit ports, like the decode lanes, take returns from the
  third ``clk`` edge that samples ``rst_n`` high. Earlier returns are ignored and
  not counted.
- Core reset reaches the APB side through its own reset synchronizer and then a
  two-flop synchronizer, both bypassed in ``test_mode``, so every APB register
  decides on one sampled value. It is
  seen on the APB side at the ``pclk`` edges from the third after ``rst_n`` falls to
  the fourth after ``rst_n`` rises, one edge later where ``rst_n`` changes just
  before an edge. A counter read whose ``apb_pready`` rises by the second ``pclk``
  edge after ``rst_n`` falls completes normally with the value from before the
  reset. Any other counter read in progress ends with ``apb_pslverr`` at the fourth
  ``pclk`` edge after ``rst_n`` falls, and a counter read that starts within four
  ``pclk`` edges after ``rst_n`` rises ends with ``apb_pslverr`` too.
- APB reset alone (``presetn`` low): ``apb_pready``, ``apb_prdata`` and
  ``apb_pslverr`` fall at once. ``CLASS_EN``
  returns to ``0xF`` (``SINGLE_ISSUE`` to 0) and the core sees the new value
  within three ``clk`` cycles. Traffic continues.
- After power-up the registers of a domain are undefined until its reset. Both
  resets must be asserted once before the first instruction is offered or the first
  counter read, because the picks read ``CLASS_EN``, which only the APB reset sets,
  and a counter read needs the core reset as seen on the APB side. Where ``DRAIN``
  exists, ``dec*_ready`` too are undefined until the APB reset.
- The operand collectors and the memory and SFU pipelines are reset with
  ``rst_n``. ``rst_n`` is released only when no tag or credit return from before
  the reset can still arrive, since the window reuses every entry after reset.

APB registers
-------------

APB accesses follow the APB3 protocol. The address is decoded on all 12 bits, so
an address that is not word aligned is unmapped. An access to ``CLASS_EN`` or to an
unmapped address, a write to a counter, and a counter read while core reset is
seen on the APB side complete in the first access-phase cycle. A read of a core
counter otherwise holds ``apb_pready`` low until a snapshot of the counter has
crossed into the ``pclk`` domain. It completes in the fourth ``pclk`` cycle after
its setup phase, or the fifth when it follows another counter read at once. After
a counter read that ended with ``apb_pslverr`` or that the APB reset cut, the next
counter read, or the same one held through the reset, completes in the fourth or
fifth ``pclk`` cycle. The value is the count as it stood at a ``clk`` edge after the
setup phase and at least three ``pclk`` cycles before the completing edge, because
the acknowledge crosses a two-stage synchronizer before the value is taken. An
access whose setup phase falls during the APB reset or its release, or that is held
through it, starts at the third ``pclk`` edge that samples ``presetn`` high, and then
completes as if its setup phase had ended at that edge.

=======  ===================  ======  =====  ===========================================================================================
Offset   Name                 Access  Reset  Content
=======  ===================  ======  =====  ===========================================================================================
0x000    ``CLASS_EN``         RW      0xF    bit c enables class c (bits 3:0). Bits 4 and 5 are ``SINGLE_ISSUE`` and ``DRAIN``. Others 0
0x100    ``ISSUE_FMA``        RO      0      FMA instructions issued
0x104    ``ISSUE_INT``        RO      0      integer instructions issued
0x108    ``ISSUE_SFU``        RO      0      SFU instructions issued
0x10C    ``ISSUE_MEM``        RO      0      memory instructions issued
0x110    ``DUAL_CYCLES``      RO      0      grant edges with two picks
0x114    ``IDLE_CYCLES``      RO      0      grant edges with no pick while an entry waits to be picked
0x118    ``IGNORED_TAGS``     RO      0      ignored writeback tags
0x11C    ``CREDIT_OVERFLOW``  RO      0      dropped credit returns
0x120    ``OCCUPANCY``        RO      0      taken entries at the snapshot
=======  ===================  ======  =====  ===========================================================================================

``apb_prdata`` is zero except while ``apb_pready`` completes a read, and
``apb_pslverr`` is low except while ``apb_pready`` completes a failed access.
``apb_pready`` is high for exactly one cycle of each access.

``ISSUE_*`` and ``DUAL_CYCLES`` count at the grant edge. ``IDLE_CYCLES`` counts a
grant edge with no pick while an entry whose row is written is not yet picked,
ready or not. The counters are 32 bits wide, wrap, and clear on core reset only. A write to a
counter or any access to an unmapped address ends with ``apb_pslverr`` and changes
nothing. Such a read returns 0. A write to ``CLASS_EN`` takes effect in the core
within three ``clk`` cycles of its completing edge. Disabling a class holds its
entries, which are picked again once it is enabled.

Single-issue mode
-----------------

``CLASS_EN`` bit 4, ``SINGLE_ISSUE``, limits the scheduler to one issue a cycle.
It resets to 0 with the APB reset, reads back as written, and is exactly one
register bit, so the value 0x1F reads back as 0x1F and bits 31:5 still read 0.
The bit exists in the single-issue database (``sphene_sch_eco2``, release 1.2) and
in every database built from it: the 900 MHz grade, the spare, the metal-change and
the power-revision databases. The base and the final-figure ECO database have no
such register bit, ignore ``apb_pwdata[4]`` and read bit 4 as 0.

While the core sees the bit at 1:

- pick 1 is empty in every cycle, so ``iss1_valid`` is never high and
  ``DUAL_CYCLES`` does not count,
- pick 0 is still the oldest eligible entry under the class, credit and pending
  rules,
- transfers, column clears, credits and tags are unchanged, so the window fills and
  ``dec*_ready`` falls as under any other issue stall.

A write that changes the bit takes effect at one ``clk`` edge within three ``clk``
cycles after the access completes. Every cycle is wholly single or dual, and a pick
already made is not disturbed. Bit 4 and bits 3:0 of one write may take effect one
cycle apart, in either order. The latency rule of the Issue section counts the
one-pick limit as contention.

Core reset alone keeps the bit, as it keeps the class enables. APB reset alone
returns it to 0, and the core sees dual issue within three ``clk`` cycles. While
the APB domain is in reset the synchronizer's input for bit 4 is forced to 0
(dual issue), where the class enables are forced to 1, so the core runs at full
rate until software writes the bit again.

Drain
-----

``CLASS_EN`` bit 5, ``DRAIN``, stops the decode lanes so that the window empties.
It exists in the metal-change database (``sphene_sch_metal``, release 1.5) and in
the power revision (``sphene_sch_lp``), which also have ``SINGLE_ISSUE``. The other
databases ignore ``apb_pwdata[5]`` and read bit 5 as 0. ``DRAIN`` resets to 0 with the APB reset and reads back as
written, so the value 0x3F reads back as 0x3F and bits 31:6 read 0.

While the core sees the bit at 1, ``dec0_ready`` and ``dec1_ready`` are both low,
so no transfer completes. Picks, issue, column clears, credits, tags and counters
are unchanged, and the window empties as its entries issue and clear. Software
drains the window as follows:

#. Write ``CLASS_EN`` with bit 5 set and the other bits as wanted.
#. Read ``OCCUPANCY`` until it returns 0. Every entry taken before the readies
   fell has then issued and cleared its column, tag waiters included.
#. Write ``CLASS_EN`` with bit 5 clear to let decode run again.

The bit passes a two-stage synchronizer into ``clk``, beside the class enables,
and the synchronized bit is taken into the D input of both ready registers. A
write that sets the bit completes at ``pclk`` edge W. Let C1, C2 and C3 be the
first three rising ``clk`` edges after W. The synchronizer's stages load the bit at
C1 and C2, and the ready registers load 0 at C3, so both ``dec*_ready`` are low from
C3 on. A transfer at C3 or earlier completes, with its ready high in the cycle
before the edge, and none completes after C3 while the bit stays set. A write
that clears the bit works the same way: the ready registers load their normal
value at C3, so a ready can be high from C3 on and the first transfer can complete
at C4. In test mode the APB registers run on ``clk`` and W is a ``clk`` edge. A
ready that was already low, for example ``dec1_ready`` with one free entry, simply
stays low. ``DRAIN`` and the other bits of one write may take effect one cycle
apart, in either order.

- Core reset alone keeps the bit, as it keeps the class enables. The readies stay
  low after the reset ends while ``DRAIN`` is set.
- After power-up the bit has no value until the APB reset, so ``dec0_ready`` and
  ``dec1_ready`` are undefined until ``presetn`` has been low once, even after a
  core reset. Both resets must be asserted at power-up (see Resets).
- APB reset returns the bit to 0. While the APB domain is in reset the
  synchronizer's input for bit 5 is forced to 0, so the readies follow their
  normal rule again from the third ``clk`` edge after ``presetn`` falls at the
  latest, and decode runs.
- With ``SINGLE_ISSUE`` also set, the window empties at one issue a cycle.
- With a class disabled in ``CLASS_EN`` or held without credits, the entries of
  that class stay, ``OCCUPANCY`` does not reach 0 and the readies stay low. This
  is expected and not a hang. The entries issue once the class is enabled or its
  credits return.
- ``OCCUPANCY`` is a snapshot taken at a ``clk`` edge during the read (see APB
  registers), so a read of 0 means that the window was empty at that edge. With
  ``DRAIN`` set no entry can be taken later.

Test mode
---------

With ``test_mode`` high, a clock mux moves the APB registers onto ``clk`` and the
reset synchronizers are bypassed. A counter read then completes in the seventh
``clk`` cycle after its setup phase, or, if later, at the twelfth ``clk`` edge after
the previous counter read completed normally. After a counter read that ended with
``apb_pslverr`` or that a reset cut, the next counter read completes in the seventh
to twelfth ``clk`` cycle after its setup phase. A read held through the APB reset
counts from the first edge that samples ``presetn`` high. With ``scan_en`` high,
every register but the reset synchronizers shifts on ``clk`` in eight chains from
``scan_in[n]`` to ``scan_out[n]``. Clock gates pass the clock while ``scan_en`` is
high. In the RTL, ``scan_out`` is tied low and the chains are stitched in the
layout.

Pin order
---------

The 586 lane pins lie on the south edge in the order of ``pins/south.csv``, west
to east. It is bit-sliced: slice 1 (instruction bits 91:46), slice 0 (bits 45:0)
and slice 2 (bits 137:92), each interleaving ``dec0``, ``dec1``, ``iss0`` and
``iss1`` bit by bit, with the lane controls in the middle of slice 0. The writeback
and credit pins lie on the west edge, and APB, clocks, resets and test pins on the
north edge, in the orders of ``pins/west.csv`` and ``pins/north.csv``.

The three files are included here as they are committed.

South edge, west to east:

.. include:: ../pins/south.csv
   :literal:

West edge, south to north:

.. include:: ../pins/west.csv
   :literal:

North edge, west to east:

.. include:: ../pins/north.csv
   :literal:

Sphene-SCH specification
========================

Sphene-SCH is the dual-issue warp scheduler of the shader core. Four of them sit in
each core. It takes up to two decoded instructions a cycle from the decode column,
holds them in a window of ``WINDOW_DEPTH`` entries, tracks register and memory
dependences in an entry-by-entry dependence matrix, and issues the oldest ready
pair of distinct function-unit classes to the operand collectors. The peak rate is
two issues per cycle, 1.6 billion per second at 800 MHz.

The block is one flat level, ``sphene_sch``, in ASAP7. The ports, fields,
registers and the outcome of every contention case are in doc/interface.rst. This
document covers the structure, the pipeline, clocking, test, the floorplan and the
budgets.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - lane input
     - lane registers, the pre-selected even and odd free entries, ``dec*_ready``
   * - insert
     - same-warp compares against live entries and the other lane, new dependence
       and age rows, entry fields, per-entry class one-hot and bank read counts
   * - dependence matrix
     - ``W`` x ``W`` producer bits, row OR, column clear
   * - age matrix and select
     - age bits, eligibility, pick 0 and pick 1, grants
   * - release
     - latency countdowns, tag waiting, writeback decode, entry free, pending counts
   * - credits
     - four class counters
   * - payload
     - twelve macro wrappers, falling-edge write and read registers, bank mux
   * - issue
     - issue registers
   * - APB and counters
     - ``CLASS_EN``, core counters, snapshot handshake, synchronizers

The window follows the matrix instruction queue of the thesis on matrix instruction
queues (Chapter 2, the matrix IQ and its Table 2.5), without the compressed form of
its later chapters. An entry is ready when its row ORs to zero, so wakeup needs no tag compare.

Pipeline
--------

Edges are counted from E0, the edge at which the decode handshake completes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge or cycle
     - Action
   * - before E0
     - the lowest free even and odd entries are chosen and registered, so
       ``dec*_ready`` comes from flip-flops
   * - E0
     - lane registers take the instruction and warp. The chosen entries become
       the instruction's entries and count as taken
   * - cycle 1
     - compares against live entries and the other lane, new rows built and
       masked by this cycle's column clears. At mid-cycle, falling-edge registers
       take the payload, row and write enables of both banks
   * - E1
     - entry fields, dependence and age rows written. Payload written into both
       copies of its bank
   * - cycle 2
     - row OR, eligibility, pick 0, pick 1, column clears of latency-1 picks
   * - E2
     - grants registered, credits and pending counts updated, latency-1 columns
       cleared. At mid-cycle, falling-edge registers take the read rows
   * - E3
     - macros read. Data arrives about 220 ps later, through the bank mux
   * - E4
     - issue registers loaded, ``iss*_valid`` high in the next cycle
   * - E5
     - the operand collector samples the issue

An instruction leaves five cycles after it enters. The specification's limit is
six, so one stage could still be added if timing needs it.

The loop that must close in one cycle is row OR, eligibility, pick 0, pick 1 with
the class and bank rules, and the grant. A single-cycle integer consumer is then
picked in the cycle after its producer. Three things keep the rest out of that loop:

- A column clear is registered once per column at its edge. In the next cycle the
  registered clears mask their columns out of every row OR, and at the following
  edge they are written into the matrix bits. The clear's fanout across all rows is
  therefore a path of its own. The entry is written again two edges after its clear
  at the earliest, so no new bit of that entry meets the late write.
- A grant is registered at its edge and taken off its class's credit count, or
  added to its pending-tag count, one edge later. The flags that eligibility reads
  (a credit is left, the pending count is below its limit) are flip-flops for each
  value of that registered grant, so eligibility starts with one select.
- Per-entry class one-hot and bank read counts are computed at insert, so pick 1
  needs only pick 0's class and counts, selected by its one-hot grant.

Dependences and release
-----------------------

The insert unit compares each new instruction with the live entries of its own
warp. Besides true dependences it also orders anti and output dependences, because
a younger writer that issued first would corrupt an older reader or writer of the
same register. Memory instructions of one warp are ordered whenever one of them is
a store, because loads and stores carry no addresses here and a load must not pass
an older store to the same address.

A store, like every instruction that returns no tag, clears its column after its
latency field. Only loads and transcendentals wait for a writeback tag. Each of the
memory and SFU classes counts its waiting entries and stops issuing at
``PENDING_MEM`` or ``PENDING_SFU``. This bounds how many entries outstanding loads
can hold, and with it how far the free entries can lean to one parity.

Payload memories
----------------

Twelve ``fakeregfile_32x46`` macros hold the 138-bit payload: three slices of 46
bits, two banks by entry parity and two copies, one for each issue lane. A pair of
inserts always has one even and one odd entry, so each bank takes at most one write
a cycle and each copy one read. The row is the entry index divided by two.
``wmask_in`` is tied high.

Every macro input comes from a falling-edge register. The macro needs 50 ps of hold
at its clock pin, and half a cycle gives that margin without hold buffers. The
macro has only a typical Liberty view, so its delays are derated by 10%.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - ``func``
     - ``shift`` and ``capture``
   * - ``clk``
     - port
     - 1.25 ns
     - 10 ns
   * - ``pclk``
     - port
     - 10 ns, asynchronous to ``clk``
     - not used, its registers run on ``clk``

Each reset has a synchronizer with asynchronous assertion and synchronous release
into its own domain. All other registers reset synchronously from that output, so
every other register is a plain scannable flip-flop. ``rst_n`` is synchronized into
the ``pclk`` domain as well, so that a counter read can end in ``apb_pslverr`` when
core reset cuts its handshake short. That output asserts asynchronously to ``pclk``,
and the counter-read decisions are taken by several registers, so they read it only
through a further two-flop synchronizer, ``u_apb.u_core_reset_qual``, bypassed in
test mode like the reset synchronizers. No register takes a reset synchronizer's
output as data except as a synchronous reset, which every register whose state lasts
takes again at the next edge, or at a synchronizer's first stage (``make reset-use``).

The ``CLASS_EN`` bits cross into ``clk`` through two-flop synchronizers. They are
static in normal use. A counter value crosses into ``pclk`` as held data, qualified
by the synchronized acknowledge of a four-phase handshake. A request that a reset
withdraws is still acknowledged, so a new request waits until that acknowledge has
passed. With ``pclk`` at 100 MHz it follows within two ``pclk`` edges, which the
resets outlast, and in test mode a new request waits for the request to have been
low at the last five ``clk`` edges.

Clock gates sit behind a wrapper around the kit's integrated clock gate, on the
entry field registers, the lane registers and the issue registers. Their test
enable is ``scan_en``.

Test
----

The block is signed off in three modes, each with its own constraints file.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What it holds
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.25 ns and ``pclk`` at 10 ns, the port budgets of the lanes and
       the APB, and the bounded crossings between the two clocks
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 10 ns, every scan flop loading its scan-in pin, tester budgets of
       4.5 ns on every port
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 10 ns and every register loading its functional data, with the
       tester budgets of ``shift``. The paths between the two functional domains,
       the reset pins through the synchronizer bypass and the APB registers are
       timed on one clock

In test mode a clock mux behind a wrapper moves the APB registers onto ``clk``, so
every chain shifts and captures on one clock, and the reset synchronizers are
bypassed. Capture is stuck-at capture at the scan clock's period. The specification
names no at-speed capture, so the block has no capture mode at the functional
period. Flip-flops are swapped for scan flip-flops after
the floorplan and stitched by location after the first global placement into eight
chains whose lengths differ by one flop at most. Each chain puts its falling-edge
registers first. Only the reset synchronizers' flip-flops stay out of the chains.

Floorplan
---------

The outline is derived from the first synthesis as (cell area after scan plus the
macros' 1,226 um2) divided by 0.46, with width to height 1.4.

- The 586 lane pins lie on the south edge in the bit-sliced order of
  ``pins/south.csv``. The macros sit about 10 um above that edge in three slice
  groups, slice 1, slice 0 and slice 2 from west to east, so each payload slice runs
  straight north from its pins into its macros.
- Each slice group holds four macros. The two copy-0 macros face each other across
  a channel (even bank mirrored with pins east, odd bank unmirrored with pins west),
  which holds lane 0's bank mux and the shared write registers. The copy-1 pair does
  the same for lane 1.
- The dependence and age matrices get a guide region in the centre, sized for
  about 50% cell density, so that row OR trees run along rows and column clears
  along columns. The rest of the band above the macros takes the entry fields,
  release and credits.
- Writeback tags and credits enter on the west edge. APB, clocks, resets and test
  pins enter on the north edge, where the APB registers sit.
- Signals use M1 to M7. Power uses M1 and M2 rails under the rows and an M8 and M9
  mesh whose M9 straps are the block's supply pins. An M9 strap runs over every
  macro with via stacks down to its M4 supply stripes. No power strap runs on M3 to
  M7.

Derived sizes
-------------

The figures below come from the synthesis at ``WINDOW_DEPTH`` 48 and the floorplan
that the flow derived from it (run place-d48-c in ``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Figure
     - Derivation
   * - cell area after scan
     - 6,328 um2
     - 7,753 flip-flops counted at their scan size
   * - macros
     - 1,226 um2
     - 12 x 6.08 x 16.8 um
   * - core
     - 151.6 x 108.3 um, 16,411 um2
     - (6,328 + 1,226) / 0.46, width to height 1.4, on the row and site grid
   * - die
     - 153.7 x 110.4 um
     - core plus a 1.08 um margin of four rows and twenty sites
   * - south pins
     - 586 at 0.25 um on M5 and M7
     - 146.5 um of pins on a 151.6 um edge
   * - macro band
     - 10.8 to 27.6 um above the core's south edge
     - room for the lane registers and issue registers below it
   * - slice groups
     - 41.1 um wide, 9 um apart
     - four macros and two 8.1 um channels each
   * - channel keep-out
     - the middle 2.7 um of each channel
     - leaves strips along both pin edges for the write registers and bank mux
   * - matrix region
     - 134.2 x 44.8 um, 50% full after scan
     - matrix cells' area / 0.5, width to height 3, above the macro band
   * - M9 straps
     - 0.5 um every 2.56 um
     - two straps of each supply over every macro, which draws about 5 mW in the
       power check (``runs/2026-12-21-signoff-base.rst``)
   * - M8 straps
     - 0.08 um every 10.8 um
     - midway between two rails, so every rail keeps its via stacks
   * - taps
     - every 25 um
     - within the kit's 30 um of every cell, channels included

The matrix region is wider than the plan's 95 x 45 um. Trial placements at depth 40
gave the best timing at a width-to-height ratio of 3 (WNS -61, -35 and -20 ps over
three seeds, against -129, -103 and -33 ps at 2.1), because the row OR trees then run
along short rows and the column clears along short columns.

The block is one flat level, so flat timing across a hierarchy has nothing to add
to the sign-off timing of this level.

RTL freeze
----------

The RTL is frozen at commit f7e4631, after the first full pass through routing and
sign-off called for no further change of it. At ``WINDOW_DEPTH`` 48 it synthesizes to
40,898 cells (40,886 standard cells and the 12 macros) with 7,759 flip-flops. Later
RTL changes need a reason from a report, a review finding or a failing test, and a
line in ``runs/``.


ECO to the final figures
------------------------

The base closes at the base hold uncertainty (5 ps) and transition (300 ps) and stays
the fallback tape-out point. The final figures (10 ps and 220 ps) are met by an ECO on
the routed base, with RTL, macros, clock tree, pins and outline left as they are.
``make eco`` runs ``eco/eco.tcl`` on a copy of the base database, with the base
constraints patched to the final figures by ``eco/final_figures.patch``.

- Transition is mended at its driver first. Each driver of a net over 198 ps (220 ps
  less a 10% margin for extraction) is upsized one drive step within its family and
  threshold flavour, in passes, and only nets that the largest driver cannot mend are
  buffered.
- Hold is mended with a delay cell in front of the data pin of each end under 4 ps.
  The clock tree's cells and nets are dont_touch throughout.
- Untouched cells are locked through legalization, so only new and resized cells
  move. The wires of every net on a changed cell are removed, the global route is
  updated incrementally, and the router lays those nets again. Fill follows.
- At most 3% of the base's instances may be touched, hold buffers stay under 8% of
  the cell area and SLVT at most 28% of the cells.

On the base, only the scan enable tree missed the final transition and only scan-in
pins lay near the final hold margin (``runs/2026-12-21-eco-base-at-final.rst``), so
the ECO touches 55 instances (``runs/2026-12-21-eco-rounds.rst``). The ECO netlist is
proved equal to the routed base netlist, and the ECO database has its own sign-off
configuration, ``signoff/sphene_sch_eco.toml``.

Single-issue mode
-----------------

``CLASS_EN`` bit 4 (``SINGLE_ISSUE``) limits the scheduler to one issue a cycle, for
power capping of a part and for bring-up of the second operand-collector lane. It
came after release 1.1 and is implemented from synthesis to GDS in ``build/eco2``, at
800 MHz and the final figures, in the outline, pins and pin order of the base.

- The bit joins the class-enable register in the APB domain and its two-flop
  synchronizer into ``clk``, with no reset on the synchronizer. APB reset forces the
  synchronizer's input for bit 4 to 0 (dual issue), where bits 3:0 are forced to 1.
- The synchronized bit empties the second pick's eligibility, which is in the
  single-cycle pick loop.
- The RTL, model and testbench change only as ``eco/single_issue.patch``, which make
  applies to copies of the sources under ``build/eco2/src``. Sign-off compares the
  routed netlist with the synthesis of that copy.
- ``make eco2`` synthesizes the copy and runs every layout stage with the final-figure
  constraints and ``flow/eco2/settings.tcl``: the outline, rows and multi-cut macro
  via stacks of the 900 MHz grade, the port buffers kept through repair after the
  tree, and setup repaired once more on the legal places with margins of 15, 20 and
  30 ps at placement, after the tree and at routing, as in the power revision. Hold
  is repaired with 8 ps in hand.
- A hold and transition stage, ``eco/hold_eco.tcl``, then runs on a copy of the
  routed database (``build/eco2/hold``). The driver of each net whose transition the
  flow's extraction reads over 198 ps, 90% of the 220 ps limit, is upsized, with
  ``scan_en`` released from case analysis so that its buffer tree is timed too; the
  layout's own repairs hold it constant and never see it. A delay cell goes in front
  of each hold end that the flow's extraction reads under 4 ps. The new and upsized
  cells are legalized with every other cell locked, only their nets are routed
  again, and the stage stops if a pin is still over 220 ps after routing. Sign-off's
  extraction read one scan-in pin 2.2 ps worse than the flow's, below zero, where the
  flow's read +0.8 ps, and a clock gate's test enable pin at 229.9 ps where the
  flow's, with ``scan_en`` released, read 240.6 ps.

The database has its own configuration, ``signoff/sphene_sch_eco2.toml``, at the
final figures. Until the core-reset synchronizer it was a functional ECO of ten cells
on the final-figure ECO database, ``eco/eco2.tcl``, which runs at commit f1f937d.

900 MHz grade
-------------

The grade is the function of release 1.2, single-issue bit included, at 900 MHz for a
higher-clocked part. It drops into the same place in the shader core, so it keeps the
outline, pins, pin order, layers and macro places and orientations of release 1.2. It
is a new implementation from synthesis to GDS in ``build/g900``, not an ECO, built from
the same patched copy of the sources as the single-issue database.

Constraints
~~~~~~~~~~~

The grade closes at the final figures from its first run. The port budgets stay the
specification's figures in picoseconds, because the neighbours' clock-to-output and the
wires to the west edge do not speed up with the clock. The block's own share of each
port path therefore shrinks by the whole 139 ps.

=========================================  ======================  ======================
Item                                       Release 1.2             900 MHz grade
=========================================  ======================  ======================
``clk`` period, ``func``                   1.25 ns                 1.111 ns
setup / hold uncertainty                   38 / 10 ps              38 / 10 ps
maximum transition                         220 ps                  220 ps
decode lane inputs (inside the block)      500 ps (750 ps)         500 ps (611 ps)
writeback tags and credits (inside)        680 ps (570 ps)         680 ps (431 ps)
issue lane outputs, ``dec*_ready``         560 ps (690 ps)         560 ps (551 ps)
crossings and asynchronous inputs          1.25 ns                 1.111 ns
APB, shift and capture, tester budgets     4.5 ns, ``clk`` 10 ns   unchanged
=========================================  ======================  ======================

The constraints are ``constraints/g900/func.sdc``, ``shift.sdc`` and ``capture.sdc``.
They differ from the released ones only in these figures and add no exception.

Budgets and levers
~~~~~~~~~~~~~~~~~~

The pick loop (row busy, pick 0, conflict, pick 1, grant) signs off at +56.0 ps of
1,250 ps on the single-issue database, so it uses about 1,194 ps with uncertainty and
OCV. At 1,111 ps it must lose about 83 ps, 7% of its delay. The loop is a cycle through
one set of registers, so useful skew cannot help it as a whole. The levers, in order,
are the mapping for the new period, the Vt mix within the 28% SLVT cap, the matrix
region's shape and place, and sizing. An RTL restructure would come only after those
fall short, as a patch after the single-issue patch that keeps every register and every
cycle.

Outline and ceilings
~~~~~~~~~~~~~~~~~~~~

The 46% starting utilization of the specification holds only while the cells after
scan stay at or under 0.46 x 16,977 - 1,226 = 6,583 um2. The grade allows at most 50% at
the start and at most 55% in the matrix region. The floorplan check counts utilization
over the core (16,411 um2), which is stricter than over the die and puts the 50% ceiling
at 0.50 x 16,411 - 1,226 = 6,980 um2 of cells after scan. A netlist over that would be
brought back by area recovery off the critical paths, since an outline change would
make another product.

The grade's first synthesis gave 6,419 um2 of cells after scan, 46.6% of the core
(``runs/2026-12-22-g900-placement.rst``), so no area recovery was needed. The matrix
region keeps the base's shape and 50% density. A region at 55% and a width to height
of 2 made the loop 122 ps worse at placement.

Placement and repair
~~~~~~~~~~~~~~~~~~~~

At the grade's first placement the setup repair met the loop on the global placement
(+1.1 ps), and legalization took it to -142.8 ps, because the loop's repaired cells
crowd the region and moved up to 24 um. The grade therefore repairs setup once more on
the legal placement, and setup and hold once more after the tree has been legalized
(``legal_repair`` in ``flow/g900/settings.tcl``). Placement then read -22.3 ps, within
the 5% target of -56 ps, and the loop needed no RTL change. Every cell on the worst
path was already SLVT, so the Vt mix had no more to give there.

Clock tree
~~~~~~~~~~

On the netlist with the core-reset synchronizer the loop read -25.5 ps at placement
and -37.0 ps after the tree. Its launch and capture registers sat on leaves that part
near the root, so of the 5% OCV on about 285 ps of insertion delay only 9 ps came
back as reconvergence pessimism. The grade's tree stage (``flow/g900/cts.tcl``) runs
the common one and then moves 169 registers onto a branch of their own: the cleared
bits, the granted-class, issued and sample registers, and the issue and release
registers that the pick writes (grant entries, counting and waiting). The branch has
a small tree of its own under one root buffer. The root is fed from a net one to three
levels above the leaf nearest the registers, and its size and feed are those with the
best setup slack at SS. Paths inside the loop then share all but the branch's last
levels, and the branch is clocked about 30 ps after the producer bits and queue
entries that feed the loop, whose outputs have slack to spare. After repair on the
branch the tree stage read -5.4 ps and the routed layout +3.3 ps in the flow's
extraction (``runs/2026-12-24-g900-loop-branch.rst``).

Power grid
~~~~~~~~~~

The macros set the drop. Each takes its supply through one via stack per crossing of
an M9 strap and an M4 supply stripe, 22 of each supply on most macros, and the
release 1.2 stacks have one cut from V4 to V7, about 41 ohm each at the sign-off
resistances. On the grade's first routed database, with that grid and the 900 MHz
workload, the drop was 2.60% on each rail at the macros. The grade builds those stacks
with as many cuts as each crossing holds at a 0.114 um pitch, about 20 ohm each, and
the drop fell to 1.44% (``runs/2026-12-22-g900-grid.rst``). The M9 straps, which are
the supply pins, and the M8 straps keep their places and widths.

Scan
~~~~

Every flop except the six reset-synchronizer flops (7,759 in the base) goes into
eight chains of 969 or 970, shifted at 100 MHz.

Parts and databases
~~~~~~~~~~~~~~~~~~~

===================  ===================================  ==========================
Part                 Database                             Configuration
===================  ===================================  ==========================
800 MHz, fallback    base, ``build/layout``               ``sphene_sch``
800 MHz              final-figure ECO, ``build/eco``      ``sphene_sch_eco``
800 MHz, one issue   single-issue, ``build/eco2/hold``    ``sphene_sch_eco2``
900 MHz              grade, ``build/g900``                ``sphene_sch_900``
800 MHz, spares      spare cells, ``build/spare``         ``sphene_sch_spare``
800 MHz, DRAIN       metal change, ``build/metal/spare``  ``sphene_sch_metal``
800 MHz, low power   power revision, ``build/lp/spare``   ``sphene_sch_lp``
===================  ===================================  ==========================

Spare cells and DRAIN
---------------------

A block whose base layers go to the mask shop must take a late logic change in the
metal masks alone, so the databases to integrate carry spare cells. The spare
database, ``sphene_sch_spare``, is the single-issue database with spare groups added
as an all-layer change. ``CLASS_EN`` bit 5 (``DRAIN``, *Sphene-SCH interface*, section
Drain) is in the RTL of the metal-change database, ``sphene_sch_metal``, which is
implemented afresh and then takes the same spare stage. Release 1.5 made ``DRAIN`` in
metal only from 17 spares of its spare database. The core-reset synchronizer changed
every base layer after that, so that change (``eco/metal.tcl``,
``eco/metal_route.tcl``, ``eco/metal_finish.tcl``, ``eco/metal_hold.py``) is no longer
part of the build and runs at commit f1f937d.

Spare groups
~~~~~~~~~~~~

- ``eco/spare.tcl`` runs on a copy of a routed database: ``make spare`` on the
  single-issue database, ``make metal`` and ``make lp-spare`` on their own. The groups
  lie on a staggered grid: one row in the strip below the macro band, 4 um under the
  macro keep-out, and four rows above the band, 23.2 um apart, with every other row
  shifted by half of the 25.3 um column pitch. That gives 32 groups and a reach of at
  most 25 um along rows and columns from every logic cell to a group centre.
- The group nearest the class-enable registers' centroid, and the one nearest the
  decode-lane control registers', are drawn towards it until they lie within the
  anchor limit (8.5 um, 10 um in the power revision).
- Every group holds 16 spares: two scan flops, two NAND2, two NOR2, AND2, OR2, two
  inverters, AO22, OA22, XOR2, BUFx2, BUFx4 and a hold-delay cell, with its own
  tie-low and tie-high cells and one scan-enable buffer. Every spare input is on the
  group's tie-low net and the outputs are open. The group in the APB region has a
  third flop on the test-muxed APB clock. The flavour is the most common one of the
  logic cells within 10 um.
- Each spare flop hangs on the leaf net of the nearest flop whose clock reaches
  ``clk`` through buffers only (the APB flop: the APB clock mux), never on a leaf
  behind a clock gate. Where that leaf's buffer lies farther from the group than a
  reach that a database may set (``SPARE_LEAF_REACH``; the power revision sets 50 um,
  the others none), the group's flops of that domain hang instead on a ``BUFx6f`` of
  their own, placed beside the leaf's buffer and fed from the leaf. D is on tie-low,
  and the flops go into the eight chains, each in front of the nearest rising-edge
  flop of a chain with room.
- The scan-enable buffer takes the nearest SE pin's net of the tree among those under
  140 ps of transition, so that no tree net passes the transition target.
- A group whose site lies in the matrix region joins the region's cell group, since
  the legalizer keeps other cells out of a region. Start cells are locked during
  legalization and none moves. Hold ends under 4 ps get delay cells, then the
  changed nets are routed again, and fill, extraction, GDS and the views follow.

DRAIN
~~~~~

- The RTL, model and testbench change only as ``eco/drain.patch``, applied after the
  single-issue patch to copies under ``build/metal/src``. The register bit joins
  ``class_enable``, its synchronizer stages join ``u_class_en_sync``, and the
  synchronized bit is ANDed into the D input of both ready registers, in front of
  their reset term.
- ``make metal`` synthesizes the twice-patched copy, lays it out in ``build/metal``
  with the final-figure constraints and ``flow/metal/settings.tcl`` (the settings of
  the single-issue database) and adds the spare groups in ``build/metal/spare``.
  Sign-off compares the routed netlist with the synthesis of the twice-patched RTL.

Power revision
--------------

Sign-off puts the metal-change database at 79.1 mW over the workload's steady window,
62.9 mW of it in the twelve macros. The macro's Liberty charges 1.345 pJ on every edge
of ``rclk`` and ``wclk``, enabled or not, which is 2.15 mW a pin at 800 MHz and
51.6 mW for the 24 pins, and both pins took the free-running ``clk``. In the steady
window each issue lane reads one bank of its copy, so six of the twelve read ports are
idle on every cycle, and with no traffic all 24 ports are. The power revision,
``sphene_sch_lp``, gates those clocks. It is a new implementation of the metal-change
database's function (single-issue and ``DRAIN``) at 800 MHz and the final figures, in
the same outline, pins and pin order, with spare groups.

Sources and gates
~~~~~~~~~~~~~~~~~

The RTL changes only as ``eco/clock_gating.patch``, applied after the single-issue and
``DRAIN`` patches to copies under ``build/lp/src`` (``make lp-src``). Make refuses the
copy if the patch touches any path outside ``rtl/``, so the model, testbench and cases
are those of the twice-patched sources and judge the new RTL. Every gate goes through
the clock gate wrapper with ``scan_en`` as its test enable.

==========================  =====  ===========================================  ===============================================
Gates                       Count  Enable                                       Why the held value is never needed
==========================  =====  ===========================================  ===============================================
macro read clock            12     the macro's read enable register             the macro holds ``rdata_out`` while disabled
macro write clock           12     the macro's write enable register            the macro writes nothing while disabled
dependence matrix rows      48     a write of the row, or any column clear      the bits reload their own value otherwise
age matrix rows             47     a write of the row's entry or a higher one   the bits reload their own value otherwise
==========================  =====  ===========================================  ===============================================

- The read and write enables are the falling-edge registers that the macros already
  take. They load on every cycle and are never gated or held, so each gate's enable
  path is half a cycle from a register and the pick loop gains no load. A held write
  enable would keep the last insert's ports open through an idle window.
- The two clocks of one macro now come from different gates. A row is never read and
  written at one edge, since an entry is read three edges after its insert at the
  earliest and is free before it is written again. An assertion in
  ``sphene_sch_payload_ram``, left out of synthesis, fires if it happens.
- The matrix bits keep their next-state logic, so a gated edge holds exactly the value
  that a free edge would load, and no register that software reads changes its
  behaviour. The age matrix's last row holds no pair and has no gate.
- The 276 falling-edge write data registers of the payload load on every cycle and
  were not gated. By the project's own power script they draw 0.44 mW in the steady
  window of the metal-change database, where their outputs toggle at 337 MHz, so a
  gate would save little there (``runs/2026-12-23-lp-power.rst``). A gate on the
  falling edge would also need a wrapper on the inverted clock, which the scan stitch,
  ordering falling-edge flops by their cell, does not yet take.

Layout
~~~~~~

``make lp`` runs synthesis and every layout stage in ``build/lp`` with the final-figure
constraints and ``flow/lp/settings.tcl``, and ``make lp-spare`` adds the spare groups of
release 1.5 in ``build/lp/spare``. The outline, rows, pins, pin order, macro places and
orientations, the matrix region and the grid with multi-cut macro via stacks are those
of release 1.3, and ``make lp-reference-check`` compares them with the base's placed
DEF.

- Placement puts each macro gate on its macro's clock pin, and legalization takes it to
  the nearest free site. The gated macro clocks arrive up to 59.3 ps (SS) after the
  payload input registers and 65.2 ps after the issue registers, which sign-off times. The clock tree stage sizes it to ``ICGx8DC``, since a macro
  clock pin loads 25 fF and the wrapper's ``ICGx1`` gives about 268 ps of transition
  there at SS, and hangs its clock pin on a leaf buffer of its own on the register
  tree. ``make lp-macro-clock`` reports the arrival at each macro clock pin against
  the payload input registers and the issue registers of that macro.
- The row gates put the matrix flops one level deeper than the cleared bits that feed
  them. Hold repair after the tree buffered those bits' trunks, which lie on the pick
  loop, and in the first run legalization then undid 41 ps of the setup repair after
  the tree, leaving +28.9 ps at routing. The revision therefore repairs setup again on
  the legal places, with setup margins of 15 ps at placement, 20 ps after the tree and
  30 ps at routing. Sign-off reads +64.8 ps of setup and +1.3 ps of hold on the
  database with spares, against +71.1 and +2.2 ps for the metal-change database
  (``runs/2026-12-24-hold-stage-and-spare-leaves.rst``,
  ``runs/2026-12-23-core-reset-sync.rst``).
- Repair after the tree removed port buffers of the APB address inputs that lie on no
  critical path, so the revision keeps them (``port_buffers_kept``).
- The spare stage runs with its released rules on the routed revision. Its start
  database, folder and equivalence reference are make variables whose defaults are the
  released ones. Its leaf rule rejects every leaf behind a clock gate, the 24 gated
  macro clocks and the 95 row clocks included, and it reports how many it rejected.
  Since most flops north-west of the matrix sit behind row gates, the nearest ungated
  flop to groups g20 and g21 is on a leaf whose buffer lies 52 and 77 um off, and that
  wire took four spare-flop clock pins to 65.1 ps at TT. The revision sets a leaf
  reach of 50 um, which gives g20, g21 and g26 clock buffers of their own; sign-off's
  clocks check then reads 46.5 ps at worst
  (``runs/2026-12-24-hold-stage-and-spare-leaves.rst``).

Power
~~~~~

Six idle read ports at 2.15 mW predicted about 65.7 mW over the steady window, and
sign-off reads 66.5 mW against the locked goal of 68.0 mW and 79.1 mW for the
metal-change database: the macros fell by 12.9 mW, the registers by 0.8 mW, and the
119 gates and their leaves added 1.2 mW to the clock tree
(``runs/2026-12-23-core-reset-sync.rst``). With no traffic every port and
every row is idle, so the idle window gains far more. The project's own script
measures both windows on both databases at sign-off's corner, parasitics and macro
assumption (``make power-baseline``, ``make lp-power``): 14.3 mW idle against 70.4 mW,
within the specification's 20 mW
(``runs/2026-12-24-hold-stage-and-spare-leaves.rst``, on the databases before the
test-mode mend). The power rests on the
macro's typical-only view and is an estimate.

Proof
~~~~~

Sign-off compares the routed netlist with a resynthesis of the thrice-patched RTL.
``make lp-gating-eq`` proves that RTL equal to the twice-patched RTL with ``scan_en``
and ``test_mode`` at 0 and the enable of every new gate wrapper tied high, so the gates
are the only change (tools/README.rst). The first high phase of ``clk`` after power-up,
which a gate's unknown latch may hold back, is outside that proof. Both resets are
asserted at power-up, and the gates' latches resolve in the first low phase of ``clk``.

Configurations and modes
------------------------

=====================  ===================================  ==================================
Configuration          Database                             Limits
=====================  ===================================  ==================================
``sphene_sch``         routed base, ``build/layout``         base figures (5 ps, 300 ps)
``sphene_sch_eco``     final-figure ECO, ``build/eco``       final figures (10 ps, 220 ps)
``sphene_sch_eco2``    single-issue, ``build/eco2/hold``     final figures (10 ps, 220 ps)
``sphene_sch_900``     900 MHz grade, ``build/g900``         final figures at 1.111 ns
``sphene_sch_spare``   spare cells, ``build/spare``          final figures (10 ps, 220 ps)
``sphene_sch_metal``   DRAIN, ``build/metal/spare``          final figures (10 ps, 220 ps)
``sphene_sch_lp``      power revision, ``build/lp/spare``    final figures, power goal 68 mW
=====================  ===================================  ==================================

Each configuration is signed off in the three modes of the Test section, ``func``,
``shift`` and ``capture``. The capture mode came with release 1.1 and is closed on
every database.

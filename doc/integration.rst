Integration notes
=================

Sphene-SCH is delivered as one hardened block, ``sphene_sch``, with
``WINDOW_DEPTH`` fixed at 48 and the other parameters at their defaults. Four copies
sit in each shader core, each with its south edge butted against the decode and
operand-collector column. The die is 153.738 x 110.430 um. What the ports do is
fixed in *Sphene-SCH interface*. These notes give what the core must provide and
what it gets.

Databases
---------

We hand over six routed databases at 800 MHz and the 900 MHz grade, all with the same
outline, pins and pin order. All of them carry the core-reset synchronizer of the APB
side (*Sphene-SCH interface*, section Resets), which changed the RTL that they share,
so each was built again and none shares a mask with release 1.5 or earlier. Silicon or
masks made from those releases keep the counter-read hang under core reset that the
synchronizer mends.

For a tape-out, the one to integrate is the metal-change database,
``sphene_sch_metal``: the single-issue function with ``CLASS_EN`` bit 5 (``DRAIN``,
*Sphene-SCH interface*, section Drain) and 32 groups of spare cells. Its name is that
of the release that first made ``DRAIN`` as a change in the metal layers of the spare
database. Since the synchronizer moved every base layer, ``DRAIN`` is now in its RTL,
and the database is implemented afresh and then takes the spare stage. The power
revision, ``sphene_sch_lp`` (Power revision below), has the same function with the
payload macro clocks and the matrix rows gated, and draws less power. Both meet the
final figures of the specification (hold uncertainty 10 ps, maximum transition
220 ps).

The single-issue database, ``sphene_sch_eco2``, has ``CLASS_EN`` bit 4
(``SINGLE_ISSUE``, *Sphene-SCH interface*, section Single-issue mode) and is also
implemented afresh. The spare database, ``sphene_sch_spare``, is the single-issue
database with the spare groups added as an all-layer change, and reads bit 5 as 0.
The ECO database meets the final figures by an ECO on the routed base and reads bit 4
as 0. The base database is signed off at the base figures (5 ps, 300 ps). With bits 4
and 5 left at 0, all six 800 MHz databases behave alike at the ports.

============  ==============================  ===============================  =========================================
Database      Built by                        Constraints                      Database and GDS
============  ==============================  ===============================  =========================================
base          ``make route gds``              ``constraints/*.sdc``            ``build/layout/12_finish.odb``,
                                                                               ``build/layout/sphene_sch.gds``
ECO           ``make eco eco-gds``            ``build/eco/constraints/*.sdc``  ``build/eco/13_eco.odb``,
                                                                               ``build/eco/sphene_sch.gds``
single-issue  ``make eco2 eco2-gds``          ``build/eco/constraints/*.sdc``  ``build/eco2/hold/13_hold.odb``,
                                                                               ``build/eco2/hold/sphene_sch.gds``
spare         ``make spare``,                 ``build/eco/constraints/*.sdc``  ``build/spare/15_spare.odb``,
              ``make spare-gds``                                               ``build/spare/sphene_sch.gds``
metal change  ``make metal``                  ``build/eco/constraints/*.sdc``  ``build/metal/spare/15_spare.odb``,
                                                                               ``build/metal/spare/sphene_sch.gds``
============  ==============================  ===============================  =========================================

The DEF and netlist lie beside each database. The ECO constraints are the base ones
with ``eco/final_figures.patch`` applied by make. The ECO itself is the script
``eco/eco.tcl``, which ``make eco`` runs on a copy of the routed base. It upsizes
drivers of the scan-enable buffer tree and adds delay cells at the scan-in pins
nearest the final hold margin. Every other cell keeps its size and place, and the
ECO netlist is compared with the routed base netlist by the equivalence checker
(``make eq-eco``). Its sign-off configuration is ``signoff/sphene_sch_eco.toml``.

The single-issue and metal-change databases are synthesized from the patched RTL
(``eco/single_issue.patch``, and ``eco/drain.patch`` after it) and laid out with the
final-figure constraints and the settings in ``flow/eco2/settings.tcl`` and
``flow/metal/settings.tcl``, in the outline, rows, macro places and pins of the
base. The single-issue layout then takes a hold and transition stage,
``eco/hold_eco.tcl`` on a copy of the routed database, which upsizes the driver of
each net whose transition the flow's extraction reads over 198 ps with ``scan_en``
released (one buffer of the scan enable tree), puts a delay cell in front of each
hold end that it reads under 4 ps at FF (none), and routes only their nets again. Their netlists are proved equal to the patched RTL (``make eco2-eq``, and the
spare stage's proof for the metal change), and the single-issue netlist with bit 4
held at 0 equal to the ECO netlist (``make eq-held``). Their sign-off configurations
are ``signoff/sphene_sch_eco2.toml`` and ``signoff/sphene_sch_metal.toml``. The
functional ECO that made bit 4 on the ECO database (``eco/eco2.tcl``) and the
metal-only change that made bit 5 from spares (``eco/metal.tcl``,
``eco/metal_route.tcl``, ``eco/metal_finish.tcl``, ``eco/metal_hold.py``) are no longer
part of the build. They run at commit f1f937d, on the release 1.5 databases.

Spare cells
~~~~~~~~~~~

``make spare`` runs ``eco/spare.tcl`` on a copy of the single-issue database, and
``make metal`` and ``make lp-spare`` run it on their own routed databases. It adds 32
groups on a staggered grid about 25 um apart, so that every logic cell lies within
25 um of a group along rows and columns. One group sits by the class-enable registers
and one by the decode-lane and issue-lane registers. Each group holds two scan flops,
two NAND2, two NOR2, an AND2, an OR2, two inverters, an AO22, an OA22, an XOR2, a
BUFx2, a BUFx4 and a hold-delay cell, with its own tie-low and tie-high cells and a
scan-enable buffer. The group in the APB region has a third flop on the APB clock.
Spare inputs are on the group's tie-low net and spare outputs are open. The spare
flops hang on ungated ``clk`` leaves, so they tick every cycle, and sit in the scan
chains. No start cell moves. Test patterns come from the chain file beside each
database (``15_spare_chains.tsv``), and each group's centre, flavour and clock leaves
from ``15_spare_groups.tsv``.

A later change in metal only uses spares as ``eco/metal.tcl`` did on the release 1.5
spare database (commit f1f937d):

#. Find the change point in the netlist of the latest database, and the groups
   nearest to it by the group file or by query of the names ``spare_<group>_<kind>``.
#. Take each spare off its group's tie-low net and connect its pins to the change
   point. Keep unused inputs of a used gate on the tie-low net.
#. Route only the changed nets, with every other net held as fixed metal, and splice
   their wiring into the layout (``eco/metal_hold.py``).
#. Mend transition with spare buffers and hold with spare delay cells, never with
   new cells, and check that no cell, fill included, moved.
#. Prove the new netlist against the patched RTL, and a copy with the new register
   bits held at 0 against the previous netlist.

Metal change: DRAIN
~~~~~~~~~~~~~~~~~~~

``make metal`` synthesizes the twice-patched RTL, lays it out and adds the spare
groups. Its netlist is proved equal to the twice-patched RTL by the spare stage's
proof (``make metal-checks``). Its sign-off configuration is
``signoff/sphene_sch_metal.toml``.

Software drains the window by writing ``CLASS_EN`` with bit 5 set, reading
``OCCUPANCY`` until it returns 0, doing its work, and writing bit 5 clear. A class
that is disabled, or whose credits are held, keeps its entries, so ``OCCUPANCY`` does
not reach 0 until the class is enabled or its credits return. The window must be
drained this way before the operand collectors or the memory and SFU pipelines are
stopped while the core stays out of reset.

900 MHz grade
~~~~~~~~~~~~~

The grade is a further database for a part whose core clock runs at 900 MHz. It has
the function of the single-issue database, ``CLASS_EN`` bit 4 included, and the same
outline, pins, pin order, supply pins, layers and macro places, so it drops into the
same place. It is a new implementation, so its cells, clock tree and scan chain order
differ from those of the other three databases.

============  ==============================  ===============================  ===================================
Database      Built by                        Constraints                      Database and GDS
============  ==============================  ===============================  ===================================
900 MHz       ``make g900`` (and              ``constraints/g900/*.sdc``       ``build/g900/layout/12_finish.odb``,
              ``make g900-design``)                                            ``build/g900/layout/sphene_sch.gds``
============  ==============================  ===============================  ===================================

What differs for the top:

- ``clk`` has a period of 1.111 ns in the functional mode. Shift, capture and
  ``pclk`` stay at 10 ns.
- The port budgets are the same figures in picoseconds as at 800 MHz, so the
  neighbours must meet the same clock-to-output and wire delays as before
  (Port timing below).
- The macros' via stacks have more cuts, so the block's own drop stays under its
  limit at the higher power. The M9 supply pins are unchanged.
- The scan chains hold the same 7,762 flops in another order. Test patterns come
  from the grade's own netlist.
- The pick loop's registers sit on a clock branch of their own, clocked up to about
  40 ps after the mean of the registers at SS. The insertion delay and skew below
  include it.

Its sign-off configuration is ``signoff/sphene_sch_900.toml``, and its views are written
by ``make views-g900`` into ``build/views/g900``.

Power revision
~~~~~~~~~~~~~~

The power revision has the function of the metal-change database, ``CLASS_EN`` bits 4
and 5 included, and the same outline, pins, pin order, supply pins, layers and macro
places, so it drops into the same place. Its RTL is the twice-patched RTL with
``eco/clock_gating.patch`` applied. Each macro's read and write clocks come through a
clock gate beside the macro, enabled by the port's own enable, and each row of the
dependence and age matrices has a clock gate. Every port and every register that
software reads behaves on every ``clk`` edge as in the metal-change database.

============  ==============================  ===============================  ===================================
Database      Built by                        Constraints                      Database and GDS
============  ==============================  ===============================  ===================================
power         ``make lp``, then               ``build/eco/constraints/*.sdc``  ``build/lp/spare/15_spare.odb``,
revision      ``make lp-spare``                                                ``build/lp/spare/sphene_sch.gds``
============  ==============================  ===============================  ===================================

What differs for the top:

- Power over the workload's steady window is 66.9 mW at sign-off, against 78.8 mW for
  the metal-change database (``runs/2026-12-25-signoff-all.rst``). With no traffic
  the project's own script gave 14.3 mW against 70.4 mW on the databases before the
  test-mode mend (``runs/2026-12-24-signoff-all.rst``). These rest on
  the macro's typical-only view and are estimates.
- The macro clock pins are clocked through their gates, up to 38.9 ps later than the
  payload input registers and 48.3 ps later than the issue registers at SS
  (``make lp-macro-clock``). The top sees only the
  block's ``clk`` pin, whose insertion delay is in the views.
- The scan chains hold 7,830 flops in another order, with the revision's own 32
  spare groups. Test patterns come from ``build/lp/spare/15_spare_chains.tsv``, and
  the spare map from ``build/lp/spare/15_spare_groups.tsv``. The gates' test enable is
  ``scan_en``, so every gated clock runs during shift.

Its sign-off configuration is ``signoff/sphene_sch_lp.toml``, and its views are written
by ``make views-lp`` into ``build/views/lp``.

Views
-----

``make views views-eco2 views-spare views-metal views-lp`` writes the views of the
800 MHz databases into ``build/views/base``, ``eco``, ``eco2``, ``spare``, ``metal``
and ``lp``, and ``make views-NAME`` writes one set. It never starts a
layout run, so the database must be built first.

===============  ==============================================  ===========================
View             Files                                           Content
===============  ==============================================  ===========================
GDS              ``sphene_sch.gds``                              merged layout
abstract         ``sphene_sch.lef``                              our own, with M9 supply pins
Liberty          ``sphene_sch_ss.lib``, ``_tt``, ``_ff``         functional mode models
SPEF             ``sphene_sch_ss.spef``, ``_tt``, ``_ff``        one extraction, three names
netlist          ``sphene_sch.v``, ``sphene_sch_pg.v``           without and with supplies
SDC              ``func.sdc``, ``shift.sdc``, ``capture.sdc``    as signed off
model check      ``model_check.txt``                             models against the block
===============  ==============================================  ===========================

The kit has no layout of ``fakeregfile_32x46``, so the twelve macros stay empty
cells in the GDS for the top to fill. The abstract holds the 707 signal pins,
``VDD`` and ``VSS`` as M9 pins, and obstructions on M1 to M9 that leave a window
around each pin. M9 is closed between the supply pins, so the top routes no signal
over the block. The kit has one set of extraction rules, so the three SPEF files
are copies of one extraction, named by corner. The netlists leave out taps and
fill. The SDCs beside the ECO and single-issue views carry the final figures.

The models are at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
is written in a session of its own from ``func.sdc`` less its ``set_driving_cell``
line, because the model would otherwise count the clock port's driver into every
arc. Each set is compared with the block at 120 setup, hold and clock-to-output
figures over the three corners. For the seven databases the largest difference lies
between 0.44 and 0.86 ps (``runs/2026-12-25-signoff-all.rst``), and the target fails
beyond 5 ps. ``make views`` also checks the ports of every view against the RTL, the
outline against the DEF and the pin sides and order against ``pins/``.

When the top times with the models, note that:

- The models must be timed with propagated clocks. Their arcs count from an ideal
  edge at ``clk`` and ``pclk`` and include the block's own clock tree.
- The clock-to-output arcs carry no derate, while the setup and hold checks carry
  the SDC's. The top applies its own derate to the output arcs and its own
  uncertainty.
- The timer that writes the models drops exceptions given with ``-through`` or
  ``-to``, here the one-period bound on ``scan_out``, so the model may be tighter
  than the block's SDC on those pins.
- Scan shift is not modelled, and is timed flat at the top from ``shift.sdc``.
- The macro has a typical view only, so paths through it are estimates at SS and
  FF. No port path passes a macro.
- Both SDCs read the sign-off command's SDC procedures, which give the mean-arrival
  reference of the port budgets, so a top that reads them unchanged needs them too.

Pins and abutment
-----------------

The pin order of each edge is a CSV file in ``pins/``, written by
``pins/make_pin_order.py``. After a comment line and the header ``pin,group``, each
line names one port bit and its group, in order along the edge. The generator
checks the count of each edge and that no pin is listed twice, and pin placement
stops on a pin the netlist lacks or a port that no file lists. Pins take the edge's
two layers in turn, starting with the first, each on the nearest track of its layer
and 0.4 um deep. The exact positions are those of the abstract.

=====  ===================  ==============  ====  ======  =========
Edge   File                 Order           Pins  Layers  Pitch
=====  ===================  ==============  ====  ======  =========
south  ``pins/south.csv``   west to east    586   M5, M7  0.25 um
west   ``pins/west.csv``    south to north  18    M4, M6  0.864 um
north  ``pins/north.csv``   west to east    103   M5, M7  0.864 um
=====  ===================  ==============  ====  ======  =========

The south row is centred on the core and spans 146.25 um. It is bit-sliced in the
column's own order, so the lane wires run straight across the abutment. Slice 1
(instruction bits 91:46), slice 0 (bits 45:0) and slice 2 (bits 137:92) follow from
west to east. Each interleaves ``dec0``, ``dec1``, ``iss0`` and ``iss1`` bit by bit,
and the lane controls (valid, ready, warp and tag) sit in the middle of slice 0.

The west edge carries the two writeback ports and then ``cr_return``, centred
between the top of the macro band and the top of the core. The north edge carries
the APB request pins, then ``pclk``, ``presetn``, ``clk`` and ``rst_n``, then the APB
response pins and last the test pins, centred on the core. The east edge and the
rest of the north and west edges face the tensor array and carry no pins. The block
routes its signals on M1 to M7 and its power mesh on M8 and M9.

Clocks
------

``clk`` runs at 800 MHz in the functional mode and at 100 MHz in scan shift and
capture. ``pclk`` runs the APB registers at 100 MHz, asynchronous to ``clk``, and is
not used in test mode. Every crossing between the two passes a synchronizer or the counter
snapshot handshake inside the block, so the top needs no phase relation between
them.

The port budgets count from the mean arrival of ``clk`` at the port registers, the
registers behind the lane, writeback and credit inputs and ahead of ``dec*_ready``
and the issue outputs. The clock tree puts them all on one sub-tree, and in the
base sign-off they lay within 24.4 ps of the mean arrival.

The top balances its tree to the block's ``clk`` pin against the block's insertion
delay. The base sign-off (``runs/2026-12-25-signoff-all.rst``) gives a mean arrival
of 275 ps at SS, with 52.6 ps of skew over all registers. The same run reads
202 ps at TT and 160 ps at FF, and 139 ps for ``pclk`` at SS
(``build/signoff/sphene_sch/report.json``). The flow's own clock report of that
layout (``build/layout/reports/clock_12_finish.txt``) reads 298.7, 217.4 and
171.9 ps with the flow's extraction, which the models carry. The ECO leaves the
clock tree as it is.

The 900 MHz grade has a tree of its own, of the same structure, with the pick loop's
registers on a branch of their own. Its sign-off (``runs/2026-12-25-signoff-all.rst``)
gives a mean arrival of 259 ps at SS, 194 ps at TT and 158 ps at FF, with 52.6 ps of
skew over all registers and the port registers within 21.5 ps of the mean, and 137 ps
for ``pclk`` at SS. The flow's clock report
(``build/g900/layout/reports/clock_12_finish.txt``) reads 279.6, 208.3 and 168.3 ps.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously at any time and are released
through a two-stage synchronizer in each domain that they reach. Paths from both
are bounded to one core period inside the block. Section Resets of *Sphene-SCH
interface* gives the exact edges, which come to this:

- Core reset alone (``rst_n`` low) takes ``dec*_ready`` and ``iss*_valid`` low at
  once and empties the window. Credits return to ``CLASS_CREDITS`` (8 of each
  class), and pending counts and core counters clear. ``CLASS_EN`` keeps its value.
  ``dec*_ready`` is first high in the cycle after the third ``clk`` edge that samples
  ``rst_n`` high. Counter reads during core reset end with ``apb_pslverr``.
- APB reset alone (``presetn`` low) takes the APB outputs low at once and returns
  ``CLASS_EN`` to ``0xF``, which the core sees within three ``clk`` cycles. Traffic
  continues.

At power-up both resets must be asserted once before the first instruction or
counter read. ``CLASS_EN``, which the picks read, takes its value from the APB reset
only, and a counter read crosses the APB side's copy of the core reset, which only
``rst_n`` sets. The four-state check of the routed netlists runs both orders and each
reset alone from power-up (*Sphene-SCH verification plan*, section Unknown control
outputs).

A core reset must also reset the operand collectors and the memory and SFU return
paths, and ``rst_n`` may be released only when no tag or credit return from before
the reset can still arrive. The window reuses every entry after reset and cannot
tell an old tag from a new one, and a stale credit would let it issue beyond the
collector's room.

Port timing
-----------

The specification's budgets, against the mean clock arrival at the port registers:

=====================  ===========  ==========================  ========================
Ports                  Input delay  Output delay                Driver and load
=====================  ===========  ==========================  ========================
``dec*``               500 ps       560 ps (``dec*_ready``)     BUFx2 driver, 3 fF load
``iss*``                            560 ps                      3 fF load
``wb_*``, ``cr_*``     680 ps                                   BUFx2 driver
``apb_*``              4.5 ns       4.5 ns                      BUFx2 driver, 5 fF load
=====================  ===========  ==========================  ========================

``rst_n``, ``presetn``, ``scan_in``, ``scan_out`` and the paths between ``clk`` and
``pclk`` are bounded to one core period. The issue lanes have no ready, so the
collector must take whatever the credits allow.

The block's hold at the lane inputs assumes a driver no faster than
``BUFx2_ASAP7_75t_R``, the driving cell of the signed-off SDC. With an ideal input
edge at FF, ``dec0_instr[6]`` read 0.7 ps short of hold on the base and 5.3 ps short
at the final 10 ps uncertainty in the model comparison session. These are not
sign-off figures, but a stronger driver at the top needs its own hold check of the
lane inputs against the models.

Supply and power
----------------

``VDD`` and ``VSS`` are the M9 straps of the mesh, 0.5 um wide, with one of each
supply every 2.56 um over the full height. The block has no ring, and the top
joins every strap from above.

========  =======================================  =====
Database  Static drop, worst rail                  Limit
========  =======================================  =====
base      2.32%                                    2.5%
ECO       2.32%                                    2.5%
900 MHz   1.44%, multi-cut macro stacks            2.5%
revision  1.06%, multi-cut macro stacks            2.5%
========  =======================================  =====

The figures are from the sign-offs of ``runs/2026-12-25-signoff-all.rst``; the
multi-cut stacks came in with ``runs/2026-12-22-g900-grid.rst``.

The drop is computed with each macro at its Liberty's internal power plus the
assumed 0.8 mW, about 5.2 mW a macro (``runs/2026-12-21-first-signoff.rst``). That
is well above the specification's assumption of 0.8 mW per macro. These figures are
the block's share of the 2.5%, measured from its M9 pins, and the drop of the
core's grid down to those pins adds to them.

Power at the sustained workload is 78.8 mW, of which 62.9 mW is in the macros
(base sign-off, ``runs/2026-12-25-signoff-all.rst``). The 900 MHz grade draws
89.4 mW, of which 70.5 mW in the macros, with 0.9 mW assumed per macro. The macro
figures rest on a typical-only view and are estimates, and the activity comes from a
run without cell delays, so glitch power is left out.

Test and scan
-------------

Scan shift runs with ``test_mode`` and ``scan_en`` high and ``clk`` at 100 MHz.
Test mode moves the APB registers onto ``clk`` and bypasses the reset
synchronizers, so ``rst_n`` and ``presetn`` then drive their domains directly. The
tester pins have 4.5 ns of input and output delay against the mean arrival, with a
BUFx2 driver and a 5 fF load.

- Eight chains run from ``scan_in[n]`` to ``scan_out[n]``, balanced within one flop,
  and cover every register but the six of the three reset synchronizers: 7,759 flops
  in the base and ECO databases, 7,762 in the single-issue database, 7,827 in the
  spare database and 7,830 in the metal-change database and the power revision,
  whose spare flops sit in the chains too.
- The chains are stitched by location after placement. The flops are cut into
  eight strips from west to east, chain 0 the westmost, and each chain runs through
  its strip in bands of ten rows from south to north.
- Each chain takes its falling-edge flops first, so ``scan_in`` is taken at the falling edge of ``clk``. The only change of
  edge along a chain is from falling to rising, which needs no lock-up latch.
- The ASAP7 scan flop has only an inverted output, so a chain inverts from end to
  end when it holds an odd number of flops (``make scan-shift`` prints each chain's
  polarity). The databases with spares come with ``15_spare_chains.tsv`` beside the
  database; for the others a test-pattern generator traces the chains from the
  netlist.
- ``scan_en`` feeds a buffer tree to every scan flop and to the test enable of the
  clock gates. It is constant in every signed-off mode, so only its transitions are
  checked, not its delay. The tester must let it settle between the last shift edge
  and the capture edge, and again before the first unload edge.

Scan capture is signed off in its own mode, ``capture``, from ``capture.sdc`` in the
views folder. The pins are held as follows.

==============  ===========  ==========================================================
Pin             Value        Note
==============  ===========  ==========================================================
``test_mode``   1            for the whole test, changed only with the clocks stopped
``scan_en``     0            for the capture pulse, 1 for load and unload
``clk``         10 ns        one capture pulse, rising edge then falling edge
``pclk``        any          not used, the APB registers capture on ``clk``
``rst_n``       any          drives the core domain directly through the bypass
``presetn``     any          drives the APB domain directly through the bypass
other inputs    tester       4.5 ns of input delay from the mean ``clk`` arrival
outputs         tester       strobed 4.5 ns after the mean ``clk`` arrival
==============  ===========  ==========================================================

Capture is timed at the scan clock's period only (stuck-at patterns). The falling-edge
registers that feed the macros capture at the falling edge of the same pulse. The
macros are not in the chains, and their read data registers hold the value of the
last read before capture, so a pattern generator must model them or mask what they
feed. ``make scan-capture`` loads, captures and unloads random patterns on the
routed netlists and compares them with a simulation that sets the flops directly
(doc/verification.rst).

Implementation of the power revision
====================================

The power revision ``sphene_sch_lp`` was built with ``make lp`` and ``make lp-spare``
from the thrice-patched sources (``eco/clock_gating.patch`` after the single-issue and
``DRAIN`` patches), on 8 threads, in ``build/lp``. Synthesis gave 41,758 cells with 172
clock gates, 119 of them new. Each layout run took about 10 minutes. Trials ran in
folders of their own (``make lp LP_DIR=build/lp-t2``) or in ``build/lp``. A rebuild of
lp-2 in ``build/lp`` gave the same routed DEF and netlist hashes as its trial, so the
runs repeat exactly at 8 threads. lp-4 is the revision as committed.

Released databases
------------------

The shared scripts changed for the revision (``flow/cts.tcl``, ``flow/place.tcl``,
``flow/settings.tcl``, ``eco/spare.tcl``, ``eco/spare.mk``) keep the released behaviour
at their defaults. Before the revision was built, a copy of the working tree rebuilt
the six released databases into an empty folder with ``make all eco eco-gds
eco2-synth eco2 eco2-gds spare spare-gds metal-src metal-synth metal metal-gds`` and
``make g900 g900-design``. All 21 files of the release 1.4 and 1.5 records came out
with their recorded hashes, and the spare database again after the anchor limit
became a variable. No sign-off ran on those rebuilds.

Runs
----

All figures are the flow's own, at SS for setup and FF for hold, in ``func``.

==================================  ========  ========  ========  ========
Stage                               lp-1      lp-2      lp-3      lp-4
==================================  ========  ========  ========  ========
routing repair margin               0 ps      20 ps     40 ps     30 ps
placement                           -41.7 ps  +43.3 ps  +43.3 ps  +43.3 ps
tree, after legalization            +7.6 ps   +43.9 ps  +43.9 ps  +43.9 ps
global route, before repair         -8.0 ps   -26.8 ps  -26.8 ps  -26.8 ps
global route, repaired              +9.7 ps   +21.9 ps  +41.8 ps  +24.9 ps
routed, setup                       +28.9 ps  +35.8 ps  +61.4 ps  +48.7 ps
routed, hold at FF                  +5.3 ps   +3.6 ps   +1.4 ps   +1.6 ps
cells                               56,756    57,538    58,009    57,317
SLVT share                          18.0%     17.4%     18.9%     17.4%
hold buffers, share of cell area    2.80%     3.25%     3.15%     3.17%
sign-off after the spare stage                +42.7 ps            +51.9 ps
==================================  ========  ========  ========  ========

lp-1 ran with the base's repair settings and the revision's floorplan, grid, gate
master and port-buffer settings. Its worst paths all started at the dependence
matrix's ``cleared`` registers. Each carried two or three hold buffers on the trunk
of its ``cleared`` bit, about 87 ps on the worst one, where the base carries one of
30 ps::

  u_dep_matrix.cleared[31]$_DFF_P_/QN   45.6  349.4
  hold31727/Y (BUFx4_ASAP7_75t_R)       47.7  397.2
  hold28591/Y (BUFx2_ASAP7_75t_SL)      20.5  433.2
  hold28592/Y (BUFx3_ASAP7_75t_SL)      19.0  452.3

A timing run at FF on the routed database showed why. Those buffers serve the hold
ends at the matrix bits of column 31, whose clocks now pass a row gate. The launch
clock of ``cleared[31]`` arrived at 147 ps and the row bits' clocks at 183 to 196 ps,
so hold after the tree was short there. The routed hold slack through those buffers
was +30 ps, so much of their delay was needed only at the tree stage. Legalization
after the tree also took the setup repair from +48.7 ps to +7.6 ps.

lp-2 repairs setup once more on the legal placement and after the legalized tree
(``legal_repair``, as the 900 MHz grade does), with setup margins of 15 ps at
placement and 20 ps after the tree and at routing (``flow/lp/settings.tcl``). The
worst paths moved to the counters' population count and the release unit's issue
flags. Sign-off timed the routed lp-2 trial, through a copy of the revision's
configuration that named the trial's DEF outside the repository, at
+50.5 ps setup and +2.2 ps hold (``--only slack,electrical``, both passed), about
15 ps of setup above the flow's own figure.

lp-3 raised only the routing margin to 40 ps. It gave +61.4 ps of setup, but hold at
FF fell to +1.4 ps in the flow and the cells grew by 471, so it was not taken further.

The spare stage and full sign-off ran on lp-2 first. Sign-off passed, but at
+42.7 ps of setup and +1.6 ps of hold, 13 ps under the integration database's
+55.9 ps. The spare stage itself had cost 2.5 ps in the flow's timing (+35.8 to
+33.3 ps), and sign-off read 9.4 ps more than the flow. Routing repair stops at its
margin, and detailed routing added 12 to 20 ps over the repaired figure in every run,
so lp-4 keeps 30 ps at routing, aiming at about +50 ps at sign-off. It read +48.7 ps
routed, +43.4 ps after the spare stage in the flow's timing, and +51.9 ps at
sign-off.

Spare stage
-----------

On lp-4, ``make lp-spare`` put 513 spares in 32 groups (658 cells with the tie,
scan-enable and delay cells) and routed 302 nets again. It rejected 935 clock leaves
because a clock gate feeds them, which covers the 24 gated macro clocks and the row
clocks, and hung the 65 spare flops on ungated ``clk`` leaves (1,064 flops on them)
and the APB clock. Hold ends under 4 ps got delay cells, which took hold at FF from
+1.61 to +4.40 ps in the stage's own timing.

The first spare database, on lp-2, failed the reach check::

  beyond: u_payload._1116_ 25.11 um from g01
  beyond: u_insert.g_entry[39].stored[54]$_DFF_P_ 25.08 um from g07
  beyond: hold36862 25.06 um from g07

In the revision the issue-lane registers' centroid lies 9.1 um from the lane group,
above the stage's anchor limit of 8.5 um, so the stage drew a second strip group
(g01) 10 um east towards them and left a hole in the strip. The anchor limit became
a make variable with the released 8.5 um as default, and the revision takes the check's
own 10 um. The released spare database rebuilt bit for bit with the changed script
(DEF c47dabce1f3c, netlist 2bde0b1ebeb2, GDS 7520a6b45a2e). The revision's reach is
now 23.81 um at worst, and the issue-lane registers lie 9.52 um from the lane group.

Macro clocks
------------

``make lp-macro-clock`` on the routed lp-4::

  macro clock: slow: 24 pins, farthest from their input registers +40.4 ps, from their issue registers +56.6 ps
  macro clock: fast: 24 pins, farthest from their input registers +26.9 ps, from their issue registers +29.5 ps

Each macro gate sits beside its macro and is an ``ICGx8DC``. The gated macro clocks
arrive later than the registers around them, which lengthens the paths from the
falling-edge input registers into the macros and shortens those from the macros into
the issue registers. Both kinds are timed by sign-off.

Figures against release 1.5
---------------------------

Sign-off figures of the revision (lp-4 with spares, ``runs/2026-12-23-lp-signoff.rst``)
against the metal-change database of release 1.5 (``runs/2026-12-22-release-1.5.rst``,
README):

=========================================  ======================  ======================
Figure                                     Release 1.5 (metal)     Revision
=========================================  ======================  ======================
setup slack at SS                          +55.9 ps                +51.9 ps
hold slack at SS / FF                      +10.7 / +3.7 ps         +15.0 / +3.3 ps
worst transition, SS / TT / FF             195.8 / 140.0 / 123.2   192.7 / 137.9 / 128.8
SLVT share (``make vt-share``)             18.6%                   17.3%
hold buffers (``make hold-share``)         2.03%                   3.19%
static drop, worst rail                    2.32%                   1.06%
cells placed                               53,419                  57,975
scan chains                                977 or 978 (7,821)      978 each (7,824)
port registers against the mean, SS        15.9 ps                 26.8 ps
power at the workload                      78.6 mW                 66.5 mW
=========================================  ======================  ======================

The drop fell because the revision has the multi-cut macro via stacks of the 900 MHz
grade, and the macros draw less. The hold-buffer share grew by half, mostly on the
trunks of the ``cleared`` bits and the gated rows.

Pictures
--------

``doc/images/sphene_sch_lp_routed.png`` is the routed spare database and
``doc/images/sphene_sch_lp_congestion.png`` the congestion map after global routing,
with 1,826 gcells over the derated capacity (1,876 on lp-1) and no overflow. As on the base
(``doc/images/sphene_sch_congestion.png``), the hot gcells lie along the top and
bottom edges of the matrix region. The band along the top edge is longer and hotter
than the base's, and a column of them runs along the region's east edge, where the
base has one on the west. The base's count was not read from its log.

What was not checked
--------------------

- lp-3 was not signed off, and no run placed the row gates in any other way.
- The gated clocks' insertion delay was not balanced against the ungated ``cleared``
  registers. A tree that did so would need fewer hold buffers on the pick loop.

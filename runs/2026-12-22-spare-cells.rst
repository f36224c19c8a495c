Spare cells in the single-issue database
========================================

The spare groups went into a copy of ``build/eco2/14_eco2.odb`` (release 1.2) by ``make
spare`` (``eco/spare.tcl``) at 8 threads, in about four minutes. Every figure below
comes from ``build/spare/15_spare.odb``, built by the script of 7d621f9, and its
sign-off runs at b931748 (``signoff run signoff/sphene_sch_spare.toml``, then with
``--record``), unless a line names another run.

First runs
----------

- The first run stopped at the transition check: the group scan-enable buffers had
  been hung on the nets of the first SE pins found from the port, five nets of the
  top of the tree, because the tree is built of inverter pairs and the search
  followed buffers only. One net then carried 32 far loads (1,641 ps). The search now
  follows inverters and keeps the even nets.
- The second stopped at 201.2 ps, then at 201.5 ps, on tree nets that a group's
  buffer had joined, against a target of 198 ps (220 ps less 10%). The buffer now
  joins only a tree net under 140 ps, which leaves 298 of the 490 tree nets out.
- The nearest-first chain choice left the last spare flops up to 68.8 um from their
  chain. Swapping chains between pairs of flops wherever that shortens the wire cut
  the worst to 23.9 um (20 swaps).
- In the first complete run, 3,244 logic cells in the middle of the matrix region
  lay 25 to 31.8 um from a group (``make spare-reach`` failed). The legalizer keeps
  cells that are not members out of a placement region, so the 12 groups planned
  inside it had been pushed to its edges, one of them split in two. Those groups now
  join the region's cell group. The region had 100,602 filler cells, so every group
  found room beside its site.

Groups
------

.. image:: ../doc/images/sphene_sch_spare_groups.png
   :width: 600
   :alt: layout of the spare database with the 32 groups outlined

The picture (``eco/spare_picture.py``, copied to ``doc/images/sphene_sch_spare_groups.png``)
outlines every group. ``doc/spare_map.csv`` lists each group's centre, flavour and clock
leaves.

- 32 groups: six in the strip below the macro band, then rows of 7, 6, 7 and 6 at 23.2
  um spacing, every other row shifted by half the 25.3 um column pitch. The class-enable
  registers' centroid (48.4, 104.8) drew g27 to (44.1, 103.0), and the decode-lane
  registers' centroid (94.4, 15.0) drew g03 down to (94.4, 8.8), which also serves the
  issue-lane registers (96.7, 3.1).
- ``make spare-reach``: worst logic cell 22.11 um from a group along rows and columns
  (``u_apb.u_counters._2446_``, from g27), 99% within 18.63 um, limit 25 um. Anchors at
  5.66 um (class enables, g27), 6.01 um (decode lanes, g03) and 8.24 um (issue lanes,
  g03), limit 10 um. 1,637 spare pins checked on their nets, none wrong.
- 513 spares (16 in each group and one more flop in g27), 29 groups in RVT and 3 in
  SLVT (g06, g07, g26, where SLVT cells lead within 10 um). With ties and scan-enable
  buffers 609 group cells. Spares are 0.96% of the 53,431 instances without fill and
  taps.

Clock leaves and chains
-----------------------

- ``make spare-leaf``: all 65 spare flops pass. 64 reach ``clk`` through 6 or 7 buffers,
  ``spare_g27_dff2`` reaches the APB clock mux on ``clknet_leaf_2_u_apb__046_``. They
  hang on 29 leaves, with 6 to 30 other sinks each. No leaf behind a clock gate is used.
- Clock arrival against the mean of each leaf's other sinks (SS, ``func``): -1.0 to
  +5.1 ps over the 65 flops. ``spare_g27_dff2`` arrives at 170.3 ps against 169.8 to
  170.1 ps of its six neighbours.
- Chains of 978, 978, 978, 978, 977, 977, 977 and 978 flops (``make scan-shift``,
  ``make scan-capture``: PASS, 64 capture patterns).

Timing, shares and power
------------------------

===============================  =====================  =====================
Figure                           single-issue (1.2)     spare
===============================  =====================  =====================
setup slack, sign-off            +55.95 ps              +55.91 ps
hold slack, sign-off             +3.96 ps               +3.75 ps
worst transition, changed nets   n/a                    170.4 ps (SS)
cells added                      10                     632 (600 by sign-off)
start cells moved                0                      0
SLVT share                       18.7%                  18.6%
hold-buffer share of area        2.02%                  2.03%
cell area                        7,393.0 um2            7,465.0 um2
wire length                      561,677 um             562,938 um
power, workload (TT)             78.53 mW               78.63 mW
leakage (TT)                     1.7201 mW              1.7208 mW
clock power                      3.236 mW               3.266 mW
static drop, each rail           2.32%                  2.32%
===============================  =====================  =====================

The 632 added cells are the 609 group cells and 23 delay cells that the stage put at
hold ends under 4 ps, all at scan-in pins of spare flops or of the flops after them. The spare flops' clock
pins add 0.03 mW of clock power and the spares 0.7 uW of leakage at TT (sign-off's
power corner, where leakage is about a seventh of SS). The single-issue figures are
from its release 1.4 sign-off run and, for the shares, the same checks run on its
DEF. Sign-off counts 600 added
cells, leaving out the 32 tie-high cells, which have no net.

Sign-off
--------

``signoff run signoff/sphene_sch_spare.toml``: every check passed but ``record``, which
needs the first ``--record`` run. The run with ``--record`` gave SIGNOFF PASS, 30
passed. Excerpt of the first::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        69 of 69 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       5 of 5 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for sphene_sch_spare

The own checks (``make spare-checks``) passed: touch (632 added, 0 moved, 1.20%),
reach, leaves, equivalence with the single-issue RTL, unknown outputs of the routed
netlist, scan shift and capture, capture timing, SLVT and hold-buffer shares, the
floorplan and scan targets and the spare report.

Equivalence
-----------

Sign-off's ``equiv`` proved the whole netlist against the resynthesis of release 1.2.
The project's own job (``make spare-eq``) ended without an answer on the whole netlist,
because the 65 spare flops have no partner in the RTL. It proves a copy from which
``eco/strip_spares.py`` took the 513 unused spares out and closed each chain over the
flops, which the functional mode does not read (``tools/README.rst``).

Not checked
-----------

- The spares themselves are not exercised: their outputs are open and no test drives
  them. Only their ties, clocks, scan links and legality are checked.
- The reach counts from group centres. A group's cells spread over up to 10 um, so a
  given kind can lie a few um further than the figure.
- The picture shows the groups' boxes over the layout, not the cells one by one.

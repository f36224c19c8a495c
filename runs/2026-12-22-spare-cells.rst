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
- Each spare flop's leaf, the leaf's other sinks, and the clock arrival in ps at SS
  in ``func`` (``build/spare/reports/spares_slow_func.tsv``, written by ``make
  spare-report``):

  ==============  =========================  =====  =======  ==============  ============
  Flop            Leaf                       Sinks  Arrival  Other sinks     Against mean
  ==============  =========================  =====  =======  ==============  ============
  spare_g00_dff0  clknet_leaf_28_clk         24     319.7    319.6 to 320.7  -0.6
  spare_g00_dff1  clknet_leaf_28_clk         24     320.2    319.6 to 320.7  -0.1
  spare_g01_dff0  clknet_leaf_18_clk         18     280.7    280.7 to 281.0  -0.2
  spare_g01_dff1  clknet_leaf_18_clk         18     280.7    280.7 to 281.0  -0.1
  spare_g02_dff0  clknet_leaf_20_clk         5      289.5    289.4 to 289.7  -0.0
  spare_g02_dff1  clknet_leaf_20_clk         5      289.6    289.4 to 289.7  0.1
  spare_g03_dff0  clknet_leaf_203_clk        17     289.5    289.0 to 289.9  0.1
  spare_g03_dff1  clknet_leaf_203_clk        17     289.5    289.0 to 289.9  0.1
  spare_g04_dff0  clknet_leaf_209_clk        17     299.1    298.5 to 299.2  0.3
  spare_g04_dff1  clknet_leaf_209_clk        17     298.6    298.5 to 299.2  -0.3
  spare_g05_dff0  clknet_leaf_212_clk        24     304.6    303.6 to 305.0  0.0
  spare_g05_dff1  clknet_leaf_212_clk        24     304.6    303.6 to 305.0  0.1
  spare_g06_dff0  clknet_leaf_73_clk         25     319.6    317.2 to 319.6  1.7
  spare_g06_dff1  clknet_leaf_73_clk         25     319.6    317.2 to 319.6  1.7
  spare_g07_dff0  clknet_leaf_22_clk         12     313.4    308.9 to 313.4  3.4
  spare_g07_dff1  clknet_leaf_22_clk         12     313.4    308.9 to 313.4  3.3
  spare_g08_dff0  clknet_leaf_23_clk         18     291.2    289.9 to 291.6  0.4
  spare_g08_dff1  clknet_leaf_23_clk         18     291.1    289.9 to 291.6  0.2
  spare_g09_dff0  clknet_leaf_154_clk        24     299.2    298.6 to 299.8  -0.1
  spare_g09_dff1  clknet_leaf_154_clk        24     299.2    298.6 to 299.8  -0.0
  spare_g10_dff0  clknet_leaf_157_clk        22     299.6    298.4 to 299.7  0.6
  spare_g10_dff1  clknet_leaf_157_clk        22     299.7    298.4 to 299.6  0.7
  spare_g11_dff0  clknet_leaf_208_clk        14     303.8    300.6 to 303.9  2.3
  spare_g11_dff1  clknet_leaf_208_clk        14     303.9    300.6 to 303.8  2.3
  spare_g12_dff0  clknet_leaf_213_clk        26     314.3    311.4 to 315.0  1.7
  spare_g12_dff1  clknet_leaf_213_clk        26     314.3    311.4 to 315.0  1.7
  spare_g13_dff0  clknet_leaf_75_clk         25     315.4    315.0 to 316.8  -0.7
  spare_g13_dff1  clknet_leaf_75_clk         25     315.8    315.0 to 316.8  -0.4
  spare_g14_dff0  clknet_leaf_69_clk         25     315.6    314.6 to 315.8  0.1
  spare_g14_dff1  clknet_leaf_69_clk         25     315.5    314.6 to 315.8  0.1
  spare_g15_dff0  clknet_leaf_166_clk        25     304.7    304.6 to 305.7  -0.5
  spare_g15_dff1  clknet_leaf_166_clk        25     304.8    304.6 to 305.7  -0.4
  spare_g16_dff0  clknet_leaf_34_clk         25     296.3    293.8 to 296.3  0.7
  spare_g16_dff1  clknet_leaf_34_clk         25     295.9    293.8 to 296.3  0.4
  spare_g17_dff0  clknet_leaf_38_clk         25     299.8    296.6 to 299.9  1.7
  spare_g17_dff1  clknet_leaf_38_clk         25     299.9    296.6 to 299.8  1.8
  spare_g18_dff0  clknet_leaf_213_clk        26     314.9    311.4 to 315.0  2.3
  spare_g18_dff1  clknet_leaf_213_clk        26     315.0    311.4 to 314.9  2.4
  spare_g19_dff0  clknet_leaf_4_port_clock   10     288.0    288.1 to 288.6  -0.5
  spare_g19_dff1  clknet_leaf_4_port_clock   10     288.1    288.0 to 288.6  -0.3
  spare_g20_dff0  clknet_leaf_94_clk         25     303.3    302.9 to 303.6  0.0
  spare_g20_dff1  clknet_leaf_94_clk         25     303.3    302.9 to 303.6  -0.0
  spare_g21_dff0  clknet_leaf_127_clk        25     314.1    312.7 to 314.2  0.2
  spare_g21_dff1  clknet_leaf_127_clk        25     314.0    312.7 to 314.2  0.1
  spare_g22_dff0  clknet_leaf_183_clk        25     312.6    312.1 to 312.9  0.0
  spare_g22_dff1  clknet_leaf_183_clk        25     312.1    312.2 to 312.9  -0.5
  spare_g23_dff0  clknet_leaf_43_clk         29     304.4    304.0 to 310.2  -1.0
  spare_g23_dff1  clknet_leaf_43_clk         29     304.9    304.0 to 310.2  -0.4
  spare_g24_dff0  clknet_leaf_43_clk         29     308.3    304.0 to 310.2  3.1
  spare_g24_dff1  clknet_leaf_43_clk         29     308.7    304.0 to 310.2  3.5
  spare_g25_dff0  clknet_leaf_43_clk         29     310.2    304.0 to 310.2  5.0
  spare_g25_dff1  clknet_leaf_43_clk         29     310.2    304.0 to 310.2  5.1
  spare_g26_dff0  clknet_leaf_114_clk        13     308.8    308.5 to 308.9  0.1
  spare_g26_dff1  clknet_leaf_114_clk        13     308.9    308.5 to 308.8  0.2
  spare_g27_dff0  clknet_leaf_57_clk         25     302.5    302.2 to 304.0  -0.4
  spare_g27_dff1  clknet_leaf_57_clk         25     302.4    302.2 to 304.0  -0.4
  spare_g27_dff2  clknet_leaf_2_u_apb__046_  6      170.3    169.8 to 170.1  0.3
  spare_g28_dff0  clknet_leaf_193_clk        25     289.6    289.1 to 289.8  0.0
  spare_g28_dff1  clknet_leaf_193_clk        25     289.6    289.1 to 289.8  0.0
  spare_g29_dff0  clknet_leaf_189_clk        25     295.8    295.5 to 296.3  -0.1
  spare_g29_dff1  clknet_leaf_189_clk        25     296.0    295.5 to 296.3  0.1
  spare_g30_dff0  clknet_leaf_190_clk        27     308.7    305.7 to 309.7  2.2
  spare_g30_dff1  clknet_leaf_190_clk        27     308.7    305.7 to 309.7  2.3
  spare_g31_dff0  clknet_leaf_190_clk        27     309.6    305.7 to 309.7  3.2
  spare_g31_dff1  clknet_leaf_190_clk        27     309.7    305.7 to 309.6  3.3
  ==============  =========================  =====  =======  ==============  ============

- Chains of 978, 978, 978, 978, 977, 977, 977 and 978 flops (``make scan-shift``,
  ``make scan-capture``: PASS, 64 capture patterns).

Timing, shares and power
------------------------

===============================  =====================  =====================
Figure                           single-issue (1.2)     spare
===============================  =====================  =====================
setup slack, sign-off, SS        +55.95 ps              +55.91 ps
hold slack, sign-off, SS / FF    +10.7 / +3.96 ps       +10.7 / +3.75 ps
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

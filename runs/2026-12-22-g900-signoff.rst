Routing and sign-off of the 900 MHz grade
=========================================

Two routed databases of the grade were built with ``make g900`` on 8 threads, each in
about 13 minutes from synthesis. Both went on from the placement of
``runs/2026-12-22-g900-placement.rst`` with the second repair on the legal placement.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Stage
     - g900-1, setup WNS
     - g900-1, hold WNS
     - g900-2, setup WNS
     - g900-2, hold WNS
     - Note
   * - placement
     - -22.3 ps
     -
     - -35.0 ps
     -
     - SS, ideal clocks
   * - after the tree
     - -17.5 ps
     - +4.6 ps
     - -39.3 ps
     - +1.5 ps
     - hold at FF
   * - global routes
     - -33.7 ps
     - -3.8 ps
     - -59.7 ps
     - -4.6 ps
     - before repair
   * - repaired
     - -0.4 ps
     - +6.7 ps
     - -9.4 ps
     - +6.9 ps
     -
   * - routed
     - -2.8 ps
     - +6.2 ps
     - -2.1 ps
     - +4.6 ps
     - flow extraction
   * - sign-off
     - +5.2 ps
     - +5.8 ps
     - +8.5 ps
     - +5.4 ps
     - ``func``, SS and FF

g900-1 used the grid of release 1.2 and no repair margin. Its partial sign-off
(``--only slack,clocks,electrical,power,ir``) passed slack, electrical and power and
failed the drop at 2.60% (``runs/2026-12-22-g900-grid.rst``); the run was stopped
before its clocks check ended. g900-2 added the multi-cut macro stacks and a setup
margin of 15 ps at placement, after the tree and on global routes. The margin did not
help. Placement, the tree and global routes all came out worse than in g900-1, and the
routed figure was within a picosecond of it. We keep g900-2 because it carries the grid
change, and leave the margin in the settings as built. The worst path of both is the
pick loop into the granted-class registers, as at placement.

Figures of g900-2 at the finish: 55,753 cells, 7,659.6 um2 of cells, 20.3% SLVT, 2,075
hold buffers (175.3 um2, 2.29% of the cell area), no DRC or antenna marker in the
router's check.

First sign-off
--------------

``signoff run signoff/sphene_sch_900.toml --record`` on g900-2::

  PASS  slack        69 of 69 items passed, 779 s
  PASS  ir           2 of 2 items passed, 1323 s
  PASS  clocks       18 of 18 items passed, 2444 s
  FAIL  faults       2 of 3 items passed, 378 s
        fail crowded_matrix_region: the command exited with 0 and did not print 'ceiling 55%'
  SIGNOFF FAIL sphene_sch_900 (not signed off): 28 passed; failed: faults

Every check of the design passed. The planted fault failed: it moved the first 6,000
placed components of the routed DEF into the matrix region, and those were fill cells,
which the floorplan check does not count. ``tests/faults/crowd_region.py`` now moves
logic cells only; on the routed grade the region then reads 62.8% and the check fails
as it should.

=================================  ===========================
Figure                             g900-2, first sign-off
=================================  ===========================
setup slack, ``func`` SS           +8.5 ps
hold slack, FF (every mode)        +5.4 ps
capture setup, SS                  +263.0 ps
clock latency, ``clk`` SS          268.1 ps
clock skew                         38.9 ps
port skew                          14.9 ps
clock slew                         36.1 ps
power, workload at 1.111 ns        88.4 mW (macros 70.5 mW)
static drop                        1.44%, 10.1 mV
mutants                            96.7% (29 of 30)
=================================  ===========================

Second sign-off
---------------

The same database, with the mended fault (commit f339d99), under
``signoff run signoff/sphene_sch_900.toml --record``, in 51 minutes::

  PASS  slack        69 of 69 items passed, 873 s
  PASS  ir           2 of 2 items passed, 1540 s
  PASS  clocks       18 of 18 items passed, 2700 s
  PASS  faults       3 of 3 items passed, 330 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sphene_sch_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every figure of the table above came out the same, and the worst transition is
198.9, 139.2 and 116.4 ps at SS, TT and FF in each mode. The figures are in
``runs/signoff.csv`` under ``sphene_sch_900``.

Own checks
----------

``make g900-checks`` on the same database took 12 minutes. The comparison with the
outline, macros and pins of release 1.2 was added to it afterwards and run alone
(``make g900-reference-check G900_REFERENCE_DEF=build/g900/layout/12_finish.def``).

=====================================  =============================================
Check                                  Result
=====================================  =============================================
routed netlist against patched RTL     EQUIVALENT
scan shift                             7,756 of 7,756 flops, chains 969 to 970, PASS
scan capture                           64 patterns, 7,756 flops, 496,384 bits, PASS
unknown outputs, patched RTL           PASS, 18,089 core samples, 5,259 issues
SLVT share                             20.3% against 28%, PASS
hold buffers                           2.29% against 8%, PASS
capture timing by class, SS and FF     no end below 0
clock tree, port registers             14.6 ps from their mean at SS, limit 55.6 ps
floorplan and scan targets             PASS, matrix region 52.2% full
outline, macros and pins of 1.2        12 of 12 macros, 709 of 709 pins in place
=====================================  =============================================

``make views-g900`` wrote the views, and their check passed (the models within 0.45 ps
of the block's own timing).

``signoff run --release`` and ``make signoff`` from a clean checkout ran on the grade in
the release 1.3 run (``runs/2026-12-22-release-1.3.rst``) and gave the same figures.

Released databases
------------------

The grade changed shared flow scripts (``flow/settings.tcl``, ``floorplan.tcl``,
``matrix_region.tcl``, ``place.tcl``, ``cts.tcl``, ``pdn.tcl``, the synthesis script and
the make files), with every new setting off for the released databases. A clone of
64d94e4 into an empty folder ran ``make all eco eco-gds eco2-synth eco2 eco2-gds`` in
19 minutes, exit 0, and all ten files of the release 1.2 record came out bit for bit
the same (``synth/sphene_sch.v`` 883aebe96c2d, ``layout/12_finish.def`` f01eb138b6e3,
``layout/sphene_sch.gds`` 2cfa6394a9ba, ``eco/13_eco.def`` 3974b58493da,
``eco/sphene_sch.gds`` 06eec65fdb90, ``eco2/synth/sphene_sch.v`` 90810dce4b51,
``eco2/14_eco2.def`` 8631acc60ba7, ``eco2/14_eco2.v`` 2b242be79857,
``eco2/14_eco2_chains.tsv`` 0c4d78ccee99, ``eco2/sphene_sch.gds`` 8648eef5d37c).
A clone of 11ab216, before the grid setting, had given the same.

CI
--

``.ci/run`` with an empty ``HOME`` passed on f25535a in 25 minutes and on 64d94e4 in
28 minutes, both while a sign-off ran beside it. Its grade lane adds synthesis,
placement, the placed-netlist proof, the early sign-off and the floorplan checks.

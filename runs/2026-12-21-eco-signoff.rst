Sign-off of the ECO database
============================

We ran ``signoff run signoff/sphene_sch_eco.toml --record`` on the ECO database of
round 2 (``runs/2026-12-21-eco-rounds.rst``), built by ``make eco eco-gds`` from the
routed base of 4773dda. The configuration includes the final-figure limits (hold
uncertainty 10 ps on every clock, maximum transition 220 ps), times the ECO
constraints of ``eco/final_figures.patch``, compares the ECO netlist with the routed
base netlist, and holds logic, ports, pins, pin order, outline, clock tree and
placement to the base DEF. The run took 25 minutes::

  PASS  equiv        6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        45 of 45 items passed
  PASS  frozen       8 of 8 items passed
  PASS  ir           2 of 2 items passed
  PASS  clocks       13 of 13 items passed
  PASS  goals        3 of 3 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sphene_sch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (5 ps, 300 ps)
     - ECO (10 ps, 220 ps)
   * - setup slack, worst mode and corner
     - +65.2 ps
     - +65.3 ps
   * - hold slack, worst mode and corner
     - +6.0 ps
     - +4.0 ps (FF, ``u_insert.g_entry[9].stored[45]`` scan-in)
   * - worst transition, functional mode (SS, TT, FF)
     - 255.7, 170.8, 136.4 ps
     - 195.8, 140.0, 123.2 ps
   * - worst transition, shift mode (SS, TT, FF)
     - 255.7, 170.8, 136.4 ps
     - 195.8, 140.0, 123.2 ps
   * - changes against the base
     -
     - 7 added, 48 resized, 30 moved, 0 removed, 108 nets rerouted
   * - static drop, worst rail
     - 2.32%
     - 2.32%
   * - power at the workload
     - 78.5 mW
     - 78.5 mW
   * - clock skew, insertion delay at SS, port registers
     - 48.0 ps, 278 ps, 21.1 ps
     - 47.9 ps, 278 ps, 21.1 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0

The base column is the sign-off of ``runs/2026-12-21-signoff-base.rst``. The worst
transition of the base lies on the scan enable tree (``rebuffer12/A``) in both modes,
since the electrical check times that tree even though it is constant in each mode.
After the ECO the worst is the test enable of a clock gate,
``u_insert.g_entry[14].u_gate.u_icg/SE``, at the end of the same tree. The hold
slack gained 2.0 ps beyond the 5 ps of added uncertainty: +6.0 ps at 5 ps would be
+1.0 ps at 10 ps, and the delay cells lifted the ends under 4 ps.

The frozen check counts 85 changes, the 30 moved drivers twice, against the goal of
at most 1,583 (3% of the base's 52,782 instances). ``make eco-touch`` counts 55
touched instances (0.10%) and no untouched cell moved. Equivalence of the ECO
netlist with the routed base netlist also passed in the equivalence checker
(``make eq-eco``), with the registers paired by name and scan compared as well.

Not checked here: the ECO changes no antenna (the kit's LEF has no antenna rules,
so that check is not applicable in either run), and the macros stay typical-only,
so paths through them and their power are estimates in both runs.

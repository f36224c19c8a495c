Whole sign-off of the base design
=================================

After the two fixes of the first sign-off (output port buffers, and the grid over
the macros), we rebuilt the base design with ``make route gds`` at commit 4773dda
(run route-main-3, 8 threads) and ran ``signoff run signoff/sphene_sch.toml
--record`` on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (e8f3107)
     - After (4773dda)
   * - routed setup at SS, flow
     - +52.3 ps
     - +55.6 ps
   * - routed hold at FF, flow
     - +7.7 ps
     - +6.2 ps
   * - static drop, worst rail
     - 5.60%
     - 2.32%
   * - M9 supply pin shapes per net
     - 29
     - 59
   * - cells
     - 51,963
     - 52,770
   * - hold buffers
     - 1.92%
     - 2.02%
   * - SLVT share
     - 19.4%
     - 18.7%
   * - sign-off structure, equiv, rtl
     - FAIL
     - PASS

The halved M9 pitch put two straps of each supply over every macro. The macros
draw 62.9 mW together in the power check, most of it the internal energy that the
macro's Liberty charges on each clock edge, so the drop at the macros had set the
worst figure. The extra stacks cost no routing: global routing again had no
overflow and detailed routing no violation. Setup at placement read -25.0 ps
against -13.1 ps for the run before, within the spread between runs.

The run took 26 minutes and gave the verdict::

  PASS  slack        45 of 45 items passed
  PASS  clocks       13 of 13 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS sphene_sch: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Value
   * - setup slack, worst mode and corner
     - +65.2 ps
   * - hold slack, worst mode and corner
     - +6.0 ps
   * - clock skew, insertion delay, clock-pin slew
     - 48.0 ps, 278 ps, 37.6 ps
   * - port registers from the mean arrival
     - 21.1 ps
   * - static drop
     - 2.32%
   * - power at the workload
     - 78.5 mW, of which 62.9 mW in the macros
   * - placed cells, utilization
     - 52,770, 53.0%
   * - DRC, router violations
     - 0, 0

``runs/signoff.csv`` holds the figures of this run for the record check. The
notes of the run say what it left out or estimated: antenna has no rules in the
kit, the DRC deck ran on 39 of 192 windows and 29,228 markers of rules that stock
blocks break too were not judged, LVS traced metal and vias to the cells' pins
without extracting devices, the macros are black boxes with typical timing views
only, so paths through them and the macro power are estimates, and shift mode was
not searched for crossings. The project's own checks on the same layout passed:
scan shift through all eight chains (969 or 970 flops each), SLVT share 18.7%,
hold buffers 2.02%, and the clock report (port registers within 13.5 ps of each
other at SS).

Not run: the ECO to the final hold and transition limits, which does not exist
yet. The final hold uncertainty is 5 ps above the base one, which would leave about
+1.0 ps of the +6.0 ps, and the final 220 ps transition limit has not been checked.

Congestion
----------

``doc/images/sphene_sch_congestion.png`` (``make congestion-picture``) marks the
917 gcells whose global routes exceed the capacity left after the 25% layer
adjustment, yellow for one track over and red for six. None exceeds the real
tracks, and global routing reported no overflow. The marks gather along the south
edge of the matrix region, where the entry fields meet the row and column wires,
along the west pins of the writeback tags, and under the APB pins on the north
edge. Detailed routing finished with no violation.

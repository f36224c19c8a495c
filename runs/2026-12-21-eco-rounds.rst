ECO rounds to the final figures
===============================

Both rounds started from a copy of the routed base (``build/layout/12_finish.odb``
of 4773dda, rebuilt bit for bit at 95268fe) and timed both modes at SS and FF in one
session, on wires extracted with the kit's rules, against the final constraints.
The base misses only transition there (``runs/2026-12-21-eco-base-at-final.rst``):
14 nets of the scan enable tree over 220 ps, and seven scan-in pins within 4 ps of
the final hold margin.

Round 1, stock repairs (failed)
-------------------------------

The first script released scan_en from case analysis and ran ``repair_design
-slew_margin 10``, then ``repair_timing -hold -hold_margin 4 -skip_cell_moves``, with
every clock net and clock cell set dont_touch. The slews were mended (38 drivers
resized, 35 buffers added), but hold repair added 538 buffers and resized 93 cells
for the seven ends that were under 4 ps::

  [INFO RSZ-0046] Found 7 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% |   1.183 |   0.000 | u_insert.g_entry\[36\].stored\[46\]$_DFF_P_/SI
  final |      93 |     538 |            0 |    +0.5% |   5.117 |   0.000 | ...producer$_DFF_P_/SI
  eco: 573 cells added, 116 resized, 0 removed
  Error: eco.tcl, 206 5 untouched cells moved in legalization

The repair pads every end near its margin, not only those under it, and the
repairs themselves moved five cells that they did not resize. Legalization with the
untouched cells locked displaced nothing, so the moves came from the repairs. The
run stopped there, before routing. At 694 touched instances it would still have
been within the 3% budget, but it spent ten times what the misses need and broke
the rule that untouched cells stay.

Round 2, own upsizing and delay cells
-------------------------------------

The fix does each class at its cause with commands that change one cell at a time:

- Transition: each driver of a net with a pin over 198 ps (220 ps less 10%) is
  replaced by the next drive of its own family and threshold flavour, in passes
  until no net is over. One pass upsized 48 drivers and left no net over, so the
  ``repair_design`` that follows for the rest had nothing to buffer.
- Hold: one BUFx2 delay cell is put in front of the data pin of each end under
  4 ps, in passes until none is left. One pass took the seven ends.
- After each step the script stops if any cell that kept its size has moved.

Then the untouched cells were locked through ``detailed_placement``, the wires of
the 87 nets on changed cells were removed, the global route was updated
incrementally, and the router laid those nets again, with fill placed afterwards.
The script took about two minutes.

.. list-table::
   :header-rows: 1

   * - Figure (flow timing, final constraints)
     - Base
     - Round 1
     - Round 2
   * - hold WNS at FF
     - +1.18 ps
     - +5.12 ps
     - +4.48 ps
   * - hold WNS at SS
     - +7.56 ps
     - +17.36 ps
     - +9.14 ps
   * - worst transition
     - 268.4 ps
     - 197.3 ps
     - 198.7 ps
   * - setup WNS at SS
     - +55.6 ps
     - +55.6 ps
     - +55.6 ps
   * - instances touched (of 52,782)
     -
     - 689 and 5 moved, not routed
     - 55 (0.10%): 7 added, 48 resized, 30 of them moved
   * - untouched cells moved
     -
     - 5
     - 0
   * - hold-buffer share of cell area
     - 2.02%
     -
     - 2.02%
   * - SLVT share of cells
     - 18.7%
     -
     - 18.7%
   * - router violations, antennas
     - 0, 0
     -
     - 0, 0

Round 1's figures are from the session before legalization. Hold buffers count the
base's ``hold*`` cells and the ECO's ``eco_hold*`` cells (``make hold-share`` with
both patterns). The touched count is ``make eco-touch`` against the base DEF.

Sign-off of round 2
-------------------

The first whole run of ``signoff/sphene_sch_eco.toml`` passed every check but two::

  PASS  slack        45 of 45 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  frozen       6 of 8 items passed
        fail placement: 30 changes: load_slew23211 (was 74.304 92.61 MX, is 74.25 92.61 MX), ...
        fail listed: 1 frozen.except names that match no change: FILLER*
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for sphene_sch_eco: run once with --record, and commit it

The 30 placement changes are the upsized drivers that legalization moved by one to
a few sites, and fill came back exactly as it was, so ``FILLER*`` matched nothing.
The configuration now lists the 30 drivers under ``frozen.except`` with that reason
and drops ``FILLER*``. The run gave setup +65.3 ps and hold +3.96 ps at the final
10 ps uncertainty. The second run, with ``--record``, is in
``runs/2026-12-21-eco-signoff.rst``.

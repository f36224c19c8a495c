Placement of the 900 MHz grade
==============================

The grade was synthesized from the patched sources against ``constraints/g900/func.sdc``
and placed with ``make g900-place`` on 8 threads. Every run below is judged at
placement, at SS, with scan flops, clock gates, 5% OCV and the 38 ps setup uncertainty
in, against the target of 5% of the period (-56 ps).

First synthesis
---------------

=====================================  ============================================
Figure                                 Value
=====================================  ============================================
cells                                  41,629 (41,617 standard cells, 12 macros)
flip-flops                             7,762 (7,756 into chains, 6 in reset synchronizers)
standard-cell area                     5,853.9 um2
cell area after scan                   6,419.3 um2
starting utilization                   46.6% of the 16,411 um2 core (ceiling 50%)
SLVT share                             13.3%
=====================================  ============================================

The ceiling of 50% over the core allows 6,980 um2 of cells after scan, and the plan's
figure over the die 7,262 um2. The grade uses 6,419 um2, so no area recovery was needed.
Synthesis's own layout estimate put the pick loop at the period with 64 ps to spare,
while its timing of the netlist alone showed -150.1 ps.

First placement (place-g900-a)
------------------------------

The first placement missed by far::

  place: setup WNS -142.8 ps, TNS -19092.4 ps over all groups
  place: clk WNS -142.8 ps, 261 failing endpoints
  u_release.memory_issued$_SDFF_PP0_/D  1047.57 1190.35 -142.78
  u_credits.granted[2]$_SDFF_PP0_/D     1054.65 1188.03 -133.38
  u_release.entry_live[24]$_SDFF_PP0_/D                 -110.6

The worst path is the whole loop: a registered column clear, the row OR, eligibility,
pick 0, the conflict terms, pick 1 and the 48-entry OR of the granted classes into the
credit and issue-count registers. Every one of its 42 cells was already SLVT, so the Vt
mix had nothing left to give on it.

The repair's own table ended at -33.9 ps, far from the reported -142.8 ps. A copy of the
stage that timed the design between repair and legalization read +1.1 ps before
legalization and -142.8 ps after it. Legalization moved cells by 0.7 um on average and
up to 24.3 um, and raised the wire length by 7%. The repaired loop crowds the matrix
region, so the buffers and larger cells that the repair put in did not fit where it
had timed them. The same happens on the base, less severely (+25 ps in the repair's
table, -25 ps reported).

Fix: a second setup repair on the legal placement, then legalization again
(``legal_repair`` in the settings, on for the grade only, at placement and after the
tree). The copy of the stage read -6.5 ps after it.

Other levers
------------

Each was run once from the same synthesis unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 12 14

   * - Run
     - Change
     - WNS
     - Failing ends
     - SLVT
   * - place-g900-a
     - none (one repair before legalization)
     - -142.8 ps
     - 261
     - 18.4%
   * - place-g900-e2
     - matrix region at 55% and width to height 2.0, one repair
     - -264.7 ps
     - 480
     - 17.9%
   * - place-g900-b
     - second repair on the legal placement
     - -22.3 ps
     - 12
     - 18.8%
   * - place-g900-e1
     - as place-g900-b, synthesis at effort max with wire loads 1.5 times the estimate
     - -11.2 ps
     - 3
     - 18.7%

The denser, taller region made the loop 122 ps worse, as the trials at depth 40 had
found for the base (``doc/plan.rst``, Derived sizes), so the region keeps the base's
shape and 50% density. The heavier mapping gained 11 ps at placement for 0.6% more
area, but its synthesis took about four times as long, which CI could not hold within
its time. It was not taken. The grade goes on from place-g900-b, with no RTL change.

Not checked here: whether effort or wire load gave the 11 ps of place-g900-e1.

Placement seeds
---------------

The grade's placement was repeated at placement seeds 1, 2 and 3 in a scratch clone of
749d3c9, with ``set place_seed N`` added to a copy of ``flow/g900/settings.tcl`` and
``make g900-place SYNTH_THREADS=4 PNR_THREADS=4``, from the same synthesis. Seed 1 is
the grade as built (15 ps repair margin, g900-2); at four threads it read the same
-35.0 ps as the 8-thread run of ``runs/2026-12-22-g900-signoff.rst``.

======  ===========================  ==========================  =============  ======
Seed    After legalization, before   After the second repair     Failing ends   SLVT
        the second repair
======  ===========================  ==========================  =============  ======
1       -134.8 ps                    -35.0 ps, TNS -193.2 ps     23             17.8%
2       -92.6 ps                     -40.1 ps, TNS -356.6 ps     19             17.2%
3       -62.6 ps                     -11.6 ps, TNS -28.1 ps      5              19.0%
======  ===========================  ==========================  =============  ======

The spread is 28.5 ps at placement over three seeds, and 72 ps before the second
repair. All three meet the placement target of -56 ps. The seed as built is the middle
one. The other seeds were not routed, so how the spread carries to sign-off is not
known; the grade's +8.5 ps of setup at sign-off is smaller than this spread. The seed
was not changed, since picking the best of a few seeds is no fix of a cause.

Port paths
----------

The port groups of place-g900-b at placement (``8_place``), at SS with ideal clocks,
against the grade's budgets in ``constraints/g900/func.sdc``:

=====================================  =========  ==========================================
Group                                  Slack      Worst end
=====================================  =========  ==========================================
writeback tags and credits (680 ps)    +161.9 ps  ``cr_return[1]`` into ``u_credits.returned[1]``
issue lane outputs (560 ps)            +215.3 ps
``dec*_ready`` (560 ps)                +200.9 ps
decode lane inputs (500 ps)            +317.5 ps
=====================================  =========  ==========================================

The tags and credits have 431 ps inside the block at 1.111 ns, and the worst of them
used 269 ps of it, so no port path bound the grade; its misses were all on the loop.

Hold stage, spare clock buffers and the remaining sign-offs after the core-reset change
=========================================================================================

The runs that followed ``runs/2026-12-23-core-reset-sync.rst``: the single-issue
database's hold miss mended by a scripted stage on its routed layout, the power
revision's spare-flop clock slew mended by clock buffers of the far groups' own, the
ECO and spare databases through a whole sign-off, and one more layout of the 900 MHz grade. Every
layout run used 8 threads of the router; the figures of the flow are its own
extraction at SS (setup) and FF (hold).

Single-issue hold stage
-----------------------

The single-issue database of eco2-m3 failed sign-off's hold at FF by 1.4 ps on
``u_apb.u_counters.idle_count[31]`` to ``u_insert.g_entry[27].stored[1]/SI``, a scan
link between abutting flops whose capture clock arrives 39 ps after the launch's. The
routed layout's own extraction read +0.77 ps there, so the flow's repair, with 8 ps in
hand before routing, had no reason to act after it.

``eco/hold_eco.tcl`` runs on a copy of the routed database, in ``build/eco2/hold``. It
puts a delay cell (``BUFx2``, as the ECO and spare stages do) in front of each hold end
that the flow's extraction reads under 4 ps in any mode at either corner, locks every
other cell, legalizes, destroys and reroutes only the changed nets, fills, and stops
if a start cell moved or was resized, or if a DRC or antenna marker is left.

==================  =================================================================
Run                 Outcome
==================  =================================================================
eco2-h1             2 delay cells, at ``stored[1]/SI`` (+0.77 ps) and at
                    ``u_dep_matrix.g_row[47].g_column[25].g_bit.producer/SI``
                    (+3.41 ps); 4 nets routed again, 0 DRC and 0 antenna markers;
                    hold at FF +6.44 ps (shift) and +7.04 ps (func), setup at SS
                    +45.0 ps as before; 25 s
==================  =================================================================

The planted fault ``flop_beside_its_sibling`` had restitched bit 4's first
synchronizer stage in front of its second. The new layout stitches both into chain 5,
so the restitch left the lengths as they were and the floorplan check passed it. The
fault now stitches the register bit ``u_apb.class_enable[4]`` (chain 3) in front of the
first stage (chain 5); on a copy of ``13_hold.def`` the check reads ``lengths 969 to
971 are not balanced``.

Power revision: spare flops on clock buffers of their own
---------------------------------------------------------

Most flops north-west of the matrix sit behind the row clock gates, so the nearest
ungated flop to spare groups g20 and g21 is on ``clknet_leaf_152_clk``, whose buffer
lies 77 and 52 um from them. The spare stage now takes ``SPARE_LEAF_REACH``: a group
farther than that from its leaf's buffer hangs its flops of that domain on a
``BUFx6f`` (a size of the tree's) placed beside the leaf's buffer and fed from the
leaf. The power revision sets 50 um; the other stages leave it empty.

==================  =================================================================
Run                 Outcome
==================  =================================================================
lp-m3               own buffers for g20 (77.1 um), g21 (51.8 um) and g26 (60.3 um, on
                    a port leaf); 32 delay cells from the stage's hold repair; flow
                    +57.4 ps setup, +4.05 ps hold; flow clock report 47.3 ps worst
                    clock-pin transition at TT; sign-off ``--only clocks``: 46.5 ps at
                    ``spare_g20_dff0/CLK``, 0 of 7,832 pins over 60 ps
spare, metal        spare stages rebuilt with the reach left empty: DEF, netlist and
                    GDS hashes unchanged
==================  =================================================================

900 MHz grade
-------------

The router's repairs stopped at misses over 4% of the period with about 6,600 um2 of
the core free, and its log named the price of speed as the reason (1% of period
worth 1.2% of area, its default). The grade's RC script (``tools/g900_rc.tcl``) now
sets 20%.

==================  ============================================  =========  =========  =========
Run                 Settings                                      Placement  Tree       Global
                                                                                        routes,
                                                                                        repaired
==================  ============================================  =========  =========  =========
g900-m1 (before)    released settings                             -37.4 ps   -51.1 ps   -68.7 ps
g900-m3a            the price given as an environment variable    -37.4 ps   -51.1 ps   -68.7 ps
g900-m3             the price set in the RC script                -25.5 ps   -37.0 ps   -38.7 ps
==================  ============================================  =========  =========  =========

g900-m3a gave every figure of g900-m1, so the router does not read the variable
that its log names; the setting moved into the script. g900-m3 placed 53,390 cells
(51,276 before) at 22.9% SLVT. Its worst paths are the pick loop from the dependence
matrix's ``cleared`` bits into ``u_credits.granted``, ``u_release.memory_issued``,
``u_release.sfu_issued`` and the counters' ``issued_sample``, about 44 cells deep,
where the capture clock arrives 44 ps before the launch's at SS with the 5% derates
on a tree of about 270 ps. -38.7 ps is under the -30 ps at which detailed routing
starts, so the grade was not routed, and no useful-skew step was tried.

Sign-off
--------

Whole sign-off runs, one at a time, with ``--record``, on the databases built above.
Slack is the worst over modes and corners (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 12 14

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - IR, power
     - Worst transition SS/TT/FF (ps)
   * - ``sphene_sch_eco``
     - FAIL: frozen (its except list named the moved drivers of the ECO on release
       1.5's base); 25 passed; bench, coverage, mutants, gate level open; faults 4 of
       4; goals 3 of 3. With the list naming the 19 moved drivers, ``--only frozen``
       passed 8 of 8
     - +48.4, +3.9
     - 2.32%, 78.7 mW
     - 194.5 / 146.3 / 135.3
   * - ``sphene_sch_eco2`` (h1)
     - OPEN: 25 passed; bench, coverage, mutants, gate level open; faults 4 of 4 (the
       rewritten ``flop_beside_its_sibling`` caught); goals 2 of 2
     - +54.8, +6.1
     - 1.28%, 79.0 mW
     - 202.7 / 154.5 / 136.3
   * - ``sphene_sch_spare``
     - OPEN: 26 passed; bench, coverage, mutants, gate level open; faults 5 of 5;
       frozen 5 of 5 (602 cells added, none moved); goals 3 of 3
     - +57.6, +3.2
     - 1.28%, 79.1 mW
     - 202.5 / 154.4 / 136.2
   * - ``sphene_sch_lp`` (m3)
     - OPEN: 25 passed; bench, coverage, mutants, gate level open; clocks passed,
       46.5 ps worst clock-pin transition at TT (65.1 ps before), 0 of 7,832 pins
       over 60 ps; faults 5 of 5; goals 3 of 3
     - +64.8, +1.3
     - 1.06%, 66.5 mW
     - 188.6 / 135.9 / 122.2

The open items are the locked bench's rows of ``tb/pending`` in every configuration.
The single-issue database's capture hold reads +21.4 ps at SS and +6.1 ps at FF
(+10.7 and -1.4 ps before the stage). The ECO's whole run took an hour, most of it in
the timing audits, so it was not repeated for frozen alone.

Own checks
----------

All passed unless a line says otherwise.

- Single-issue (h1, ``make eco2-checks``): equal to the patched RTL; the copy with
  bit 4 held at 0 equal to the ECO netlist; unknown outputs 0 in five scenarios
  (67,525 samples); scan 7,758 flops in chains of 969 or 970; capture 64 of 64
  patterns; SLVT 21.0%; hold buffers 2.55% (2,426 with the stage's two); floorplan
  and released outline, macros and pins; reset use; moved ``test=resets``; views.
- Spare (on h1, ``make spare-checks``): 634 instances touched (1.09%); reach and
  leaves; proof against the patched RTL; unknown outputs 0; scan 7,823; capture 64
  of 64; SLVT 20.9%; hold buffers 2.55%; floorplan; spare report; views.
- Power revision (lp-m3, ``make lp-spare-checks`` and the revision's own checks):
  644 instances touched (1.14%); reach and leaves; proof against the thrice-patched
  RTL; unknown outputs 0; scan 7,826 in chains of 978 or 979; capture 64 of 64; SLVT
  19.0%; hold buffers 2.88%; macro gates; released outline, macros and pins; reset
  use; views. The macro clock report is of the routed revision before the spare
  stage, which this change did not touch. The power script
  (``make lp-power``, with the parasitics of the whole sign-off above): steady
  66.51 mW (sign-off 66.53 mW), idle 14.28 mW against the limit of 20 mW, activity on
  99.79% of the pins; the metal-change database beside it, 79.05 mW steady and
  70.39 mW idle.
- Metal change: its spare stage rebuilt bit for bit with the new stage script, so its
  checks and sign-off of ``runs/2026-12-23-core-reset-sync.rst`` stand.
- The moved bench's gate-level check (``make bench-moved MOVED_CHECKS=gatesim``) on
  the new single-issue, spare and power-revision netlists: 24 of 24 in each.

Rebuild from the committed files
--------------------------------

A comment in ``flow/eco2/settings.tcl`` changed with the hold stage, so every layout
stage of the single-issue database reran from the floorplan (``make eco2``, 6 min 53 s
on 8 threads, synthesis unchanged). The routed DEF and netlist and the hold stage's
DEF and netlist came out byte for byte as signed off (sha256 of ``12_finish.def``,
``13_hold.def`` and ``13_hold.v``), and the spare stage, whose inputs did not change,
did not rerun.

CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone passed on c957a46 in 2,076 s,
beside the sign-off runs.

Not done
--------

- The 900 MHz grade is not routed (above).
- No release run; the tree at this commit is not a release.
- No metal-only form of the change was made for silicon of release 1.5, whose spare
  database has a single spare flop on the APB clock in its APB group, where the
  synchronizer needs two.

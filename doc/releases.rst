Releases
========

Each release of Sphene-SCH is one commit, rebuilt from a clean checkout with an empty
``build/`` and signed off there. The run record of each release gives the verdicts,
the run time and the hashes of the released files.

Release 1.0
-----------

Commit 5e197d8, signed off in the functional and shift modes
(``runs/2026-12-21-release-1.0.rst``).

- The base design signs off at the base figures (hold uncertainty 5 ps, maximum
  transition 300 ps) under ``signoff/sphene_sch.toml`` with SIGNOFF PASS. It is the
  fallback tape-out point.
- The ECO database signs off at the final figures (10 ps, 220 ps) under
  ``signoff/sphene_sch_eco.toml`` with SIGNOFF PASS, and was the database to
  integrate until release 1.2.
- The ECO (``eco/eco.tcl``) upsized 48 drivers of the scan enable tree and put 7
  delay cells at scan-in pins, 55 instances or 0.10% of the base's.

Release 1.1
-----------

Commit 62034a6 (``runs/2026-12-21-release-1.1.rst``).

- Scan capture becomes a third signed-off mode (``capture``, ``test_mode`` high and
  ``scan_en`` low). A capture pattern test runs on both routed netlists, and
  sign-off checks planted faults.
- The layout, the ECO and the RTL are those of release 1.0, because both databases
  met every capture check as built (``runs/2026-12-21-capture.rst``).
- ``make signoff`` rebuilt both databases to GDS in 125 minutes, ran both sign-off
  configurations in all three modes and every project script, and wrote the hand-off
  views. ``signoff run --release`` then passed on both configurations.
- The commits right after it changed only the README and run records.

Release 1.2
-----------

Commit 20081b2 (``runs/2026-12-22-release-1.2.rst``).

- The single-issue mode (``CLASS_EN`` bit 4) is an all-layer functional ECO on the
  routed ECO database, in a third database, ``build/eco2/14_eco2.odb``. It signs off
  at the final figures under ``signoff/sphene_sch_eco2.toml`` with SIGNOFF PASS in
  all three modes and four planted faults caught, and became the database to
  integrate.
- ``eco/eco2.tcl`` added ten cells on filler sites and moved none, 10 instances or
  0.02% of the ECO database's 52,789. The worst setup slack fell from +65.3 to
  +56.0 ps, because the new gate sits in the pick loop
  (``runs/2026-12-22-single-issue-eco.rst``).
- The RTL, model and testbench change only as ``eco/single_issue.patch``, so the base
  and the ECO stay as released and rebuild unchanged. The new netlist is proved equal
  to the patched RTL, and, with the bit held at 0, to the release 1.1 ECO netlist.
- A clean checkout rebuilt the three databases bit for bit in 21 minutes, and
  ``signoff run --release`` passed on all three configurations. Release 1.3 rebuilt
  the same three databases bit for bit.

Release 1.3
-----------

Commit b90c29d (``runs/2026-12-22-release-1.3.rst``).

- The 900 MHz grade is a new implementation of release 1.2's function, single-issue
  bit included, for a 1.111 ns core clock in the same outline, pins and pin order, in
  ``build/g900`` (``make g900``).
- ``make signoff SIGNOFF_FLAGS=--release``, as one target, built all four databases,
  ran ``signoff run --release`` on each configuration, every own check and the views
  of all four, and ended with exit 0 in 1 h 50 min.
- All four configurations gave SIGNOFF PASS with nothing not run, every planted fault
  caught and every recorded figure matched. The three released databases came out bit
  for bit equal to release 1.2's.

  ====================  ======
  Configuration         Passed
  ====================  ======
  ``sphene_sch``        30
  ``sphene_sch_eco``    31
  ``sphene_sch_eco2``   31
  ``sphene_sch_900``    30
  ====================  ======

- The grade signs off at the final figures in all three modes, with setup at +8.5 ps
  and hold at +5.4 ps (``runs/2026-12-22-g900-signoff.rst``).
- At the first placement, legalization undid 144 ps of repair on the pick loop. A
  second repair on the legal placement closed it with no RTL change
  (``runs/2026-12-22-g900-placement.rst``).
- Multi-cut via stacks at the macros took the static drop from 2.60% to 1.44%
  (``runs/2026-12-22-g900-grid.rst``).
- The commits right after it changed only documents and run records.

Release 1.4
-----------

Commit aa1516d (``runs/2026-12-22-release-1.4.rst``).

- Only the testbench, its single-issue patch, the own checks and the planted faults
  change.
- New bench checks (reset edges of both synchronizers, test mode, the age order of
  every entry pair, stray tags at every entry, a long idle stretch) catch every mutant
  of five draws that a port can show. The worst draw is 29 of 30 and 20 of 20 on both
  RTL configurations (``runs/2026-12-22-mutant-draws.rst``).
- The unknown-output check also runs on the four routed netlists, in five reset
  scenarios, against the RTL.
- The first ``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of the
  commit before the release, 8f2faca. It gave SIGNOFF PASS for the base, the ECO and
  the single-issue configuration, with all fourteen files of the four databases bit
  for bit as at release 1.3, and then failed the grade's bench. A new reset sweep ran
  a fixed number of ``clk`` steps, which fell short at 1.111 ns.
- The release commit derives that count from the period. The rest of the target then
  ran in the same build, with SIGNOFF PASS for the grade, its checks and the views of
  all four databases. The release is therefore not one uninterrupted run at one
  commit.
- The commits right after it changed only documents and run records.

Release 1.5
-----------

Commit f6bdeb0 (``runs/2026-12-22-release-1.5.rst``).

- Spare cells go into the database to integrate, and a first metal-only change uses
  them.
- The spare database (``sphene_sch_spare``, ``make spare``) is the single-issue
  database with 32 groups of 16 spares added as an all-layer change. No start cell
  moved, and every logic cell lies within 22.1 um of a group along rows and columns
  (``runs/2026-12-22-spare-cells.rst``).
- The metal-change database (``sphene_sch_metal``, ``make metal``) adds ``CLASS_EN``
  bit 5, ``DRAIN``, which stops the decode lanes so that the window empties. It uses 17
  of those spares and reroutes 29 nets, and no cell is added, removed, moved or
  resized (``runs/2026-12-22-metal-drain.rst``).
- ``make signoff SIGNOFF_FLAGS=--release`` ran as one target in 3 h 20 min and gave
  SIGNOFF PASS for all six configurations, with every own check passing. The
  fourteen files of the release 1.4 record came out bit for bit the same.
- Commits after it change only documents and run records.

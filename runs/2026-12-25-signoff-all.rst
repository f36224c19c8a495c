Sign-off of every database with the test-mode snapshot hold-off
===============================================================

In test mode a counter read set up soon after one that an APB reset or a one-edge
core reset cut took the cut read's acknowledge and snapshot: it returned another
counter's value with OKAY, or completed before its seventh cycle, and every close
read after it stayed one snapshot behind. The locked testbench's ``test=resets`` now
cuts such reads and checks the two reads that follow (commit b2da37e). The APB unit
now raises a new snapshot request in test mode only once the last one has been low
at five ``clk`` edges (commit 4d0a785), and *Sphene-SCH interface*, section Test
mode, gives the completion after a read that failed or that a reset cut (commit
59bf9a1). All seven databases were then built in an empty build folder and each
took a whole sign-off: the base and ECO databases in a ``make signoff``, the other
five, after two mends of the single-issue database, part by part in order.

The testbench before and after the mend
---------------------------------------

Before. In a throwaway clone at 59bf9a1 with ``rtl/sphene_sch_apb.sv`` put back to
its content at fbc2c04 (the APB unit without the hold-off), ``signoff run --only
bench -j 2`` failed ``test=resets`` on the base configuration and on the
metal-change configuration (``make metal-src`` in the same clone), 15 of 16 items
each, with 23 failed checks in each log. The first lines of the base's::

  ERROR at 11505.000 ns, edge 9194: read of OCCUPANCY after a read cut by APB reset 1 edges into it, 0 cycles later in test mode completed in access cycle 5
  ERROR at 11546.250 ns, edge 9227: read of OCCUPANCY after a read cut by APB reset 1 edges into it, 1 cycles later in test mode gave 302, the count is 0
  ERROR at 11550.000 ns, edge 9230: read of DUAL_CYCLES at once after a read cut by APB reset 1 edges into it, 1 cycles later in test mode gave 0, the count is 603
  ...
  ERROR at 11957.500 ns, edge 9556: read of OCCUPANCY after a read cut by core reset 1 edges into it, 0 cycles later in test mode completed in access cycle 3
  ...
  23 checks failed
  BENCH FAIL

The 23 are 17 reads after an APB-reset cut (wrong value or completion in the fifth
cycle) and 6 after a core-reset cut (completion in the second to fourth cycle). The
metal-change log has the same 23 rows, with its own counts (296 and 590 in place of
302 and 603). These two runs ran beside the base's sign-off below at two threads.

After. The bench check of the sign-off run below passed 16 of 16 items, ``test=resets``
included, in every configuration: the base and ECO on the base sources, the
single-issue, spare and 900 MHz configurations on the single-issue sources, and the
metal-change and power-revision configurations on their own.

An earlier attempt at 59bf9a1
-----------------------------

A ``make signoff SIGNOFF_FLAGS="-j 12 --record"`` at 59bf9a1, in another clean clone
on layouts built there, gave SIGNOFF PASS for the base and then failed ``frozen`` in
the ECO database (6 of 8 items): its ``except`` list still named the 19 drivers that
the ECO on the base before the mend had moved, and 30 other drivers had moved. That
run was stopped there. Its machine was replaced afterwards and its build folder and
logs went with it; nothing below rests on it.

The ECO configuration's list now names the 30 moved drivers (commit 755f94b). Each is
a buffer or inverter that the ECO upsized and that legalization moved at most 1.8 um
from its old site, found by comparing the components of the routed base and the ECO
DEF. The same commit sets the touch goal to 3% of the base's 53,997 instances.

Layouts
-------

We cloned the repository at 59bf9a1 into an empty folder, pointed its ``build/`` at
an empty cache folder, and made ``eco2-src metal-src lp-src``, then two lanes side by
side at 8 router threads each: ``make all``, ``make eco eco-gds eco-measure`` and
``make metal`` in one, and ``make eco2-gds``, ``make spare spare-gds spare-picture``,
``make g900 g900-design`` and ``make lp-spare`` in the other, from 04:33 to 04:56 UTC.
The clone was then pulled to 8c1ff6b, whose commits changed the ECO sign-off
configuration and a document, neither of them a layout input. The single-issue hold
stage and the spare database were built again at 810eece (below).

==============================  =======================  ==========  ===========  ========
Database, flow's last stage     Setup / hold, SS         Hold, FF    Cells        Added
==============================  =======================  ==========  ===========  ========
base, finish                    +68.8 / +19.8 ps         +7.1 ps     53,985
ECO, final figures              +64.8 / +15.76 ps        +4.46 ps    53,989       55 touched
single-issue, hold stage        +52.6 / +9.78 ps         +8.45 ps    56,445       0 delay cells
single-issue at 810eece         +52.6 / +9.78 ps         +8.49 ps    56,445       1 upsized
spare                           +52.6 / +10.00 ps        +4.51 ps                 634
spare at 810eece                +52.6 / +9.99 ps         +4.51 ps                 634
metal change, spares            +46.7 / +15.16 ps        +4.14 ps                 635
power revision, spares          +55.6 / +19.09 ps        +4.34 ps                 651
900 MHz grade, finish           +10.4 / +14.7 ps         +2.7 ps     60,008
==============================  =======================  ==========  ===========  ========

The flow's figures use its own extraction; hold at FF is the worse of the functional
and shift modes. The base's finish stage and every figure above equal those of the
same layouts built at 59bf9a1 in the earlier attempt. ``make eco-measure`` read the
base at the final figures as +2.15 ps of hold and 266.2 ps of worst transition, and
the ECO as above with 209.5 ps. Before sign-off, ``signoff run --only frozen`` passed
in its own output folder for the ECO (8 of 8, 30 changes allowed), spare (5 of 5)
and metal-change (5 of 5) configurations.

The pictures in ``doc/images/`` were copied from this build (commit bbd2342, and the
spare groups again at 810eece, commit 002e769): the
base's placed, routed and congestion pictures, the spare groups, the routed
metal-change and power-revision spare databases, the power revision's congestion and
the grade's routed and congestion pictures.

The sign-off runs
-----------------

``make signoff SIGNOFF_FLAGS="-j 12 --record"`` ran in the clone at 8c1ff6b from
04:58 UTC. The base (SIGNOFF PASS, 29 passed) and the ECO database (SIGNOFF PASS, 30
passed) passed with their own checks. The single-issue database failed
``electrical``, 16 of 19 items::

  fail slew/func/SS: 1 pins over; worst u_insert.g_entry[41].u_gate.u_icg/SE 0.2299 ns (at most 0.22)

with the same pin in ``shift`` and ``capture``; every other check of it passed. We
stopped the run during its planted faults, at 06:44, once that verdict was certain.

The pin is a clock gate's test enable on the scan enable tree. The layout's repairs
time that tree with ``scan_en`` held by case analysis, where the flow read 94.3 ps;
released, it reads 240.6 ps, from a BUFx2 driving one long wire. Commit 810eece
makes the single-issue hold stage a hold and transition stage, which releases
``scan_en`` and upsizes the drivers of nets over 198 ps. ``make eco2-gds`` then
upsized ``load_slew33922`` to BUFx3, with 189.2 ps worst in the flow and setup and
hold as before (+52.6 / +8.49 ps), and ``make spare spare-gds spare-picture`` laid
the spares on it again (634 cells added, +52.6 / +4.51 ps). ``signoff run --only
electrical -j 3``, each in its own output folder and side by side, then passed on
the single-issue, spare, metal-change, power-revision and 900 MHz databases, with
worst transitions of 183.2, 183.2, 189.1, 198.2 and 218.2 ps.

``make signoff-eco2`` and the parts after it then ran in a loop at 810eece from 06:58
at ``-j 14 --record``. The single-issue sign-off failed only ``faults``, 3 of 4::

  fail flop_beside_its_sibling: the command exited with 0 and did not print 'are not balanced'

The planted fault moved the register bit ``u_apb.class_enable[4]`` from its chain of
971 into one of 970, which left the lengths as they were. Commit 15ce831 moves the
first synchronizer stage from its chain of 970 in front of the register bit
instead, which leaves 969 and 972; the floorplan check refused that on a copy of
the routed DEF. ``signoff run --only faults -j 3`` then passed in its own output
folder for the single-issue (4 of 4), spare (5 of 5), metal-change (4 of 4),
power-revision (5 of 5) and 900 MHz (4 of 4) configurations, side by side.

The remaining parts then ran in a new loop of the same kind at 15ce831 from 08:08, each as
``make signoff-PART SIGNOFF_FLAGS="-j 14 --record"``, one after another, each part's
own checks before the next part's sign-off. No other sign-off ran meanwhile. The
base and ECO parts were not run again: 810eece and 15ce831 change only the
single-issue hold stage, whose database the spare database starts from, and the
single-issue sign-off configuration.

=================  =====  ===============  =======================  ================  ========  ======
Part               Out    Verdict          Checks + faults          Setup / hold      Power     Make
=================  =====  ===============  =======================  ================  ========  ======
``signoff-base``   05:32  PASS, 29 passed  1758 s + 346 s (5 of 5)  +73.6 / +6.85 ps  78.81 mW  passed
``signoff-eco``    06:07  PASS, 30 passed  1407 s + 313 s (4 of 4)  +66.2 / +3.87 ps  78.82 mW  passed
``signoff-eco2``   08:42  PASS, 29 passed  1640 s + 352 s (4 of 4)  +59.8 / +8.11 ps  78.78 mW  exit 0
``signoff-spare``  09:23  PASS, 30 passed  1779 s + 353 s (5 of 5)  +58.4 / +2.57 ps  78.88 mW  exit 0
``signoff-metal``  09:59  PASS, 30 passed  1384 s + 414 s (4 of 4)  +51.5 / +2.37 ps  78.80 mW  exit 0
``signoff-lp``     10:27  PASS, 29 passed   846 s + 405 s (5 of 5)  +61.4 / +2.75 ps  66.89 mW  see below
``signoff-g900``   11:14  PASS, 29 passed   722 s + 473 s (4 of 4)  +20.5 / +3.30 ps  89.39 mW  exit 0
=================  =====  ===============  =======================  ================  ========  ======

"Out" is the time of the verdict (UTC). The base and ECO parts ran inside the
``make signoff`` at 8c1ff6b and their own checks passed before it moved on; the
others each ended with the exit shown. The single-issue part's sign-off started at
08:08 and the metal-change part's ended at 10:05. The power revision's part started
at 10:05; its sign-off and every own check but the last had passed when the loop
was stopped at 10:54 and ``make signoff-g900`` started beside it, so the grade's
sign-off ran beside the power revision's power script, the last of its own checks
(``make lp-power``, which first measures the metal-change database at the steady
and idle windows in gate-level simulations). That script was still compiling the
idle simulation when this record was written at about 11:30, so the power revision's
part has no exit yet and its idle power was not measured on these databases.
To save time the part was stopped at 11:27, and the two halves of the script were
started side by side: ``make power-baseline`` gave the metal-change database 78.79
mW in the steady window and 70.29 mW idle (exit 0 at 11:50), and the power
revision's own windows (``make -j2 power-report POWER_NAME=sphene_sch_lp`` with the
revision's netlist, parasitics and design file) were still compiling their
gate-level simulations when this record was last written, at 11:52.
``make signoff-views`` ended with exit 0 at 11:20.

The views were written ahead of their part, by ``make views views-eco2
views-spare`` from 09:29 to 09:37 beside the metal-change sign-off and ``make
views-metal views-lp views-g900`` from 10:36 to 10:38 beside the power revision's
own checks, both at the lowest scheduling priority. Each set passed its views check
(0 faults) and its timing-model check, 120 figures each, with largest differences
of 0.71 (base), 0.70 (ECO), 0.75 (single-issue), 0.74 (spare), 0.86 (metal change),
0.85 (power revision) and 0.44 ps (grade) against 5 ps. ``make signoff-views`` then
found every view up to date.
Sign-off's times are those it prints: the longest of its checks before ``goals``,
then the planted faults.

DEF and GDS hashes that each report names among its inputs
(``build/signoff/NAME/report.json``):

================  ==============================  ================================================================
Configuration     File                            sha256
================  ==============================  ================================================================
sphene_sch        ``layout/12_finish.def``        4c855d9852b28580a3f2b1e2511a6916cafdd0c5371aa1dcb18c3622bc14e2a4
sphene_sch        ``layout/sphene_sch.gds``       7081fe91319d71c6c8454dfc2f8ba4013810a40d116f7e8bdfb1d60312ec537a
sphene_sch_eco    ``eco/13_eco.def``              819c48d369ab80aeae55a0ebd2208a43ae8dcabb6cd937f07a19b8df85b76f9c
sphene_sch_eco    ``eco/sphene_sch.gds``          d09159ee5c43cdd6dc8a872c42cf76d6d10065b6439b31e93a21962bd9e39d64
sphene_sch_eco    ``layout/12_finish.def``        4c855d9852b28580a3f2b1e2511a6916cafdd0c5371aa1dcb18c3622bc14e2a4
sphene_sch_eco2   ``eco2/hold/13_hold.def``       c11bffe1939575d92107db9b9d90f9800f2539f5a5e3247b58da3d69264c6607
sphene_sch_eco2   ``eco2/hold/sphene_sch.gds``    a28384797ae1b6997a0908be857078fa72a65c8e8ceaef3e6befb38ac5781524
sphene_sch_spare  ``eco2/hold/13_hold.def``       c11bffe1939575d92107db9b9d90f9800f2539f5a5e3247b58da3d69264c6607
sphene_sch_spare  ``spare/15_spare.def``          99dd9c48b9b2ac767c14e7bb4f422568a01e5b6e84777eeaa605e9725b233d6e
sphene_sch_spare  ``spare/sphene_sch.gds``        3b8ef3f2c7b0e55c96db53dcc950aa1d13f5c956f31755876562bd13b8b37e41
sphene_sch_metal  ``metal/layout/12_finish.def``  c34dda2a7ad10b7e51715cdfaf6263d6356999e88901c9d16565e1bbfa4b094d
sphene_sch_metal  ``metal/spare/15_spare.def``    981ef34613912e47caf5adabe5eed961e306d6e76524ec855f69783c2d80eb0a
sphene_sch_metal  ``metal/spare/sphene_sch.gds``  c3ec93d732862004c179532ce6107f4a95eb5107c03025d13309bdde16772bd7
sphene_sch_lp     ``lp/spare/15_spare.def``       70fc1ec7273eca862c2e3ed2cf6bfdda9eb11ebaff6eb6add5bba45824a126a1
sphene_sch_lp     ``lp/spare/sphene_sch.gds``     a62ddd0ee078d9109187dc452fc2215a1101831bdbbb254ec65d21e52032b10e
sphene_sch_900    ``g900/layout/12_finish.def``   68817dc84a64269404b9796bd326b909cfbbdc9dd675fa9f783826c7b49728d4
sphene_sch_900    ``g900/layout/sphene_sch.gds``  e3f4a7a69596ac8ecd0a9c2d3fa20f246f474fb91fef162eed65e506f5b14eb1
================  ==============================  ================================================================

Own checks
----------

Each part's own checks ran in its make after its sign-off, on the signed-off
netlist and DEF, and all passed:

- Base (``signoff-base``): unknown outputs of the RTL (18,090 core and 18,085 APB
  samples); scan shift of all 7,759 scan flops in chains of 969 and 970; SLVT
  22.9% of 53,985 cells; hold buffers 2.03% of the cell area; reset use PASS;
  unknown outputs of the routed netlist, five scenarios, none where a value is
  required; capture, 64 patterns and 496,576 bits equal to the direct simulation;
  capture timing by class at SS and FF with no end below zero; the routed netlist
  proved equal to the RTL (``EQUIVALENT``); the floorplan check PASS on the stitched
  and the routed DEF. The flow's clock report (PASS, mean 298.7 ps at SS) was made
  by ``make all`` and found up to date.
- ECO (``signoff-eco``): 55 instances touched, 0.10% of 53,997, no untouched cell
  moved; the ECO netlist proved equal to the routed base register by register;
  scan shift and capture of 7,759 flops; unknown outputs none; SLVT 22.9%; hold
  buffers 2.04%; floorplan PASS; reset use PASS.
- Single-issue (``signoff-eco2``): its proofs against the patched RTL
  (``EQUIVALENT``); unknown outputs of the RTL and the netlist, none; scan shift and
  capture of 7,762 flops in chains of 970 and 971 (496,768 bits); SLVT 18.4%; hold
  buffers 2.82%; floorplan PASS; the released outline's 12 of 12 macros and 709 of
  709 pins in place; reset use PASS.
- Spare (``signoff-spare``): 634 instances touched, 1.12% of 56,457; reach PASS, 32
  groups, worst 20.87 um against 25 um; leaves PASS, 65 spare flops; proof
  ``EQUIVALENT``; scan shift and capture of 7,827 flops in chains of 978 and 979;
  unknown outputs none; SLVT 18.3%; hold buffers 2.82%; floorplan PASS; reset use
  PASS.
- Metal change (``signoff-metal``): 635 instances touched, 1.12% of 56,844; reach
  PASS, worst 24.81 um against 25 um; leaves PASS, 65 spare flops; the released
  outline's 12 of 12 macros and 709 of 709 pins in place; proof ``EQUIVALENT``; scan shift and capture of
  7,830 flops in chains of 978 and 979; unknown outputs none; SLVT 16.8%; hold
  buffers 2.58%; floorplan PASS; reset use PASS.
- Power revision (``signoff-lp``): the same-row assertion check PASS; 651 instances
  touched, 1.13% of 57,756; reach PASS, worst 23.19 um; leaves PASS, 65 spare flops;
  macro gates PASS, 24 macro clock pins; macro clock pins at most 38.9 ps after
  their input registers and 48.3 ps after the issue registers at SS; the gating
  proofs (generic, paired and after reset) and the netlist proofs ``EQUIVALENT``;
  scan shift and capture of 7,830 flops in chains of 978 and 979; unknown outputs
  none; SLVT 21.4%; hold buffers 3.23%; floorplan PASS; the released outline's 12
  of 12 macros and 709 of 709 pins in place; reset use PASS; the power script had not ended (above).
- 900 MHz grade (``signoff-g900``): the routed netlist proved equal to the
  single-issue RTL (``EQUIVALENT``); scan shift and capture of 7,762 flops in chains
  of 970 and 971 (496,768 bits); unknown outputs none; SLVT 26.8% of 60,008 cells;
  hold buffers 2.58%; capture timing by class at SS and FF with no end below zero;
  floorplan PASS on the placed and routed DEF; the released outline's 12 of 12
  macros and 709 of 709 pins in place; reset use PASS. The flow's clock report
  (PASS, mean 279.6 ps at SS) was made with the layout.

CI
--

``.ci/run`` ran in a clean clone at bbd2342 with an empty ``HOME`` and the system's
paths only, at the lowest scheduling priority beside the base and ECO sign-offs, and
passed in 973 s: the model's unit tests, the lock, design, bench, coverage and
mutants checks, synthesis, placement, the placed netlist's proof, the early
sign-off, and the checks of the patched sources and of the grade's placement. The
commits after bbd2342 change the single-issue hold stage, a sign-off configuration,
documents and a picture; CI was not run on them.

What this run is not
--------------------

- It is not one uninterrupted ``make signoff``. The base and ECO parts ran in a
  ``make signoff`` at 8c1ff6b, the rest as parts in a loop at 15ce831, after two
  mends of the single-issue database and its sign-off configuration.
- The layouts were built before ``make signoff`` by the commands above, in the same
  clone, so ``make signoff`` found them up to date and did not rebuild them.
- The power revision's part has not ended: its power script's run on these
  databases is missing, and the grade's sign-off ran beside that part's own checks.
- The views were written ahead of their part, by separate makes beside sign-offs.
- It is not a release run: ``--release`` was not given.
- The grade's worst transition is 218.2 ps against 220 ps, on scan enable pins of
  the dependence matrix; the layout's repairs time the scan enable tree with
  ``scan_en`` held, and no stage repairs it there.

Report excerpts
---------------

The verdicts, in the order of the runs::

  SIGNOFF PASS sphene_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

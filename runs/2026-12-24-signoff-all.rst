Sign-off of every database on the corrected testbench
=====================================================

The testbench now checks the counter-read edges around core reset that the APB side's
core-reset synchronizer gives (``doc/verification.rst``, section Mutants), and the
900 MHz grade is laid out with the synchronizer (``runs/2026-12-24-g900-loop-branch.rst``).
Every database was built from an empty build folder and signed off at commit 5e0b14f,
one part of ``make signoff`` after another in one checkout. Each gave SIGNOFF PASS and
every own check passed.

First attempt at fc7d53e
------------------------

``make signoff SIGNOFF_FLAGS="-j 10 --record"`` ran in a clean clone at fc7d53e, with
``build/`` on the development cache, from 16:51 UTC. The base (29 passed, +47.9 ps
setup, +1.92 ps hold, 78.72 mW), the ECO database (30 passed, ``frozen`` among them)
and the single-issue database (29 passed) gave SIGNOFF PASS. The run was cut at about
20:12 UTC, during the spare database's sign-off, when its machine was shut down, and
its build folder, reports and ``runs/signoff.csv`` rows went with it. The figures in
this paragraph were read from its log while it ran. Nothing below rests on them.

The run at 5e0b14f
------------------

The commits after fc7d53e changed CI's package install, the documents and the
Makefile, which split ``make signoff`` into parts (``signoff-base``, ``signoff-eco``,
``signoff-eco2``, ``signoff-spare``, ``signoff-metal``, ``signoff-lp``,
``signoff-g900``, ``signoff-views``) that it runs in that order. No design input
changed.

We cloned the repository at 5e0b14f into an empty folder and pointed its ``build/``
at an empty cache folder.

Layouts. ``make all`` (base), ``make eco2-gds``, ``make g900``, ``make metal``, ``make
spare spare-gds spare-picture``, ``make lp-spare`` and ``make eco eco-gds
eco-measure`` built every database from synthesis on, two or three at a time at 8
router threads each, from 20:21 to 21:05 UTC; the grade's sign-off began at 20:41,
beside the last of them. The closing figures and cell counts
of the base, the ECO, the single-issue layout with its hold stage and the grade came
out as recorded in ``runs/runs.csv`` (base-m2, eco-m2, eco2-m3 with eco2-h1, g900-m5),
the three spare stages added 634, 628 and 644 cells as before, and the routed pictures
of the base, the metal-change database and the grade are byte for byte those in
``doc/images/``.

Sign-offs. Each part ran as ``make signoff-PART SIGNOFF_FLAGS="-j 6 --record"``. A
part started when the sign-off verdict of the one before was out, so that part's own
checks ran beside the next sign-off; no two sign-offs ran at once. The
views ran ahead of their part: ``make views-g900`` beside the spare and
metal-change sign-offs, and the six others beside the ECO database's, each passing its views check
and its timing-model check (largest difference 0.58 to 0.87 ps, limit 5 ps).
``make signoff-views`` then found every view up to date and ended with exit 0 at
01:27 UTC. CI (``.ci/run`` at 5e0b14f, empty ``HOME``, system paths only) passed in
1,035 s beside the grade's sign-off.

=================  =====  ===============  =======================  ================  ========  ======
Part               Start  Verdict          Checks + faults          Setup / hold      Power     Make
=================  =====  ===============  =======================  ================  ========  ======
``signoff-g900``   20:41  PASS, 29 passed  1398 s + 429 s (4 of 4)  +6.1 / +3.64 ps   89.28 mW  exit 0
``signoff-spare``  21:12  PASS, 30 passed  1854 s + 395 s (5 of 5)  +57.6 / +3.16 ps  79.12 mW  exit 0
``signoff-metal``  21:50  PASS, 30 passed  1421 s + 417 s (4 of 4)  +71.1 / +2.19 ps  79.06 mW  exit 0
``signoff-lp``     22:21  PASS, 29 passed  1521 s + 369 s (5 of 5)  +64.8 / +1.34 ps  66.53 mW  exit 0
``signoff-base``   22:53  PASS, 29 passed  2874 s + 380 s (5 of 5)  +47.9 / +1.92 ps  78.72 mW  exit 0
``signoff-eco``    23:47  PASS, 30 passed  3060 s + 395 s (4 of 4)  +48.4 / +3.90 ps  78.72 mW  exit 0
``signoff-eco2``   00:45  PASS, 29 passed  1762 s + 374 s (4 of 4)  +54.8 / +6.13 ps  79.02 mW  exit 0
=================  =====  ===============  =======================  ================  ========  ======

Start times are UTC, on 24 December up to ``signoff-eco`` and on 25 December for
``signoff-eco2``. Sign-off's times are those it prints: the longest of its checks before ``goals``,
then the planted faults. Every part's make ended with exit 0, its own checks
included.

DEF and GDS hashes that each report names among its inputs
(``build/signoff/NAME/report.json``):

================  ==============================  ================================================================
Configuration     File                            sha256
================  ==============================  ================================================================
sphene_sch_900    ``g900/layout/12_finish.def``   ccdf29bc79de3d7531682c0fcd13f18d1c98fb91a2e068be86c644bed57d981d
sphene_sch_900    ``g900/layout/sphene_sch.gds``  109b11c453f306f10493ed8d2a8df882df0d92514a81566b4d0f8eb80a0f5e1b
sphene_sch_spare  ``eco2/hold/13_hold.def``       59b83d726f0044139509bd099a39446835163cbd4ea0dcdd665e0e45f6311b0c
sphene_sch_spare  ``spare/15_spare.def``          09d304f6a7caa6b4ec50c2b5392879ff182fd9452eb203e4c5ef9a1a94af1d93
sphene_sch_spare  ``spare/sphene_sch.gds``        63b295b9a324d011f202d31ef20e48249e69634b00c8fe7e687580d290866d02
sphene_sch_metal  ``metal/layout/12_finish.def``  203cbad00fc0b1c5ae0de2181189de59a1442610d89fc16fbe9889d664a49df1
sphene_sch_metal  ``metal/spare/15_spare.def``    064db25519799af81c14bcef2f8b43d43526709b688d5727594d9a1235cf196d
sphene_sch_metal  ``metal/spare/sphene_sch.gds``  639aafdb544560de72a8023438a8cb0670a5ade6ecae3a8be5d05235f41efa15
sphene_sch_lp     ``lp/spare/15_spare.def``       25546a70cbc173b213028b43b284c09f284844881fd3a8a3cb9bb69e39b37531
sphene_sch_lp     ``lp/spare/sphene_sch.gds``     634eb4efdde9d0e05c26511a88d06ba6b152bdc52f8b97ec948438f574774175
sphene_sch        ``layout/12_finish.def``        372d2d8bd7111e6bacda0518edb3cdf9371f9ca649e7b8bad151bc624cb2a993
sphene_sch        ``layout/sphene_sch.gds``       e5df34cdb41755745bcbf8242839c24e05a1e44aa2795f6a5f042dbdda64598c
sphene_sch_eco    ``eco/13_eco.def``              3b122c57786c0c48dfdbf19d7fdf61d6518e8fabf443d64d8d1659a7329bb861
sphene_sch_eco    ``eco/sphene_sch.gds``          bbe0a9b3a2ec3712ec73c2bf931a182168090b4713c7888f39ab031146d14597
sphene_sch_eco    ``layout/12_finish.def``        372d2d8bd7111e6bacda0518edb3cdf9371f9ca649e7b8bad151bc624cb2a993
sphene_sch_eco2   ``eco2/hold/13_hold.def``       59b83d726f0044139509bd099a39446835163cbd4ea0dcdd665e0e45f6311b0c
sphene_sch_eco2   ``eco2/hold/sphene_sch.gds``    e5869ac8edd30b8877ef12949cb0511843b5ecab60348bb06a8d8cdf643819ab
================  ==============================  ================================================================

The grade's own checks in ``signoff-g900`` (``make g900-checks``), on its routed
netlist: equivalence with the single-issue RTL proved (``EQUIVALENT``); scan shift of
all 7,758 scan flops in chains of 969 and 970; capture, 64 patterns and 496,512 bits
equal to the direct simulation; unknown outputs, none where a value is required;
SLVT 24.4% of 59,522 cells; hold buffers 3.40% of the cell area; capture timing by
class at SS and FF with no end below zero; the flow's clock report PASS (mean 293.2
ps at SS, port registers within 15.4 ps of their own mean); floorplan PASS, twice;
12 of 12 macros and 709 of 709 pins where the released outline has them; reset use
PASS.

What this run is not
--------------------

- It is not one uninterrupted ``make signoff``: the parts ran in another order, each
  as a make of its own, overlapping as above. Each part runs the same commands as
  the whole target.
- It is not a release run: ``--release`` was not given.

Report excerpts
---------------

The verdict of each sign-off, in the order of the run::

  SIGNOFF PASS sphene_sch_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_spare: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
  SIGNOFF PASS sphene_sch_eco2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The grade's report, check by check (``build/signoff/sphene_sch_900``)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 40 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  grid         7 of 7 items passed, 94 s
  PASS  equiv        6 of 6 items passed, 96 s
  PASS  placement    4 of 4 items passed, 104 s
  PASS  macros       7 of 7 items passed, 173 s
  PASS  lvs          7 of 7 items passed, 225 s
  PASS  crossings    10 of 10 items passed, 268 s
  PASS  rtl          7 of 7 items passed, 350 s
  PASS  parasitics   3 of 3 items passed, 524 s
  PASS  electrical   19 of 19 items passed, 525 s
  PASS  slack        69 of 69 items passed, 527 s
  PASS  corners      14 of 14 items passed, 527 s
  PASS  coverage     3 of 3 items passed, 614 s
  PASS  bench        16 of 16 items passed, 682 s
  PASS  routing      6 of 6 items passed, 987 s
  PASS  power        4 of 4 items passed, 1048 s
  PASS  drc          3 of 3 items passed, 1137 s
  PASS  ir           2 of 2 items passed, 1214 s
  PASS  gatesim      24 of 24 items passed, 1226 s
  PASS  mutants      2 of 2 items passed, 1289 s
  PASS  clocks       18 of 18 items passed, 1397 s
  PASS  exceptions   3 of 3 items passed, 1397 s
  PASS  constrained  26 of 26 items passed, 1398 s
  PASS  sdc          33 of 33 items passed, 1398 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       4 of 4 items passed, 429 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared

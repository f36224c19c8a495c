Release 1.2 run
===============

Release 1.2 is commit 20081b2. It adds the single-issue database (``make eco2``) and
its configuration, ``signoff/sphene_sch_eco2.toml``. The base and the final-figure ECO
are those of release 1.1.

Clean build
-----------

We cloned the repository at 20081b2 into an empty folder, pointed ``build/`` at an
empty cache folder and ran ``make all eco eco-gds eco2-synth eco2 eco2-gds`` with 8
threads. It ended with exit 0 after 21 minutes, beside the release check of the
single-issue configuration. Every database, netlist and GDS came out bit for bit equal
to those of the working build that the sign-offs below read:

================================  ==============
File                              SHA-256 (head)
================================  ==============
``synth/sphene_sch.v``            883aebe96c2d
``layout/12_finish.def``          f01eb138b6e3
``layout/sphene_sch.gds``         2cfa6394a9ba
``eco/13_eco.def``                3974b58493da
``eco/sphene_sch.gds``            06eec65fdb90
``eco2/synth/sphene_sch.v``       90810dce4b51
``eco2/14_eco2.def``              8631acc60ba7
``eco2/14_eco2.v``                2b242be79857
``eco2/14_eco2_chains.tsv``       0c4d78ccee99
``eco2/sphene_sch.gds``           8648eef5d37c
================================  ==============

The clean build did not run ``make signoff`` as one target, because its three
sign-offs would have overlapped the release checks below. The release checks of the
base and the ECO then ran in the clean checkout, on its own build. The single-issue
check had already run in the working build, whose files are the same.

Release checks
--------------

``signoff run CONFIG --release``, one configuration at a time.

==================  =========================  ============================================
Configuration       Build folder               Verdict
==================  =========================  ============================================
``sphene_sch_eco2`` working build              SIGNOFF PASS, 31 passed, faults 4 of 4,
                                               record 20 of 20, release true, nothing not run
``sphene_sch``      clean checkout's build     SIGNOFF PASS, 30 passed, faults 3 of 3,
                                               record 18 of 18, release true, nothing not run
``sphene_sch_eco``  clean checkout's build     SIGNOFF PASS, 31 passed, faults 3 of 3,
                                               record 19 of 19, release true, nothing not run
==================  =========================  ============================================

The last lines of the single-issue check::

  PASS  faults       4 of 4 items passed, 292 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sphene_sch_eco2: 31 passed; not applicable: antenna, rebuilt, levels

Own checks of the single-issue database
---------------------------------------

Run by make in the working build (``make eco2-checks views-eco2``). At 20081b2 the touch,
share and floorplan checks ran again, and the proofs, scan tests, capture report and
views were up to date by their content stamps from the same database and scripts
earlier in the session.

======================================  ==============================================
Check                                   Result
======================================  ==============================================
touch against the ECO database          10 instances (0.02%), 0 untouched cells moved
routed netlist against the patched RTL  EQUIVALENT
bit held at 0 against release 1.1 ECO   EQUIVALENT
scan shift                              PASS, 7,756 of 7,756 flops, chains 969 to 970
scan capture                            PASS, 7,756 of 7,756 flops, 496,384 bits
capture timing by class                 no end below zero at SS or FF
SLVT share                              PASS, 18.7% against 28%
hold buffers                            PASS, 2.02% of cell area against 8%
floorplan and chain balance             PASS, chains 969 970 970 970 969 969 969 970
views check                             PASS, 0 faults
model check                             PASS, 0.65 ps at most of 120 figures
local CI (empty HOME), 48d836a          passed in about 15 minutes
======================================  ==============================================

The unknown-output check ran once by hand on the patched RTL (``make xprop`` with the
patched files and a check folder of its own) and passed. It is not part of the
single-issue targets.

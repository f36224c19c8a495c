Release 1.4 run
===============

Release 1.4 changes the testbench, its single-issue patch, the own checks and the
planted faults. The bench now meets the mutant bars at five draws on both RTL
configurations, and the unknown-output check runs on the four routed netlists
(``runs/2026-12-22-mutant-draws.rst``). No RTL, constraint or layout script changed,
so the four databases are those of release 1.3.

The release run
---------------

We cloned the repository at 8f2faca into an empty folder beside the one that holds
the locked limits, pointed ``build/`` at an empty cache folder and ran, as one target::

  make signoff SIGNOFF_FLAGS=--release

It started at 19:20 UTC, with 8 threads for synthesis and the layout. For its first
minutes four mutant draws of the base ran beside it, and later CI.

================================  ==========================================================
Configuration                     Verdict (``--release``, nothing not run)
================================  ==========================================================
``sphene_sch``                    SIGNOFF PASS, 30 passed, faults 4 of 4, record 18 of 18
``sphene_sch_eco``                SIGNOFF PASS, 31 passed, faults 4 of 4, record 19 of 19
``sphene_sch_eco2``               SIGNOFF PASS, 31 passed, faults 5 of 5, record 20 of 20
``sphene_sch_900``                running when this record was written
================================  ==========================================================

Each configuration has one planted fault more than at release 1.3, the credit flop
whose reset is tied off, which the netlist unknown-output check catches. Mutants gave
29 of 30 and 20 of 20 at the default draw in each run, bench and coverage passed with
coverage at 100% of lines and branches, and the gate-level runs of the new bench
passed on the synthesized and routed netlists from three random starts and from all
ones.

Released databases
------------------

The ten files of the release 1.2 record came out bit for bit the same:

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

A build of all four databases from 72ea499 on the same machine at the start of the
work gave these ten files and the grade's four of the release 1.3 record
(``g900/synth/sphene_sch.v`` 3f5c221367df, ``g900/layout/12_finish.def``
708f07b0d80d, ``g900/layout/12_finish.v`` 50d94d664556, ``g900/layout/sphene_sch.gds``
590b096e186d).

Unknown outputs in the run
--------------------------

``make xprop-netlist`` passed in the release run on each netlist reached so far::

  xprop netlist: base, 5 scenarios, 67525 samples, 0 with an unknown output that must be known, 0 that differ from RTL, 12 unknowns traced
  xprop netlist: eco, 5 scenarios, 67525 samples, 0 with an unknown output that must be known, 0 that differ from RTL, 12 unknowns traced
  xprop netlist: eco2, 5 scenarios, 67525 samples, 0 with an unknown output that must be known, 0 that differ from RTL, 12 unknowns traced

CI
--

``.ci/run`` with an empty ``HOME`` passed on 500a0c9 in 675 s, beside the release
run. That commit differs from 8f2faca only in documents and run records.

A rehearsal of ``make signoff SIGNOFF_FLAGS=--release`` from a clone of 72ea499 (the
release 1.3 bench) passed the base and the ECO configurations and was stopped during
the single-issue checks to free the cores.

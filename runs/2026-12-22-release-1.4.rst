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

It started at 19:20 UTC, with 8 threads for synthesis and the layout. Four mutant
draws of the base ran beside it for its first minutes, and CI later. It built the four
databases and passed the base, the ECO and the single-issue configuration with every
own check, and then failed the grade's bench in 1 h 45 min::

  FAIL  bench        15 of 16 items passed, 120 s
        fail run/test=resets: BENCH FAIL, after: resets: counter read right after core reset    failed, data 0

The run log shows the cause, one failed check of the new core reset sweep::

  ERROR at 8933.410 ns, edge 8033: core reset sweep did not span the counter read

The sweep ran a fixed 36 ``clk`` steps, which span four and a half ``pclk`` cycles at
1.25 ns but only four at the grade's 1.111 ns, so too few reads completed after the
reset. This is the bench's own check that its sweep reached the end of the read,
not a fault of the RTL. Commit aa1516d derives the step count from the clock
period (41 at 1.111 ns, 36 at 1.25 ns). The base's ``test=resets`` log came out line
for line the same, and the grade's bench then passed.

We stopped the run during the grade's sign-off, updated the same clone to aa1516d,
whose files differ from 8f2faca only in the bench and documents, and ran in it the
rest of the target's recipe::

  make g900 g900-design            (nothing rebuilt)
  signoff run signoff/sphene_sch_900.toml --release
  make g900-checks
  make views views-eco2 views-g900

These ended with exit 0 at 21:45 UTC, 28 minutes later. Beside them, the checks that
read the bench ran again on the other three configurations at aa1516d
(``--only bench,coverage,mutants,gatesim``, which sign-off does not allow with
``--release``), and all passed.

================================  ======================  ==========================================================
Configuration                     Commit                  Verdict (``--release``, nothing not run)
================================  ======================  ==========================================================
``sphene_sch``                    8f2faca                 SIGNOFF PASS, 30 passed, faults 4 of 4, record 18 of 18
``sphene_sch_eco``                8f2faca                 SIGNOFF PASS, 31 passed, faults 4 of 4, record 19 of 19
``sphene_sch_eco2``               8f2faca                 SIGNOFF PASS, 31 passed, faults 5 of 5, record 20 of 20
``sphene_sch_900``                aa1516d                 SIGNOFF PASS, 30 passed, faults 4 of 4, record 19 of 19
================================  ======================  ==========================================================

The grade's figures equal those of release 1.3: setup +8.5 ps, hold +5.4 ps, power
88.4 mW. Each configuration has one planted fault more than at release 1.3, the credit
flop whose reset is tied off, which the netlist unknown-output check catches. Mutants
gave 29 of 30 and 20 of 20 at the default draw in each run, coverage was 100% of lines
and branches, and the gate-level runs of the new bench passed on the synthesized and
routed netlists from three random starts and from all ones.

So release 1.4 is signed off from one clean build, but not from one uninterrupted
run of the target at one commit. The base, ECO and single-issue verdicts are from
8f2faca, whose bench runs at 1.25 ns line for line as that of aa1516d.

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

The grade's four files of the release 1.3 record came out the same too:
``g900/synth/sphene_sch.v`` 3f5c221367df, ``g900/layout/12_finish.def``
708f07b0d80d, ``g900/layout/12_finish.v`` 50d94d664556 and
``g900/layout/sphene_sch.gds`` 590b096e186d. A build of all four databases from
72ea499 at the start of the work, on the same machine, gave the same fourteen files.

Own checks in the run
---------------------

=================================  ==============  ==============  ==============  ==============
Check                              Base            ECO             Single-issue    900 MHz
=================================  ==============  ==============  ==============  ==============
unknown outputs, routed netlist    PASS            PASS            PASS            PASS
unknown outputs, RTL               PASS                            PASS            PASS
scan shift, flops                  7,753           7,753           7,756           7,756
scan capture, 64 patterns, bits    496,192         496,192         496,384         496,384
SLVT share (limit 28%)             18.7%           18.7%           18.7%           20.3%
hold buffers (limit 8% of area)    2.02%           2.02%           2.02%           2.29%
views, model check                 PASS, 0.65 ps   PASS, 0.66 ps   PASS, 0.65 ps   PASS, 0.45 ps
=================================  ==============  ==============  ==============  ==============

The equivalence proofs, touch counts, capture timing, clock tree and floorplan checks
passed as at release 1.3. Each netlist check printed::

  xprop netlist: NAME, 5 scenarios, 67525 samples, 0 with an unknown output that must be known, 0 that differ from RTL, 12 unknowns traced

CI
--

``.ci/run`` with an empty ``HOME`` passed on 500a0c9 in 675 s, beside the release
run, and on 1c659dc, which holds the bench fix and this record, in 669 s alone.

A rehearsal of ``make signoff SIGNOFF_FLAGS=--release`` from a clone of 72ea499 (the
release 1.3 bench) passed the base and the ECO configurations and was stopped during
the single-issue checks to free the cores.

Release 1.3 run
===============

Release 1.3 adds the 900 MHz grade, ``build/g900``, signed off under
``signoff/sphene_sch_900.toml``. The base, the final-figure ECO and the single-issue
database are those of release 1.2 and rebuild bit for bit.

The release run
---------------

We cloned the repository at b90c29d into an empty folder beside the one that holds
the locked limits, pointed ``build/`` at an empty cache folder and ran, as one target::

  make signoff SIGNOFF_FLAGS=--release

It builds the four databases from synthesis, runs ``signoff run CONFIG --release`` on
each configuration in turn, every own check of each database and the hand-off views
of all four. It ended with exit 0 after 1 h 49 min 46 s (11:35 to 13:25 UTC), with 10.3
GB of peak memory and 8 threads for the layout and synthesis. For its first 22
minutes, the rehearsal of the last part described below ran beside it.

================================  ==========================================================
Configuration                     Verdict (``--release``, nothing not run)
================================  ==========================================================
``sphene_sch``                    SIGNOFF PASS, 30 passed, faults 3 of 3, record 18 of 18
``sphene_sch_eco``                SIGNOFF PASS, 31 passed, faults 3 of 3, record 19 of 19
``sphene_sch_eco2``               SIGNOFF PASS, 31 passed, faults 4 of 4, record 20 of 20
``sphene_sch_900``                SIGNOFF PASS, 30 passed, faults 3 of 3, record 19 of 19
================================  ==========================================================

Not applicable in every run: ``antenna`` (the kit has no antenna rules), ``rebuilt``
and ``levels`` (no hardened block), and ``frozen`` for the base and the grade, which
freeze nothing. The last lines of the grade's check::

  PASS  slack        69 of 69 items passed, 236 s
  PASS  ir           2 of 2 items passed, 534 s
  PASS  clocks       18 of 18 items passed, 840 s
  PASS  faults       3 of 3 items passed, 291 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sphene_sch_900: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade's figures equal those recorded in ``runs/signoff.csv`` from the sign-off of
``runs/2026-12-22-g900-signoff.rst``: setup +8.5 ps (``func``, SS), hold +5.4 ps (FF),
capture setup +263.0 / +341.2 ps and hold +17.7 / +5.4 ps at SS / FF, power 88.4 mW
(70.5 mW in the macros), static drop 1.44% (10.1 mV), clock latency 268.1 ps, skew
38.9 ps, port skew 14.9 ps.

Released databases
------------------

Every file of the release 1.2 record came out bit for bit the same:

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

The grade's files, for the next release to compare with:

================================  ==============
File                              SHA-256 (head)
================================  ==============
``g900/synth/sphene_sch.v``       3f5c221367df
``g900/layout/12_finish.def``     708f07b0d80d
``g900/layout/12_finish.v``       50d94d664556
``g900/layout/sphene_sch.gds``    590b096e186d
================================  ==============

A second build of the grade at 4 threads (below) gave the same four files.

Own checks in the run
---------------------

=================================  ==============  ==============  ==============  ==============
Check                              Base            ECO             Single-issue    900 MHz
=================================  ==============  ==============  ==============  ==============
routed netlist against its RTL     EQUIVALENT                      EQUIVALENT      EQUIVALENT
                                                                   (patched RTL)   (patched RTL)
ECO netlist against the base's                     EQUIVALENT
bit held at 0 against the ECO                                      EQUIVALENT
scan shift, flops                  7,753           7,753           7,756           7,756
scan capture, 64 patterns, bits    496,192         496,192         496,384         496,384
unknown outputs after reset        PASS (RTL)                      PASS            PASS
                                                                   (patched RTL)   (patched RTL)
SLVT share (limit 28%)             18.7%           18.7%           18.7%           20.3%
hold buffers (limit 8% of area)    2.02%           2.02%           2.02%           2.29%
touched instances (limit 3%)                       55, 0.10%       10, 0.02%
capture timing by class            no end < 0      no end < 0      no end < 0      no end < 0
clock tree, port registers         PASS                                            PASS, 14.6 ps
floorplan and scan targets         PASS            PASS            PASS            PASS, 52.2%
                                                                                   in the region
outline, macros, pins of 1.2                                                       12 of 12,
                                                                                   709 of 709
views, model check                 PASS, 0.65 ps   PASS, 0.66 ps   PASS, 0.65 ps   PASS, 0.45 ps
=================================  ==============  ==============  ==============  ==============

Runs that did not count
-----------------------

Two earlier tries of the same target were stopped or failed, and are kept here because
they changed what the release ran.

- A clone of 642f974 in a cache folder ran the base's release check to SIGNOFF PASS
  with 29 passed and ``lock`` not applicable, because no locked limits lie beside a
  folder there. We stopped it during the ECO's check and cloned again beside the
  locked limits, so that the release compares them.
- A clone of 749d3c9 beside the locked limits ran the base, ECO and single-issue release checks to
  SIGNOFF PASS (30, 31 and 31 passed), and then failed in ``make eco2-checks``
  after 1 h 20 min: the held-bit proof hashed ``build/eco2/held/14_eco2_held.v``
  before any rule had written it (``sha256sum: ... No such file or directory``).
  Release 1.2 had run that proof by hand, where the file already stood. Commit b90c29d
  makes both netlists prerequisites of the proof's stamp. In the same failed build,
  ``make eco2-checks``, then the grade at 4 threads, its checks and the views of all
  four databases ran to exit 0 in 22 minutes before the release run above got there.

CI
--

``.ci/run`` with an empty ``HOME`` passed on 642f974 in 599 s beside the stopped first
try and a placement probe, and on 4054175, which holds this record, in 560 s alone,
against the aim of about 20 minutes. Later commits change documents, run records
and the held-bit proof's make rule, which CI does not run.

Release 1.5 run
===============

Release 1.5 adds two databases: the spare database ``sphene_sch_spare`` (32 spare
groups in the single-issue database, an all-layer change) and the metal-change
database ``sphene_sch_metal`` (``CLASS_EN`` bit 5, ``DRAIN``, in metal only with 17
of those spares). No RTL, constraint, flow script, ECO script or single-issue patch
of the four released databases changed.

The release run
---------------

We cloned the repository at f6bdeb0 into an empty folder beside the one that holds
the locked limits, pointed ``build/`` at an empty cache folder and ran, as one target::

  make signoff SIGNOFF_FLAGS=--release

It started at 00:42 UTC, with 8 threads for synthesis and the layout, and CI ran
beside it for its first 16 minutes. It ended with exit 0 at 04:02 UTC, after 3 h 20 min,
with every configuration at SIGNOFF PASS under ``--release`` and every own check and
view check passing. Release 1.5 is therefore one uninterrupted run of the target at
one commit.

================================  ==========================================================
Configuration                     Verdict (``--release``, nothing not run)
================================  ==========================================================
``sphene_sch``                    SIGNOFF PASS, 30 passed, faults 4 of 4, record 18 of 18
``sphene_sch_eco``                SIGNOFF PASS, 31 passed, faults 4 of 4, record 19 of 19
``sphene_sch_eco2``               SIGNOFF PASS, 31 passed, faults 5 of 5, record 20 of 20
``sphene_sch_900``                SIGNOFF PASS, 30 passed, faults 4 of 4, record 19 of 19
``sphene_sch_spare``              SIGNOFF PASS, 31 passed, faults 5 of 5, record 19 of 19
``sphene_sch_metal``              SIGNOFF PASS, 32 passed, faults 4 of 4, record 19 of 19
================================  ==========================================================

Setup and hold slack at sign-off: base +65.2 / +6.0 ps, ECO +65.3 / +4.0 ps,
single-issue +56.0 / +4.0 ps, grade +8.5 / +5.4 ps, spare and metal +55.9 / +3.7 ps.
Power at the workload: 78.5 mW for the first three, 88.4 mW for the grade and 78.6 mW
for spare and metal.

Released databases
------------------

The fourteen files of the release 1.4 record came out bit for bit the same:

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
``g900/synth/sphene_sch.v``       3f5c221367df
``g900/layout/12_finish.def``     708f07b0d80d
``g900/layout/12_finish.v``       50d94d664556
``g900/layout/sphene_sch.gds``    590b096e186d
================================  ==============

The new databases came out the same as in the development build of the sign-off runs
in ``runs/2026-12-22-spare-cells.rst`` and ``runs/2026-12-22-metal-drain.rst``:

================================  ================================================================
File                              SHA-256
================================  ================================================================
``spare/15_spare.def``            c47dabce1f3c7f68c28ebb758e9fa94644ea589324967238fb4bf37b9dcd3966
``spare/15_spare.v``              2bde0b1ebeb232c3fa345e280fb02c3618ec25b08a28babd1896c8a9587f8198
``spare/sphene_sch.gds``          7520a6b45a2e8a55872ec824e8f13b766f757632a5b9849d102174f216208130
``spare/15_spare_chains.tsv``     c7d30e7dcb22 (head)
``metal/16_metal.def``            c7ff40a5c2722af5c3e6555e067ef2774a905bb0043c31aa7139a9285ab3c1f5
``metal/16_metal.v``              f75db1e0e46957a08aae006cd07461076cfcf1d63b4779dae65823158a4c11e6
``metal/sphene_sch.gds``          5d94f8c8d698f4931bd9187de4befeda318bb3931780353f8c87d6135f451f1b
================================  ================================================================

Own checks in the run
---------------------

- Unknown outputs on all six routed netlists: 67,525 samples each, 0 unknown where a
  value is required, 0 differences from the RTL (the metal database with the readies
  taken from the later of both resets).
- Scan capture passed on all six netlists, scan shift through every chain.
- Equivalence: the routed base, the ECO against the base, the single-issue netlist and
  its held copy, the grade, the spare copy and the metal copy and its held copy, each
  ``Verdict: EQUIVALENT``.
- ``spare reach``, ``spare leaf`` (65 flops) and ``metal only`` (310,625 components
  unchanged, 29 nets rerouted) passed.
- Views of all six databases passed their checks, models within 0.65 ps (0.45 ps for
  the grade).

Not checked
-----------

- CI ran beside the release, so its 940 s are on a loaded machine.
- The spare and metal databases have not been used by a top.

CI
--

``.ci/run`` with an empty ``HOME`` passed on f6bdeb0 in 940 s, beside the release
run.

Release 1.0 run
===============

We cloned the repository at commit 5e197d8 into an empty folder, pointed ``build/``
at an empty cache folder and ran ``make signoff`` with 8 threads. It started at
13:58:55 UTC and ended at 15:11:41 UTC with exit 0, 72 minutes in all. The run
synthesized the RTL, built the base layout to GDS, ran the base sign-off and the
project's checks on it, built the ECO on a copy of the routed base, ran the ECO
sign-off and the ECO checks, and wrote the hand-off views of both databases.

Verdicts
--------

======================================  ==========================================
Step                                    Result
======================================  ==========================================
base sign-off                           SIGNOFF PASS, 29 passed, record 18 of 18
ECO sign-off                            SIGNOFF PASS, 30 passed, record 19 of 19
unknown outputs after reset (RTL)       PASS
scan shift, base and ECO netlists       PASS, 7,753 of 7,753 flops, chains 969 to 970
SLVT share, base and ECO                PASS, 18.7% against 28%
hold buffers, base and ECO              PASS, 2.02% of cell area against 8%
clock tree check                        PASS
floorplan check, placed and routed      PASS
floorplan check, ECO                    PASS
ECO touch                               55 instances (0.10%), 0 untouched cells moved
ECO netlist against base netlist        EQUIVALENT
views check, base and ECO               PASS, 0 faults
model check, base and ECO               PASS, 0.65 and 0.66 ps at most of 120 figures
======================================  ==========================================

The record check compared each run's main figures with ``runs/signoff.csv`` and
found all within 2%. The layout was the same as in the runs recorded before: the
base had 52,770 cells and 7,389.9 um2 of cells, and the ECO 52,777 cells with the
same 7 delay cells and 48 resized drivers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (5 ps, 300 ps)
     - ECO (10 ps, 220 ps)
   * - setup slack, worst mode and corner (SS)
     - +65.2 ps
     - +65.3 ps
   * - hold slack, worst mode and corner (FF)
     - +6.0 ps
     - +4.0 ps
   * - worst transition, functional mode (SS, TT, FF)
     - 255.7, 170.8, 136.4 ps
     - 195.8, 140.0, 123.2 ps
   * - worst transition, shift mode (SS, TT, FF)
     - 255.7, 170.8, 136.4 ps
     - 195.8, 140.0, 123.2 ps
   * - static drop, worst rail
     - 2.32%
     - 2.32%
   * - power at the workload
     - 78.5 mW
     - 78.5 mW
   * - outline
     - 16,977 um2
     - 16,977 um2
   * - changes against the base (sign-off frozen check)
     -
     - 7 added, 48 resized, 30 moved, 108 nets rerouted
   * - DRC, router violations
     - 0, 0
     - 0, 0

The flow's own timing after routing read +55.6 ps of setup at SS and +6.2 ps of
hold at FF, as in run route-main-3. At the final figures the ECO's measurement
script read the base at +1.18 ps of hold and 268.4 ps of worst transition, and the
ECO database at +4.48 ps and 198.7 ps.

Views
-----

============  ========  ========
Folder        Base      ECO
============  ========  ========
all views     403 MB    404 MB
GDS           119 MB    119 MB
SPEF, each    93 MB     93 MB
Liberty       1.9 MB    1.9 MB
abstract LEF  156 kB    156 kB
============  ========  ========

Most of each folder is the three SPEF files, which are copies of one extraction
named by corner. The model check compared 40 figures a corner (setup and hold at
lane, tag and APB inputs, clock-to-output at the issue outputs) between each model
and the block timed in the same session. The largest difference was 0.65 ps for the
base and 0.66 ps for the ECO. In those sessions the model SDC has no driving cell,
so the inputs arrive on an ideal edge. The fast corner then read a worst hold slack
of -0.7 ps (base) and -5.3 ps (ECO) in the session's log. These are not sign-off
figures, and ``doc/integration.rst`` tells the top to check hold at the lane inputs
against the models with its own drivers.

Release checks
--------------

After ``make signoff`` we ran ``signoff run --release`` on the same build, one
configuration at a time. It asks that nothing is open: ``signoff/pending`` is empty,
and every check ran again on the built databases.

=============  ===============================  =========  =======  =======================
Database       Command                          Started    Minutes  Verdict
=============  ===============================  =========  =======  =======================
base           ``signoff run`` on               15:14 UTC  30       SIGNOFF PASS, 29 passed
               ``signoff/sphene_sch.toml``
               ``--release``
ECO            ``signoff run`` on               15:44 UTC  34       SIGNOFF PASS, 30 passed
               ``signoff/sphene_sch_eco.toml``
               ``--release``
=============  ===============================  =========  =======  =======================

The tail of the ECO run::

  PASS  frozen       8 of 8 items passed, 436 s
  PASS  sdc          23 of 23 items passed, 2059 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... setup_slack_ns=0.065252 hold_slack_ns=0.003955 ... cells_touched=85
  SIGNOFF PASS sphene_sch_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true`` and an empty list of checks not run. The
figures equal those of ``make signoff``. Not applicable in both: antenna (the kit
has no antenna rules), rebuilt (no committed view is compared), levels (no
hardened block below this one) and faults (no planted fault is listed). The base
configuration freezes nothing, so frozen is not applicable there too.

Not run or not checked
----------------------

- The macros have a typical view only, so every path through them, the power and
  the drop are estimates in both sign-offs.
- Scan capture mode is not a signed-off mode and was not simulated.
- The model check compares the models with the block timed from the flow's own
  extraction, not with the sign-off command's parasitics.

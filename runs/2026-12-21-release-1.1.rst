Release 1.1 run
===============

We cloned the repository at commit 62034a6 into an empty folder, pointed ``build/``
at an empty cache folder and ran ``make signoff`` with 8 threads. It started at
19:23:24 UTC and ended at 21:28:42 UTC with exit 0, 125 minutes in all. Against
release 1.0 the run adds the ``capture`` mode to both sign-offs, the planted faults
that sign-off plants and checks, the capture pattern test and the capture timing
report on both databases, and the equivalence run of the routed base netlist with
the RTL. Synthesis, layout and the ECO are unchanged. The run took 53 minutes more
than release 1.0's 72. The timing audits of the three modes took 37 to 38 minutes
in each sign-off and the faults check about 10, and the continuous-integration run
(the first 10 minutes) and the base release check (the last 10) shared the machine
with it.

Verdicts
--------

======================================  ==============================================
Step                                    Result
======================================  ==============================================
base sign-off                           SIGNOFF PASS, 30 passed, faults 3 of 3, record 18 of 18
ECO sign-off                            SIGNOFF PASS, 31 passed, faults 3 of 3, record 19 of 19
unknown outputs after reset (RTL)       PASS
scan shift, base and ECO netlists       PASS, 7,753 of 7,753 flops, chains 969 to 970
scan capture, base and ECO netlists     PASS, 7,753 of 7,753 flops, 496,192 bits each
capture timing report, base and ECO     no end below zero at SS or FF
routed base netlist against the RTL     EQUIVALENT
SLVT share, base and ECO                PASS, 18.7% against 28%
hold buffers, base and ECO              PASS, 2.02% of cell area against 8%
clock tree check                        PASS
floorplan check, placed and routed      PASS
floorplan check, ECO                    PASS
ECO touch                               55 instances (0.10%), 0 untouched cells moved
ECO netlist against base netlist        EQUIVALENT
views check, base and ECO               PASS, 0 faults, capture SDC in both folders
model check, base and ECO               PASS, 0.65 and 0.66 ps at most of 120 figures
======================================  ==============================================

The layout was the same as in release 1.0: the base had 52,770 cells and 7,389.9 um2
of cells, and the ECO 52,777 cells with the same 7 delay cells and 48 resized
drivers. The flow's own timing after routing read +55.6 ps of setup at SS and
+6.2 ps of hold at FF, as before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (5 ps, 300 ps)
     - ECO (10 ps, 220 ps)
   * - setup slack, worst mode and corner (func, SS)
     - +65.2 ps
     - +65.3 ps
   * - hold slack, worst mode and corner (FF, the same end in all three modes)
     - +6.0 ps
     - +4.0 ps
   * - capture setup slack, SS / TT / FF
     - +289.8 / +336.7 / +365.3 ps
     - +290.1 / +336.7 / +365.3 ps
   * - capture hold slack, SS / TT / FF
     - +14.3 / +9.1 / +6.0 ps
     - +10.7 / +7.5 / +4.0 ps
   * - worst transition in each mode (SS, TT, FF)
     - 255.7, 170.8, 136.4 ps
     - 195.8, 140.0, 123.2 ps
   * - static drop, worst rail
     - 2.32%
     - 2.32%
   * - power at the workload
     - 78.5 mW
     - 78.5 mW
   * - timed ends over the three modes, exceptions
     - 49,821, 15
     - 49,821, 15
   * - changes against the base (sign-off frozen check)
     -
     - 7 added, 48 resized, 30 moved
   * - planted faults caught
     - 3 of 3
     - 3 of 3
   * - DRC, router violations
     - 0, 0
     - 0, 0

Release checks
--------------

After ``make signoff`` we ran ``signoff run --release`` on the same build, one
configuration at a time.

=============  ===============================  =========  =======  =======================
Database       Command                          Started    Minutes  Verdict
=============  ===============================  =========  =======  =======================
base           ``signoff run`` on               21:18 UTC  48       SIGNOFF PASS, 30 passed
               ``signoff/sphene_sch.toml``
               ``--release``
ECO            ``signoff run`` on               22:08 UTC  47       SIGNOFF PASS, 31 passed
               ``signoff/sphene_sch_eco.toml``
               ``--release``
=============  ===============================  =========  =======  =======================

The tail of the base run::

  PASS  faults       3 of 3 items passed, 622 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... setup_slack_ns=0.065235 hold_slack_ns=0.005961 timed_endpoints=49821 exceptions=15 ...
  SIGNOFF PASS sphene_sch: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The tail of the ECO run::

  PASS  faults       3 of 3 items passed, 306 s
  PASS  record       19 of 19 items passed, 0 s
  figures: ... setup_slack_ns=0.065252 hold_slack_ns=0.003955 timed_endpoints=49821 ... cells_touched=85
  SIGNOFF PASS sphene_sch_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``release: true`` and an empty list of checks not run, and their
figures equal those of ``make signoff``. Not applicable in both: antenna (the kit
has no antenna rules), rebuilt (no committed view is compared) and levels (no
hardened block below this one). The base configuration freezes nothing, so frozen
is not applicable there too. The faults check, not applicable in release 1.0,
passes in both. The base release check started while ``make signoff`` was still
writing the views, after both sign-offs of the run had ended. The continuous
integration script passed on commit 62034a6 (10 minutes) and on the README commit
after it (15 minutes, beside the ECO release check).

Not run or not checked
----------------------

- The macros have a typical view only, so every path through them, the power and
  the drop are estimates in both sign-offs.
- Capture is timed and simulated at the scan clock's period only. The capture test
  compares two copies of one netlist, so it shows load, capture and unload agree,
  not that the captured function is right, which the equivalence proofs cover.
- The model check compares the models with the block timed from the flow's own
  extraction, not with the sign-off command's parasitics.
- One sign-off mutant (17, the test-mode input of the APB reset synchronizer's
  bypass held at 1) survives, as in release 1.0. The verification plan explains why
  no port can show it.

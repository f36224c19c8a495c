Core reset on the APB side: two-flop synchronizer, rebuild and sign-off
=======================================================================

The APB unit took the output of its core-reset synchronizer, which asserts
asynchronously, as data in ``read_pending``, ``snapshot_request``, ``snapshot_index``,
``ready_reg``, ``error_reg`` and ``read_data_reg``. A core reset near a ``pclk`` edge
could split them: an access left open for good, completed twice, or ended OKAY with
zeroed bits. Zero-delay simulation gives every flop the same value at an edge, so no
bench run showed it.

The change
----------

- ``rtl/sphene_sch_apb.sv``: the synchronizer's output passes
  ``u_apb.u_core_reset_qual`` (``sphene_sch_sync``, two flops, on the APB clock) and
  a test-mode bypass (``sphene_sch_test_mux``) before the counter-read decisions.
- ``rtl/sphene_sch_lane_input.sv``: ``lane1_entry`` chose its entry on ``transfer0``,
  which holds ``!rst``. It now reads ``dec0_valid && ready0_reg``. Lane 1 loads only on
  a transfer, which core reset stops at its clock gate, so no port changes.
- Every other use of a reset synchronizer's output is a synchronous reset that the
  register takes again at the next edge, a synchronizer's first stage
  (``u_class_en_sync``), or an output AND (``dec*_ready``, ``iss*_valid``,
  ``apb_pready``, ``apb_pslverr``, ``apb_prdata``), as the reset-use check below lists.

The edges, as *Sphene-SCH interface*, section Resets, now states them: core reset is
seen on the APB side at the ``pclk`` edges from the third after ``rst_n`` falls to the
fourth after it rises. A counter read whose ``apb_pready`` rises by the second edge
after ``rst_n`` falls completes normally; any other read in progress ends with
``apb_pslverr`` at the fourth edge; a read that starts within four edges after
``rst_n`` rises ends with ``apb_pslverr``. Test mode is unchanged.

Checks written for it
---------------------

``make reset-use`` (``checks/reset_use.py``) traces each reset synchronizer's output
through the gate netlist with the functional case constants and classes every
register it reaches.

========================================  ======================================================
Netlist                                   Result
========================================  ======================================================
synthesis of the RTL before the change    FAIL: 12 APB registers (``read_pending``,
                                          ``snapshot_request``, ``ready_reg``, ``error_reg``,
                                          ``snapshot_index[3:0]``, ``read_data_reg[3:0]``) and
                                          six ``lane1_entry`` bits take a reset as data
synthesis after both changes              PASS: core reset reaches 521 registers as a
                                          synchronous reset and four outputs; the APB side's
                                          copy reaches only ``u_core_reset_qual``; the APB
                                          reset 41 synchronous resets, the four first stages of
                                          ``u_class_en_sync`` and 34 outputs
routed base, ECO, single-issue, spare,    PASS (``make signoff`` steps; see below)
metal-change and power-revision netlists
========================================  ======================================================

The planted fault ``core_reset_taken_as_data`` (``tests/faults/reset_qualifier.py``)
points the four decisions back at the unsynchronized output; sign-off's faults check
runs it and ``make reset-use`` fails on it.

The locked bench checks the old edges: reads set up at the first and second ``pclk``
edge after ``rst_n`` rises end with ``apb_pslverr`` and the third completes, and a
read whose ``apb_pready`` rises after the reset asserted ends with ``apb_pslverr``. No
design that samples the reset can meet the second: a reset in the last ``pclk`` cycle
before ``apb_pready`` rises cannot reach the decision through two flops. On the mended
RTL its ``test=resets`` fails (39 checks), and sign-off's coverage, mutant and
gate-level checks, which need the clean bench, fail with it. ``tb/pending`` lists the
four items; the lock allows it, and the verdict of every configuration is at best
SIGNOFF OPEN.

``checks/bench_edges.patch`` moves those checks by the synchronizer's two ``pclk``
cycles and changes no other: the reads at edges 1 to 4 end with ``apb_pslverr`` and
the read at edge 5 completes; the sweep compares each read's ``apb_pready`` edge with
the reset time plus two ``pclk`` periods, and its span thresholds move by the same 16
``clk`` steps; the core reset before those reads spans at least two ``pclk`` edges;
and the reads after a reset wait four ``pclk`` cycles instead of one or three. On the
RTL before the change the moved ``test=resets`` fails with 27 checks (reads at edges 3
and 4 complete, 24 sweep reads end with ``apb_pslverr`` though the reset was seen after
``apb_pready``, and the sweep's span check); after it, it passes: 8 reads refused, 8 completed after the reset
and 20 before it.

``make bench-edges`` runs the moved ``test=resets`` in the simulator on a design
file's sources; it passes on the base, single-issue, twice-patched and thrice-patched
sources. ``make bench-moved`` runs sign-off's bench, coverage, mutant and gate-level
checks on a copy of a configuration whose design file names the moved bench (its own
name, ``moved_...``, so that no pending row covers it):

==================  =====================  ==========  =====================  ==============
Configuration       bench                  coverage    mutants (default)      gate level
==================  =====================  ==========  =====================  ==============
base                16 of 16               3 of 3      30/30, 20/20           24 of 24
single-issue        16 of 16               3 of 3      30/30, 20/20           24 of 24
metal change        16 of 16               3 of 3      30/30, 20/20           24 of 24
power revision      16 of 16               3 of 3      29/30, 20/20           24 of 24
==================  =====================  ==========  =====================  ==============

Mutant draws on the moved bench (``signoff run ... --only mutants --seed N -j 2``):
base seeds 1 to 4 caught 29, 29, 30 and 30 of 30 and 20 of 20 in control. The
survivors are those already argued in *Sphene-SCH verification plan*, section Mutants:
pin B2 of ``u_apb.u_core_reset_sync.u_bypass.u_select`` held at 1 (seed 1) and bit 1
of the address in the counter decode's compare with 0x100 (seed 2). The power
revision's draws are below.

Layouts
-------

The change moved every base layer, and the synthesis of the mended base no longer
holds the nets on which the single-issue ECO (``eco/eco2.tcl``) and the metal-only
``DRAIN`` change (``eco/metal.tcl``) were built: ``eco2.tcl`` stopped at its first net,
``_12731_``, now driven by an inverter, and cone matching found no net in the new
synthesis with the fanin of the old half-term (best match 95% of its 3,442 source
registers). Both databases are therefore implemented afresh from their patched RTL
at the final figures, with the power revision's repair settings, and the metal change
takes the spare stage. Flow figures at SS (setup) and FF (hold) on the routed layout:

==============  ==============================================================  =========  ========
Run             Settings and outcome                                            Setup      Hold
==============  ==============================================================  =========  ========
base-m1         base settings; die grown to 17,144 um2 (goal 17,000) and no     +58.2 ps   +5.7 ps
                port buffer on ``scan_in[6]``; sign-off FAIL on both
base-m2         ``flow/base/settings.tcl``: release outline (401 x 2807,        +41.3 ps   +4.5 ps
                46.4% at the start) and port buffers kept; 55,351 cells
eco-m2          ``eco/eco.tcl`` on base-m2: 29 upsized, 9 delay cells,          +41.6 ps   +4.1 ps
                38 instances touched (0.07%), worst transition 197.3 ps
eco2-m1         single-issue, new implementation; route stopped: a scan-in      -          -
                pin behind a CKINVDC repeater taken for an unconstrained end
eco2-m2         same, with the endpoint check fixed                             +45.6 ps   +2.4 ps
metal-m1        twice-patched RTL, new implementation, then spares              +76.4 ps   +5.6 ps
lp-m1           power revision with its released settings, then spares          +64.5 ps   +6.1 ps
lp-m2           lp-m1 with spare flops on the leaf whose buffer is nearest      +64.5 ps   +6.1 ps
g900-m1         900 MHz grade, released settings: -37.4 ps at placement,        -68.7 ps   -
                -51.1 ps after the tree, -84.7 ps on global routes, -68.7 ps
                after repair; detailed routing not started (limit -30 ps)
g900-m2         g900-m1 with the tree's skew bound at 15 ps: the tree came      -68.7 ps   -
                out the same (46 ps skew), so the setting was taken back
==============  ==============================================================  =========  ========

The grade's worst path runs from ``u_dep_matrix.cleared[30]`` to
``u_release.memory_issued``, two ungated leaves 46 ps apart in the tree, which the 5%
derates made 68 ps against the path. The grade was not closed in this session and
has no database with the change.

Sign-off
--------

Whole sign-off runs, one at a time, with ``--record``; the verdict counts checks.
Slack is the worst over modes and corners (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 18 44 12 12 14

   * - Configuration
     - Verdict
     - Setup, hold (ps)
     - IR, power
     - Worst transition SS/TT/FF (ps)
   * - ``sphene_sch`` (m1)
     - FAIL: electrical (``scan_in[6]`` port buffer), goals (die 17,144 um2), gate level; bench, coverage, mutants open
     - +64.4, +5.5
     - 2.32%, 78.5 mW
     - 238.5 / 160.2 / 136.5
   * - ``sphene_sch`` (m2)
     - FAIL: faults 4 of 5 (``crossed_scan_chains`` could not link in its copy); bench, coverage, mutants, gate level open; 24 passed
     - +47.9, +1.9
     - 2.32%, 78.7 mW
     - 273.8 / 192.3 / 154.4
   * - ``sphene_sch_metal``
     - OPEN: 26 passed; bench, coverage, mutants, gate level open; faults 4 of 4; frozen 5 of 5
     - +71.1, +2.2
     - 1.28%, 79.1 mW
     - 201.9 / 138.6 / 120.3
   * - ``sphene_sch_lp``
     - FAIL: clocks (4 spare-flop clock pins at 65.1 ps at TT, limit 60); bench, coverage, mutants, gate level open; 24 passed; faults 5 of 5; goals 3 of 3
     - +64.9, +1.3
     - 1.06%, 66.5 mW
     - 188.6 / 135.9 / 122.2
   * - ``sphene_sch_eco2`` (m2)
     - stopped after slack failed hold by 1.2 ps (below); electrical, equiv, rtl, crossings, lvs, drc and power had passed
     - hold -1.2
     - -
     - -
   * - ``sphene_sch_eco2`` (m3)
     - FAIL: slack (hold -1.4 ps at FF on one scan-in pin), faults 3 of 4 (``flop_beside_its_sibling`` left the chains balanced); bench, coverage, mutants, gate level open; 23 passed
     - +54.8, -1.4
     - 1.28%, 79.0 mW
     - 202.7 / 154.5 / 136.3

The base (m2) fault was run again on its own after scan shift took a fresh object
folder (``signoff run ... --only faults``): 5 of 5. The power revision's
transition miss is listed in ``tb/pending``, so its verdict reads OPEN with the row.
A partial run on the revision with spare flops on the nearest leaf buffer (lp-m2,
``--only clocks,slack,electrical,structure``) passed slack, electrical and structure
and failed clocks at 63.55 ps on six pins, so that rule was taken back. No sign-off
ran on the rebuilt ECO and spare databases.

The single-issue database's first sign-off (eco2-m2) failed hold by 1.2 ps at FF on
one scan-in pin (``u_apb.u_counters.idle_count[31]`` to
``u_insert.g_entry[27].stored[1]/SI``), where the flow's extraction had +2.4 ps. It
was stopped there; ``flow/eco2/settings.tcl`` repairs hold with 8 ps in hand instead
of 5 (eco2-m3), and the spare database was rebuilt on it. Its sign-off still read
-1.4 ps on the same pin, which the flow's extraction does not show, and its planted
fault ``flop_beside_its_sibling``, written for the ECO's stitching, left the new
layout's chains balanced. Both are listed in ``tb/pending``; a delay cell at that pin
by a scripted ECO stage on the routed database is still to come.


Own checks
----------

All passed unless a line says otherwise.

- Base (m2): scan shift 7,755 flops in chains of 969 or 970; capture 64 of 64
  patterns; unknown outputs 0 in five scenarios; SLVT 24.2%; hold buffers 1.88%;
  routed netlist equal to the RTL; floorplan check; reset use; moved ``test=resets``;
  views, models within 0.67 ps.
- ECO (m2): 38 instances touched (0.07%), no untouched cell moved; equal to the base
  netlist register by register; scan 7,755; capture 64 of 64; unknown outputs 0;
  SLVT 24.2%; hold buffers 1.88%; reset use; views, models within 0.66 ps.
- Single-issue (m3): equal to the patched RTL (with its own synthesis's stages as
  hints; with the base's the proof ended without an answer); the copy with bit 4 held
  at 0 equal to the ECO netlist with the scan outputs taken off both (with them on it
  failed at ``scan_out[2]``, since the chains differ; without the ties it fails at
  ``apb_prdata[4]``); scan 7,758; capture 64 of 64; unknown outputs 0; SLVT 21.0%;
  hold buffers 2.55%; floorplan and released outline, macros and pins; reset use;
  moved bench.
- Spare (on eco2-m3): 636 instances touched (1.09%), reach and leaves, proof against
  the patched RTL (with the single-issue synthesis's stages; with the base's it ended
  without an answer), unknown outputs 0, scan 7,823, capture 64 of 64, SLVT 20.9%,
  hold buffers 2.55%, floorplan, spare report, reset use.
- Metal change: 628 instances touched (1.11%); reach and leaves; proof against the
  twice-patched RTL; unknown outputs 0 with the readies from the APB reset; scan
  7,826; capture 64 of 64; SLVT 22.2%; hold buffers 2.38%; released outline, macros and
  pins; reset use; moved bench. Its spare stage rebuilt bit for bit after the leaf
  rule was added and again after it was taken back.
- Power revision (lp-m1): 641 instances touched (1.13%); reach and leaves; proof;
  unknown outputs 0; scan 7,826; capture 64 of 64; SLVT 19.0%; hold buffers 2.88%;
  macro gates; macro clocks up to 59.3 ps after the input registers and 65.2 ps after
  the issue registers at SS; gating proof; same-row assertion; reset use; moved bench.
  All of these ran on lp-m2; after the leaf rule was taken back the spare stage
  rebuilt lp-m1 bit for bit, and the spare checks, macro gates, reset use and the
  released outline, macros and pins ran again on it and passed.


CI
--

``.ci/run`` with an empty ``HOME`` in a fresh clone failed on a6b2ee2 at ``make
bench-moved``, whose gate-level check needs netlists that CI does not build; CI now
runs the moved bench's bench, coverage and mutant checks only, and passed on a1b2fd0
(the tree of 559c5c5) in 2,864 s beside sign-off runs.

Not done
--------

- The 900 MHz grade (above).
- The power script of the power revision (``make lp-power``, four Verilator builds)
  was not run again; its figures in ``runs/2026-12-23-lp-power.rst`` are of the
  database before the change.
- No release run; the tree at this commit is not a release.
- No metal-only form of the change was made for silicon of release 1.5, whose spare
  database has spare flops on the APB clock in its APB group.

Power revision RTL: bench, coverage, mutants at five draws and lint
===================================================================

We judged the thrice-patched RTL of the power revision with sign-off's function
checks under ``signoff/sphene_sch_lp.toml``. ``make lp-src`` had built the copy in
``build/lp/src/tree`` from the frozen sources with ``eco/single_issue.patch``,
``eco/drain.patch`` and ``eco/clock_gating.patch``. The clock gating patch is that of
commit 471c1f6, with 24 macro gates, 48 dependence matrix row gates and 47 age matrix
row gates. RTL, bench, cases and patches are the same up to commit 18f2857, and the
configuration is the one committed in 149b103. All five sign-off reports list the
same hashes for the patched files. No design, bench or case file changed.

Runs
----

Each sign-off run had its own folder and two cores (``-j 2``).

==============================================================  =================================
Command                                                         Folder
==============================================================  =================================
``signoff run ... --only lock,design,bench,coverage,mutants``   ``build/signoff-lp-bench``
``signoff run ... --only mutants --seed N``, N from 1 to 4      ``build/signoff-lp-mutants-sN``
``make payload-assert-check CHECK_THREADS=2``                   ``build/lp/payload_same_row``
==============================================================  =================================

Bench and coverage
------------------

=========  ==========================================================  ======
Check      Result                                                      Time
=========  ==========================================================  ======
lock       3 of 3, no locked file missing or changed (39 files)        0 s
design     14 of 14                                                    34 s
bench      16 of 16, all twelve runs end with BENCH PASS               296 s
coverage   lines 100% (371 of 371), branches 100% (99 of 99)           182 s
=========  ==========================================================  ======

The twelve runs took 13.5 s together in sign-off's build, against its limit of 40 s.
The figures and checks that the revision must keep all came out as in release 1.5:

- ``FIGURE issues_per_cycle 2.000`` over the steady window from 391.9 to 2,891.9 ns,
  and ``FIGURE single_issues_per_cycle 1.000`` with "1000 issues and 0 on lane 1
  between edges 2874 and 3874".
- DRAIN in the workload ("DRAIN taken at edge 4172, 28 issues after it, OCCUPANCY 0
  at read 2") and in single issue ("45 issues and 0 on lane 1 after it").
- The reset checks of ``test=resets`` and its test-mode part, with all nine counters
  equal to the bench's count and counter reads of 6 wait cycles.
- Accept to issue in ``test=latency`` ("48 lone, 40 chained, 32 latency pairs and 24
  tag pairs checked"), where a lone instruction must leave exactly five edges after
  its transfer.

Mutants at five draws
---------------------

=======  ======  ======  ======================  =========  ===========  =====
Draw     Of 30   Of 20   Proved equivalent       Set aside  Survivors    Time
=======  ======  ======  ======================  =========  ===========  =====
default  29      20      1 (control)             0          12           729 s
seed 1   28      19      1 (all)                 0          13, 17, 97   576 s
seed 2   29      20      3 (1 all, 2 control)    0          30           555 s
seed 3   29      20      1 (control)             0          7            506 s
seed 4   30      19      1 (control)             1          104          618 s
=======  ======  ======  ======================  =========  ===========  =====

Every draw meets 26 of 30 and 14 of 20. The worst is 28 of 30 and 19 of 20 at seed
1. The release 1.5 RTL gave 29 of 30 and 20 of 20 at worst over the same draws
(*Sphene-SCH verification plan*, section Drain). Mutant numbers belong to their draw.
The seven mutants proved equivalent all hold a row gate open (its enable or one of
its terms stuck at 1, or its test enable inverted), and the one set aside holds a
macro write gate's test enable at 0.

Survivors
---------

=======  ====  =========================================================  ====================
Draw     No.   Change                                                     At the ports
=======  ====  =========================================================  ====================
default  12    ``clk`` inverted at the CLK pin of the age matrix row 44   none
               gate
s1       13    ``clk`` inverted at the CLK pin of the dependence matrix   none
               row 5 gate
s1       17    pin B2 held at 1 in ``u_apb.u_core_reset_sync.u_bypass``   none
s1       97    ``insert[1][36]`` stuck at 0 in the enable of the          missed by the bench
               dependence matrix row 36 gate
s2       30    ``!insert[1][7]`` stuck at 1 in the age bit of entries 7   none
               and 21
s3       7     ``clk`` inverted at the CLK pin of the write gate of       none in zero-delay
               macro slice 0, copy 0, bank 0                              simulation
s4       104   the same change as s1 97                                   missed by the bench
=======  ====  =========================================================  ====================

The arguments for the five that no port shows:

- Row gate on the inverted clock (12 and 13). The row then loads at the falling edge,
  from the lane registers and the clear register, which hold their values from the
  rising edge before. It holds at each point what the released row holds half a
  cycle later, so the two differ only in the second half of a cycle in which the row
  is written or a clear lands. A written entry is free in that cycle, so it is not
  pickable, and every use of its age bits and its ``row_busy`` is masked by
  ``pickable``. For a clear, ``row_busy`` masks the cleared columns already, and the
  row's new value is its old one with those columns removed, so ``row_busy`` is the
  same.
- Bypass mux pin B2 held at 1 (17). This is the test-mode mux of the APB side's
  copy of the core reset synchronizer, and the argument of *Sphene-SCH verification
  plan*, section Mutants, holds unchanged. The released draws had the same survivor.
- Lane order bit of entries 7 and 21 (30). The term decides the order only when the
  lower entry is written from lane 1 at the edge where the higher one is written from
  lane 0. When both lanes transfer at one edge, lane 0 takes an even entry and lane 1
  an odd one, because ``dec1_ready`` is set only while an even and an odd entry are
  free after the entries taken at that edge. Entry 21 is odd, so the term is never
  used.
- Macro write gate on the inverted clock (7). The macro then writes at the falling
  edge, at the instant when its falling-edge input registers change. In the
  simulator's event order the gate's latch and the macro take the values from before
  that edge, which writes the same row and data half a cycle late. A read of that row
  comes at a later rising edge, never at the write's own edge. On a scratch copy of
  the RTL with this change the locked bench passed all twelve runs. The payload slice
  bench drives the macro inputs with blocking assignments, which gives the other
  order, and there the first write after an idle edge was lost. The outcome rests on
  event order alone. In silicon this is a hold race at the macro pins, which timing
  sign-off judges and no zero-delay test can.

Mutant 97 (seed 1) and 104 (seed 4) change what the ports show. With the term stuck,
a lone lane 1 instruction written into entry 36 at an edge where no column clear
lands keeps the row of the entry's last occupant, which is zero, and issues before
its producer. Lane 1 alone takes entry 36 only while entries 0 to 34 of even number
are all live. The locked bench's ``test=random +seed=4``, which is not one of its
twelve runs, fails on the seed 1 build of this mutant::

  ERROR at 9271.251 ns, edge 7416: grant edge 7413: instruction 882 (class 0, warp 3)
  picked before its producer instruction 874 (class 1, warp 3) cleared (clear edge -1)

Seeds 7, 16, 17, 19, 22 and 23 fail too, of seeds 4 to 24, and the same build with no
mutant passes seeds 4, 7 and 16. A monitor in a scratch copy of the dependence matrix
counted, over the twelve runs, the edges at which the less usual lane (lane 1 for an
even entry, lane 0 for an odd one) writes a row with a producer and no clear lands.
Odd rows see 31 to 51 such edges each. Even rows see 0 to 5, and rows 20, 34, 36, 40
and 46 see none, so the same term of those rows is not tested either, and that of
the other even rows only thinly. This is an
open item of the bench, which stays as it is.

Same-row assertion
------------------

``make payload-assert-check`` passed::

  [6000] %Error: sphene_sch_payload_ram.sv:55: Assertion failed in payload_same_row_tb.dut: read and write of row 9 at one edge
  payload assert check: PASS, the clean run passed and the same-row run stopped on the assertion

We ran the same target on a scratch copy of ``sphene_sch_payload_ram.sv`` without the
assertion. It failed with "payload assert check: FAIL, the same-row run ended
normally". Sign-off's bench build holds all 12 instances of the assertion, and it
fired in none of the twelve runs.

Gating review
-------------

We read each of the 119 gates in ``eco/clock_gating.patch``. Each is exact: at an edge
that a gate suppresses, every flop or macro behind it would have loaded its own value
on a free edge. No register is held where release 1.5 loaded a new value. The table
with the enables and reasons is in *Sphene-SCH verification plan*, section Power
revision. The revision's synthesis (``build/lp/synth/sphene_sch.v``) has 172 clock
gate cells and the base synthesis 53, which leaves the 119.

Lint
----

=====================================  =========================  ==========================
Run                                    Thrice-patched RTL         Twice-patched RTL
=====================================  =========================  ==========================
Verilator 5.046 ``--lint-only -Wall``  1 warning                  none
simulator's compile, design top        none                       not run
simulator's compile, bench top         1 warning                  the same warning
=====================================  =========================  ==========================

The Verilator warning is UNUSEDSIGNAL on ``row_clk`` in ``g_lower[47]`` of
``sphene_sch_age_select``. The last row has no pair and no gate, but the net is still
declared in it. The simulator's warning is that ``sphene_sch_pkg`` has no time unit,
and the patch does not touch that file. The simulator's compile stopped with an error
on a scratch file that uses an undeclared net, so it does fail on bad input. It warns
neither on width nor on unused nets.

Not checked
-----------

- The gate-level bench, the gating equivalence proof, the four-state checks and the
  timing of the new enable paths were not run here.
- The arguments for survivors 12, 13, 30 and 7 are reasoned from the RTL. No proof tool
  settled them.
- The age row gate enables were not measured for rare terms as the dependence rows
  were, and the dependence monitor ran at one seed of the simulator.

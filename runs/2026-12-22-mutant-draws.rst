Mutants at five draws and unknown outputs on the routed netlists
================================================================

The bench had been judged at sign-off's default mutant draw only, and the
unknown-output check had run on RTL only. We ran the mutants check at five draws on
both RTL configurations, answered every survivor that a port can show with a new
check in the bench, and added a four-state check of the four routed netlists. No RTL,
constraint or layout script changed, and the released databases rebuilt bit for bit
(``runs/2026-12-22-release-1.4.rst``).

Draws on the release 1.3 bench
------------------------------

Each draw ran as ``signoff run CONFIG --only mutants [--seed N] -j 2`` with its own
``--out``, on commit 72ea499, the base under ``signoff/sphene_sch.toml`` and the
patched RTL under ``signoff/sphene_sch_eco2.toml``.

=========  ============  ===========  ============================  ============
Draw       Base, of 30   Of 20        Survivors (number)            Single-issue
=========  ============  ===========  ============================  ============
default    29            20           17                            29, 20
seed 1     26            19           5, 14, 15, 17, 96             26, 19
seed 2     25 (miss)     20           5, 9, 12, 17, 24              26, 20
seed 3     30            19           109                           30, 19
seed 4     28            19           13, 15, 104                   28, 19
=========  ============  ===========  ============================  ============

The single-issue draws had the same survivors except for seed 2's mutant 24, which
the patched bench caught by chance. Mutant numbers belong to their draw. The seed 2
draw of the base failed the bar of 26::

  FAIL  mutants      1 of 2 items passed, 316 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Survivors and the checks that now catch them
--------------------------------------------

We read each survivor in ``mutants/mutants.csv`` and the mutated netlist to find
what it changes at the ports. The checks were then written from the interface
specification without the RTL. The last column gives the run that failed first at
the same draw with the new bench.

====  ===  ==================================================  =================================  ==========
Draw  No.  Change at the ports                                 New check                          Caught by
====  ===  ==================================================  =================================  ==========
s1    5    a wrong-port tag clears waiting load entry 31       stray tags at every entry          ``errors``
s1    14   core reset seen on the APB side one edge early      reads at pclk edges 1 to 3         ``resets``
s1    15   APB registers on the falling clk edge, test mode    APB changes only at rising clk     ``resets``
s1    96   bit 15 of ``IDLE_CYCLES`` never sets                idle stretch past 2^16             ``apb``
s2    5    one-edge core reset counts a dual grant, test mode  one-edge reset, all nine counters  ``resets``
s2    12   APB domain always in reset in test mode             APB accesses in test mode          ``resets``
s2    17   APB reset follows ``presetn`` inverted, test mode   APB accesses in test mode          ``resets``
s2    24   entry 28 taken as older than entry 47               age order of all 2,256 pairs       ``parity``
s3    109  APB reset released one pclk edge early              access held across the release     ``resets``
s4    13   ``pclk`` OR ``clk`` clocks the APB in test mode     ``pclk`` running in test mode      ``resets``
s4    15   core reset on the APB side not bypassed             read right after ``rst_n``, test   ``resets``
s4    104  failed read returns the counter, not 0              reset at every step of a read      ``resets``
====  ===  ==================================================  =================================  ==========

Three survivors change no output. Their arguments are in *Sphene-SCH verification
plan*, section Mutants: the bypass mux pin B2 held at 1 in
``u_reset_sync.u_bypass.u_select`` (default draw) and in
``u_apb.u_core_reset_sync.u_bypass.u_select`` (seed 1), and bit 1 of the address in
the compare with 0x100 (seed 2, proved equivalent by sign-off in the base draw after
the change, undecided in the single-issue draw). The first check of the age order
required only that the older of two eligible entries of one class go first. It saw
all pairs and still let mutant 24 live, because that mutant shows only when the
younger entry is the only other contender, so the rounds were rebuilt around a lone
probe.

Draws on the new bench
----------------------

Commit 8f2faca, the same commands. The base draws at seeds 1 to 4 were run again
after the last bench edit. Commit aa1516d later derived the length of the core reset
sweep from the clock period, for the grade's bench at 1.111 ns. At 1.25 ns, where
both configurations draw their mutants, it gives the same 36 steps, and the
``test=resets`` log of the base came out line for line the same.

=========  ================  ================  ========================
Draw       Base              Single-issue      Survivors
=========  ================  ================  ========================
default    29 of 30, 20/20   29 of 30, 20/20   17 (both)
seed 1     29 of 30, 20/20   29 of 30, 20/20   17 (both)
seed 2     30 of 30, 20/20   29 of 30, 20/20   9 (single-issue only)
seed 3     30 of 30, 20/20   30 of 30, 20/20   none
seed 4     30 of 30, 20/20   30 of 30, 20/20   none
=========  ================  ================  ========================

The worst draw is 29 of 30 and 20 of 20 on both configurations. Every run passes
with no mutant on, and no new check failed on the released RTL. Bench and coverage
(``--only lock,design,bench,coverage``) pass on both configurations with coverage at
100% of 371 lines and 99 branches, and the gate-level runs (``--only gatesim``) pass
24 of 24 on the base. The twelve runs took 9.1 s together, run one after another from
sign-off's build. The workload figures are unchanged (2.000 issues per cycle, steady
window 391.9 to 2,891.9 ns), so the power figure is unchanged.

Unknown outputs on the routed netlists
--------------------------------------

``make xprop-netlist`` runs five reset scenarios in four states on each routed
netlist with the kit's cell models, and the same bench on the RTL, and compares them
(*Sphene-SCH verification plan*, section Unknown control outputs). Seed 1, four
simulations at a time:

=============  ===========================  =========  ======  =======  ======  ====
Database       Netlist                      Transfers  Issues  Unknown  Differ  Time
=============  ===========================  =========  ======  =======  ======  ====
base           ``layout/12_finish.v``       12,167     11,868  0        0       68 s
ECO            ``eco/13_eco.v``             12,167     11,868  0        0       54 s
single-issue   ``eco2/14_eco2.v``           11,937     11,639  0        0       52 s
900 MHz grade  ``g900/layout/12_finish.v``  11,937     11,639  0        0       56 s
=============  ===========================  =========  ======  =======  ======  ====

Each compared 67,525 samples. Every unknown seen is allowed by the rules and traces to
uninitialised state: the issue lanes' fields before the lane's first issue, and one
domain's outputs while only the other domain has been reset. None traced to a cell
model's pessimism. Both resets must be asserted once at power-up, which the
interface's Resets section now states. On a copy of the base netlist with one credit
flop's reset tied off (``tests/faults/drop_reset.py``) the check failed in all five
scenarios::

  FAIL: together, sample 176 (65.675 ns, c): core control unknown: iss1_valid
      uninitialised state: flops of registers with a reset, unknown at every clock edge since power-up: u_credits.credit (3)
  xprop netlist: FAIL

That damage is now a planted fault in all four configurations. ``--only faults`` gave 4
of 4 for the base and the ECO, 5 of 5 for the single-issue database and 4 of 4 for the
grade. A first try used the trace line as the fault's message and failed, because the
clean run also prints that line for the allowed unknowns before a core reset. The
message is now the failure line.

Not done
--------

- The age check is made by the bench's scoreboard, not by a directed case of the
  reference model, whose unit tests fix the list of cases.
- The netlist check runs one seed, without delays, at one clock ratio.
- Only the base netlists were run through sign-off's gate-level check before the
  release run, which runs it on all four.

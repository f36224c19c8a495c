900 MHz grade: the pick loop on a clock branch of its own
=========================================================

The grade's layout with the core-reset synchronizer had missed setup on global routes
twice (``runs/2026-12-24-hold-stage-and-spare-leaves.rst``): by 68.7 ps with the
released settings, and by 38.7 ps with the repairs' price of speed raised in the
grade's RC script. This run lays it out with a tree stage of its own. Every layout run
used 8 threads of the router. Flow figures are its own extraction at SS (setup) and FF
(hold).

Cause
-----

We timed the tree stage's database of g900-m3 (``10_cts.odb``) in a scratch session
and read the worst paths and the clock arrival of every register. The misses ran from
the cleared bits through the pick into ``u_credits.granted``,
``u_release.memory_issued`` and ``sfu_issued``, and between those three, which feed
each other both ways. Skew alone could not help that pair of directions, and a later
capture of ``granted`` took slack from its paths back into the cleared bits, which had
+3.6 ps::

  u_dep_matrix.cleared[5] -> u_credits.granted[0]      -37.0 ps
  u_credits.granted[1]    -> u_release.memory_issued   -35.9 ps
  u_release.memory_issued -> u_credits.granted[0]      -36.9 ps
    launch clock 289.4 ps late, capture clock 245.1 ps early, CRPR 8.6 ps

The launch and capture registers sat on different leaves that part near the root, so
the 5% OCV counted on nearly the whole 285 ps of insertion delay, and reconvergence
pessimism gave back only 8.6 ps. The registers that feed the loop (the producer bits,
queue entries, credit counts and class enables) had their inputs at +85 ps or more,
and the registers that the pick writes (grant entries, counting, waiting, issue
samples) had their outputs at +112 ps or more.

Fix
---

``flow/g900/cts.tcl`` runs the common tree stage and then hangs 169 registers on a
branch of their own: the cleared bits, ``granted``, ``memory_issued``, ``sfu_issued``,
the issue samples, and the grant, counting and waiting registers. The tree builder
gives the branch its own small tree under one root buffer. The root is tried at each
clock buffer size on the nets one to three levels above the leaf nearest the
registers, and the stage keeps the choice with the best setup slack at SS, then
repairs setup and hold again and legalizes. The scratch sessions had shown that one
leaf buffer for all of them spread their arrivals by 15 to 29 ps once legalized, and
that a group without the receivers lost 20 to 30 ps on the paths into the grant
registers.

The stage's search read (func, SS, before the branch's repair)::

  pick loop branch on clknet_leaf_16_clk with root BUFx6f   setup WNS -18.6 ps
  pick loop branch on clknet_leaf_10_clk with root BUFx4    setup WNS -20.6 ps
  pick loop branch on clknet_leaf_2_clk  with root BUFx4    setup WNS -42.1 ps
  169 pick loop registers on a branch of their own, root BUFx6f_ASAP7_75t_L on clknet_leaf_16_clk

=============  =========  ============  ==========  =============  ============
Run            Placement  Tree stage    Global      Routed         Routed hold
                                        routes,     (flow)         (flow, FF)
                                        repaired
=============  =========  ============  ==========  =============  ============
g900-m3        -25.5 ps   -37.0 ps      -38.7 ps    not routed
g900-m5        -25.5 ps   -5.4 ps       -5.1 ps     +3.3 ps        +1.5 ps
=============  =========  ============  ==========  =============  ============

g900-m5 added 520 hold buffers on the branch (2,589 after the tree stage against
2,069) and 3,352 in all, 3.40% of the cell area. The flow's clock report reads a mean
arrival of 293.2 ps at SS with 62.4 ps of skew over all registers, against 46 ps
before, since the branch is clocked later on purpose. The port registers lie within
19.6 ps of the mean (limit 55.6 ps), and the worst clock-pin transition is 36.6 ps
at TT.

g900-m4 was the same layout with the branch's net and root buffer both named
``loop_clock_root``. The flow and the proof took it, but sign-off's netlist reader
stopped on the name, so the net is now ``loop_clock``. g900-m5 gave the same figures
at every stage.

Sign-off
--------

A whole sign-off of g900-m5 (``signoff run signoff/sphene_sch_900.toml -j 10``, not
recorded) passed 29 checks, faults 4 of 4, and failed only ``record``, whose figures
were those of release 1.3 (cell area 8,060.1 against 7,659.6 um2, wire length and
excepted endpoints). The recorded run is in ``runs/2026-12-24-signoff-all.rst``.

=====================================  ===========================
Figure (sign-off, worst of all modes)  g900-m5
=====================================  ===========================
setup slack, SS                        +6.1 ps
hold slack, FF                         +3.6 ps
clock skew, all registers              55.0 ps
port registers against the mean        38.7 ps (limit 55.6 ps)
worst clock-pin transition             36.1 ps
power at the workload                  89.3 mW (70.5 mW macros)
static IR drop                         1.44%
cells                                  59,522
=====================================  ===========================

``make g900-checks`` passed on the same database: the routed netlist equal to the
patched RTL, scan shift (7,758 flops, chains of 969 to 970) and 64 capture patterns,
no unknown output in the five reset scenarios, 24.4% SLVT, hold buffers 3.40% of the
cell area, the clock report, the floorplan and
release 1.2 outline checks, and reset use.

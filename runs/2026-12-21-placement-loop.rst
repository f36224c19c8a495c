Placement timing of the pick loop
=================================

The specification asks for placed timing at SS within 5% of the period (WNS no
worse than -62 ps), with scan flip-flops, clock gates, OCV derates and the 38 ps
setup uncertainty in. Four runs decided the RTL and flow changes below. Each ran
``make place`` from synthesis to the stitched scan chains on 8 threads.

Reset bypass (place-d40-a)
--------------------------

The first placement missed by far: -3,380.7 ps over all groups and -445.0 ps on
``clk``. The worst paths ran from ``presetn`` to the APB outputs through the
reset synchronizer's test bypass, which synthesis had merged with the reset logic
into one OA222 cell. Case analysis on ``test_mode`` could not cut a path through
that cell, so the one-period bound on the reset inputs was applied to a path with a
4.5 ns output budget, and timing-driven placement chased it. We put the bypass
behind a wrapper of library cells (``sphene_sch_test_mux``), so the case analysis
now cuts it. In place-d48-a the APB outputs had 4.9 ns of slack.

Credit and pending counts (place-d48-a)
---------------------------------------

At depth 48 and without timing repair, ``clk`` missed by 210.7 ps on 2,209
endpoints::

  u_release.sfu_pending[2]      1170.85 1381.52 -210.67
  u_release.sfu_open            1187.93 1391.33 -203.39
  u_credits.credit[2][3]        1173.17 1346.10 -172.94
  u_dep_matrix.g_row (2076 ends, worst -107.4)

The worst path ran through the row OR, eligibility, both picks and then a 48-entry
OR of the grant with the tag-waiter bits into the pending-count adder. The credit
counters had the same shape. We now register the grant at its edge and take it off
the credit count, or add it to the pending count, one edge later. The flags that
eligibility reads are flip-flops for each value of that registered grant, so the
loop ends at the grant register. The counts seen at the ports are unchanged, and
all twelve directed cases still matched the model cycle for cycle.

The dependence bits were the next group. Their worst path was the column clear's
fanout into 47 rows after pick 1 (about 240 ps). We register each column clear
once, mask it out of the row ORs in the next cycle and write it into the bits at
the following edge. The clear's fanout then lies on a path of its own.

Placement timing repair
-----------------------

The flow had no setup repair before the clock tree. Since the loop's wires are
only known after placement, ``flow/place.tcl`` now repairs setup at SS after
global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Repair
     - WNS
     - TNS
     - Failing ends
     - Cells
     - SLVT
   * - place-d48-a
     - 0c8e674
     - no
     - -210.7 ps
     - -104,252.7 ps
     - 2,209
     - 44,397
     - 16.6%
   * - place-d48-d
     - f7e4631 with the old column clear
     - yes
     - -45.0 ps
     - -4,130.4 ps
     - 388
     - 45,030
     - 17.5%
   * - place-d48-c
     - f7e4631
     - yes
     - -27.8 ps
     - -152.0 ps
     - 12
     - 48,313
     - 18.4%

place-d48-c and place-d48-d differ only in the column clear and used the same
synthesis script, so the deferred clear is worth 17 ps of WNS and 4 ns of TNS at
the cost of about 2,300 mask gates. The target is met. In place-d48-c the worst
path starts at a registered clear, crosses its fanout to the rows (70 ps), the row
OR, both picks and the 48-entry OR that forms the granted classes, and ends at the
APB unit's issue-count sample (-27.8 ps). The registered grant could be formed one
edge later too, which would remove that last OR from the loop. We left it, since
the target is met and the counters would lag by one more edge.

The global-route estimate at placement for place-d48-a showed 1,115 tracks of
overflow against the derated capacity and none against the real tracks. It is
judged again at global routing. Runs were single seeds, and the spread between
placement seeds was about 40 ps at depth 40, so the margin is thin.

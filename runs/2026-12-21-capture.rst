Scan capture mode on both databases
===================================

Release 1.0 signed off the functional and the shift mode. The capture cycle of a
scan test (``test_mode`` high, ``scan_en`` low, every register on ``clk`` through
the test clock mux) had no timing check and no simulation. We added the mode
``capture`` in ``constraints/capture.sdc``, gave the ECO its final-figure copy
through ``eco/final_figures.patch``, and timed both routed databases of release 1.0
before changing anything else.

Constraints
-----------

``capture.sdc`` is ``shift.sdc`` with ``scan_en`` held at 0 instead of 1. ``clk``
runs at 10 ns, ``pclk`` is not created because the test clock mux puts the APB
registers on ``clk``, and every port has the tester budget of 4.5 ns against the
mean clock arrival. Drivers, loads, derates and the maximum transition are those
of shift. It adds two exceptions, the two case analyses, and no false path or
multicycle path, so no exception of this mode needs a proof.

Measurement
-----------

The databases were those of the release 1.0 run (commit 5e197d8), unchanged. Two
runs timed them:

- ``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,crossings``
  on each configuration, with the mode added, from sign-off's own extraction. Every
  item passed on both, 69 of 69 in slack, 19 of 19 in electrical, 26 of 26 in
  constrained, 33 of 33 in sdc, 10 of 10 in crossings.
- ``flow/capture_report.tcl`` (``make capture-report-base``, ``capture-report-eco``),
  one session a corner at SS and FF from the flow's extraction. It sorts every
  timed end by the class of its worst path and times every path between the two
  functional domains on its own.

Sign-off's worst capture figures:

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Check, corner
     - Base
     - ECO
     - Worst path
   * - setup, SS
     - +289.8 ps
     - +290.1 ps
     - ``scan_in[4]`` to a falling-edge SI pin (half a period)
   * - setup, FF
     - +365.3 ps
     - +365.3 ps
     - the same
   * - hold, SS
     - +14.3 ps
     - +10.7 ps
     - register to SI pin
   * - hold, FF
     - +6.0 ps
     - +4.0 ps
     - register to SI pin, the same ends as in ``func`` and ``shift``
   * - recovery, SS
     - +5,261.7 ps
     - +5,262.1 ps
     - ``rst_n`` to a reset synchronizer flop
   * - removal, FF
     - +30.1 ps
     - +25.0 ps
     - ``presetn`` to a reset synchronizer flop
   * - output setup, SS
     - +534.8 ps
     - +534.9 ps
     - ``rst_n`` through the bypass to ``dec1_ready``
   * - worst transition, SS / TT / FF
     - 255.7 / 170.8 / 136.4 ps
     - 195.8 / 140.0 / 123.2 ps
     - scan enable tree, as in the other modes

By class, from ``capture_report.tcl`` (ends counted by the class of their worst
path, so a class can hold fewer ends for hold than for setup):

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 14 14 16

   * - Class
     - Check
     - Base SS
     - Base FF
     - ECO SS
     - ECO FF
   * - crossings, core to APB
     - setup / hold
     - +9,734.6 / +62.8
     - +9,856.4 / +18.2
     - +9,734.8 / +57.8
     - +9,856.5 / +13.2
   * - crossings, APB to core
     - setup / hold
     - +9,331.1 / +35.8
     - +9,653.7 / +13.5
     - +9,331.1 / +30.7
     - +9,653.6 / +8.5
   * - reset through the bypass
     - setup / hold
     - +485.2 / +137.3
     - +715.4 / +130.4
     - +485.3 / +132.4
     - +715.4 / +125.4
   * - reset, recovery / removal
     - at the 6 synchronizer flops
     - +5,273.7 / +54.8
     - +5,357.3 / +30.2
     - +5,273.5 / +49.9
     - +5,357.3 / +25.2
   * - APB registers
     - setup / hold
     - +9,786.3 / +59.8
     - +9,883.9 / +23.3
     - +9,786.3 / +54.8
     - +9,883.9 / +18.3
   * - macro paths
     - setup / hold
     - +4,523.3 / +190.8
     - +4,735.4 / +4,971.4
     - +4,523.0 / +185.8
     - +4,735.3 / +4,966.4
   * - register to register
     - setup / hold
     - +4,528.0 / +12.6
     - +4,690.1 / +6.2
     - +4,528.0 / +9.1
     - +4,690.1 / +4.5
   * - tester ports
     - setup / hold
     - +302.9 / +41.0
     - +365.5 / +16.1
     - +302.8 / +36.2
     - +365.5 / +11.1

All figures are in ps, and none of the ends is below zero. There are 53 ends of
core-to-APB paths (``read_data_reg`` from the counters' snapshot) and 56 of
APB-to-core paths (the snapshot index and request into the counters, the class
enables into their synchronizers). Their worst hold ends are SI pins, which load
nothing while ``scan_en`` is low but keep their hold check. The closest capture
ends are the same register-to-SI ends that bind ``func`` and ``shift``, because
hold was already repaired at SS and FF in both modes, whose data paths capture
shares. The flow's extraction reads 0.2 to 0.5 ps more hold slack on them than
sign-off's.

Capture pattern test
--------------------

``make scan-capture`` ran on both routed netlists of the same databases (seed 1, 64
patterns, about 80 seconds each):

.. code-block:: text

   scan capture: build/layout/12_finish.v, seed 1, 64 patterns, 970 shift cycles a load, 8 chains
   rst_n low at capture in patterns 5, 15, 21, 37, 47, 53; presetn low in 10, 15, 26, 42, 47, 58
   capture changed 67102 of 496192 flop states in the reference
   scan capture: 7753 of 7753 scan flops observed, 64 patterns, 496192 bits compared
   scan capture: PASS

The ECO netlist gave the same lines. Every chain had 0 wrong and 0 unknown bits.
On bad inputs:

.. code-block:: text

   cross chains: u_issue.grant_entry[9]$_DFF_P_ (chain 2, flop 300) SI _00017_ -> _05640_
   cross chains: u_dep_matrix.g_row[35].g_column[44].g_bit.producer$_DFF_P_ (chain 5, flop 600) SI _05640_ -> _00017_
       2    669  ...  FAIL, trace: ends on scan_out[5]; 19968 of 42816 bits wrong or unknown
   scan capture: FAIL

   test option: expected bit of pattern 17, u_dep_matrix.g_row[39].g_column[21].g_bit.producer$_DFF_P_ inverted
   FAIL: pattern 17, ... (chain 4, flop 366), shift cycle 602: unloaded 1, expected 0
   scan capture: FAIL

Equivalence of the routed netlist with the RTL
----------------------------------------------

Sign-off's ``rtl`` check leaves 6 of 24,883 compare points
(``u_apb.u_counters.snapshot_value``) to random cycles. The project's equivalence
job, run on copies of the placed netlist (``9_stitch.v``) and of the routed base
netlist (``12_finish.v``) against the RTL, ended both times with:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The routed run took under three minutes at four threads, so ``make signoff`` now
runs it as ``make eq NETLIST=build/layout/12_finish.v EQ_DIR=build/eq-routed``.

Planted faults
--------------

``signoff run --only faults`` on both configurations, on the same build:

.. code-block:: text

   sphene_sch_eco  PASS  faults  3 of 3 items passed, 268 s

The base's first run failed one item of its own making. Its floorplan fault did not
list ``build/layout/1_floorplan.def`` under ``needs``, so the check's copy lacked that
file and the floorplan check failed without the fault (``FAIL: build/layout/1_floorplan.def
is missing``). With the file listed, the base run reads:

.. code-block:: text

   sphene_sch  PASS  faults  3 of 3 items passed, 581 s

Outcome
-------

Nothing misses, so the flow, the ECO and both databases stay as they were. The
configurations gain the mode ``capture``, and the record of each configuration was
renewed with ``--record``, because the timed ends rose from 33,215 to 49,821 and
the exceptions from 13 to 15.

Not checked here: at-speed capture, which the specification does not ask for, and
the macros' read and write during capture beyond their typical Liberty view.

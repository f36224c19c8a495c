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

Outcome
-------

Nothing misses, so the flow, the ECO and both databases stay as they were. The
configurations gain the mode ``capture``, and the record of each configuration was
renewed with ``--record``, because the timed ends rose from 33,215 to 49,821 and
the exceptions from 13 to 15.

Not checked here: at-speed capture, which the specification does not ask for, and
the macros' read and write during capture beyond their typical Liberty view.

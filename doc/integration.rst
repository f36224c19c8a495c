Integration notes
=================

Sphene-SCH is delivered as one hardened block, ``sphene_sch``, with
``WINDOW_DEPTH`` fixed at 48 and the other parameters at their defaults. Four copies
sit in each shader core, each butting its south edge against the decode and
operand-collector column. This note lists what the core must provide and what it
gets.

Views
-----

``make`` builds every view from the repository. The hand-off set for each routed
database (base and ECO) is:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Use
   * - GDS
     - merged layout of the block, cells and macros included
   * - LEF
     - abstract for placement and routing at the core level
   * - Liberty
     - timing model at the slow and fast corners, each written in a session of
       its own
   * - Verilog netlist
     - final netlist with scan stitched
   * - SPEF
     - extracted parasitics of the final layout
   * - SDC
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - pin order
     - ``pins/south.csv``, ``pins/west.csv`` and ``pins/north.csv``

Clocks and resets
-----------------

- ``clk`` is the core clock at 800 MHz. The block's registers at the lane ports
  share one sub-tree, so the port budgets below count from the mean arrival of
  ``clk`` at those registers.
- ``pclk`` runs the APB registers at up to 100 MHz and has no phase relation to
  ``clk``.
- ``rst_n`` and ``presetn`` may assert at any time and must stay low for at least
  three cycles of their own clock. ``rst_n`` must also reset the operand collectors
  and the memory and SFU pipelines, and may rise only when no writeback tag or
  credit return from before the reset can still arrive. The window reuses every
  entry after a core reset and cannot tell an old tag from a new one.

Port timing
-----------

The specification's budgets, against the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Load or driver
   * - ``dec*``
     - 500 ps
     - 560 ps (``dec*_ready``)
     - BUFx2 driver, 3 fF load
   * - ``iss*``
     -
     - 560 ps
     - 3 fF load
   * - ``wb_*``, ``cr_*``
     - 680 ps
     -
     - BUFx2 driver
   * - ``apb_*``
     - 4.5 ns
     - 4.5 ns
     - BUFx2 driver, 5 fF load

``rst_n``, ``presetn`` and the paths between ``clk`` and ``pclk`` are bounded to
one core period. In scan shift every port has 4.5 ns on each side of a 10 ns
``clk``.

Pins and floorplan
------------------

The 586 decode and issue pins lie on the south edge in the bit-sliced order of
``pins/south.csv``, which matches the column's own order, so the lane wires run
straight. Writeback tags and credit returns enter on the west edge. APB, clocks,
resets and test pins enter on the north edge. The east edge and the rest of the
north and west edges face the tensor array and carry no pins. Signal routing
inside the block uses M1 to M7. M8 and M9 carry the power mesh, whose M9 straps are
the block's ``VDD`` and ``VSS`` pins and must be joined from above.

Operand collector
-----------------

- ``cr_return[c]`` must pulse once for each issue of class ``c`` that the
  collector has finished with. The block starts with ``CLASS_CREDITS`` (8) credits
  of each class. A pulse beyond that is dropped and counted.
- Every load and transcendental (memory or SFU class with a valid destination)
  returns its ``iss*_tag`` exactly once on the writeback port of its class. No
  other instruction returns a tag.
- The issue lanes have no ready. The collector must accept whatever the credits
  allow.

Test
----

``test_mode`` high moves the APB registers onto ``clk`` and bypasses the reset
synchronizers. ``scan_en`` high shifts eight chains from ``scan_in[n]`` to
``scan_out[n]`` on ``clk``. The chains start with the falling-edge registers of the
macro inputs. The two flip-flops of each of the three reset synchronizers are not
in any chain.

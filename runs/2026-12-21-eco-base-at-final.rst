The base layout at the final figures
====================================

Before the ECO was written we timed the routed base (the layout of 4773dda, rebuilt
bit for bit by ``make route gds`` at 95268fe) against the final constraints:
``make eco-measure`` runs ``eco/measure.tcl`` on the base database with the base
SDCs patched to 10 ps of hold uncertainty and 220 ps of maximum transition
(``eco/final_figures.patch``). Both modes were timed at SS and FF in one session,
from wires extracted with the kit's rules and via resistances. Every hold end within
5 ps of the final margin and every net with a pin above 200 ps was listed by class.
scan_en was released from case analysis for the slews, so that its buffer tree is
timed as the sign-off's electrical check times it.

Hold
----

.. list-table::
   :header-rows: 1

   * - Class
     - Misses at 10 ps
     - Within 5 ps, FF
     - Within 5 ps, SS
   * - macro inputs
     - 0
     - 0
     - 0
   * - lane and tag input registers
     - 0
     - 0
     - 0
   * - APB inputs
     - 0
     - 0
     - 0
   * - scan paths (SI pins), shift mode
     - 0
     - 11
     - 0
   * - scan paths (SI pins), functional mode
     - 0
     - 11 (the same pins)
     - 0
   * - register to register
     - 0
     - 0
     - 0
   * - crossings
     - none timed (false hold paths between asynchronous clocks)
     - 0
     - 0

The worst end reads +1.18 ps at FF in both modes, the scan-in pin of
``u_insert.g_entry[36].stored[46]``, fed from ``u_lane_input.lane1_entry[4]``. The
base's own margin of 5 ps in hold repair is what keeps it above zero, so no end
misses at 10 ps, but seven ends lie under 4 ps. Each of them keeps over 1,050 ps of
setup slack at SS, so a delay cell costs no setup.

Transition
----------

.. list-table::
   :header-rows: 1

   * - Class
     - Nets over 220 ps
     - Nets at 200 to 220 ps
   * - scan enable buffer tree
     - 14
     - 31
   * - macro pins
     - 0
     - 0
   * - column clears and row ORs (fanout of 16 and more)
     - 0
     - 0
   * - port nets
     - 0
     - 0
   * - long wires (over 60 um)
     - 0
     - 0

The worst is 268.4 ps at the loads of ``net25`` (driver ``rebuffer25``, INVx1, seven
loads over 32 um). The sign-off run on the same layout read 255.7 ps at
``rebuffer12/A`` on that net, so the measurement here is about 5% pessimistic. The
worst slew outside the scan enable tree is 188.5 ps (``u_dep_matrix._21212_/C1``
at SS). The scan enable tree is constant in both modes, so upsizing its drivers
eats no setup slack.

What it sized
-------------

Both classes need only small fixes: drivers of the scan enable tree one size up,
and a delay cell at each of the seven scan-in pins under 4 ps. That is under 60
instances against the 3% budget of 1,583 (of 52,782 instances). The functional
logic is untouched.

Setup at SS reads +55.6 ps in this session against +65.2 ps in sign-off, the
difference between the flow's extraction and the sign-off's.

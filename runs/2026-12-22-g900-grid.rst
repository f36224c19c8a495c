Power grid of the 900 MHz grade
===============================

The plan put the grade's static drop at 2.6% or more (2.32% of release 1.2 scaled by
the clock), against 2.5% per rail. Sign-off cannot judge the drop of a placed DEF (its
extraction stopped with "found no routed net"), so the drop was first computed on the
grade's first routed database (g900-1), which still had the grid of release 1.2. That
database holds the grade's own netlist, Vt mix (19.8% SLVT) and clock tree, and the
power comes from the workload at 1.111 ns.

Before
------

``signoff run signoff/sphene_sch_900.toml --only slack,clocks,electrical,power,ir`` on
g900-1::

  FAIL  ir           0 of 2 items passed, 905 s
        fail drop/VDD: 2.6029 % (at most 2.5), 18.2 mV at u_payload.g_slice[2].g_copy[1].g_bank[0].u_ram.u_macro (129.616, 19.344)
        fail drop/VSS: 2.603 % (at most 2.5), 18.2 mV at u_payload.g_slice[2].g_copy[1].g_bank[1].u_ram.u_macro (143.872, 18.576)

The worst nodes are the macros on both rails. In the single-issue database (release
1.2) the macros lay at 16.2 mV and the worst standard cell at about 4.9 mV, so the
cells are far from the limit and the macros set it.

Cause
-----

Each macro takes its supply on eleven M4 stripes, and each stripe is reached by a
via stack under each M9 strap that crosses it, 22 stacks of each supply for most
macros. The current file of the ``ir`` check shows the whole current of a macro,
about 9 mA, passing those stacks. The stacks had one cut on each of V4 to V7 and five
on V8. At the sign-off resistances (V4 and V5 11.8 ohm a cut, V6 and V7 8.2, V8 6.3)
one stack is about 41 ohm, and 0.4 mA through it drops about 17 mV, which is nearly
all of the 18.2 mV.

Change
------

The grade's stacks are built with as many cuts as each crossing of a 0.5 um strap and
a 0.096 um stripe holds, at 0.114 um, the pitch that the M8 to M9 vias of the core grid
already use (``macro_stack_min_width_layers`` and ``macro_stack_cut_pitch`` in
``flow/g900/settings.tcl``). V4, V6 and V7 then have four cuts, V8 five, and V5 keeps
one, since the kit's generated M5 to M6 via allows only one at this width. One stack
comes to about 20 ohm. The M9 straps and the M8 straps are unchanged, so the supply
pins stay where they were. The grid generator dropped the stacks of two straps that
reach past a macro's edge (``PDN-0195``, 11 stacks each on two macros that have three
straps of that supply), and every macro keeps at least 22 stacks of each supply.

After
-----

Sign-off of the grade (g900-2, ``runs/2026-12-22-g900-signoff.rst``)::

  PASS  ir           2 of 2 items passed, 1323 s

================  ================  ================
Figure            g900-1            g900-2
================  ================  ================
worst drop        2.60%, 18.2 mV    1.44%, 10.1 mV
power             not recorded      88.4 mW
macro power       not recorded      70.5 mW
================  ================  ================

The margin under 2.5% is 1.06 points. The macro power rests on the macros' typical
view and the 0.9 mW assumed per macro, so these drops are estimates. The DRC, routing
and LVS checks of sign-off passed with the new stacks.

First whole sign-off
====================

We ran ``signoff run signoff/sphene_sch.toml --record`` on the main build of commit
e8f3107 (``make route gds``, 8 threads): routed setup +52.3 ps at SS, hold +7.7 ps
at FF, no route DRC, 51,963 cells. The run took 16 minutes and ended in SIGNOFF
FAIL, with 24 checks passed and four failed::

  FAIL  structure    loop: 334 combinational loops ... drivers: 334 nets with
                     drivers that can fight: apb_prdata[0], ...
  FAIL  equiv        outputs: 334 of 334 outputs differ from the synthesised netlist
  FAIL  rtl          outputs: 334 of 334 outputs differ from the RTL
  FAIL  ir           drop/VDD: 5.5956 % (at most 2.5), 39.2 mV at
                     u_payload.g_slice[0].g_copy[1].g_bank[0].u_ram.u_macro
                     drop/VSS: 5.4127 % (at most 2.5), 37.9 mV

Among the checks that passed: slack (setup +66.7 ps, hold +7.5 ps), clocks (skew
49.7 ps, clock-pin slew 35.5 ps), electrical, sdc, constrained, exceptions,
crossings, gatesim, coverage (100% and 100%), mutants (29 of 30, 20 of 20), drc,
lvs, routing, grid, placement, power (78.3 mW) and the throughput goal (2.0).

Outputs
-------

The tree stage buffers every port that meets logic. For an output it moved the port
onto a new net and left the logic on the old one, which kept the port's name. Read
from the DEF, the port's name then stood for two nets, which sign-off saw as a loop
through the buffer and as two drivers on every output. The port now keeps the net
of its own name and the logic moves behind the buffer. A run of the failing groups
on the rebuilt layout (commit 81b2cad's flow, ``--only structure,equiv,rtl,...``)
passed structure, equiv and rtl.

Static drop
-----------

The worst drop sits at the macros. The cells drop at most 11 mV (1.6%). The power
check reports 62.9 mW of macro power, 5.2 mW a macro: the macro's Liberty charges
internal energy on every edge of both of its clock pins, both on ``clk`` at
800 MHz, and sign-off adds the specification's 0.8 mW to that. The specification's
budget assumes 0.8 mW a macro in all. At 5.2 mW a macro its current of 7.5 mA
enters through the one strap of each supply that crossed it.

- Single-cut stacks from M9 to the macro's M4 stripes gave 5.6%. Stacks as wide as
  the strap gave 5.1% (run of 81b2cad), so the cuts were not the main resistance.
- M9 straps at half the pitch (2.56 um), two of each supply over each macro, are the
  next run.

Not run here: the ECO configuration, which does not exist yet.

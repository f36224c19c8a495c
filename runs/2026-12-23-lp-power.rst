Power of the metal-change database and the power revision
=========================================================

The project's own power script (``checks/power.mk``, ``checks/power_report.tcl``) runs
the routed netlist in Verilator with the kit's cell models over two windows and takes
the power at TT with sign-off's extracted parasitics (``TT.spef``) and each macro at
its Liberty's power plus the assumed 0.8 mW. The steady window is the workload's
(391.9 to 2,891.9 ns). The idle window (``checks/power/idle_tb.sv``) lasts as long,
from 500 ns, with both resets released, every class enabled, the clocks running and
no transfer. Activity was annotated on 99.79% of the pins in every run, against the
script's bar of 95%.

Runs
----

- Baseline: ``make power-baseline`` on ``build/metal/16_metal.v``, with the parasitics
  of ``signoff run signoff/sphene_sch_metal.toml --only power``. Steady 78.62 mW, which
  agrees with sign-off's 78.63 mW of the same database.
- Revision: ``make power-report`` on ``build/lp/spare/15_spare.v`` with the parasitics
  of the revision's full sign-off, under the scratch name ``sphene_sch_lp_x``. Steady
  66.45 mW against sign-off's 66.46 mW, idle 14.21 mW against the limit of 20 mW.

Before and after
----------------

=================  ==========  ==========  ==========  ==========
Group or unit      Steady 1.5  Steady rev  Idle 1.5    Idle rev
=================  ==========  ==========  ==========  ==========
total                78.62 mW    66.45 mW    70.23 mW    14.21 mW
macro                62.85 mW    49.94 mW    62.79 mW    11.15 mW
clock                 3.27 mW     4.45 mW     2.70 mW     1.72 mW
sequential            6.51 mW     5.79 mW     4.58 mW     1.19 mW
combinational         5.99 mW     6.27 mW     0.16 mW     0.17 mW
leakage               1.72 mW     1.73 mW     1.74 mW     1.75 mW
u_dep_matrix          3.01 mW     3.18 mW     2.41 mW     0.16 mW
u_age_select          1.22 mW     0.88 mW     1.14 mW     0.12 mW
u_payload             0.97 mW     1.22 mW     0.29 mW     0.30 mW
u_insert              1.34 mW     1.33 mW     0.03 mW     0.03 mW
clock tree            3.23 mW     3.50 mW     2.67 mW     1.56 mW
=================  ==========  ==========  ==========  ==========

The groups are the macros, the clock tree cells and clock gates, the sequential
cells, the rest of the logic and leakage. The units are the top-level instances,
without the clock tree. The figures rest on the macro's typical-only view and are
estimates, and the simulation has no cell delays, so glitch power is left out.

What it showed
--------------

- In the baseline the macros draw 62.8 mW in both windows, because every one of the
  24 clock pins takes every edge of ``clk``. Idle power is 70.2 mW.
- The register banks that load on idle cycles were the dependence matrix rows
  (2,256 flops, 2.32 mW in the steady window) and the age matrix rows (1,128 flops,
  1.14 mW), both clocked at 800 MHz whether written or not. They were gated row by
  row. The 276 falling-edge write data registers (0.44 mW, outputs at 337 MHz in the
  steady window) and the entry field registers (already behind gates, 0.58 mW) were
  left as they are.
- In the revision the idle macros keep only their leakage and the assumed 0.8 mW
  each (11.1 mW), and the matrices fall from 3.55 to 0.28 mW idle. In the steady
  window the macros fall by 12.9 mW, six idle read ports.

Not checked
-----------

- ``make lp-power`` as committed, which takes the full sign-off's parasitics and runs
  the baseline first, was not run end to end. Its parts ran as above.
- The script's failure on a missing parasitics file and on annotation under 95% was
  not recorded here.

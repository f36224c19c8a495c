Single-issue mode as a functional ECO
=====================================

``CLASS_EN`` bit 4 (``SINGLE_ISSUE``) went into a copy of the routed database of the
final-figure ECO (``build/eco/13_eco.odb`` of release 1.1, 62034a6) by ``make eco2``
(``eco/eco2.tcl``), at 8 threads. The stage took 35 seconds. Every figure below comes
from that database (``build/eco2/14_eco2.odb``) at commit 48d836a, unless a line names
another run.

Netlist point
-------------

The reference RTL adds the bit to the bank-three term of the second pick, because that
term already blocks every entry. The routed netlist was read before the RTL change was
written. The forward cone of the 48 bank-three registers (``u_insert.g_entry[i].stored[0]``)
holds 3,004 nets that depend on all 48 of them. Only three of those nets have a driver
with no such input, and they are the ends of the inverted term:

=========  ======================  =====  ==============================================
Net        Driver                  Loads  Inputs
=========  ======================  =====  ==============================================
_12747_    AND2x4_ASAP7_75t_SL     9      _12731_ (24 entries), _12746_ (24 entries)
_13129_    AND2x6_ASAP7_75t_SL     15     _12731_, _12746_ (a copy of the gate above)
_13945_    AND4x2_ASAP7_75t_L      1      _12731_ and three nets of 8 entries
=========  ======================  =====  ==============================================

``_12731_`` (``AND4x2_ASAP7_75t_SL`` ``_22131_``, 24 entries) feeds exactly these three
gates and nothing else, so one AND gate on it with the inverted synchronizer output
blocks every second pick. The other candidates were the three end nets (three gates),
the 48 eligibility terms of the second pick (48 gates) or ``pick1`` itself. The gate
lies in the single-cycle loop (row busy, pick 0, conflict, pick 1, column clear), so its
cost is shown below. The RTL patch expresses the same point
(``second_blocked = first_three || single_issue``), and the equivalence proofs decide
whether the netlist matches it.

Cells added
-----------

.. image:: ../doc/images/sphene_sch_eco2_cells.png
   :width: 600
   :alt: layout of the single-issue database with the ten added cells marked in red

The picture (``make eco2-picture``, ``eco/eco2_picture.py``, copied to
``doc/images/sphene_sch_eco2_cells.png``) marks each added cell with a 4 um red square:
eight near the APB registers at the north edge, the read-back gate further east, and
the second-pick gate in the matrix region above the westmost macro group.

Ten cells, all on former filler sites beside the cell that they connect to, and no
start cell moved (``make eco2-touch``: 10 added, 0 removed, 0 resized, 0 moved, 0.02%
of the 52,789 instances of the ECO database).

========================  ===========================================  ==========================
Kind                      Cells                                        Purpose
========================  ===========================================  ==========================
scan flop                 2 SDFHx1_ASAP7_75t_R, 1 SDFHx2_ASAP7_75t_R   register bit, two
                                                                       synchronizer stages
register logic            AO33x2_ASAP7_75t_R, INVx1_ASAP7_75t_R        keep, write, clear in reset
read-back                 AO31x2_ASAP7_75t_R                           bit 4 of the read data
port buffer               BUFx4_ASAP7_75t_R                            ``apb_pwdata[4]``
synchronizer              AND2x2_ASAP7_75t_R, INVx1_ASAP7_75t_R        forced 0 in APB reset
second pick               AND2x2_ASAP7_75t_SL                          on ``_12731_``
========================  ===========================================  ==========================

The three flops hang on their siblings' leaf nets (``clknet_leaf_3_u_apb__046_`` for the
register bit, ``clknet_leaf_58_clk`` and ``clknet_leaf_61_clk`` for the stages), with no
new clock buffer. Each went in front of the nearest rising-edge flop of a different chain
of 969: the register bit into chain 1 before ``u_apb.ready_reg``, the first stage into
chain 3 before ``u_apb.u_counters.issue_count[1][10]``, the second stage into chain 2
before ``u_apb.u_class_en_sync.second_stage[3]``. Chains 1, 2, 3 and 7 now hold 970
flops and the others 969, and no chain ends on a first stage. The order is in
``build/eco2/14_eco2_chains.tsv``.

Repairs
-------

After the first incremental route of the 25 changed nets, only the second stage's
output missed the transition target: it runs about 70 um from the synchronizer to the
gate in the matrix region, and read 312.0 ps at SDFHx1. One upsizing step to SDFHx2
brought it to 177.8 ps (target 198 ps, limit 220 ps). No hold end was under 4 ps, so no
delay cell was added. The five nets of the upsized flop were routed again, with no
router violation and no antenna violation in the filled layout.

New paths
---------

Worst path through each new cell, flow extraction, one corner and one mode a session
(``make eco2-report``, ``build/eco2/reports/new_paths_CORNER_MODE.tsv``), in ps.

===============================  ===========  ==========  ===========  ==========
Cell, functional mode            Setup SS     Hold SS     Setup FF     Hold FF
===============================  ===========  ==========  ===========  ==========
second-pick gate                 +42.7        +345.3      +519.0       +179.1
register bit, to D               +4976.2      +37.5       +5231.3      +8.8
register bit, from CLK           +984.7       +75.6       +1130.9      +25.9
first stage, from CLK            +1043.2      +76.2       +1135.0      +27.3
second stage, to D               +1043.2      +80.7       +1135.0      +30.4
second stage, from CLK           +430.2       +140.8      +777.1       +56.0
read-back gate                   +1044.0      +106.7      +1153.8      +48.4
===============================  ===========  ==========  ===========  ==========

The first stage's data input comes from the APB domain and has no hold check, as for
its four siblings. The second-pick gate carries the design's worst setup path at SS
(``u_dep_matrix.cleared[35]`` to ``u_release.memory_issued``): the loop lost 12.9 ps
there, from +55.6 to +42.7 ps. Sign-off reads the loop at +56.0 ps (``u_dep_matrix.cleared[47]`` to
``u_release.memory_issued``), against +65.3 ps on the ECO database of release 1.1, so
the gate cost 9.3 ps there.

Clock arrival of the new flops against the mean of their four siblings, late, in ps:

========================  ======  ==========  ======  ==========
Flop                      SS      against     FF      against
========================  ======  ==========  ======  ==========
register bit              170.1   +0.1        100.9   +0.1
first stage               301.8   -2.7        175.4   -1.5
second stage              304.2   -0.7        176.5   -0.5
========================  ======  ==========  ======  ==========

Proofs
------

- ``make eco2-eq``: the routed netlist against the patched RTL, registers free,
  ``scan_en`` at 0, macros at their pins: EQUIVALENT, with a checked certificate.
- ``make eq-held``: a copy with the register bit's and the second stage's inverted
  outputs tied to 1 (both read 0), against the ECO netlist of release 1.1, with
  ``scan_en`` and ``test_mode`` at 0: EQUIVALENT. The same job on the copy without the
  ties failed, as it must, at ``apb_prdata[4]``.
- Sign-off ``equiv`` against the resynthesis of the patched RTL, and ``rtl`` against
  the patched RTL, whose note says that 6 of 24,892 compare points rest on random
  cycles (bits of ``u_apb.u_counters.snapshot_value``, as in every earlier database).

Before and after
----------------

Sign-off figures of ``signoff run signoff/sphene_sch_eco2.toml --record`` (SIGNOFF
PASS, 30 passed, faults 4 of 4) against those of the ECO database in release 1.1
(``runs/signoff.csv``, ``runs/2026-12-21-release-1.1.rst``), and the own checks of both.

=====================================  ====================  ====================
Figure                                 ECO, release 1.1      single-issue
=====================================  ====================  ====================
setup slack, worst mode and corner     +65.3 ps              +56.0 ps
hold slack, worst (FF)                 +4.0 ps               +4.0 ps
capture setup, SS / FF                 +290.1 / +365.3 ps    +289.5 / +365.2 ps
capture hold, SS / FF                  +10.7 / +4.0 ps       +10.7 / +4.0 ps
worst transition, SS / TT / FF         195.8 / 140.0 /       195.8 / 140.0 /
                                       123.2 ps              123.2 ps
placed cells                           52,777                52,787
scan flops, chains                     7,753, 969 or 970     7,756, 969 or 970
timed ends                             49,821                49,839
cell area                              7,391.2 um2           7,393.0 um2
wire length                            561,403 um            561,677 um
power at the workload                  78.5 mW               78.5 mW
static drop, worst rail                2.32%                 2.32%
SLVT share                             18.7%                 18.7%
hold-buffer share                      2.02%                 2.02%
capture test                           7,753 flops, PASS     7,756 flops, PASS
workload throughput                    2.000                 2.000, single 1.000
=====================================  ====================  ====================

What was not checked
--------------------

- The chains are stitched in front of the nearest flop, measured from the new flop's
  place before legalization (beside its sibling), not from its legalized place. The
  legalized flops lie within 1.8 um of those places.
- Only insertion in front of a flop was tried, never at the end of a chain.
- The unknown-output check (``make xprop``) runs on the released RTL only. Its bench
  writes random data to ``CLASS_EN`` bits 31:4, which on the patched RTL would set the
  single-issue mode at random.

Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part
in it and worked only from the requirements and the plan. They worked concrete
cases through it and reported faults that they could show. A second review of the
plan later added two cases (S1 and S2), a review of the single-issue change added
R11 to R13, a review of the 900 MHz grade added R14 to R17, and a review of the
spare cells and the metal-only change added R18 to R22. A review of the power
revision (*Sphene-SCH specification*, section Power recovery: macro clock gating)
added R23 to R26. Every finding is fixed in the plan or the specification, and each
row names the directed case (``tests/cases/NAME``), bench run (``test=NAME``) or
layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 25 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A store waited for a writeback tag that never comes. A younger writer of the
       store's source in the same warp then waited forever, and each store leaked an
       entry until the window deadlocked.
     - Only memory and SFU instructions with a destination wait for a tag. Every
       other instruction, stores included, clears after its latency field.
     - ``tests/cases/stores`` (a store loop longer than the window), ``test=stores``
   * - R2
     - medium
     - With long load latencies the window filled with issued loads waiting for
       tags, and other warps' integer and FMA work could not enter.
     - Pending-tag counts for the memory and SFU classes, with the class not
       eligible at ``PENDING_MEM`` or ``PENDING_SFU``.
     - ``tests/cases/pending``, ``test=pending`` (limit never passed, other classes
       keep issuing)
   * - R3
     - low
     - The plan counted four edges to issue, but the collector takes the issue at
       E5. Two added stages would break the six-cycle limit.
     - Five cycles stated. One added stage allowed at most.
     - ``tests/cases/latency``, ``test=latency`` (accept to issue in five cycles)
   * - R4
     - medium
     - ``dec*_ready`` and ``iss*_valid`` were plain flops, so a transfer or an issue
       could complete on the edge that applies core reset, and the first APB write
       after ``presetn`` rose was lost.
     - Each of ``dec*_ready``, ``iss*_valid`` and ``apb_pready`` is a flop ANDed
       with the inverted synchronized reset.
     - ``test=resets`` (each reset alone in mid-traffic with valid held high, an
       access in the first cycle after each reset ends)
   * - R5
     - medium
     - A counter read during core reset waited on a handshake that the reset holds,
       and the plan both kept and cleared the counters across core reset.
     - ``rst_n`` synchronized into the APB domain. A counter access ends with
       ``apb_pslverr`` during core reset or if it asserts before the snapshot
       completes. Counters clear on core reset.
     - ``test=resets`` (counter read during core reset and across its assertion)
   * - R6
     - low
     - With a fixed lane-to-parity mapping and loads held on even entries, the
       window took one instruction a cycle or none while half empty.
     - Either lane takes either parity, a lone instruction takes any free entry,
       and the pending limits of R2 bound the lean.
     - ``tests/cases/parity``, ``test=parity``
   * - R7
     - medium
     - The matrix guide region of 70 x 45 um held its cells at 68 to 76% density on
       the critical and congested paths.
     - Guide region sized from the first synthesis for about 50% density.
     - placement run record (region density and congestion)
   * - R8
     - low
     - The plan undercounted flip-flops and compare area.
     - Budgets carry the recount, and the outline is derived at first synthesis.
     - synthesis run record (cells, flip-flops and area against the plan)
   * - R9
     - low
     - Power straps on M5 over the macros broke the rule that power uses M8 and M9.
     - M1 and M2 rails, an M8 and M9 mesh, and an M9 strap over each macro with via
       stacks to its M4 supply stripes.
     - ``checks/floorplan_check.py`` in CI (supply layers), sign-off grid and drop
   * - R10
     - low
     - The loop budget used a clock-to-output faster than any scan flop of the kit,
       and in RVT alone the loop misses.
     - Budget at 70 ps clock-to-output. The loop is built in LVT and SLVT within the
       28% SLVT cap.
     - placement timing at SS in the run record, SLVT share check
   * - S1
     - high
     - FMA r1, store r1 to [r2], load r5 from [r2] in one warp: the load shared no
       register with the store, got no producer bit, and issued before the store.
     - Memory instructions of one warp are ordered at insert when at least one of
       the two has no destination.
     - ``tests/cases/memorder``, bench scoreboard (memory-order producers)
   * - S2
     - medium
     - After a core reset, a tag or credit from before the reset was taken as
       belonging to the new occupant of a reused entry or class.
     - Interface rule: ``rst_n`` also resets the operand collectors and the memory
       and SFU pipelines, and is released only when no earlier tag or credit can
       still arrive.
     - ``test=resets`` (the bench's collector drops every return on core reset)
   * - R11
     - medium
     - The proof that nothing else changed held the new register bit at 0 and
       compared the single-issue netlist with the release 1.1 ECO netlist. The two
       synchronizer stages have no partner there and their scan inputs can take scan
       data, so the stage output that enters pick 1 was free. At 1 it withholds a
       pick 1 grant that release 1.1 makes, and the proof failed.
     - The synchronizer's output is held at 0 too, with ``scan_en`` and
       ``test_mode`` at 0. The proof shows the function with the bit clear, and the
       restitched chains rest on the scan shift and capture tests.
     - ``make eq-held`` (EQUIVALENT on the release 1.2 netlist), ``make scan-shift``
       and ``make scan-capture`` on the single-issue netlist; ``make eq-held`` runs in
       ``make signoff`` on the database laid out afresh
   * - R12
     - low
     - Stitching the three new flops next to their siblings put both synchronizer
       stages, and maybe the register bit, into one chain, which then held 971 or
       972 flops against chains of 969 and broke the balance target.
     - Each new flop goes into a different chain of 969, in front of the nearest
       rising-edge flop, so the chains hold 969 or 970.
     - ``make eco2-floorplan-check`` (chain balance) in ``make signoff``, the
       planted fault ``flop_beside_its_sibling`` of ``sphene_sch_eco2``, scan shift
       through every chain. Since the core-reset synchronizer the single-issue
       database is laid out afresh and its flops are stitched with all others, so
       the ECO's stitching (``eco/eco2.tcl``, commit f1f937d) is no longer built.
       In the present layout the register bit lies in a chain of 971 and the
       synchronizer's first stage in one of 970, so the fault stitches the first
       stage in front of the register bit, leaving chains of 969 and 972
   * - R13
     - low
     - The plan's fixed names listed only ``func`` and ``shift``, while the change
       plans three modes, so a reader could not tell what the third mode was or
       whether it was ever closed.
     - The plan names ``capture`` (from release 1.1, closed on both earlier
       databases) and the three configurations.
     - sign-off of ``sphene_sch_eco2`` in all three modes
   * - R14
     - medium
     - The grade keeps the 16,977 um2 outline but had no utilization ceiling. The
       46% start holds only up to 6,583 um2 of cells after scan. Growth of 5% gives
       47.9%, 10% gives 49.9%, and the matrix region, sized for 50%, reaches about
       55% where it is most crowded.
     - Same outline for a drop-in part, with at most 50% starting utilization and at
       most 55% in the matrix region, held by the floorplan check from the first
       synthesis on. A netlist over that is brought back by area recovery off the
       critical paths.
     - ``make g900-floorplan-check`` on the placed DEF in CI,
       ``make g900-floorplan-check-routed`` in ``make signoff``, the planted fault
       ``crowded_matrix_region`` of ``sphene_sch_900``, the first synthesis's area in
       ``runs/2026-12-22-g900-placement.rst``
   * - R15
     - medium
     - Scaling the port budgets with the period (40%, 54.4% and 44.8% of it) gave the
       block 56, 76 and 62 ps that do not exist, because the neighbours'
       clock-to-output and the wires to the west edge do not speed up with the clock.
     - The budgets stay in picoseconds (500, 680 and 560 ps). The block's own share
       shrinks by the whole 139 ps, to 431 ps on tags and credits.
     - sign-off slack and the port-budget check of ``sphene_sch_900`` in ``func``
   * - R16
     - low
     - The drop estimate of 2.6% scaled only the switching power of the 800 MHz
       netlist. The grade's extra cells and SLVT cells leak at 100 C whatever the
       clock, so 2.6% is a floor and a grid sized for it may still miss.
     - The drop is computed from the grade's own placed netlist, Vt mix and 900 MHz
       workload before the grid change is sized, and the change leaves margin under
       2.5%.
     - sign-off ``ir`` of ``sphene_sch_900``, and the grid record in
       ``runs/2026-12-22-g900-grid.rst`` with the drop before and after
   * - R17
     - low
     - "Every flop in eight chains" contradicted the released design, which keeps the
       reset synchronizers out, and would have changed the count from 7,756 and let
       shift disturb the domain resets.
     - Every flop except the reset synchronizers' (7,756), in eight chains balanced
       within one flop.
     - ``make scan-shift`` and ``make scan-capture`` on the grade's routed netlist,
       and the floorplan and scan check (chains of 969 and 970)
   * - R18
     - medium
     - Spare flops hung on the nearest leaf land on gated leaves at the lane and issue
       registers. A DRAIN synchronizer built from them ticks only on a transfer, so
       once DRAIN stops transfers, clearing it never reaches the ready registers and
       no reset recovers it. The APB-region group, with both flops on the APB clock,
       cannot supply the two ``clk`` stages either.
     - Spare flops only on ungated leaves, each flop's leaf reported. The APB-region
       group holds one flop on the APB clock and two on ungated ``clk``.
     - ``make spare-leaf`` (65 flops, every leaf traced to ``clk`` or the APB clock
       mux), the leaf table in ``runs/2026-12-22-spare-cells.rst``, and the DRAIN
       clear in mid-traffic of ``test=workload`` in sign-off's gate-level run of the
       metal netlist
   * - R19
     - medium
     - A held-bit proof that holds only the synchronized bit fails: after a write of
       0x2F the metal netlist reads ``CLASS_EN`` as 0x2F and the spare netlist, whose
       twin flop has D on tie-low, as 0x0F.
     - The DRAIN register bit and both stages are held at 0, with ``scan_en`` and
       ``test_mode`` at 0, and the registers are left to pair freely.
     - ``make metal-eq-held``, and its recorded failure at ``apb_prdata[5]`` with only
       the two stages held (``runs/2026-12-22-metal-drain.rst``). It judged the
       metal-only change of release 1.5 and runs at commit f1f937d; the metal-change
       database is now laid out from the twice-patched RTL and proved equal to it
   * - R20
     - medium
     - "Takes effect within three cycles, a transfer at an earlier edge is taken" has
       two readings. With the access completing at 100.0 ns and ``clk`` edges at
       100.3, 101.55 and 102.8 ns, the ready registers load 0 at 102.8 ns, where a
       waiting transfer still completes, and the first refused edge is beyond three
       cycles.
     - Both readies change at one ``clk`` edge, C3, within three cycles after the
       access completes. A transfer at that edge completes and none after it while
       the bit is set, and the reverse on clearing.
     - the DRAIN set and clear of ``test=workload`` and ``test=resets`` (test mode),
       which check C3 exactly, on the RTL (sign-off ``bench``) and on the metal
       netlist (sign-off ``gatesim``)
   * - R21
     - medium
     - Two scan-enable pins a group load the ``scan_en`` tree, whose worst end sits
       at 195.8 ps against 220 ps, and upsizing its drivers moved start cells at
       legalization in the final-figure ECO.
     - One new scan-enable buffer a group, on a tree net under 140 ps. A start cell
       that had to be upsized would keep its place or be named in the frozen
       exceptions.
     - sign-off ``electrical`` and ``frozen`` on ``sphene_sch_spare`` (no start cell
       upsized or moved), and the worst transition on changed nets in the spare run
       record
   * - R22
     - low
     - A 25 um grid puts the farthest cell 17.7 um from a group in a straight line but
       25 um along rows and columns, where wires run, so a 20 um reach fails.
     - Reach stated as 25 um along rows and columns on a pitch of about 25 um,
       measured by the project's own script.
     - ``make spare-reach`` (worst 22.11 um) in ``runs/2026-12-22-spare-cells.rst``
   * - R23
     - medium
     - The proof that gating is the only change opened the macro gates through
       their test enable, and ``scan_en`` is the test enable of every gate. Every
       new bank gate was then forced open too, so a wrong enable on one was never
       compared. A bank that holds its value on an idle cycle, where release 1.5
       loads new data, fails a register-paired proof at its flops, so the rule that
       every register behaves as in release 1.5 could not be met.
     - The proof holds ``scan_en`` and ``test_mode`` at 0 and forces the enable of
       each new gate wrapper to 1, and must fail with one macro gate released. The
       rule covers every port and every register that software can read. A held
       register is allowed only where its value is never used, and each one is
       listed with its reason.
     - ``make lp-gating-eq`` (the thrice-patched RTL against the twice-patched RTL)
       and its recorded failure with one macro gate released
       (``runs/2026-12-23-lp-signoff.rst``), and the locked bench on the
       thrice-patched RTL under ``signoff/sphene_sch_lp.toml``
   * - R24
     - medium
     - The spare stage, run as it stands, starts from the single-issue database and
       writes ``build/spare/``. The revision would then ship without spares, or,
       started from the new database, overwrite the released spare database. The
       leaf rule named only the lane, issue and entry-field gates, so a group in the
       macro band could take a macro's gated clock as its nearest leaf, and its spare
       flop would tick only when that macro is accessed.
     - The start database, output folder and equivalence reference are make
       variables whose defaults are the released ones, and the revision's spares go
       into their own folder. The leaf rule rejects any leaf with a clock gate
       upstream and reports how many leaves it rejected.
     - the released spare database's hashes after a rebuild with the changed stage
       (``runs/2026-12-23-lp-implementation.rst``) and in the release run, the
       revision's 935 rejected leaves and spare leaf report (``make lp-spare-checks``)
       and the leaf check's planted fault in ``signoff/sphene_sch_lp.toml``
   * - R25
     - low
     - Gating the falling-edge write stage as one bank by insert valid holds
       ``wen`` at 1 after the last insert. The write gates then stay open through
       an idle window (25.8 mW, above the 20 mW idle figure), and the held write
       rewrites the last entry's row at every edge, so a read of that row meets a
       write of it at one edge and the same-row assertion fires.
     - The read and write enable registers load on every cycle and are never gated
       or held.
     - the idle power figure of ``make lp-power``
       (``runs/2026-12-23-lp-power.rst``, ``runs/2026-12-23-lp-signoff.rst``),
       and the same-row assertion in the payload RTL, which the bench runs, with its
       fire test ``make payload-assert-check``
   * - R26
     - low
     - A crossings table copied from the metal-change configuration names the
       ``DRAIN`` synchronizer by its spare instances. In the revision ``DRAIN`` is
       synthesized from the patched RTL through the synchronizer wrapper, so the
       copied table names unused spares and leaves the real synchronizer as an
       undeclared crossing.
     - The crossings table names the synchronizer wrapper instances of the new
       netlist, the ``DRAIN`` synchronizer included, as for the base.
     - sign-off's crossings check on ``signoff/sphene_sch_lp.toml``

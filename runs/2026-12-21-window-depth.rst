Window depth from the first synthesis
=====================================

The specification sets ``WINDOW_DEPTH`` between 32 and 48 at the value whose
synthesized size comes nearest the planned 47,000 cells. We synthesized the full
RTL at the slow corner with LVT, RVT and SLVT cells (``tools/synth.tcl``, 8 threads)
at depth 40 and at depth 48.

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Cells
     - Flip-flops
     - Standard-cell area
     - Worst slack at synthesis
   * - synth-d40
     - 40
     - 30,144
     - 6,153
     - 4,378.7 um2
     - register to register +159.6 ps
   * - synth-d48
     - 48
     - 38,219
     - 7,703
     - 5,523.1 um2
     - -11.4 ps

Both counts lie well under 47,000, so we chose 48, the top of the range. The
matrices grow with the square of the depth and the insert compares with the depth,
which matches the 27% growth from 40 to 48. The plan's 47,000 cells and 6,300
flip-flops at depth 40 (about 5,900 um2 after scan) overstate what the RTL needs:
at depth 40 we measured 6,153 flip-flops but 4,827 um2 after scan, because the
compares map to fewer, larger cells than the plan assumed. Nothing was added to
reach a size.

After placement and repair at depth 48 the block holds about 48,000 cells (run
place-d48-c), close to the planned figure. The outline was then derived from the
synthesized area after scan (6,328 um2) plus the macros (1,226 um2) at 46%,
151.6 x 108.3 um of core.

Not checked here: the size at depths 42 to 46, which would all have come out
further from 47,000.

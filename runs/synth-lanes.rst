..
   ===========================================================================
   synth-lanes.rst
   First synthesis counts and the choice of FILTER_LANES
   ===========================================================================

=====================================
First synthesis and the lane count
=====================================

1 Runs
======

The partition was synthesized at 937 ps at the slow corner, RVT and LVT only,
with registers kept, once for each lane count from 2 to 6 (commit 9835153,
package copies outside the repository). The counts below include the four SRAM
macros and the 20 clock gates.

.. list-table::
   :header-rows: 1

   * - ``FILTER_LANES``
     - Cells
     - Flops
     - Estimated slack (ps)
   * - 2
     - 13,554
     - 5,760
     - +1
   * - 3
     - 16,564
     - 5,938
     - 0
   * - 4
     - 16,810
     - 6,112
     - 0
   * - 5
     - 20,805
     - 6,290
     - +3
   * - 6
     - 21,691
     - 6,468
     - +1

A lane costs about 2,030 cells and 177 flops. Six lanes come nearest the
planned 24,000 cells, so ``FILTER_LANES`` is 6 from commit 0479e74. The build
rate is then one cluster pair every 11 cycles in each partition.

2 Estimate without the derate
=============================

At four lanes every path that missed with ideal clocks was a filter-lane square
register (worst -61 ps), although the synthesis estimate was met with 0.2 ps to
spare. The estimate left the constraints' 5% derate out, which is about 45 ps
on a 900 ps path. Splitting the square into three 8x8 products was tried and
rejected: with the derate counted it gave -23.3 ps against -3.8 ps for the
single 16x16 square, for 296 more flops. The synthesis estimate now counts the
derate (commit bfd2d34), and the square stays in one stage.

.. list-table::
   :header-rows: 1

   * - Level, lanes, estimate
     - Cells
     - Flops
     - Worst ideal-clock slack (ps)
   * - partition, 4, no derate
     - 16,810
     - 6,112
     - -61.0
   * - partition, 6, derate
     - 21,997
     - 6,468
     - -19.2
   * - tile (partitions boxed), derate
     - 22,198
     - 9,589
     - -47.1

3 Tile size
===========

The tile's own logic synthesizes to 22,198 cells against the planned 14,000.
Its flops alone are 9,589, of which the merger holds 6,381 (the four credit
FIFOs 4,224, the replay port registers 1,064 and the force-work output with its
skid buffer 1,058). Inverters are 6,455, because every flop keeps its
polarity and the kit's flops and scan flops have an inverted output only. The
worst ideal-clock path is the prefilter's gap and square stage (-47 ps).

..
   ===========================================================================
   part-route-signoff.rst
   Partition routed to GDS and its first layout sign-off
   ===========================================================================

==========================================
Partition layout sign-off, first two runs
==========================================

1 First routed partition
========================

The six-lane partition (commit 58627a2) was taken from detailed placement
through the clock tree, global and detailed routing, the ECO stage and the
final stage to a merged GDS. The sign-off command was run on the layout groups
with ``--only`` (placement, macros, grid, routing, antenna, drc, lvs, slack,
clocks, electrical). Slack, clocks, placement, grid and LVS passed. Three
checks failed.

.. code-block:: text

   routing     FAIL  2 M4 spacing markers at y = 67.944 um
   drc         FAIL  V1.S.3: 21 markers in 36 sampled windows
   electrical  FAIL  port_buffers: cand_valid, cfg_enable, scan_out[2]

2 Diagnosis and fixes
=====================

The two SRAMs of each stack abutted, and the upper macro's ``rd_out[0]`` pin
stood 48 nm from the lower macro's M4 obstruction where 72 nm is needed. No
routing can clear that, so the stacks now leave 0.24 um (five M4 tracks)
between their macros.

The V1 corner-spacing markers lay between the cuts of the grid's M1 to M5 via
stacks under the M5 straps and V1 cuts drawn inside ``SDFHx1`` cells. The grid
now has rails on M1 and M2 joined along their length, and M2 to M5 vias, as
stock blocks of the kit have. The temporary V1 keep-outs of the routing stage
were taken out.

Three ports reached logic without a buffer, which the electrical check
requires. Every port now gets a buffer after scan stitching, before repair
and legalization. The hold margin of repair rose from 5 to 8 ps at the same
time, because sign-off read only +3.5 ps of hold and flat timing of the tile
may read a few picoseconds worse.

3 Results
=========

The figures before and after are listed below (commit 443e9be for the second
run). Slack is the sign-off command's; utilization is the flow's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 58627a2
     - 443e9be
   * - setup slack at SS (ps)
     - +32.6
     - +42.2
   * - hold slack at FF (ps)
     - +3.5
     - +6.3
   * - router markers
     - 2
     - 0
   * - DRC markers (sampled windows)
     - 21
     - 0
   * - ports without buffer
     - 3
     - 0
   * - hold buffers
     - 2,843
     - 4,421
   * - utilization
     - 54.6%
     - 57.5%
   * - outline (um)
     - 80.352 x 136.620
     - 79.920 x 135.810

The DRC check samples 36 of the 112 windows of the die; a second draw with
another seed on the same grid was clean too, so about 72 windows were seen.
The margin of 10 ps was tried as well: it cost 716 more hold buffers and left
utilization at 57.9%, just under the target's upper bound, so 8 ps was kept.

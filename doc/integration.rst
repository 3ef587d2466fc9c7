..
   ===========================================================================
   integration.rst
   Notes for placing the tile on the chip
   ===========================================================================

===============================
Kazanlak-PLB integration notes
===============================

1 The tile
==========

``plb_tile`` builds the cluster-pair interaction masks of one force-pipeline
group. The chip carries 24 copies, one for each group, each with its own
coordinate stream from the memory fabric and its own force-work stream to the
force pipelines. The tile is a hardened block in ASAP7 and contains four copies
of the hardened partition ``plb_part``. The interface specification gives the
ports, protocols and registers.

The outline is 233.712 x 279.990 um (width by height), frozen with the RTL
(specification, section 5.4). The main figures are listed
below, from the signed-off run of commit 9ce5f45. The cell counts come from
synthesis and from the final stage of each level's layout, with taps and fill
excluded. The power figures are estimates, because the SRAM models are
typical only.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - One tile
     - 24 tiles
   * - Area
     - 65,437 um2
     - 1.57 mm2
   * - Cells after synthesis
     - 105,387
     - 2.53 million
   * - Cells as routed
     - 145,478
     - 3.49 million
   * - SRAM macros
     - 16
     - 384
   * - SRAM power at the slow corner (estimate)
     - 32.8 mW
     - 787 mW
   * - Power on the workload at SS, four partitions included (estimate)
     - 118.0 mW
     - 2.83 W

2 Placement
===========

The tile is planned for placement in R0 and MY. Other orientations have not
been checked. The top routes signals up to M7, and M8 and M9 carry only the
tile's power mesh, so chip signals cannot cross the tile. Channels between
tiles are the chip team's choice. The keep-out around the tile has not been
decided yet.

3 Pins
======

The pin sides in R0 are listed below. In MY the APB and test pins move to the
east edge, and the other groups stay in the middle of their edges.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Group
     - Edge
     - Place
   * - Coordinate stream, ``clk``, ``rst_n``
     - south
     - in the spine, at the middle of the edge
   * - Force work
     - north
     - in the spine, at the middle of the edge
   * - APB, ``pclk``, ``presetn``
     - west
     - at the channel between the two west partitions
   * - Test
     - west
     - at the same channel

The tile's layout places its pins on M5 and M7 on the south and north edges
and on M4 and M6 on the west edge, and writes the pin order with each pin's
layer and place. The pin order is frozen with the RTL, and the tile's LEF in
the hand-off set carries every pin. The port budgets at the tile pins are those of the
specification, section 9.1, and assume a ``BUFx4_ASAP7_75t_R`` driver and a
5 fF load.

4 Clocks
========

``clk`` is the CK of the chip's LPDDR5X-8533 interface at 1.067 GHz (937 ps).
The coordinate stream is synchronous to it, so no crossing is needed at the
south edge. ``pclk`` is the 100 MHz APB clock and may have any phase against
``clk``. In the scan shift mode both clocks run at 100 MHz. The tile's ``clk``
tree reaches its registers 382 to 407 ps after the pin at SS, and the
``pclk`` tree 211 to 216 ps, from the project's clock report of commit
9ce5f45; the tile's timing views carry these delays. Each tile's ``clk`` pin
should be balanced with the memory fabric and force-pipeline
registers that it talks to.

5 Resets
========

``rst_n`` and ``presetn`` are asynchronous and active low. Each must be held
low for at least 40 ns with both clocks running. Each can be used alone. A
core reset alone loses the work in flight and keeps the APB registers. An APB
reset alone keeps the work in flight, which drains, and returns the registers
to their reset values. The specification, section 6.3, gives the details. A
core reset needs the coordinate producer to resend the chunks whose words were
not delivered.

6 Scan
======

The tile has nine scan chains, eight in the ``clk`` domain on ``scan_in[7:0]``
and ``scan_out[7:0]`` and one in the ``pclk`` domain on ``scan_in[8]`` and
``scan_out[8]``. Shift runs at 100 MHz with ``scan_mode`` = 1 and
``scan_en`` = 1. ``scan_mode`` also bypasses the reset synchronizers, so both
resets are controlled from their pins during test. The scan ports have a budget
of 2 ns in shift. In the tile's layout the ``clk`` chains hold about 4,405
flops each and the ``pclk`` chain 214. Every chain inverts once per flop. The
exact order is that of the stitched netlist in the hand-off set.

7 Power
=======

The tile's grid ends in an M8 and M9 mesh over the whole tile, fed at the
chip's bump sites. The supply nets are ``VDD`` and ``VSS``. The static IR-drop
limit of 3% of the supply (18.9 mV at 0.63 V) is counted from those feed
points, and is shared as 1% inside each partition and 2% in the tile. The drop
outside the tile, up to the bumps, is not part of that budget. The tile
expects 16 um bumps in seven columns 36 um apart, at x = 8.856 to 224.856 um,
alternating between the nets from VDD at its west edge, and in rows every
40 um from y = 20 to 260 um (in R0). VDD takes both edge columns. The
specification, section 8, gives the feed points.
The partition's sign-off gives 27.5 mW for one partition on the testbench's
sustained workload, an estimate that rests on the SRAM power estimates. The
tile's sign-off gives 118.0 mW for the whole tile on the same workload, and
its IR-drop check with each partition at 27.5 mW reads 1.63% on VDD and 1.26%
on VSS (commit 9ce5f45).

8 Views handed over
===================

``make handoff`` gathers the views for the chip team in ``build/handoff/``,
with a manifest of their checksums. ``make signoff`` ends with it. The views
are written from the routed levels with extracted parasitics, each timing
view in a session of its own corner, from constraints without port drivers.
The SRAM timing models are typical only, so every SRAM timing figure in the
Liberty views is an estimate, with a 10% derate in place of the missing
corners.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - View
     - Level
     - Content
   * - GDS
     - partition, tile
     - the routed layout with cells and partitions merged; the SRAMs are
       black boxes, since the kit ships no drawing for them
   * - LEF
     - partition
     - 79.92 x 135.81 um, 717 signal pins on M4 and M6, supply pins on M6
   * - LEF
     - tile
     - 233.712 x 279.99 um, 1,149 signal pins on M4 to M7, supply pins on
       M9 (and where the M6 and M8 straps meet the edges)
   * - Liberty timing views, SS, TT and FF
     - partition, tile
     - the tile's views leave out its clock-crossing ``set_max_delay``
       exceptions, which the view writer does not carry
   * - Netlist with scan chains, SPEF
     - partition, tile
     - from the final stage of each level
   * - SDC for ``func`` and ``shift``
     - partition, tile
     - one file for each level; both source the sign-off command's helper
       for ``at_mean_arrival``
   * - Port budgets
     - partition, tile
     - in the specification, section 9, and the constraints
   * - Flat timing reports, both corners, all four partition contexts
     - tile
     - written by ``make flat-timing``; the summary and worst paths of the
       signed-off run stand in the runs folder

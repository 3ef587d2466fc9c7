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

The planned outline is about 229 x 272 um (width by height). It is an estimate
until the first synthesis, and it becomes a goal at RTL freeze. The figures
below are estimates of the same kind.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - One tile
     - 24 tiles
   * - Area
     - 62,300 um2
     - 1.50 mm2
   * - Cells as placed
     - about 114,000
     - about 2.7 million
   * - SRAM macros
     - 16
     - 384
   * - SRAM power at the slow corner
     - 32.8 mW
     - 787 mW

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

The pin order and the pin layers come with the tile's LEF, which does not
exist yet. The port budgets at the tile pins are those of the specification,
section 9.1, and assume a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

4 Clocks
========

``clk`` is the CK of the chip's LPDDR5X-8533 interface at 1.067 GHz (937 ps).
The coordinate stream is synchronous to it, so no crossing is needed at the
south edge. ``pclk`` is the 100 MHz APB clock and may have any phase against
``clk``. In the scan shift mode both clocks run at 100 MHz. The tile's clock
insertion delay comes with its timing views, which do not exist yet. Each
tile's ``clk`` pin should be balanced with the memory fabric and force-pipeline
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
of 2 ns in shift. The chains are estimated at about 4,200 flops each for the
``clk`` chains and 300 for the ``pclk`` chain. Their order and exact lengths
come from the stitched netlist, which does not exist yet.

7 Power
=======

The tile's grid ends in an M8 and M9 mesh over the whole tile, fed at the
chip's bump sites. The supply nets are ``VDD`` and ``VSS``. The static IR-drop
limit of 3% of the supply (18.9 mV at 0.63 V) is counted from those feed
points, and is shared as 1% inside each partition and 2% in the tile. The drop
outside the tile, up to the bumps, is not part of that budget. The power figures
come from the tile's sign-off run on the testbench's sustained workload, which
has not run yet. Only the SRAM estimates of section 1 are known now.

8 Views handed over
===================

The views for the chip team are listed below. None of them exists yet, because
the first synthesis has not run. The SRAM timing views are typical only, so
every SRAM timing figure in them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - View
     - Levels
     - State
   * - GDS
     - partition, tile
     - not yet available
   * - LEF with pin order
     - partition, tile
     - not yet available
   * - Liberty timing views, slow and fast corners
     - partition, tile
     - not yet available
   * - Netlist with scan chains
     - partition, tile
     - not yet available
   * - SPEF
     - partition, tile
     - not yet available
   * - SDC for ``func`` and ``shift``
     - partition, tile
     - not yet available
   * - Port budgets
     - partition, tile
     - planned in the specification, section 9
   * - Flat timing reports, both corners, all four partition contexts
     - tile
     - not yet available

..
   ===========================================================================
   integration.rst
   Notes for placing the tile on the chip
   ===========================================================================

===============================
Kazanlak-PLB integration notes
===============================

These notes go with release 1.5 and its hand-off set (``make handoff``,
``build/handoff/``). Figures that the hand-off set itself carries are named
by their file in it; the others come from the run that the README's release
section names, and the layout that they describe is the one whose routed
DEF files the run records list by checksum.

1 The tile
==========

``plb_tile`` builds the cluster-pair interaction masks of one force-pipeline
group. The chip carries 24 copies, one for each group, each with its own
coordinate stream from the memory fabric and its own force-work stream to the
force pipelines. The tile is a hardened block in ASAP7 and contains four copies
of the hardened partition ``plb_part``. The interface specification gives the
ports, protocols and registers.

Release 1.3 is a new base of the tile, built from its RTL, which now holds
the ``DROP_COUNT`` register that release 1.2 added by an ECO (specification,
section 14). The partition, the outline, the pins and their order, the bump
plan and the port budgets are those of release 1.1 and 1.2, so a chip
floorplan made for either takes release 1.3 as it is; the cells of the spine
are placed anew. The tile does at its ports what release 1.2 does.

Release 1.4 keeps release 1.3's RTL, partition, outline, pins and ``func``
and ``shift`` budgets. It adds the ``capture`` mode, with its own budgets
(section 5), to both levels' constraints and hand-off SDC files, and
rebuilds the tile's clock tree, whose spine cells are placed and routed
anew.

Release 1.5 mends what ``STATUS`` reports around a core reset (interface
specification, sections 5.3 and 7) and rebuilds the tile from its RTL. The
partition, the outline, the pins and their order, the bump plan and the
budgets of every mode are release 1.4's, so a chip floorplan made for
release 1.4 takes release 1.5 as it is. The tile's clock insertion moved
(section 4).

The outline is 232.416 x 268.110 um (width by height), frozen with release
1.1 (specification, section 5.4); release 1.0 was 233.712 x 279.990 um.
Cell counts leave out taps and fill. Power figures are estimates, because
the SRAM models are typical only.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - One tile
     - 24 tiles
   * - Area
     - 62,313 um2
     - 1.50 mm2
   * - Cells after synthesis (four partitions and the top)
     - 100,820
     - 2.42 million
   * - Cells as routed
     - 127,415
     - 3.06 million
   * - SRAM macros
     - 16
     - 384
   * - SRAM power at the slow corner (estimate)
     - 32.8 mW
     - 787 mW
   * - Power on the workload at SS, four partitions included (estimate)
     - 117.8 mW
     - 2.83 W

2 Orientation and keep-outs
===========================

2.1 Orientations
----------------

The tile was signed off, timed flat and checked for DRC in R0. The
orientations that keep every layer's direction are allowed: R0, MY, MX and
R180. A quarter turn (R90, R270, MXR90, MYR90) is not, since it would turn
the pins' and the power straps' layers across their routing direction.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Orientation
     - Pin edges
     - Bump plan
   * - R0
     - coordinate stream, ``clk`` and ``rst_n`` south; force work north; APB,
       ``pclk``, ``presetn`` and test west
     - as section 6 gives it
   * - MY
     - APB and test move to the east edge; the stream groups stay in the
       middle of the south and north edges, and the order along each edge
       runs the other way
     - unchanged: the columns stand symmetric about the tile's middle, with
       VDD on both edge columns
   * - MX
     - the coordinate stream, ``clk`` and ``rst_n`` move to the north edge
       and the force work to the south; APB and test stay west, in reverse
       order (y = 130.626 to 137.682 um)
     - the rows fall 11.89 um lower against the tile's outline (y = 8.11 to
       248.11 um); the M9 straps run the full height, so every pad still
       lands on them, but the IR drop was measured with the R0 rows only
   * - R180
     - both of the above
     - both of the above
   * - R90 and other turns
     - not allowed
     - not allowed

The timing views and SPEF hold no orientation, so every allowed orientation
times as R0, but flat timing and DRC ran only in R0.

2.2 Pins on the tracks
----------------------

Every signal pin stands on the kit's tracks as the platform lays them from
the tile's origin: the south and north edges' pins on M5 alone, at
x = 0.012 + 0.048 n um, and the west edge's on M4 at y = 0.012 + 0.048 n um
and M6 at y = 0.016 + 0.064 n um.

- In R0, an origin on a 0.192 um grid keeps every pin on the chip's tracks,
  if the chip lays them with the same offsets from its own origin.
- A mirror moves the pins across the outline. No origin can keep pins of
  two layers of one edge on their tracks after a mirror, since the two
  pitches' offsets call for an odd and an even multiple of 8 nm. For that
  reason the release 1.1 pin plan puts the stream edges' pins on M5 alone
  (release 1.0 used M5 and M7). In MY, with the tile 232.416 um wide, an
  origin x of 0.024 um modulo 0.048 um keeps every south and north pin on
  the chip's M5 tracks, and the west edge's pins keep their y.
- The west channel is too narrow for its 103 pins on M4 alone (every other
  track, 10.9 um, against the 8.178 um channel), so the west edge keeps M4
  and M6. In MX and R180 the stream pins keep their x, the M6 pins stay on
  track with an origin y of 0.018 um modulo 0.064 um, and the 65 M4 pins
  then stand at least 8 nm off theirs. Either the chip's router reaches those pins
  off its tracks, or the chip gives the mirrored tiles' west edge tracks of
  its own. Neither has been tried.

2.3 Keep-outs and layers over the tile
--------------------------------------

The tile's LEF blocks every layer from M1 to M9, and the threshold-voltage
layers, over the whole outline, so no chip wire may cross the tile: its
signals use M1 to M7, and M8 and M9 carry its power mesh. The M1 rails of
the tile's spine rows at the south and north edges reach 0.023 um outside the
outline, and the blockage includes them. The chip connects to the tile only
at its signal pins and at its M9 supply straps (section 6).

The tile needs no keep-out inside its outline. Outside it, no keep-out has
been checked in a chip context. The chip's own cells and wires must keep
the kit's spacings from the tile's edge shapes, which its tools take from
the LEF's blockages, and its cells should not abut the tile's rows at the
south and north edges without a shared rail: a placement halo of one row
(0.27 um) at those edges avoids that. The channels between tiles are the
chip team's choice; each pin edge needs room for the 514 coordinate pins
(south) and 530 force-work pins (north) to fan out on M5 at a pitch of
about 0.150 um.

3 Pins
======

The pin order of both levels is frozen with the RTL, and the hand-off set
carries it as ``plb_tile_pin_order.csv`` and ``plb_part_pin_order.csv`` (each
pin with its edge, layer and place). The partition's table is for
reference: the chip sees only the tile's pins. The tables below are written
from the pin order and the abstracts by ``make handoff``
(``plb_pin_tables.rst``), which reports when this copy differs.

.. include:: pin_tables.rst

4 Clocks
========

``clk`` is the CK of the chip's LPDDR5X-8533 interface at 1.067 GHz (937 ps).
The coordinate stream is synchronous to it, so no crossing is needed at the
south edge. ``pclk`` is the 100 MHz APB clock and may have any phase against
``clk``. In the scan modes, shift and capture, both clocks run at 100 MHz.
Setup uncertainty is 28 ps and hold uncertainty 10 ps at the tile's pins,
with 5% OCV, signed off at SS for setup and FF for hold.

The insertion delay from each clock pin to the registers behind it is in the
hand-off file ``clock_latency.rst``, read from the timing views at SS, TT and
FF over the slew at the pin. At a slew of 20 ps at the pin, the release
layout gives:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Pin
     - Corner
     - Earliest (ps)
     - Latest (ps)
   * - ``clk``
     - SS
     - 319.1
     - 374.2
   * - ``clk``
     - FF
     - 201.7
     - 239.4
   * - ``pclk``
     - SS
     - 138.3
     - 151.0
   * - ``pclk``
     - FF
     - 83.6
     - 92.9

The ``clk`` figures include the partitions' own trees (the partition's
``clk`` pin reaches its registers 132.3 to 159.9 ps later at SS and 80.3 to
101.6 ps at FF, at the same slew). The chip's tree should balance each tile's
``clk`` pin against the memory-fabric and force-pipeline registers that it
talks to, by the mean of these figures, since the port budgets count from the
mean arrival at the tile's registers (section 5). ``pclk`` needs no balance
with ``clk``. The rebuilt tile of release 1.5 moves the ``clk`` figures
24.0 ps (earliest) and 17.5 ps (latest) earlier at SS against release 1.4
(343.1 and 391.7 ps), and the ``pclk`` figures by 6 ps at most, so the
chip's tree must be balanced again for release 1.5.

5 Port timing
=============

The budgets are those of the specification, section 9.1: every input and
output delay counts from the mean clock arrival at the tile's registers,
with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - Group
     - Mode
     - Input, max / min
     - Output, max / min
     - Clock
   * - Coordinate stream
     - every mode
     - 470 / 0 ps
     - 420 / 0 ps
     - ``clk``
   * - Force work
     - every mode
     - 470 / 0 ps
     - 420 / 0 ps
     - ``clk``
   * - APB
     - every mode
     - 4 / 0 ns
     - 4 / 0 ns
     - ``pclk``
   * - Scan ports, ``scan_en``, ``scan_mode``
     - ``shift``, ``capture``
     - 2 / 0 ns
     - 2 / 0 ns
     - ``clk``, and ``pclk`` for chain 8; ``scan_en`` against both in
       ``capture``
   * - ``rst_n``, ``presetn``
     - ``func``, ``shift``
     - asynchronous
     - none
     - none
   * - ``rst_n``, ``presetn``
     - ``capture``
     - 2 / 0 ns
     - none
     - ``clk`` and ``pclk``

The hand-off SDC files (``plb_tile_func.sdc``, ``plb_tile_shift.sdc``,
``plb_tile_capture.sdc``) carry
these budgets as numbers, written from the routed tile in each mode. They
stand alone: they source no file and name no path of the build machine, and
``make handoff`` reads each back with the hand-off netlist and SPEF and stops
on any warning. The hand-off file ``port_budgets.rst`` lists the tile's
budgets by port group and mode, and the partition's budgets beside the
outside delays that flat timing measured in each of the four partitions'
places; the partitions' budgets are the tile's own business and need
nothing from the chip.

The partition's budgets are 40% of the period outside as the maximum, and a
minimum for each port group that release 1.1 derived from flat timing of the
placed tile (specification, section 9.2), from -20 ps on the replay outputs
to +129 ps on ``rst_n``. In ``shift`` and ``capture`` the maximum is 4 ns,
and every group keeps its frozen minimum. The partition's ``scan_en`` has
paths only in ``capture``, where it is timed with 4 ns and 0 ps. In flat
timing of the release 1.5 layout, at SS and FF in ``func``, ``shift`` and
``capture``, every partition port group lies inside its window in all four
of the partition's places. The closest is ``rst_n`` at FF, which arrives
2.1 to 7.4 ps over its 129 ps minimum in ``func`` (release 1.3 left
``u_part1`` 1.7 ps under it). The partition's own sign-off against its
budgets therefore proves the tile in all four places, and a partition placed
in another top needs no flat run if that top keeps the same windows. Release
1.2 exceeded the maximum on seven groups (``cfg_enable`` by up to 185.0 ps);
the hand-off file ``port_budgets.rst`` gives the room of every group in each
place and mode.

What the timing views leave out. The tile's own constraints bound the
crossings between ``clk`` and ``pclk`` by ``set_max_delay -ignore_clock_latency
937`` with hold false. Every such path runs from a register to a register
inside the tile, and a timing view models only paths that start or end at a
port, so the views have nothing to carry: every arc of ``plb_tile_*.lib``
relates a port to its own clock (APB ports to ``pclk``, stream ports to
``clk``), and the scan and reset ports to both. The chip level needs no
exception for the crossings. The hand-off SDC files carry them, for a chip
team that times the tile from its netlist and SPEF.

The reset pins are the one case that the chip must treat itself. The views
give ``rst_n`` and ``presetn`` setup arcs to both clocks, at the first
stage of the reset synchronizers. In operation both pins are asynchronous.
The tile's constraints bound their wires to one core period and drop hold,
and the chip should do the same, or cut them, rather than time them as
synchronous inputs. In ``capture`` the tile times each of them as a test
input against both clocks, with 2 ns and 0 ps, and the chip's test
constraints should do the same (section 8).

6 Supplies and bumps
====================

The supply nets are ``VDD`` and ``VSS``, 0.7 V nominal, signed off at 0.63 V
(SS) and 0.77 V (FF). The tile's pins for them are its M9 straps: three straps
1.8 um wide, 5.6 um apart, under each bump column, full height (12 straps of
``VDD`` in four columns, 9 of ``VSS`` in three). The M8 straps reach the east
and west edges and stand in the LEF as supply pins too, but the chip should
not feed through them: the IR-drop figures assume the bumps.

The tile's grid expects 16 um bumps in seven columns 36 um apart, centred on
the tile, at x = 8.208 um and every 36 um to x = 224.208 um, alternating
between the nets from ``VDD`` at its west edge, so that ``VDD`` takes both edge
columns, and in rows every 40 um from y = 20 to 260 um (in R0). Each bump
lands on the three M9 straps of its column. The specification, section 8,
gives the grid, and the hand-off file ``power_ir.rst`` gives the bump plan
with each level's power and static IR drop.

The static IR-drop limit is 3% of the supply (18.9 mV), counted from the bump
feed points and shared as 1% inside each partition and 2% in the tile. The
drop outside the tile, up to the bumps, is not part of that budget. On the
testbench's sustained workload at SS, the partition's sign-off gives 27.2 mW
and 0.57% on ``VDD`` (0.52% on ``VSS``), and the tile's gives 117.3 mW with
each partition loaded at 27.5 mW as the tile's sign-off configuration sets it,
and 1.74% on ``VDD`` (1.27% on ``VSS``): 2.31% in all. These are estimates
(section 8). There is no power switch, no second supply and no body bias.

7 Resets
========

``rst_n`` and ``presetn`` are asynchronous and active low. Each must be held
low for at least 40 ns with both clocks running. Each can be used alone. A
core reset alone loses the work in flight and keeps the APB registers. An APB
reset alone keeps the work in flight, which drains, and returns the registers
to their reset values. The specification, section 6, gives the details. A
core reset needs the coordinate producer to resend the chunks whose words were
not delivered. Both pins enter at the south (``rst_n``) and west
(``presetn``) edges next to their clocks (section 3), and each feeds a
two-flop synchronizer in both clock domains. In test the synchronizers are
bypassed, and in capture the pins are test inputs (section 8).

8 Scan
======

The tile has nine scan chains. Chains 0 to 7 are clocked by ``clk``, on
``scan_in[7:0]`` and ``scan_out[7:0]``, and chain 8 by ``pclk``, on
``scan_in[8]`` and ``scan_out[8]``. The project's scan shift check flushed
every chain of the routed netlist; it counted the lengths below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Chain
     - Path
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - a segment of the top, then one chain of ``u_part0`` and one of
       ``u_part2``
     - 4,004
     - true
   * - 1 to 3
     - as chain 0
     - 4,009, 4,005, 4,005
     - inverted
   * - 4 to 7
     - a segment of the top, then one chain of ``u_part1`` and one of
       ``u_part3``
     - 4,005 each
     - inverted
   * - 8
     - the ``pclk`` registers of the top
     - 214
     - true

Every scan flop inverts from ``SI`` to its next ``SI``, so each chain's
polarity follows its length. The exact order is that of the routed netlist
in the hand-off set (``plb_tile.v`` with ``plb_part.v``).

The test pins are hooked up as follows. Section 5 gives their budgets.

- ``scan_mode`` = 1 for the whole of test. It bypasses the four reset
  synchronizers and the partitions' reset stages, so the reset pins drive
  the synchronous resets of both clock domains directly. It is held
  static, and its 2 ns budget in the test modes bounds its wire.
- ``scan_en`` = 1 selects shift and opens every clock gate. Shift runs at
  100 MHz on both clocks, and the tester holds both resets steady.
  ``scan_en`` reaches about 32,300 flops through the tile's buffer tree.
- ``scan_en`` = 0 selects capture, in which every clock gate follows its
  functional enable. Both clocks run at 100 MHz, and the tester pulses
  exactly one of them in each capture cycle, because the crossings between
  ``clk`` and ``pclk`` are timed as asynchronous in every mode. The tester
  can change ``scan_en`` and either reset in any capture cycle, so each of
  them is timed against both clocks, ``scan_en`` at every scan flop's
  ``SE`` pin and clock gate's test enable.
- Loading the longest chain takes 4,009 shift cycles, 40 us at 100 MHz.
- The sign-off of both levels times three modes: ``func``, ``shift`` and
  ``capture``.

9 Estimates
===========

- The SRAM macros have a typical timing and power view only. Every SRAM
  timing figure in the Liberty views carries a 10% derate in place of the
  missing corners, and every power and IR-drop figure rests on the SRAM
  power that the specification, section 8, assumes.
- Power is the sign-off's estimate on the testbench's sustained workload at
  SS, and the IR drop follows from it.
- Cell counts are estimates, not targets (README).

10 Views handed over
====================

``make handoff`` builds every file of the hand-off set in
``build/handoff/`` from the routed databases of both levels, and lists each in
``MANIFEST.txt`` with its SHA-1, its source and the revision of the checkout.
``make signoff`` ends with it. Both GDS files are written with zero dates in
their library and structure records, so a rebuild of the release commit
reproduces every entry of the manifest, the GDS files included. The views
are written from the routed levels
with extracted parasitics, each timing view in a session of its own corner,
from constraints without port drivers.

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - File
     - Level
     - Content
   * - ``plb_part.gds``, ``plb_tile.gds``
     - partition, tile
     - the routed layout with cells and partitions merged; the SRAMs are
       black boxes, since the kit ships no drawing for them
   * - ``plb_part.lef``
     - partition
     - 76.464 x 129.87 um, 717 signal pins on M4 and M6, supply pins on M6
   * - ``plb_tile.lef``
     - tile
     - 232.416 x 268.11 um, 1,149 signal pins on M4 to M6, supply pins on
       M9 (and where the M6 and M8 straps meet the edges)
   * - ``plb_*_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - partition, tile
     - timing views of each corner (section 5 for what they leave out)
   * - ``plb_part.v``, ``plb_tile.v``, ``.spef``
     - partition, tile
     - netlist with scan chains and extracted parasitics of the final stage
   * - ``plb_*_func.sdc``, ``plb_*_shift.sdc``, ``plb_*_capture.sdc``
     - partition, tile
     - stand-alone constraints of each mode, with the budgets as numbers
   * - ``plb_*_pin_order.csv``, ``plb_pin_tables.rst``
     - partition, tile
     - the frozen pin order and its tables (section 3)
   * - ``port_budgets.rst``
     - partition, tile
     - budgets beside flat timing's outside delays (section 5)
   * - ``clock_latency.rst``
     - partition, tile
     - insertion delay at each clock pin, SS, TT and FF (section 4)
   * - ``power_ir.rst``
     - partition, tile
     - power, static IR drop and their sum against 3%, with the bump plan
       (section 6)
   * - ``flat_timing_*.rpt``
     - tile
     - flat timing of three modes at SS and FF: the summary, the table by
       partition place and the worst paths

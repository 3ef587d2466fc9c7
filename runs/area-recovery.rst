..
   ===========================================================================
   area-recovery.rst
   Smaller partition and tile for release 1.1
   ===========================================================================

=============
Area recovery
=============

Release 1.1 makes both levels smaller without changing what the tile does.
The partition's outline falls from 10,854 to 9,930 um2 (-8.5%) and the
tile's from 65,437 to 62,313 um2 (-4.8%), which is 1.571 mm2 against
1.496 mm2 for the chip's 24 tiles. The routed tile holds 123,111 cells in
place of 145,478. The savings come from a shallower candidate queue, from
hold repair that needs far fewer buffers, and from outlines derived again
from the routed partition.

The "before" figures are those of release 1.0 (commit d35330b), counted by
``scripts/cell_count.py`` on a development build whose routed DEF files
equal the release's byte for byte, and taken from the release run record
where the sign-off gives them. The "after" figures come from the release
1.1 run of commit 75a29cd from a clean clone (run record "Release 1.1"),
whose layouts equal those of the development build that the cell count read.

1 Changes
=========

The changes are listed below in the order in which they landed, with what
each gained at the time in its own build.

* **Candidate queue depth** (commits ab48ee5 and d7003ec). ``MAX_CHUNK`` is
  now its own constant at 4, and ``CAND_QUEUE_DEPTH`` is 6. The workload
  figure was 342.5 at a depth of 8, 342.3 at 6 and 337.7 at 5, so 6 is the
  smallest depth within 1% of release 1.0. The read multiplexer covers only
  the six entries, since a read past the last entry was unknown in the RTL
  and left equivalence without an answer. Each partition saves 799 flops
  and 297.8 um2 of synthesized area.
* **Partition scan chains by clock gate** (commit 4290aa5). The candidate
  queue's entries are placed interleaved bit by bit, so the chains stitched by
  location changed clock net at 4,322 of 6,463 hops and met the skew between
  gate subtrees. Ordered by clock net and then by location they change net
  78 times. Shift-path hold buffers fell from 2,867 to 54 (run record
  "Partition hold buffers").
* **Kit hold cells** (commit 6712caa). HB1xp67 to HB4xp67 come off the
  ``*xp*`` don't-use pattern for each hold repair call only, at both levels.
  Partition hold buffers fell from 1,651 to 645 in that build, and the
  tile's from 4,157 to 2,636.
* **Early ingress clock** (commits 4a7c87e and 8f23e2d). The clock gates of
  the tile's skid and input registers hang two levels higher in the tree
  (run record "Ingress clock"). In the release layout the registers are
  clocked about 10 ps before the mean as placed.
* **Outlines** (commit e43abf8). Section 3 below.
* **Tile clock against the partitions** (commit 8f23e2d). Section 4 below.
* **Partition clock tree** (commits 91cf2d4 and 7b02784). Leaf clusters of at
  most 30 um and SLVT tree buffers; section 4 below.
* **Minimum port delays** (commits 74a5248 and 9200ecc). Section 5 below.
* **Placement density of the tile** 0.42 in place of 0.45 (commit b72c6c6),
  after one build overflowed global routing by one M2 track in the merger.
* **Fixed GDS dates** (commit 18ba078). A rebuild now reproduces both GDS
  files; the release 1.1 run's GDS files equal the development build's.

2 Before and after
==================

The partition's figures are listed below. Cells leave out taps and fill;
cell area leaves out taps. Setup is at SS, hold at FF, from the sign-off of
the level.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Partition ``plb_part``
     - Release 1.0
     - Release 1.1
   * - Synthesized cells (SRAMs left out)
     - 21,824
     - 20,536
   * - Placed cells (stage 7)
     - 24,165
     - 22,794
   * - Routed cells
     - 28,880
     - 23,744
   * - Hold buffers: shift, ports, SRAM write data, other
     - 4,423: 2,867, 1,061, 495, 0
     - 564: 15, 363, 161, 25
   * - Repeaters and setup buffers
     - 1,639 and 246
     - 1,525 and 359
   * - Cell area
     - 4,689.7 um2
     - 4,021.3 um2
   * - Outline
     - 79.920 x 135.810 um, 10,854 um2
     - 76.464 x 129.870 um, 9,930 um2
   * - Utilization
     - 57.2%
     - 55.2%
   * - Power on the workload at SS (estimate)
     - 27.44 mW
     - 27.21 mW
   * - Setup, hold
     - +32.2 ps, +6.7 ps
     - +39.1 ps, +7.7 ps
   * - SLVT share
     - 5.8%
     - 7.5%
   * - Static IR drop (estimate)
     - 0.53%
     - 0.57%
   * - Clock skew, insertion (project's clock report)
     - 14.5 ps, 218.1 ps
     - 15.5 ps, 174.8 ps
   * - Workload figure, longest stall
     - 342.5, 16 cycles
     - 342.3, 19 cycles
   * - Mutants, control mutants
     - 96.7% of 30, 95% of 20
     - 96.7% of 30, 95% of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%

The tile's figures are listed below. The top's own cells leave out the four
partitions.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Tile ``plb_tile``
     - Release 1.0
     - Release 1.1
   * - Synthesized cells, top and tile
     - 18,075 and 105,371
     - 18,072 and 100,216
   * - Placed cells, top and tile
     - 26,102 and 122,762
     - 26,440 and 117,616
   * - Routed cells, top and tile
     - 29,958 and 145,478
     - 28,135 and 123,111
   * - Top's hold buffers: shift, ports, register to register, partition pins
     - 4,157: 59, 3,413, 685, 0
     - 2,248: 56, 1,361, 831, 0
   * - Top's repeaters and setup buffers
     - 6,043 and 663
     - 6,172 and 730
   * - Top's cell area
     - 5,507.1 um2
     - 5,344.7 um2
   * - Outline
     - 233.712 x 279.990 um, 65,437 um2
     - 232.416 x 268.110 um, 62,313 um2
   * - 24 tiles
     - 1.571 mm2
     - 1.496 mm2
   * - Power on the workload at SS (estimate)
     - 117.94 mW
     - 117.26 mW
   * - Setup, hold
     - +47.1 ps, +7.7 ps
     - +58.7 ps, +9.1 ps
   * - Flat timing, ``func``: setup at SS, hold at FF
     - +32.3 ps, +6.7 ps
     - +38.5 ps, +7.7 ps
   * - Flat timing, ``shift``: setup at SS, hold at FF
     - +678.4 ps, +6.7 ps
     - +682.6 ps, +7.7 ps
   * - SLVT share, top and whole tile
     - 3.1%, 5.3%
     - 3.3%, 6.6%
   * - Static IR drop (estimate), tile and both levels
     - 1.63%, 2.16%
     - 1.74%, 2.31%
   * - Clock skew with the partition pins, ``pclk`` skew
     - 24.3 ps, 8.1 ps
     - 23.7 ps, 5.3 ps
   * - Mutants, control mutants
     - 100% of 30, 95% of 20
     - 96.7% of 30, 95% of 20
   * - Line and branch coverage
     - 100%, 100%
     - 100%, 100%

3 Outlines
==========

The partition is sized from its routed growth over the scan netlist with
taps, 7.0% in release 1.1 against 10.5%, at the 56% utilization target and a
ratio of 1 to 1.7: 76.464 x 129.870 um, which routes at 55.2%. Every port
stays on the long edge that faces the spine, and the pin order is redrawn for
the shorter edge (717 pins on 127.5 um).

The tile's height follows from two partitions and an 8.178 um channel:
268.110 um. At a height-to-width ratio of 1.2 it could be 223.4 um wide, but
the seven-column bump plan needs 6 x 36 + 16 = 232 um (design review row
A2), so the floorplan now takes the larger of the two, and the tile is
232.416 um wide, at a ratio of 1.154. The bump plan and the M8 and M9 grid
are kept. A new bump plan for a 223.4 um tile would have saved another 3.9%
and was not tried. The south and north pins move onto M5 alone, so that a
tile mirrored about its vertical axis keeps them on the chip's tracks
(integration notes, section 2.2). That cost the first build 195 cells and
7.6 ps of setup at SS, and nothing overflowed.

4 Clock trees
=============

The partition's LVT tree routed to an insertion of 223.3 ps in the new
outline, over the 220 ps target, although the tree builder's own estimate
was 218.3 ps. Skew bounds of 20 and 15 ps changed nothing, leaves of BUFx8
and larger gave 227.5 ps, and leaf clusters of 20, 30, 40 and 50 um gave
237.1, 219.1, 223.4 and 222.4 ps. With clusters of 30 um the next netlist
routed to 224.3 ps, so the tree is now built of SLVT buffers: 175.6 ps as placed and routed in the development build, and 174.8 ps with skew 15.5 ps in the release run.

The SRAMs had been hung three levels above their nearest leaf (commit
1ca7fd3), 74 to 91 ps ahead of the mean, which took their 495 hold buffers
away. That put the partition's skew over all clock pins at 90.5 ps in the
project's clock report, and it dropped the partition view's earliest
insertion from about 172 to 98 ps, after which the tile's tree builder left
the partitions' latest registers 34 to 38 ps before the top's mean and the
replay outputs took 815 to 965 hold buffers at the partition pins. The
SRAMs hang beside their leaves again (commit 7b02784), within 2 ps of the
mean, and 161 SRAM hold buffers stay.

The tile's clock stage now measures arrivals after the tree and moves them
by buffers picked from a list: the ingress gates two levels up, every gate
whose registers lie more than 10 ps after the mean two levels up (the
status snapshot's, 13.7 ps late as placed), a buffer ahead of each partition
branch cell for the branch's own registers, and buffers at a partition pin
that is more than 16 ps early. One buffer adds about 20 ps at a partition
pin, and a tighter tolerance delayed pins that were 10 ps early to 10 ps
late, which took the skew with the partition pins to 38.9 ps. In the release
layout no partition pin or branch needed a buffer.

The tile's skew target adds the partition's latest arrival to each
partition pin's arrival. The partition's clock report counted that arrival
from its clock port with the modelled driver of its constraints (15.3 ps at
the root buffer's input), which the tile's arrival at the pin already
holds. Commit 52be376 counts the partition's insertion from the port's
first load; with the old count the release layout reads 31.6 ps with the
layout's own parasitics, against 23.9 ps.

5 Minimum port delays
=====================

Each partition port group's minimum outside delay is now derived with its
sign from flat timing at FF of the 1.1 tile in its four placed contexts and
both modes, less 10 ps (specification, section 9.2, design review row A4).
The derivation read two development builds: one of commit 8f23e2d with the
sign-off's parasitics, and one with the partition's SLVT tree with the
layout's own parasitics. ``cand_data`` gets +3 ps, ``rpl_data`` -20 ps and
``rst_n`` +129 ps, among others. A first trial from release 1.0's contexts
(+10 ps on ``cand_data``) took the release 1.0 partition's port hold
buffers from 1,061 to 710. In release 1.1 the partition keeps 363 port hold
buffers. Flat timing of the release layout, with the
sign-off's parasitics, measures every group at or above its minimum at FF
but one: ``stat_idle`` of ``u_part2`` reads 64.9 ps against its 66 ps
minimum, 1.1 ps short, in both modes. The derivation had read 76.3 ps for
it; the tile's clock stage moved it by 11.4 ps, more than the margin,
between the derivation builds and the release. The path meets hold flat on
the partition's internal slack, and the minimum stays frozen as derived;
the hand-off's budget table lists the shortfall. At SS several maximum
budgets are exceeded inside the tile, as in release 1.0 (integration notes,
section 5), and every such path meets setup flat.

6 Hold buffers in the tile
==========================

Of the top's 2,248 hold buffers, 1,361 sit on the coordinate inputs: 933 on
the ``crd_data`` port nets, 425 behind the ingress multiplexers and 3
elsewhere. The early ingress clock is bounded by the tile's 30 ps skew
target; it clocks the registers about 10 ps before the mean as placed, so
each bit still needs about 10 ps of padding under the 0 ps minimum budget
and the 10 ps margin. Most of these buffers are now single hold cells
(HB1xp67 to HB4xp67). 831 sit between registers, most of them from
``u_dispatch.payload_q`` to the south bank (375) and from the input register
to the prefilter (347), which the early ingress clock made shorter.

The 1,544 repeaters on the replay pin registers' wires (1,487 before) stay.
Their pin registers sit at the partitions' replay pins, and the FIFO entries
in the merger at the north end of the spine, so each south bit crosses about
140 um. Guide regions that put the south streams' FIFO entries lower in the
spine (72 to 82% and 62 to 72% of the height) gave 7,416 and 7,152
repeaters in place of 6,605 in the release 1.0 floorplan, and the replay
pins already span the upper half of the partition's edge, the end nearest
the merger (run record "Ingress clock").

7 Worst paths
=============

The worst paths of the release run's sign-off, mode ``func``, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Level, check
     - Slack
     - Start
     - End
   * - partition, setup at SS
     - +39.1 ps
     - ``u_filter.g_lane[0].u_lane.distance[2][1]``
     - ``u_filter.g_lane[0].u_lane.square[2][30]``
   * - partition, hold at FF
     - +7.7 ps
     - ``u_queue.g_entry[4].word[395]``
     - ``u_filter.g_lane[0].u_lane.distance[1][4]``
   * - tile, setup at SS
     - +58.7 ps
     - ``u_prefilter.i_box_q[8]``
     - ``u_prefilter.square_q[0][12]``
   * - tile, hold at FF
     - +9.1 ps
     - ``u_ingress.beat_q[13]``
     - ``u_ingress.skid_q[2]``

The worst flat paths are the partition's own: setup +38.5 ps at SS in a
filter lane of ``u_part0``, and hold +7.7 ps at FF from a queue entry of
``u_part1`` into its filter lane (``runs/excerpts/flat-timing.txt``).

8 Tried and not kept
====================

* SRAMs clocked three levels above their leaves: skew over 30 ps and early
  partitions in the tile (section 4).
* Partition tree bounds of 20 and 15 ps, leaves of BUFx8 and larger, and leaf
  clusters of 20, 40 and 50 um (section 4).
* A tolerance of 3 ps on the partition pins' delay (section 4).
* One shared buffer for both ingress gates, and guide regions for the south
  FIFO entries (run record "Ingress clock").
* A queue depth of 5: 337.7, under 339.1.
* A placement density of 0.45 in the 1.1 outline (one M2 track of overflow).

9 Not checked
=============

* DRC ran on samples of 10 um windows; run record "DRC coverage" lists
  the windows checked and those left.
* The partition's clock insertion of each build was read from the layout's
  own parasitics during the work; only the release run's figures come from
  the sign-off's.
* Every power and IR-drop figure rests on typical-only SRAM models.
* The savings of each change were measured in the build in which it landed,
  on top of the changes before it, so the figures of section 1 do not add
  up to the before-and-after table.
* The SRAM write-data hold buffers (161) and the tile's port hold buffers
  (1,361) were not followed further.

..
   ===========================================================================
   spec.rst
   Kazanlak-PLB tile specification
   ===========================================================================

================================
Kazanlak-PLB tile specification
================================

1 Design
========

Kazanlak-PLB builds the cluster-pair interaction masks for one force-pipeline
group of the molecular dynamics accelerator. Atoms come in clusters of eight.
The tile accepts i-cluster loads and j-cluster candidates on a 512-bit
coordinate stream and drops candidates whose bounding boxes lie beyond the
list cutoff. It sends each i-cluster, with its candidates, to the least-loaded
of four partitions. A partition tests every atom pair of a cluster pair against
the pair cutoff, keeps the non-empty 64-bit masks in a double-buffered pair
list and expands their set bits into 32-bit atom-pair words. The top merges the
four word streams into 16-lane force-work packets for the force pipelines.

The design is implemented in ASAP7 with a core clock of 1.067 GHz (period
937 ps). This is the CK of the chip's LPDDR5X-8533 interface, so the coordinate
stream needs no clock crossing. Configuration and status use APB at 100 MHz,
asynchronous to the core clock. The chip carries 24 tiles, one for each
force-pipeline group.

The tile level ``plb_tile`` holds its own logic in a vertical spine. Four copies
of one hardened partition ``plb_part`` sit two on each side of the spine. The
units and their places are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Level and place
     - Function
   * - Ingress
     - tile, south spine
     - input register and skid buffer, beat decode
   * - Prefilter
     - tile, south spine
     - bounding-box test against the list cutoff
   * - Dispatcher
     - tile, south spine
     - chunk tracking, choice of partition, credits
   * - Spine banks
     - tile, one at each partition pair
     - register for the candidate bus
   * - Merger
     - tile, north spine
     - replay FIFOs, force-work packets
   * - APB register file
     - tile, mid-height beside the west channel
     - registers, clock-domain crossings, counters
   * - Exact filter
     - partition, lower half
     - candidate queue, two i-slots, ``FILTER_LANES`` distance lanes
   * - Pair list
     - partition, outer edge
     - two buffers of 256 entries, four SRAMs
   * - Replay expander
     - partition, upper half
     - mask rows to atom-pair words, eight lanes per cycle

The ports, formats, protocols and registers are given in the interface
specification.

2 Data flow and pipeline
========================

2.1 Coordinate beats and chunks
-------------------------------

A beat on the coordinate stream is either an i-load or a j-candidate. It
carries eight atoms of three 16-bit fixed-point coordinates, a 13-bit cluster
index, a quantized bounding box of six 8-bit bounds and a ``last`` flag. The
producer sends each i-cluster's candidate list in chunks. A chunk is opened by
its i-load and closed by ``last`` on its final candidate. A chunk holds at most
``MAX_CHUNK`` candidates, which is half the candidate queue depth (four at the
planned depth of 8). A partition with a free i-slot then always has credit for
a whole chunk, and no chunk holds up the stream while other partitions run dry.
Longer chunks are processed correctly at lower throughput.

2.2 Prefilter and dispatch
--------------------------

The prefilter computes, for each axis, the gap between the candidate's box and
the box of the open chunk's i-load, in box steps. It drops the candidate when
the sum of the squared gaps exceeds the list cutoff. The box minimum is rounded
down and the maximum rounded up, saturating at the top step. A positive gap in
box steps is then never larger than the true gap. The prefilter thus drops no
candidate that the exact filter would pass, provided the list cutoff is
programmed as the interface specification, section 5.5, requires. A dropped
candidate that carries ``last`` is forwarded as an end marker without
coordinates, which closes the chunk in its partition.

At each i-load the dispatcher chooses, among the partitions with a free i-slot,
the one with the fewest outstanding queue entries. Ties go by rotating
priority. The dispatcher keeps a credit counter for each partition. Every queue
entry, candidate or end marker, costs one credit, and the partition returns one
with ``cand_done`` when the entry leaves its queue. The stream stalls when the
chosen partition has no credit or no partition has a free i-slot.

The dispatcher also tracks whether a chunk is open. It closes a chunk that the
producer left open with an end marker, drops a candidate that arrives with no
chunk open and records both as protocol errors. The interface specification,
section 3.4, gives the action for each kind of beat.

2.3 Candidate latency
---------------------

The candidate latency counts clock edges from the edge that loads a beat into
the tile's input register to the edge that loads it into the filter operand
register of the farthest partition, with that partition's queue empty. The
requirements, section Known risks, set the limit at 6. The design has 5 for
every partition, with the stages listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Place
     - Work
   * - 0
     - south spine
     - input register, beat decode
   * - 1
     - south spine
     - per-axis box gap and its square
   * - 2
     - south spine
     - sum, compare with the list cutoff, choice of partition at an i-load
   * - 3
     - spine bank at the partition pair
     - spine register (the north bank is about 150 um from the prefilter)
   * - 4
     - partition edge
     - partition input register
   * - 5
     - partition
     - queue bypass into the filter operand register

There is one spine bank for the south pair (``u_part0``, ``u_part1``) and one
for the north pair (``u_part2``, ``u_part3``). No extra stage is allowed for the
north pair. The 150 um hop to the north bank fits in edge 3 with about 500 ps
to spare. A concurrent assertion in the RTL checks the count of 5 for each
partition.

2.4 Exact filter
----------------

Each partition holds a candidate queue of ``CAND_QUEUE_DEPTH`` entries (planned
8) and two i-slots, so that the next i-cluster is loaded while the current one
is tested. The queue depth is set to the smallest depth at which the workload
figure of section 3 holds, because the queue is the largest register group in
the partition (about 3,200 flops at depth 8).

The filter has ``FILTER_LANES`` lanes (planned 4). A lane forms the three signed
17-bit coordinate differences of one atom pair, squares them, adds the squares
into a 34-bit sum and compares the sum with the pair cutoff. The lane is
pipelined for the 937 ps period. A cluster pair takes ceil(64 /
``FILTER_LANES``) cycles, which is 16 cycles at 4 lanes. In a self pair (j index
equal to i index) only the bits with the j atom above the i atom are kept. An
end marker is not tested. It only closes its chunk and releases the i-slot,
and costs at most one filter cycle.

2.5 Pair list
-------------

Non-empty masks are written to the fill buffer of the pair list. Each buffer is
one 256x64 SRAM for the masks and one 256x32 SRAM for the entry's other fields
at the same address. The 32-bit word holds the j cluster index (bits 12 to 0),
the i cluster index (bits 25 to 13) and six flags (bits 31 to 26). Flag bit 0
(word bit 26) marks a self pair, and the other flags are 0. The i cluster index
is stored instead of an i-slot number, because a slot is reused long before
the buffer that refers to it is replayed.

A buffer closes in three cases, listed below. A closed buffer is replayed while
the filter fills the other one. Closed buffers are replayed in the order in
which they closed.

* It holds 256 entries.
* The partition has no candidate work in its queue or filter, the buffer is not
  empty and the other buffer has finished its replay.
* ``cfg_enable`` is 0 (the flush after a disable), the partition has no
  candidate work and the buffer is not empty. The buffer then waits if the
  other one is still in replay.

The filter stalls only when both buffers are closed or in replay. The SRAMs of
one buffer are never read and written in the same cycle. SRAM read data is
unknown after a cycle without chip enable. The read register therefore loads
only in the cycle after a read.

2.6 Replay expander
-------------------

The expander reads each entry of a closed buffer once and registers the mask
and the 32-bit word. While registering, it computes the popcount of each of the
eight mask rows (the eight j bits of one i atom). It then emits rows 0 to 7 in
order, one row per cycle, skipping empty rows, and packs the set bits of each
row in ascending j atom into eight 32-bit lanes. The lane-fill loop holds only
the 4-bit fill-pointer add and its wrap, and closes in one cycle beside the
SRAM read path. A full beat is sent at once, and the words that overflow start
the next beat. A partial beat is sent when the buffer's replay ends.

Each word names the i atom and the j atom of one pair by their atom numbers,
as the interface specification, section 4.2, gives.

2.7 Merger
----------

The replay stream runs on credits like the candidate bus, because a ready
signal would cross two registers and lose beats. A partition sends a beat only
with a credit. The merger holds one FIFO of ``RPL_CREDITS`` beats (4) for each
stream and returns a credit whenever a beat leaves that FIFO. A FIFO cannot
overflow, because a partition holds no more credits than the FIFO has places.
Each cycle the merger takes up to two beats from two different FIFOs, by
rotating priority, into a 16-lane force-work packet with a lane-valid mask.
The order of atom pairs across partitions is free. Within one partition it
follows the pair list, then the mask row, then the j atom.

3 Throughput
============

At 4 lanes a partition tests one cluster pair in 16 cycles, so the tile peaks
at 250 cluster pairs per 1,000 cycles. The peak scales with the lane count, as
the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - ``FILTER_LANES``
     - Cycles per cluster pair
     - Peak cluster pairs per 1,000 cycles
   * - 2
     - 32
     - 125
   * - 4 (planned)
     - 16
     - 250
   * - 6
     - 11
     - 363

The stream delivers one beat per cycle, while four partitions at 4 lanes take
one passing candidate every 4 cycles. The stream is not the limit. The
merger emits up to 16 atom pairs per cycle, which equals the output of the four
expanders at full masks.

A partition produces at most 64 words in 16 cycles, one beat every two cycles
on average. The replay credit loop, from a beat leaving the partition to its
credit arriving back, is about five cycles with the port registers on both
sides. Four credits therefore allow four beats in five cycles, which limits
only the bursts of a single row-dense entry.

The testbench's sustained workload runs i-lists of 8 to 48 candidates in chunks
of at most four, with realistic prefilter pass rates and mask densities and
idle gaps at chunk boundaries. It prints the figure ``pairs_per_kcycle``, which
must reach 240 (96% of the peak) at 4 lanes. The same run gives the activity
for the power figures.

4 Size estimates
================

Every size in this section is a planning estimate. The cell counts of the
first synthesis replace them, and ``FILTER_LANES`` (planned 4, accepted 2 to 6)
is then set to bring the partition nearest 24,000 cells. The outlines are
resized from the measured counts.

4.1 Partition
-------------

The partition estimate is shown below, with the flops counted apart because
they dominate the area.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Estimate
     - Area
   * - Scan flops, 0.36 um2 each
     - 6,000
     - 2,160 um2
   * - Other cells, 0.093 um2 on average
     - 18,000
     - 1,674 um2
   * - Cells in total
     - 24,000
     - 3,834 um2
   * - SRAMs, two 256x64 (16.72 x 42 um) and two 256x32 (8.36 x 42 um)
     - 4
     - 2,107 um2

The partition's flops are recounted at the first synthesis. The candidate queue
and the two i-slots alone hold about 4,000 of them at depth 8, which leaves
about 2,000 for the input register, the filter lanes and the expander. The
count is therefore more likely to come out above 6,000 than below.

4.2 Top
-------

The requirements give about 14,000 cells for the top. The registers that this
plan places in the spine are counted in the table below, and come to about
9,700 flops, most of them in the merger FIFOs. The top is therefore expected
nearer 18,000 cells, and the tile near 114,000 cells as placed, against the
110,000 cells of the requirements. The first synthesis decides.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Register group
     - Flops (estimate)
   * - Input register and skid buffer, 448 bits each
     - 900
   * - Prefilter stages at edges 1 and 2
     - 880
   * - Two spine banks
     - 810
   * - Near-pin registers for the other partition ports, four partitions
     - 1,220
   * - Merger FIFOs, 4 streams x 4 beats x 264 bits
     - 4,220
   * - Force-work output register and skid buffer
     - 1,060
   * - Dispatcher, counters, APB registers, crossings
     - 600
   * - Total
     - about 9,700

4.3 Cell mix
------------

SLVT cells may be at most 32% of the cells. Synthesis maps to RVT and LVT, and
SLVT is used only by timing repair. Registers are kept as written from the
first synthesis on, because synthesis otherwise removes registers that are
constant or equal from reset, which the equivalence and RTL checks cannot
follow.

5 Floorplan
===========

5.1 Partition outline
---------------------

The partition outline is sized from the cell area for 56% utilization.
Utilization is the standard-cell area (taps included, fill and decap excluded)
over the core area less the macros and their halos. The derivation from the
estimates of section 4.1 is shown below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Area
   * - Cell area
     - 3,834 um2
   * - With 12% growth after the clock tree and repair
     - 4,294 um2
   * - Placeable area at 56% utilization
     - 7,668 um2
   * - SRAMs with halos
     - about 2,500 um2
   * - Core area
     - about 10,170 um2
   * - Outline at 1 to 1.7
     - 77.3 x 131.5 um, planned 78 x 132 um

The long edge faces the spine and carries every port. One master serves both
sides. It is placed R0 on the west side and MY on the east side, so the pin
order along the edge runs south to north in all four places.

5.2 Partition interior
----------------------

The SRAMs form a block at the outer edge, centred in height. The two 256x64
macros are stacked against the outer edge with their pins facing inward. The
two 256x32 macros are stacked beside them and face the first column across a
shared channel of about 14 um. The channel holds the SRAM interface registers
and the hold buffers that the macro pins need. The block is 39 um wide and
84 um high.

The candidate queue and the filter lanes fill the lower half, next to the
candidate pins. The expander and the replay registers fill the upper half, next
to the replay pins. The macros block M1 to M4, and signals cross them on M5 and
M6.

The port groups take the spine-facing edge as listed below, from south to
north. The 717 pins on 132 um average one pin per 184 nm, about every fourth
M4 track.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Group
     - Pins
     - Place on the edge
   * - Candidate bus
     - 401
     - lower half
   * - Credit return
     - 2
     - lower half, at the middle
   * - Clock, reset, configuration, status
     - 38
     - middle
   * - Test
     - 10
     - middle
   * - Replay stream
     - 266
     - upper half

5.3 Tile outline
----------------

The tile is near square, with a height-to-width ratio between 1.0 and 1.2. Two
partitions are stacked on each side of the spine with a plain channel of 8 um
between them, within the 10 um limit of the requirements, section Targets. With
78 x 132 um partitions the tile is 272 um high. A ratio of at most 1.2 then
needs a width of at least 227 um, which fixes the spine at about 73 um and the
tile at about 229 x 272 um (62,300 um2).

The spine's routing need is about 1,000 vertical wires across its middle,
mostly the candidate bus to the north bank and the two south replay streams to
the merger. At half the tracks of M3, M5 and M7 these fit in about 30 um, so
about 43 um of spine width (about a fifth of the tile area) is spent on the
near-square rule. The top's cells, about 4,300 um2 for 18,000 cells of which
9,700 are flops, fill a fifth of the spine.

The ingress, prefilter and dispatcher sit at the south end of the spine, next
to the coordinate pins. The merger sits at the north end, next to the force-work
pins. The APB register file and the crossings sit at mid-height beside the west
channel. The APB and test pins reach the spine through that channel, which
holds only repeaters. The tile outline becomes a goal at RTL freeze.

6 Clocks and resets
===================

6.1 Clocks
----------

The two clocks are listed below. Their names are fixed, because the sign-off
limits use them.

.. list-table::
   :header-rows: 1
   :widths: 15 30 25 30

   * - Name
     - Use
     - Entry
     - Period
   * - ``clk``
     - core clock
     - south edge, in the spine
     - 937 ps in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - west edge, at the channel
     - 10 ns in both modes

Setup uncertainty is 28 ps and hold uncertainty 10 ps. Timing is signed off at
SS, 0.63 V and 100 C with 5% OCV, and hold also at the fast corner.

6.2 Resets and their minimum length
-----------------------------------

There are two active-low reset inputs, ``rst_n`` for the ``clk`` domain and
``presetn`` for the ``pclk`` domain. Both are asynchronous at the pins. Each is
synchronized by a two-flop chain in its own domain, and every register inside
has a synchronous reset or none, because the kit's scan flops have no
asynchronous reset. Each reset pin also feeds a synchronizer in the other
domain, where it clears only that domain's half of the crossing logic. In
``scan_mode`` the synchronizers are bypassed, so that the resets are controlled
from the pins.

The internal reset asserts within three edges of the domain's clock after the
pin falls and releases within three edges after the pin rises. The partitions
take the core reset through their own input register, one edge later.

The minimum length is four ``pclk`` cycles (40 ns) for both resets, with both
clocks running. The reasons are given below.

* Every pipeline and register clears on one edge of its synchronized reset.
* A reset must also clear the other domain's half of each handshake. A 40 ns
  pulse gives the ``pclk`` synchronizer at least three clean samples, whatever
  the phase, and the ``clk`` synchronizer about forty.
* The ``pclk`` side starts the configuration resend after its own copies of
  both resets have released. The ``clk`` half is normally out of reset by
  then, because its clock is about ten times faster. A transfer that reaches
  it earlier is taken once it has left reset, so the resend does not depend
  on the order of release.

6.3 Reset of one domain alone
-----------------------------

A reset of one domain alone aborts any transfer in flight between the domains
and leaves the other domain running. What each reset clears and keeps is shown
below. The interface specification, section 7, gives what is seen at the
ports.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - Ingress, prefilter, dispatcher, merger and the four partitions, with
       all work in flight. The counters. Both halves of every crossing.
     - The APB registers, ``STATUS`` and the ``pclk`` copies of the counters
       (the last snapshot).
   * - ``presetn`` alone
     - The APB registers, ``STATUS`` and the ``pclk`` copies of the counters.
       Both halves of every crossing. The core's ``enable``, which starts a
       normal drain.
     - All work in flight, which is finished and delivered. The counters.
   * - Both
     - Everything.
     - Nothing.

After the ``clk`` half of the crossings leaves reset, the ``pclk`` side sends
the whole configuration again, and ``crd_ready`` stays low until it has landed.
After ``rst_n`` alone the core thus returns to the register file's ``enable``
and cutoffs. After ``presetn`` alone it receives the reset values and drains.
A new ``enable`` that arrives before that drain has finished is held pending
until it has. Old work is thus not tested against new cutoffs.

6.4 Configuration and status crossings
--------------------------------------

The APB register file is the only owner of the configuration. The
configuration (``CTRL.enable`` and both cutoffs) crosses from ``pclk`` to
``clk`` by a toggle handshake, with the data held stable until it is taken. The core loads its working copy of the
cutoffs only when its ``enable`` rises. One chunk is therefore tested against
one set of cutoffs.

The counters, the protocol events and the core's drain state cross back by a
snapshot handshake that repeats continuously. An event is kept in the core
until a snapshot carries it, and sets its sticky ``STATUS`` bit in the register
file. A value read over APB is at most 10 ``pclk`` cycles old. The synchronizer flops sit behind the ``plb_sync`` and
``plb_reset_sync`` wrappers.

7 Modes, scan and clock gating
==============================

7.1 Modes
---------

The two modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 937 ps, ``pclk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns (100 MHz)

7.2 Scan
--------

Scan is full. No lock-up latch is needed, because each chain stays within one
clock domain. The partition has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. The tile has nine, as listed below. The chains are stitched
in layout. The RTL leaves ``scan_in`` unconnected and ties ``scan_out`` to 0.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Tile chain
     - Path
     - Length (estimate)
   * - 0 to 3
     - a top segment, then one chain of ``u_part0`` and one of ``u_part2``
     - about 4,200 flops
   * - 4 to 7
     - a top segment, then one chain of ``u_part1`` and one of ``u_part3``
     - about 4,200 flops
   * - 8
     - the ``pclk`` registers of the top
     - about 300 flops

A load of the longest chain takes about 42 us at 100 MHz.

7.3 Clock gating
----------------

Register groups that load on an enable, such as queue entries, i-slots, FIFO
entries and skid buffers, are clock gated. The clock gates are
``ICGx1_ASAP7_75t_R`` cells behind the ``plb_clock_gate`` wrapper. Their test
enable is driven by ``scan_en``, which opens the gates during shift.

8 Power grid and IR drop
========================

The partition grid uses M1 rails, M5 straps that also reach the SRAMs' M4
supply pins, and M6 straps that are its supply pins. The top adds M5 and M6
straps in the spine, M7 straps over the whole tile that land on the partitions'
M6 straps, and an M8 and M9 mesh fed at the chip's bump sites.

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares at the slow corner are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Drop at 0.63 V
   * - Partition
     - 1%
     - 6.3 mV, from its M6 supply pins to every cell and SRAM
   * - Tile
     - 2%
     - 12.6 mV, from the bump feeds to the partitions' M6 pins and the top's
       cells
   * - Total
     - 3%
     - 18.9 mV

The SRAM power is taken as 2.5 mW for each 256x64 macro and 1.6 mW for each
256x32 macro, which gives 8.2 mW (13 mA) for each partition. These figures
are estimates.

The tile's check must carry the partitions' current. Each of the four
partition instances counts as a load on the tile grid with the power of the
partition's own sign-off run, SRAMs included. This is the sign-off default for
a hardened block, and the tile's power settings must not replace it with a
smaller figure.

9 Port budgets
==============

Port budgets are measured from the mean clock arrival at the registers. Every
minimum input and output delay is 0 ps.

9.1 Tile
--------

The tile's budgets come from the requirements, section Targets. The input
figure applies to every input and the output figure to every output of both
streams. They are listed below with the part of the period left inside the
tile after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 32 12 12 12 12

   * - Group
     - Ports
     - Mode
     - Input
     - Output
     - Inside
   * - Coordinate stream
     - ``crd_valid``, ``crd_data`` in, ``crd_ready`` out
     - ``func``
     - 470 ps
     - 420 ps
     - 439 ps in, 489 ps out
   * - Force work
     - ``fw_ready`` in, ``fw_valid``, ``fw_data``, ``fw_lanes`` out
     - ``func``
     - 470 ps
     - 420 ps
     - 439 ps in, 489 ps out
   * - APB
     - ``apb_*``
     - ``func``
     - 4 ns
     - 4 ns
     - 5.97 ns
   * - Test
     - ``scan_*``
     - ``shift``
     - 2 ns
     - 2 ns
     - 7.97 ns

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The reset
inputs are asynchronous and reach only their synchronizers in ``func``. They
carry no budget, and the constraints give that reason. The inputs meet little logic before their first register,
and ``crd_ready`` and the force-work outputs come straight from flops.

9.2 Partition
-------------

The partition's budgets are derived from the floorplan. Every partition port is
registered inside the partition, and the top places its own register for each
port near the pins, clocked from the branch that feeds that partition's clock
pin. The part of each path outside the partition is the top register's clock
to output and the spine wire to the pin. The longest such wire runs from a
spine bank to the far end of the candidate group, about 70 um. The estimate of
that path is shown below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part of the outside path
     - Delay (estimate)
   * - Spine bank clock to output
     - 50 ps
   * - Fanout to the two partitions of the pair
     - 30 ps
   * - 70 um of wire with repeaters
     - 70 ps
   * - Total
     - about 150 ps

The budget gives 40% of the period to the outside, for inputs and for outputs,
which covers that path with room for the detours of the final routing. The
resulting numbers are given below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Mode
     - Maximum input and output delay
     - Minimum
     - Left inside after uncertainty
   * - ``func``, 937 ps
     - 375 ps
     - 0 ps
     - 534 ps
   * - ``shift``, 10 ns
     - 4,000 ps
     - 0 ps
     - 5,972 ps

The minimum of 0 ps makes the one master carry the hold buffers for all four
contexts. The budgets are then checked in the four placed contexts by flat
timing with extracted parasitics.

10 Routing layers
=================

The use of each metal layer is listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Layer
     - Direction
     - Use
   * - M1
     - vertical
     - cell pins, supply rails
   * - M2 to M4
     - horizontal, vertical, horizontal
     - signals. The SRAMs block M1 to M4 and have their pins on M4.
   * - M5
     - vertical
     - signals, partition and spine straps
   * - M6
     - horizontal
     - signals, partition supply pins, spine straps. Top layer of the partition.
   * - M7
     - vertical
     - top signals, straps over the whole tile. Top signal layer of the tile.
   * - M8, M9
     - horizontal, vertical
     - power mesh only

11 Clock tree
=============

The core clock enters at the south edge and runs up the spine. The top's tree
is balanced against the partitions' insertion delay from their timing views,
and each partition's near-pin registers hang on the branch that feeds that
partition's clock pin. ``pclk`` serves only the APB register file and the
``pclk`` halves of the crossings. The targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target
     - Value
   * - Skew inside a partition
     - at most 30 ps
   * - Skew of the top's tree, partition pins included
     - at most 30 ps
   * - Insertion delay inside a partition
     - at most 220 ps

12 Hazards
==========

The known hazards are listed below with the response of this plan.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Hazard
     - Response
   * - Candidate bus of 401 bits fanned out to four partitions
     - one spine bank for each partition pair, pins in the lower half of the
       edge
   * - Four 256-bit replay streams into one merger
     - replay pins in the upper half of the edge, credit flow with FIFOs at the
       merger
   * - About 700 register-to-register hops across each partition edge
     - minimum port delays of 0 ps, hold buffers in the master, near-pin
       registers on the partition's clock branch
   * - Lane-fill loop beside the SRAM read path
     - registered SRAM data, popcount computed ahead, expander beside the SRAM
       channel
   * - SRAM read data unknown after a cycle without chip enable
     - the read register loads only in the cycle after a read
   * - Hold into the SRAM pins (50 ps at every corner)
     - room for about five hold buffers for each input in the SRAM channel
   * - SRAM timing views are typical only
     - 10% derate, and every SRAM figure marked as an estimate
   * - Synthesis removes constant or equal registers
     - registers kept from the first synthesis on
   * - A drain report taken before a ``CTRL`` write could set ``STATUS.idle``
       after it
     - only a snapshot during which no configuration transfer was pending or
       in flight sets ``idle``
   * - A partition could report ``stat_idle`` ahead of its returned credits
     - every partition output comes straight from a register, and the status
       and the pulses arrive with equal delay. The drain also needs all credits
       and i-slots back.
   * - The rounded-up box maximum overflows 8 bits at the top step
     - the producer saturates it at 255 (the interface specification, section
       3.3)

13 Verification
===============

A reference model and the testbench are written from this specification and
the interface specification. The testbench is self-checking. It compares every
atom-pair word with the model as a multiset, and checks the order within each
cluster pair and within each partition's stream, but not across partitions. The
planned runs are listed below. None of them exists yet.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - sustained workload of section 3, prints ``pairs_per_kcycle``, gives the
       activity for power
   * - ``dense``
     - dense masks with random ``fw_ready`` back-pressure, every word checked
   * - ``swap``
     - more than 256 short chunks to one partition, so that both buffers fill
       to 256 and swap
   * - ``mixed``
     - chunk sizes from 1 to beyond ``MAX_CHUNK``, empty chunks and self pairs
   * - ``lastdrop``
     - every chunk's last candidate fails the prefilter
   * - ``errors``
     - each protocol error, and a core reset in mid-chunk followed by the rest
       of the chunk
   * - ``disable``
     - disables in mid-chunk, cutoff writes at each point of a drain, a new
       enable during an unfinished drain
   * - ``resets``
     - each reset alone and both together at 40 ns, from a random start state,
       in mid-traffic and in each cycle of a configuration transfer, with an
       access in the first cycle after each reset ends
   * - ``boundary``
     - coordinates at 0 and 65,535, box bounds at 0 and 255, cutoffs at 0 and
       their maximum

Every run carries assertions on the candidate latency of section 2.3, on the
merger FIFOs and on the return of all credits when the tile is idle. Two short
scripts add a scan shift simulation through every chain and a four-state
simulation in which no control output is unknown after reset.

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
   * - Partition copies
     - tile, one set at each partition's pins and along the spine
     - the partition's enable, pair cutoff and final reset stage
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
``MAX_CHUNK`` candidates (4). This limit is a constant of its own and does not
follow the candidate queue depth. A partition with a free i-slot then has
credit for the first two entries of a chunk at once, and section 2.4 gives
what the rest of the chunk can wait for. Longer chunks are processed correctly
at lower throughput.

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
chunk's partition has no credit or, at an i-load, no partition has a free
i-slot. A candidate waits for its credit also when it is then dropped, which
keeps the prefilter result out of the stall path.

The dispatcher also tracks whether a chunk is open. It closes a chunk that the
producer left open with an end marker, drops a candidate that arrives with no
chunk open and records both as protocol errors. The interface specification,
section 3.4, gives the action for each kind of beat. From release 1.2 the
dispatcher also reports each candidate that it takes with a chunk open and
drops, which the core counts in ``DROP_COUNT`` (section 6.4).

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
to spare. Two concurrent assertions in the RTL check the count in every bench
run. ``candidate_latency`` in the tile checks edges 0 to 4 (a candidate taken
at edge 0 is on the candidate bus of its pair after edge 3), and
``candidate_bypass`` in the partition checks edge 5.

2.4 Exact filter
----------------

Each partition holds a candidate queue of ``CAND_QUEUE_DEPTH`` entries (6) and
two i-slots, so that the next i-cluster is loaded while the current one is
tested. The queue is the largest register group in the partition, with 2,394
flops in its entries and 794 in the i-slots (section 4.1). Its pointers wrap
by comparison with the last entry, so the depth need not be a power of two.
The read multiplexer selects only among the entries that exist, because a read
past the last entry would be unknown in the RTL and equivalence of the netlist
would then find no answer.

The depth is the smallest at which the workload figure (section 3) stays
within 1% of its value at a depth of 8, which is 339.1 or more. The figure was
measured in bench builds of the RTL of commit ab48ee5 with only
``CAND_QUEUE_DEPTH`` changed, the dispatcher's credits following it. Every
bench run passed at each depth. The results are listed below, for the
workload's 6,002 cluster pairs.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Depth
     - Workload figure
     - Window (cycles)
     - Entry flops
   * - 8
     - 342.5
     - 17,526
     - 3,192
   * - 6 (built)
     - 342.3
     - 17,536
     - 2,394
   * - 5
     - 337.7
     - 17,771
     - 1,995

A partition with a free i-slot holds at most one other chunk, which has at
most ``MAX_CHUNK`` entries outstanding. At a depth of 6 the partition therefore
has credit for at least two entries of a new chunk, where a depth of 8 gave
credit for a whole chunk. The third and fourth entries of a chunk can wait
until entries of the other chunk leave the queue, which the filter takes one
per cluster pair, and the stream waits with them. On the workload, whose
chunks hold 1 to 4 candidates, the window is then 10 cycles longer than at a
depth of 8. At a depth of 5 only one entry is sure of its credit, and the
window is 245 cycles (1.4%) longer.

The filter has ``FILTER_LANES`` lanes, which is 6 (section 4). A lane forms the
three signed 17-bit coordinate differences of one atom pair, squares them, adds
the squares into a 34-bit sum and compares the sum with the pair cutoff. The
lane has three register stages for the 937 ps period (difference, square and
sum), and the compare result is registered into the mask. A cluster pair takes
ceil(64 / ``FILTER_LANES``) cycles, which is 11 cycles at 6 lanes. In step c,
lane L tests mask bit 6c + L, and the last step uses four lanes. In a self pair
(j index equal to i index) only the bits with the j atom above the i atom are
kept.

An end marker is not tested. It only closes its chunk and releases the i-slot,
and it never enters the operand register. An end marker behind a candidate of
its own chunk leaves the queue while that candidate is tested and marks it as
the chunk's last, so it costs no filter cycle. Any other end marker belongs to
a chunk none of whose candidates passed the prefilter. It waits until the
operand register is empty, because one step releases at most one i-slot, and
it delays the next candidate by up to two cycles. Half of the chunks of the
workload end in an end marker, and this rule took the workload figure at four
lanes from 239.2 to 242.1 (commit ab8436e).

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

2.8 Configuration and reset of the partitions
---------------------------------------------

The core holds the working copy of the configuration (section 6.4). From
release 1.3 each partition takes its enable, its pair cutoff and its reset
from registers in the top that serve it alone, one set for each partition
(``u_copy0`` to ``u_copy3``, module ``plb_part_copy``). Each set is clocked
from the branch of the clock tree that feeds its partition's clock pin and is
placed for that partition's port budgets (section 9.2). Up to release 1.2 one
enable register, one cutoff bank and the core reset drove all four
partitions. The registers of one set are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Register
     - Loads
     - Drives
   * - Enable copy
     - the core's enable at each edge, cleared by the core reset
     - ``cfg_enable``
   * - Cutoff copy, 32 bits
     - the core's working pair cutoff, one edge after the core has loaded
       it, through a separate clock gate
     - ``cfg_pair_cutoff``
   * - Reset stage
     - the synchronized core reset at each edge (the stage itself has no
       reset)
     - ``rst_n``, through the ``scan_mode`` bypass

The core loads its working cutoffs at the edge at which its enable rises.
Its register ``copy_load`` holds that start for one cycle and opens the
clock gates of the four cutoff copies, which therefore load at the next
edge, together with the enable copies. A partition thus sees every change
of the enable one edge after the core does. It receives the enable and the
new pair cutoff one edge after the core starts, and it starts its flush one
edge after the core's enable falls. Like the core's working cutoffs, the
cutoff copy has no reset and keeps its value until the next start.

No candidate reaches a partition before its copy holds the chunk's cutoffs.
``crd_ready`` is a register that follows the core's enable, so it rises at
the earliest at the edge at which the copies load. A beat taken after that
edge needs five more edges to reach a partition's filter operand register
(section 2.3).

The reset stage makes the partitions enter and leave reset two edges after
the tile's own logic, which stays on the synchronized core reset. Section
6.2 gives the edges and the bypass in ``scan_mode``.

3 Throughput
============

At 6 lanes a partition tests one cluster pair in 11 cycles, so the tile peaks
at 4,000 / 11 = 363.6 cluster pairs per 1,000 cycles. The peak scales with the
lane count, as the table below shows.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - ``FILTER_LANES``
     - Cycles per cluster pair
     - Peak cluster pairs per 1,000 cycles
   * - 2
     - 32
     - 125.0
   * - 3
     - 22
     - 181.8
   * - 4 (planned)
     - 16
     - 250.0
   * - 5
     - 13
     - 307.7
   * - 6 (built)
     - 11
     - 363.6

The stream delivers one beat per cycle, while four partitions at 6 lanes take
one passing candidate every 2.75 cycles, so the stream is not the limit. The
merger emits up to 16 atom pairs per cycle. Four partitions with full masks
make 4 x 64 / 11 = 23.3 words per cycle at 6 lanes, so dense masks are held by
the merger to 250 cluster pairs per 1,000 cycles.

Each expander emits at most one mask row, eight words, per cycle. The replay
credit loop, from a beat leaving the expander's output register to its credit
being usable again, is six cycles: the merger's pin register, the FIFO write,
the FIFO read with its ``rpl_ready`` register, the partition's credit register
and the credit count. Four credits therefore allow four beats in six cycles. A
partition at full masks makes eight beats in 11 cycles, so a long run of dense
entries in one partition is held by the credit loop, while four busy
partitions are held first by the merger.

The testbench's sustained workload runs i-lists of 8 to 48 candidates without
idle cycles. Each i-list is cut into chunks of four candidates, the last chunk
taking the rest, and each chunk opens with its own i-load. About half of the
candidates pass the prefilter, with 13 mask bits set on average. The run
``mixed`` adds idle gaps at chunk boundaries. The workload run prints the
figure ``pairs_per_kcycle``, which counts the cluster pairs tested in the whole
case over the ``clk`` cycles from the edge that accepts its first beat to the
edge that accepts its last, both edges counted. Its goal is 240, set as 96% of
the peak at the planned 4 lanes. The goal holds at
both lane counts, as listed below. The bound is the reference model's, from the
slowest of the stream, the filters, the expanders and the merger with perfect
balance across the partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - Design
     - Source
     - Measured
     - Bound
     - Peak
   * - 6 lanes, queue depth 6, as built
     - commit d7003ec
     - 342.3
     - 361.4
     - 363.6
   * - 6 lanes, queue depth 8
     - commit ab8436e
     - 342.5
     - 361.4
     - 363.6
   * - 4 lanes, queue depth 8, a copy with ``FILTER_LANES`` = 4
     - commit ab8436e
     - 242.1
     - 248.9
     - 250.0

The same run gives the activity for the power figures. The partition's
sign-off takes 27.5 mW from it (section 8).

4 Sizes
=======

The sizes below are synthesized counts, which replace the planning estimates.
Both levels are synthesized at 937 ps at the slow corner, to RVT and LVT, with
registers kept and the 5% derate counted in the timing estimate.
``FILTER_LANES`` was set from the first synthesis of the partition at 2 to 6
lanes (the run record "First synthesis and the lane count", section 1). A lane
costs about 2,030 cells and 177 flops, and six lanes, the largest accepted
value, come nearest the planned 24,000 cells (commit 0479e74).

4.1 Partition
-------------

The partition counts are given below, from synthesis of the RTL of commit
d7003ec with the candidate queue at its depth of 6. The counts of commit ab8436e,
at a depth of 8, are those of release 1.0, from which the outline of section
5.1 was derived.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - Depth 6
     - Depth 8
   * - Cells in total, SRAMs included
     - 20,540
     - 21,828
   * - Flops
     - 5,668
     - 6,467
   * - Clock gates
     - 18
     - 20
   * - Inverters and buffers
     - 3,803 and 35
     - 3,725 and 124
   * - RVT, LVT and SLVT cells
     - 14,976, 5,560 and 0
     - 16,174, 5,650 and 0
   * - Standard-cell area
     - 3,331.3 um2
     - 3,629.0 um2
   * - SRAMs, two 256x64 (16.72 x 42 um) and two 256x32 (8.36 x 42 um)
     - 4, 2,106.7 um2 by outline
     - 4, 2,106.7 um2 by outline

The flops are divided among the register groups as shown below. Only the
queue entries and the queue's entry count differ between the two depths.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Register group
     - Depth 6
     - Depth 8
   * - Candidate queue entries, 399 bits each
     - 2,394
     - 3,192
   * - i-slots, 2 x 397 bits
     - 794
     - 794
   * - Filter lanes, 6 x 178
     - 1,068
     - 1,068
   * - Filter operand register, stage tags and mask
     - 515
     - 515
   * - Partition input registers
     - 433
     - 433
   * - Expander
     - 420
     - 420
   * - Queue pointers, pair-list control, output and control registers
     - 44
     - 45

Each queue entry costs 399 flops and, with its clock gate and its share of the
read multiplexer, about 149 um2 of synthesized standard-cell area. At a depth
of 6 the partition is 3,460 cells under the planned 24,000. Layout adds the
clock tree and repair buffers, mostly hold buffers (section 5.1). The routed
partition of release 1.0, at a depth of 8, holds 28,880 cells without taps and
fill, and that of release 1.1 holds 23,744 (commit 75a29cd).

4.2 Top
-------

The tile's own logic synthesizes to 18,075 cells, 9,589 of them flops, with the
four partitions as boxes (commit 9ce5f45). Cell counts are estimates. The
requirements estimate the top at about 14,000 cells. After the first
synthesis the plan was corrected to about 18,000 cells for the top (about
105,400 for the tile), since its flops are the spine banks, credit FIFOs and
port registers that the architecture sets. The measured count is within 0.5%
of the plan. The merger alone holds 6,381 flops: the four credit FIFOs
4,224, the replay port registers 1,064 and the force-work output with its skid
buffer 1,058. The kit's flops and scan flops have only an inverted output, so
the prefilter payload, the spine banks, the FIFO entries and the force-work
data register hold the complement of their data. Each bit then passes from one
flop's inverted output to the next without an inverter. That saved 4,237
cells against commit 8129726, in which each of them held its data true. The flop count
is close to the 9,700 that this plan had counted for the spine, as the table
below shows. The run record "Tile size" gives the attempts at the figure.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Planned
     - Synthesized
   * - Flops
     - about 9,700
     - 9,589
   * - Cells
     - about 18,000
     - 18,075
   * - Standard-cell area
     - about 4,300 um2
     - 3,722.9 um2

At release 1.1 (commit 75a29cd) the tile's own logic synthesizes to 18,072
cells, 9,585 of them flops, and 3,714.6 um2, and the tile holds
4 x 20,540 + 18,072 = 100,232 cells after synthesis, SRAMs included, against
the requirements' estimate of 110,000 cells as placed. As placed, after each
level's placement and its repair, it holds 4 x 22,794 + 26,440 = 117,616
cells (6.9% more), and as routed 4 x 23,744 + 28,135 = 123,111 (taps and
fill excluded, from the final stage of each level's layout). Release 1.0
held 105,387 after synthesis, 122,762 as placed and 145,478 as routed. The
run records "Cell growth" and "Area recovery" count the growth by cause.

4.3 Cell mix
------------

SLVT cells may be at most 32% of the cells. Synthesis maps to RVT and LVT, and
SLVT is used only by timing repair and, in the partition, by the clock tree.
The routed partition has 7.5% SLVT cells, the routed tile's own logic 3.3%
and the whole tile 6.6% (commit 75a29cd). Registers are kept as written, because
synthesis otherwise removes registers that are constant or equal from reset,
which the equivalence and RTL checks cannot follow.

5 Floorplan
===========

5.1 Partition outline
---------------------

The partition outline is sized for 56% utilization of the finished layout.
Utilization is the standard-cell area (taps included, fill and decap excluded)
over the core area less the macros and their halos. The outline is derived
from the synthesized area with a reserve for the clock tree and repair, which
is the growth that the routed partition measured over its scan netlist with
taps. For release 1.1 that growth is 7.0%, against 10.5% at release 1.0,
because the shallower queue, the chains ordered by clock gate, the kit's hold
cells and the derived minimum port delays took most hold buffers away. The
derivation is shown below, from the floorplan report of the partition's
layout at commit 75a29cd.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Area
   * - Synthesized standard cells
     - 3,331.3 um2
   * - Scan flops in place of the 5,668 plain flops
     - 413.2 um2 more
   * - Taps (1,921)
     - 56.0 um2 more
   * - Scan netlist with taps
     - 3,800.5 um2
   * - With the 7.0% reserve for the clock tree and repair
     - 4,066.5 um2
   * - Rows, the core less the SRAMs and their 1.08 um halos
     - 7,383.8 um2
   * - Utilization of the scan netlist, and with the reserve
     - 51.5% and 55.1%
   * - Outline at 1 to 1.7 (1 to 1.698 on the row and width grid)
     - 76.464 x 129.870 um (9,930 um2)

After routing, the utilization is 55.2% (commit 75a29cd), within the
56 +- 2% of the layout targets. The repair keeps a hold margin of 8 ps, which
covers about what flat timing of the tile reads worse than the partition
alone, and adds 564 hold buffers, most of them the kit's hold cells. The
release 1.0 outline was 79.920 x 135.810 um (10,854 um2), and the run record
"Area recovery" compares the two.

The long edge faces the spine and carries every port. One master serves both
sides. It is placed R0 on the west side and MY on the east side, so the pin
order along the edge runs south to north in all four places.

5.2 Partition interior
----------------------

The SRAMs form a block at the outer edge (west in R0), centred in height. The
two 256x64 macros are placed MY at x = 0.216 um with their pins facing inward.
The two 256x32 macros are placed R0 at x = 30.942 um and face the first column
across a channel of 14.0 um. The channel holds the SRAM interface registers and
the hold buffers that the macro pins need. Each column is a stack of two
macros 0.24 um apart, which keeps the upper macro's lowest M4 pins on their
tracks. The block is 39.1 um wide and 84.2 um high (y = 23.76 to 108.00 um).

The candidate queue and the filter lanes fill the lower half, next to the
candidate pins. The expander and the replay registers fill the upper half, next
to the replay pins. The macros block M1 to M4, and signals cross them on M5 and
M6.

The port groups take the spine-facing edge (east in R0) as listed below, from
south to north. The 717 pins on 127.5 um of the edge average one pin per 178 nm, on M4 and
M6.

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
partitions are stacked on each side of the spine with a plain channel of
8.178 um between them, within the 10 um limit of the requirements, section
Targets. With partitions of 76.464 x 129.870 um the tile is 268.110 um high,
rounded up to whole rows. The width is the larger of two bounds. A ratio of
at most 1.2 needs at least 223.4 um. The bump plan of section 8, seven
columns 36 um apart with a 16 um pad at each end, needs 6 x 36 + 16 = 232 um,
and the width step of 0.432 um makes that 232.416 um. The bump plan is kept
and the tile saves height, because narrowing the tile to 223.4 um would need
a new bump plan and M8 and M9 grid for 3.9% less area. The tile is 62,313
um2 (ratio 1.154), against 65,437 um2 at release 1.0. The places are listed
below, from the floorplan report of the tile's layout.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - Instance
     - Place
     - Orientation
     - Origin (um)
   * - ``u_part0``
     - south-west
     - R0
     - 0.000, 0.000
   * - ``u_part1``
     - south-east
     - MY
     - 155.952, 0.000
   * - ``u_part2``
     - north-west
     - R0
     - 0.000, 138.048
   * - ``u_part3``
     - north-east
     - MY
     - 155.952, 138.048

The spine runs from x = 76.464 to 155.952 um and the two channels from
y = 129.870 to 138.048 um. The north partitions stand on a 0.192 um step, so
that their pins stay on the tile's M4 and M6 tracks.

The spine's routing need is about 1,000 vertical wires across its middle,
mostly the candidate bus to the north bank and the two south replay streams to
the merger. At half the tracks of M3, M5 and M7 these fit in about 30 um, so
most of the spine's 79.5 um width is set by the bump plan. The top's
synthesized cells fill 17.9% of the spine's rows, and 25.6% as routed.

The spine units are placed in regions that follow the data flow. The regions
guide the first placement and are then removed, so that later buffers can go
anywhere. They are listed below as shares of the tile height.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Units
     - Height
     - Width
   * - Ingress, prefilter, dispatcher
     - 0 to 22%
     - whole spine
   * - Replay pin registers of ``u_part0`` and ``u_part1``
     - 27 to 41%
     - west and east half
   * - APB register file, crossings, core control, reset synchronizers
     - 41 to 50%
     - west half, beside the west channel
   * - North spine bank
     - 50 to 62%
     - whole spine
   * - Merger
     - 72 to 100%
     - whole spine

The APB and test pins reach the spine through the west channel, which holds
only repeaters.

5.4 Frozen outlines and pin order
---------------------------------

The outlines, the pin order and the port budgets of section 9 are frozen
with the RTL. Release 1.1 derived the outlines, the pin order of both levels
and the partition's minimum port delays again, and froze them with its
release. The layout settings of each level give its outline as a fixed
value. The partition's sizing is still computed and reported beside it, and
the tile's floorplan stops if the outline that it derives from the partition
moves. The pin order of each level is kept in the layout flow, and the pin
stage stops if its plan differs from it. The frozen figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Width
     - Height
     - Die area
     - Ports
   * - Partition
     - 76.464 um
     - 129.870 um
     - 9,930 um2
     - 717, on the east edge
   * - Tile
     - 232.416 um
     - 268.110 um
     - 62,313 um2
     - 1,149

A later change to the RTL, the outlines, the pin order or the port budgets
needs a reason from a report, a review or a failing test.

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
     - 937 ps in ``func``, 10 ns in ``shift`` and ``capture``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - west edge, at the channel
     - 10 ns in every mode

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
from the pins. The bypass multiplexer is built from kit cells (an inverter and
an ``AO22x1_ASAP7_75t_R``) inside ``plb_reset_sync``, because synthesis mapped
a plain multiplexer with a consensus term that passed the raw reset to the
logic while ``scan_mode`` was 0. In ``capture`` mode each reset pin is a test
input and is timed against both clocks (section 7.4).

The internal reset asserts within three edges of the domain's clock after the
pin falls and releases within three edges after the pin rises. The top's
logic in the ``clk`` domain runs on this synchronized core reset.

From release 1.3 each partition takes the core reset through a final reset
stage in the top (section 2.8) and then through the partition's input
register. The partitions therefore enter and leave reset two edges after the
top's logic, where up to release 1.2 they took the core reset directly and
followed it one edge later. The stage serves the partitions
alone, so the ports follow ``rst_n`` on the same edges as in release 1.2
(interface specification, section 7). No port shows the partitions' later
edges. After ``rst_n`` rises, ``crd_ready`` stays low until the resent
configuration has landed, and a partition in reset accepts no candidate and
offers no replay word.

The reset stage is a plain flop that passes the core reset on at every edge,
so ``clk`` must run while ``rst_n`` is low, as for the synchronizers. In
``scan_mode`` it is bypassed by the same kit cells as the synchronizers (an
``INVx1_ASAP7_75t_R`` and an ``AO22x1_ASAP7_75t_R``), and each partition's
``rst_n`` pin then follows the tile's ``rst_n`` directly, as in release 1.2.

The minimum length is four ``pclk`` cycles (40 ns) for both resets, with both
clocks running. The reasons are given below.

* Every pipeline and register clears on one edge of its synchronized reset.
  The partitions receive the same reset two edges later and just as long, so
  40 ns, about 42 ``clk`` cycles, still clears every pipeline of the tile.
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

Release 1.3 moves some of these actions inside the tile by one or two
``clk`` edges and changes no outcome that the interface specification gives
at the ports. After ``rst_n`` alone the partitions are cleared and released
two edges after the tile's own logic (section 6.2), and their enable copies
are cleared with the core. Their cutoff copies are kept, like the core's
working cutoffs, and the next start loads them again. After ``presetn``
alone the core's ``enable`` is cleared as before, and each partition sees it
fall one edge later through its enable copy, so its flush starts one edge
later too. The drain itself is unchanged, and the core reports it only when
every partition drives ``stat_idle`` high. What each reset clears and keeps,
as the table above lists, is the same as in release 1.2.

6.4 Configuration and status crossings
--------------------------------------

The APB register file is the only owner of the configuration. The
configuration (``CTRL.enable`` and both cutoffs) crosses from ``pclk`` to
``clk`` by a toggle handshake, with the data held stable until it is taken.
The core loads its working copy of the cutoffs only when its ``enable`` rises.
One chunk is therefore tested against one set of cutoffs.

The counters, the protocol events and the core's drain state cross back by a
snapshot handshake that repeats continuously. An event is kept in the core
until a snapshot carries it, and sets its sticky ``STATUS`` bit in the register
file. Snapshots follow each other without a gap, so a value read over APB is
at most six ``pclk`` cycles old (interface specification, section 5.3). The
synchronizer flops sit behind the ``plb_sync`` and ``plb_reset_sync``
wrappers.

Under either reset the ``clk`` half of each crossing enters reset up to 30 ns
before the ``pclk`` half, because its reset synchronizer runs on the faster
clock. Its reset clears the acknowledge, which the ``pclk`` half must
not read as the answer to a request. The ``clk`` half therefore sends its
reset to the ``pclk`` half as a flag (``down_q``) through a synchronizer of its
own, raised two ``clk`` edges before the reset clears the acknowledge. The
crossings' 937 ps bound keeps the flag at least one ``clk`` period ahead at the
``pclk`` synchronizers, so the flag is seen there no later than the cleared
acknowledge. While the flag reads 1, the ``pclk`` half counts a configuration
transfer as in flight, so a configuration write waits, and it takes no
snapshot and requests none. A snapshot is therefore taken whole or not at
all, and one dropped this way loses the events that it carries. The ``pclk``
half's own reset then starts the resend and a new snapshot.

The fifth counter, ``DROP_COUNT``, counts the candidates that the prefilter
drops in an open chunk. Release 1.2 added it to the routed tile as an ECO
(section 14), and from release 1.3 it is part of the RTL, with the same
function. The dispatcher registers each drop where it is decided, in the
south spine, because the counters sit with the crossings at mid-height. The
counter is kept in the core beside the other four and cleared only by
``rst_n``. It crosses in the same snapshot as the others, which is 144 bits
wide (the 16-bit ``ERROR_COUNT`` and four 32-bit counters) against 112 bits
before release 1.2. The handshake did not change with the wider snapshot, so
a read is as old as before. The interface specification,
sections 5.3 and 7, gives when a candidate counts, the sum with
``PAIR_COUNT`` at idle and what a read around ``rst_n`` returns.

7 Modes, scan and clock gating
==============================

7.1 Modes
---------

The three modes are listed below. Sign-off times each of them at both levels.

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
   * - ``capture``
     - 1
     - 0 in the capture cycles, timed as an input
     - both at 10 ns, one of them pulsed in each capture cycle

7.2 Scan
--------

Scan is full. No lock-up latch is needed, because each chain stays within one
clock domain. Layout swaps every flop for its scan twin after the floorplan and
stitches the chains after a first global placement, by clock gate and then by
location, so that most shift paths start and end on one clock subtree. The RTL leaves
``scan_in`` unconnected and ties ``scan_out`` to 0. Every chain inverts once
per flop, because the scan flops feed ``SI`` from ``QN``.

The partition has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``, of
1,417 flops each in the routed partition. The tile has nine, as listed
below. Its top segments hold 1,170 to 1,175 flops each in the tile's layout.
From release 1.3 the top segment of each ``clk`` chain is split in three
parts, so that every partition scan pin links to a top register next to it
(section 9.2). The head runs from the tile's ``scan_in`` port to a register
next to the south partition's ``scan_in``. The middle part runs from the
south partition's ``scan_out`` to the north partition's ``scan_in``, and the
tail from the north partition's ``scan_out`` to the tile's ``scan_out``
port.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Tile chain
     - Path
     - Length (flops)
   * - 0 to 3
     - head, one chain of ``u_part0``, middle part, one chain of ``u_part2``,
       tail
     - about 4,005
   * - 4 to 7
     - head, one chain of ``u_part1``, middle part, one chain of ``u_part3``,
       tail
     - about 4,005
   * - 8
     - the ``pclk`` registers of the top
     - 214

A load of the longest chain takes about 40 us at 100 MHz.

7.3 Clock gating
----------------

Register groups that load on an enable, such as queue entries, i-slots, FIFO
entries and skid buffers, are clock gated, with 20 gates in the partition and
33 in the tile's own logic. The clock gates are ``ICGx1_ASAP7_75t_R`` cells
behind the ``plb_clock_gate`` wrapper. Their test enable is driven by
``scan_en``, which opens the gates during shift. In the capture cycles
``scan_en`` is low, so every gate follows its functional enable.

7.4 Capture
-----------

A pattern is loaded in ``shift``, captured with ``scan_en`` low and unloaded
in ``shift`` again. In each capture cycle the tester pulses one clock, either
``clk`` or ``pclk``. ``scan_mode`` stays at 1, so the four reset
synchronizers and the partitions' reset stages are bypassed, and ``rst_n``
and ``presetn`` reach the synchronous resets of both domains directly. This
includes the synchronizers of the other domain. Each partition still takes
``rst_n`` through its own input register.

A test input can change in any cycle and is sampled by whichever clock
pulses. The ``capture`` mode therefore times the following inputs against
both clocks, with the budgets of section 9.1:

* ``rst_n`` and ``presetn``, at every register that they reach through the
  bypass and at the first flop of every synchronizer.
* ``scan_en``, at the ``SE`` pin of every scan flop and the test enable of
  every clock gate. The change between shift and capture is thus checked
  at both levels and both corners. In the partition ``scan_en`` takes the
  budget of its port group (section 9.2).

The hold delay that the reset paths need in ``capture`` is placed on the
bypass input of each reset multiplexer and on the D input of the first flop
of each synchronizer. The reset paths of ``func`` then keep their timing,
and the padding at a synchronizer's input stays within the one-period bound
(937 ps) that ``func`` places on the asynchronous pins. These pins are
padded by the tree stage with wires estimated from placement, and again by
the timing ECO stage with the routed tile's extraction, because the clock
trim between them moves the synchronizers' clocks.

The register-to-register paths between ``clk`` and ``pclk`` keep their
``func`` constraints in ``capture``: a maximum delay of 937 ps and no hold
check. Only one clock pulses in a capture cycle, so no such path launches
and captures in the same cycle.

8 Power grid and IR drop
========================

The grid of each level is listed below as built.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Level
     - Layer
     - Grid
   * - Partition
     - M1, M2
     - rails on the cell rows, 18 nm wide
   * - Partition
     - M5
     - straps 0.120 um wide at a 5.4 um pitch, which also reach the SRAMs' M4
       supply pins
   * - Partition
     - M6
     - straps 0.288 um wide at a 5.4 um pitch, which are the supply pins
   * - Tile
     - M1, M5, M6
     - M1 rails and M5 and M6 straps in the spine, with the partition's widths
       and pitches
   * - Tile
     - M7
     - straps 0.544 um wide at a 10.8 um pitch over the whole tile, landing on
       the partitions' M6 supply pins with 175 to 200 vias for each net
   * - Tile
     - M8
     - straps 1.8 um wide and 1.0 um apart, alternating between the nets, so
       each net has a strap every 5.6 um
   * - Tile
     - M9
     - three straps 1.8 um wide at a 5.6 um pitch under each bump column

M8 and M9 carry no signals. Their straps stay at 1.8 um because the kit allows
at most 2 um, and the M8 straps are as dense as the 1 um spacing of wide metal
allows, because at 0.4 ohm a square the bump current spreads across the tile
mostly on M8.

The tile is fed at the chip's bump sites, which the tile's sign-off
configuration lists as feed points. The bumps are 16 um pads, 36 um apart
across and 40 um apart up the tile. They stand in seven columns centred on the
tile, at x = 8.208 um and every 36 um to x = 224.208 um, alternating between
the nets from VDD at the west edge, so that VDD takes both edge columns. The
rows stand every 40 um from y = 20 to 260 um. Under each pad there are three
feed points along each of the three M9 straps, 6 um apart.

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
256x32 macro, which gives 8.2 mW (13 mA) for each partition. The SRAM models
are typical only, so these figures and every drop figure that uses them are
estimates.

The tile's check must carry the partitions' current. Each of the four
partition instances counts as a load on the tile grid with the power of the
partition's own sign-off run, SRAMs included. This is the sign-off default for
a hardened block, and the tile's power settings must not replace it with a
smaller figure.

The sign-off of both levels from a clean checkout of commit 75a29cd (release
1.1) gives the figures below. The partition passes its IR-drop check with
0.57% against its 1% share, and draws 27.2 mW on the workload. The tile's detailed placement
estimates the drop from the bump feeds with each partition at 27.5 mW and M8
and M9 at M7's sheet resistance. Every figure rests on the SRAM estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - VDD
     - VSS
     - Share
   * - Partition, sign-off
     - 0.57%
     - 0.52%
     - 1%
   * - Tile, placement estimate
     - 2.15%
     - 2.20%
     - 2%
   * - Tile, sign-off (11.0 mV and 8.0 mV)
     - 1.74%
     - 1.27%
     - 2%
   * - Sum of the levels
     - 2.31%
     - 1.79%
     - 3%

The placement estimate gives M8 and M9 the sheet resistance of M7 and reads
higher than the sign-off, which is the check.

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
     - ``shift``, ``capture``
     - 2 ns
     - 2 ns
     - 7.97 ns
   * - Resets
     - ``rst_n``, ``presetn``
     - ``capture``
     - 2 ns
     - none
     - 7.97 ns

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. In
``shift`` and ``capture`` the coordinate, force-work and APB ports keep their
``func`` budgets, because in the chip they connect to registers on the same
test clocks. In ``func`` the scan ports stay timed with 40% of their clock's
period outside, as the partition ports. In ``capture`` the reset pins and
``scan_en`` are timed against ``clk`` and against ``pclk`` (section 7.4). In
the other modes the reset inputs are asynchronous and carry no budget, and in
``func`` they reach only their synchronizers. Their wires are bounded to one
core period, and hold is not checked on them, because they have no reference
clock. The inputs meet little logic before their first register, and
``crd_ready`` and the force-work outputs come straight from flops.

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
   * - ``shift`` and ``capture``, 10 ns
     - 4,000 ps
     - 0 ps
     - 5,972 ps

The minimum of 0 ps in the table is the default. Release 1.1 derives each
port group's minimum, with its sign, from the floorplan as placed: it is the
shortest outside path that flat timing of the tile measures at FF in any of
the four placed partitions, in either mode, less a margin of 10 ps. An
outside delay counts from the partition's mean clock arrival, so a negative
minimum asks the partition to hold an output past its clock edge. The
margin covers what the outside paths move when the tile is built again
around a changed partition, which was up to about 8 ps between the
development builds of release 1.1, and keeps one master for all four
contexts. The minimums were derived from two development builds of the 1.1
tile, after its clock tree and merger placement existed, and are frozen
with release 1.1, and hold in all three modes. Groups that then had no timed
outside path (``scan_en``, ``scan_mode``) keep 0 ps, and ``scan_en`` keeps it
in ``capture``, where it has paths. The minimums are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 15 30 25

   * - Group
     - Direction
     - Shortest outside delay at FF
     - Minimum
   * - ``cand_data``
     - input
     - 13.2 ps
     - 3 ps
   * - ``cand_kind``, ``cand_last``, ``cand_valid``
     - input
     - 35.2, 40.0, 64.4 ps
     - 25, 30, 54 ps
   * - ``cand_done``, ``slot_free``
     - output
     - 15.3, 11.3 ps
     - 5, 1 ps
   * - ``cfg_enable``, ``cfg_pair_cutoff``
     - input
     - 111.7, 53.4 ps
     - 101, 43 ps
   * - ``rpl_data``, ``rpl_lanes``
     - output
     - -9.7, -7.7 ps
     - -20, -18 ps
   * - ``rpl_valid``
     - output
     - 14.0 ps
     - 4 ps
   * - ``rpl_ready``
     - input
     - 40.2 ps
     - 30 ps
   * - ``rst_n``
     - input
     - 139.0 ps
     - 129 ps
   * - ``scan_in``, ``scan_out``
     - input, output
     - 27.2, 43.9 ps
     - 17, 33 ps
   * - ``stat_idle``, ``stat_mask``, ``stat_pair``
     - output
     - 76.3, 63.9, 68.6 ps
     - 66, 53, 58 ps

The budgets are then checked in the four placed contexts by flat timing with
extracted parasitics, and the hand-off's budget table lists each budget
beside the figure that flat timing measured.

Release 1.2 did not hold to the premise of this derivation everywhere. Its
hand-off budget table shows seven port groups over the maximum in ``func`` at
SS, in at least one context, as listed below. Each such path met flat timing
on the partition's internal slack, so the tile was correct, but the
partition's sign-off against its budgets no longer proved the tile.

.. list-table::
   :header-rows: 1
   :widths: 17 19 19 45

   * - Group
     - Worst outside delay at SS
     - Over the maximum
     - Cause
   * - ``cfg_enable``
     - 559.8 ps (``u_part3``)
     - 49.2 to 185.0 ps, three contexts
     - one register of the core's enable drives all four partitions and the
       core's own logic
   * - ``rst_n``
     - 513.2 ps (``u_part3``)
     - 124.8 to 138.4 ps, all four
     - the partitions' pins are leaves of the reset tree of the synchronized
       core reset, which also resets about 28,000 top cells
   * - ``scan_out``
     - 530.2 ps (``u_part3``)
     - 121.8 and 155.4 ps, north pair
     - the north partitions' ``scan_out`` drives a tile output port without
       a top register between them
   * - ``rpl_ready``
     - 438.7 ps (``u_part0``)
     - 63.9 ps
     - the scan stitch of the ECO put a new chain link, with a buffer, on
       the net of the port register that drives the pin
   * - ``cand_done``
     - 407.8 ps (``u_part3``)
     - 33.0 ps
     - ``cand_done_q[3]`` is not placed at the pins of ``u_part3``
   * - ``scan_in``
     - 402.2 ps (``u_part2``)
     - 27.4 and 2.5 ps, north pair
     - the south partition's ``scan_out`` drives the north partition's
       ``scan_in`` directly, across about 130 um
   * - ``cfg_pair_cutoff``
     - 394.4 ps (``u_part3``)
     - 8.1 and 19.6 ps
     - one bank of working cutoffs drives all four partitions

Release 1.3 meets the premise again in the tile's layout. The partition is
release 1.1's, unchanged, and so are its budgets, the minimums and their
derivation above. The tile places the registers that serve each
partition's pins by query and keeps them in place from then on. Their places
are listed below, with distances measured from the partition's pins along
the axes.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Registers
     - Pin group
     - Place
   * - ``cand_done_q``, ``slot_free_q``
     - ``cand_done``, ``slot_free``
     - next to the pins
   * - ``stat_idle_q``, ``stat_pair_q``, ``stat_mask_q``
     - ``stat_*``
     - next to the pins
   * - the merger's ``rpl_ready`` and ``rpl_valid`` registers
     - ``rpl_ready``, ``rpl_valid``
     - next to the pins
   * - the cutoff copy and its clock gate (section 2.8)
     - ``cfg_pair_cutoff``
     - next to the pins
   * - the enable copy
     - ``cfg_enable``
     - back along the spine, about 75 um from the pins
   * - the reset stage and its bypass
     - ``rst_n``
     - back along the spine, about 100 um from the pins

A register next to the pins gives about 30 to 60 ps outside the partition at
FF (``slot_free`` of ``u_part0`` in release 1.2 has 31.0 ps at FF and 90.3
ps at SS). Several groups have larger minimums, the enable and reset groups
the largest at 101 and 129 ps, and every group must stay under 374.8 ps at
SS. How much a delay grows from FF to SS depends on its kind, as the figures
of release 1.2 below show.

.. list-table::
   :header-rows: 1
   :widths: 30 30 13 13 14

   * - Kind of delay
     - Example in release 1.2
     - FF
     - SS
     - Growth
   * - Single-bit path, RVT cells
     - ``rst_n`` into ``u_part3``
     - 176.9 ps
     - 513.2 ps
     - 2.9 (2.3 to 3.3 over such paths)
   * - RVT hold cells
     - pad on ``stat_idle`` of ``u_part2``
     - 24.1 ps
     - 67.0 ps
     - 2.8
   * - Wire with repeaters
     - ``cand_done`` into ``u_part3``
     - 171.2 ps
     - 407.8 ps
     - 2.4

A reset stage at the pins, padded with RVT hold cells to 137 ps at FF (the
129 ps minimum and the 8 ps by which rebuilds have moved these paths), would
end near 385 ps at SS, over the maximum. An earlier clock at the stage does
not help enough, because the tile's 30 ps skew target leaves only about 10 ps
for it. The reset stage and the enable copy therefore stand back along the
spine, toward the reset synchronizers and the core control that feed them,
and take part of their minimum from wire. Placed and routed trials, timed
flat in all four contexts at SS and FF (run record "Budget closure"), fixed
both places: at the same room at FF, the reset stage 100 um back came out 8
to 14 ps better at SS than at the pins. The wire gave less than planned,
about 30 ps at FF over 100 um with two repeaters, so most of the minimum
still comes from hold cells, and the path closes only in SLVT cells. The
reset stage's flop and bypass and the enable copy are SLVT cells, since in
RVT their delays grow 2.4 and 3.0 times from FF to SS.

From the clock tree on, the layout times every partition pin against its
window. The maximum at SS is the upper bound, and the frozen minimum at FF,
with 12 ps of margin for the difference between the layout's figures and flat
timing's, the lower. Both count from the partition's mean clock arrival at
its registers, which is written beside its timing view. The tree and
global-route stages hold the maximums. On the routed tile the timing ECO
stage swaps to SLVT each window path that its missing hold delay would bring
near its maximum, pads each pin short of its minimum with SLVT hold cells at
the pin, ahead of the general hold repair, and, once routed, gives back hold
delay on a pin over its maximum that has room at FF. SLVT hold cells grow
about 2.0 times from FF to SS against 2.5 for the RVT buffers of hold
repair.

The scan stitch links every partition scan pin to a top register next to it,
through the head, middle part and tail of each chain's top segment (section
7.2). No partition scan pin connects to another partition or to a tile port
directly. The kit's scan flops have only an inverted output, which is also
the functional output, so every register that drives a partition pin carries
a chain link on its output net. The chain flop that follows such a register
stands in the same near-pin group, within a few micrometres. The port net
gets no buffer for the link, and the stitch chooses among the nearest
candidates by setup slack at the register's output.

The hand-off budget table gives the room of every group in all four
contexts and all three modes. With every group inside its window, as in
releases 1.4 and 1.5, the partition's sign-off against its budgets proves
the tile.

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
     - signals, and the partition's second supply rails on M2. The SRAMs
       block M1 to M4 and have their pins on M4. Partition pins are on M4
       and M6.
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
``pclk`` halves of the crossings. The tree builder is bounded to 25 ps of
skew, which leaves 5 ps for routing detours.

The partition's tree is built of SLVT buffers, with leaf clusters of at most
30 um across. With LVT buffers the routed insertion of the release 1.1
outline came to 219 to 224 ps from build to build, against the 220 ps
target. Each SRAM clock pin hangs behind a BUFx12f of its own on the tree
net that feeds the leaf buffer nearest it, which clocks the SRAMs within
2 ps of the mean register. Clocking them earlier would take their hold
buffers away, but three levels up put them 74 to 91 ps ahead of the mean,
which breaks the skew target over all clock pins.

After the tile's tree is built, the clock stage moves some arrivals by
buffers picked from a list, measured with the wires estimated from
placement:

* The skid and input registers of ``u_ingress`` are clocked early, because
  every ``crd_data`` bit reaches them with a minimum input delay of 0 ps from
  the mean arrival and would otherwise need hold padding. Their two clock
  gates hang two levels higher in the spine's tree, each behind a buffer of
  its own, which puts the registers about 10 ps before the mean as placed.
  The advance is bounded by the skew target below. The sign-off's 30 ps
  window for port registers is not reached.
* A clock gate whose registers lie more than 5 ps after the mean hangs two
  levels higher, with its registers brought to the mean. Release 1.3 raised
  only gates more than 10 ps late, and one of the merger's entry gates came
  out of routing 15 ps after the mean.
* Each partition branch splits at its cell into the partition's clock pin,
  the partition's reset stage and a register subtree of its own for the
  near-pin registers and the enable and cutoff copies. A partition pin whose
  view's latest register lies more than 16 ps before the mean is delayed
  toward it. Buffers ahead of each register subtree bring its registers to
  10 ps after the mean as placed, because in release 1.3, which hung them
  on the branch with the partition pin, routing took them to 18 to 28 ps
  before the mean.
* The four reset stages are clocked apart on purpose. Their launch sets the
  ``rst_n`` windows of the partitions (section 9.2), which have only a few
  picoseconds of room at SS and at FF, and a later clock grows about 2.2
  times from FF to SS against about 2 for the SLVT hold cells that it would
  save, so moving them to the mean gains nothing at FF and loses room at
  SS. Each is placed at its own offset from the mean, listed below, and
  must stay within 30 ps of the mean at SS. The skew target leaves them
  out.

The offsets of the reset stages from the mean register arrival at SS are
listed below: the target that the tree stage delays each stage's clock
toward, what it reached as placed, and the routed figure of the release
build with the sign-off's parasitics, without derates. A stage's clock is
delayed in buffer steps of 15 to 25 ps, so it can land well after its
target, and the trim and routing then move the mean. ``u_copy2`` aims at
-2 ps because one buffer at its earlier target of -17 ps left its ``rst_n``
0.2 ps under the FF minimum in flat timing, and the slower buffer that the
later target picks gives that window room.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 14 16

   * - Register
     - Partition pin
     - Target
     - Placed
     - Routed
   * - ``u_copy0.reset_stage_q``
     - ``u_part0/rst_n``
     - -14 ps
     - -3.1 ps
     - -8.2 ps
   * - ``u_copy1.reset_stage_q``
     - ``u_part1/rst_n``
     - -9 ps
     - -3.4 ps
     - -12.1 ps
   * - ``u_copy2.reset_stage_q``
     - ``u_part2/rst_n``
     - -2 ps
     - -2.3 ps
     - -4.5 ps
   * - ``u_copy3.reset_stage_q``
     - ``u_part3/rst_n``
     - -17.5 ps
     - -6.9 ps
     - -10.0 ps

After routing, a clock trim stage (``11_clock``) reads the tree with
extracted wires and changes only leaf nets. A leaf whose earliest register
lies more than 15 ps before the mean gets a buffer ahead of its registers,
and a leaf whose latest register lies more than 11 ps after it gets a larger
driver. Each cell is picked for the change that it makes with wires
estimated from placement, the changed nets are routed again, and the stage's
report lists every change with the arrivals before and after. Hold misses
that the later clocks cause are repaired by the timing ECO stage that
follows, with the window hold cells at the partition pins.

The targets are listed below with the figures of the project's clock report
at SS with the sign-off parasitics, without derates, from the release 1.5
run of commit 89c6fc7. In the tile's figure each partition pin counts with
the partition's insertion from its clock port's first load, since the
tile's arrival at the pin already holds the tile's driver, and the four
reset stages are left out.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Value
     - Routed
   * - Skew inside a partition
     - at most 30 ps
     - 15.5 ps
   * - Skew of the top's ``clk`` tree, partition pins included
     - at most 30 ps
     - 27.6 ps
   * - Reset stages from the mean ``clk`` arrival
     - within 30 ps
     - -12.1 to -4.5 ps
   * - Skew of the ``pclk`` tree
     - at most 30 ps
     - 4.4 ps
   * - Insertion delay inside a partition
     - at most 220 ps
     - 174.8 ps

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
     - SRAMs clocked ahead of their registers, and room for about five hold
       buffers for each input in the SRAM channel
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
cluster pair and within each partition's stream, but not across partitions. It
also checks the lanes of each packet and the status and counters at every
drain. It also checks ``DROP_COUNT`` against the model and the sum with
``PAIR_COUNT`` at every drain. In release 1.2 only the bench of the ECO's
patched copy made these checks, and from release 1.3 they are part of the
bench itself. The twelve runs are listed below. Each is run both in
Verilator and in the four-state simulator, which starts every register
unknown.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - sustained workload of section 3 with ``fw_ready`` always high, prints
       ``pairs_per_kcycle``
   * - ``dense``
     - nearly full masks with ``fw_ready`` high in 60% of the cycles and
       stops of 20 to 320 cycles, kept through the drain, every word checked,
       run with two seeds. The run fails unless packets were held at the
       port (about 2,300 held cycles of 4,250 with ``fw_valid`` high)
   * - ``swap``
     - first from reset with ``fw_ready`` held low: a disable that cuts a long
       chunk must not reach idle while words wait, and a cutoff write then
       fails; then the case until no beat moves, when ``MASK_COUNT`` must have
       grown by exactly both buffers of all four partitions (2,048 masks).
       Then the case at full output rate, which must reach 96% of the peak of
       one cluster pair per ceil(64/``FILTER_LANES``) cycles in each
       partition. Then 2,400 chunks of one candidate with sparse masks, so
       that both buffers of each partition fill to 256 and swap. Last, with
       the output held until every filter waits, ``presetn`` alone and an
       enable written during the drain: the old work must keep the old
       cutoffs and ``crd_ready`` must stay low until every old word has
       left the tile
   * - ``mixed``
     - chunks of 1 to 4 candidates with idle gaps long enough for a buffer to
       close on idle
   * - ``lastdrop``
     - every chunk's last candidate fails the prefilter, then the stream again
       at full rate with a bound on the longest stall, then chunks of 24
       candidates, one cut by a disable while its candidates wait for credit
   * - ``errors``
     - each protocol error, the ``STATUS`` bits and their clearing, the access
       rules and unmapped addresses, a core reset in mid-chunk followed by the
       rest of the chunk, and ``ERROR_COUNT`` saturation
   * - ``disable``
     - cutoff writes while enabled and during a drain, a disable in mid-chunk
       with the output held, a new enable during that drain, new cutoffs at
       idle and a disable in traffic
   * - ``reset_core``
     - ``rst_n`` alone at 40 ns in mid-chunk and longer at a random point, with
       APB accesses during it and in the first ``pclk`` cycle after it, then
       at 40 ns in each cycle of one cluster pair's filtering in ``u_part0``,
       each followed by the same pair alone to a drain. Then ``rst_n`` swept
       in ``clk`` steps across a ``CTRL`` write's transfer and across the
       resend after an earlier ``rst_n``, with ``STATUS`` read throughout
       (``idle`` = 0 while ``CTRL.enable`` = 1), across the report of an
       orphan whose sticky bit is cleared at the edge at which calibration
       reads saw it set, and across the resend with a ``CTRL`` write waiting
       for it, which must be performed at ``pclk`` edge 6 or 7 after the
       rise
   * - ``reset_apb``
     - ``presetn`` alone at 40 ns in mid-chunk with the output held, with an
       access during it, then at a random point with a read in the first
       ``pclk`` cycle after it
   * - ``reset_both``
     - release of both resets in random order, each reset alone and both
       together at 40 ns at random points of the traffic, and each kind at
       each ``clk`` cycle of a configuration transfer and its acknowledge
   * - ``boundary``
     - coordinates at 0 and 65,535, box bounds at 0 and 255 with top-step
       clusters, box gaps at the list cutoff and one above, atom pairs at the
       pair cutoff and one above, then the case again in ``scan_mode``

Six concurrent assertions in the RTL are active in every run. They are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Assertion
     - Module
     - Property
   * - ``candidate_latency``
     - ``plb_tile``
     - a candidate taken at edge 0 that nothing holds is on its pair's
       candidate bus after edge 3
   * - ``candidate_bypass``
     - ``plb_part``
     - with the queue empty, a candidate in the input register is in the
       operand register after the next edge
   * - ``credit_bound``
     - ``plb_dispatch``
     - no partition holds more than ``CAND_QUEUE_DEPTH`` credits or two free
       i-slots
   * - ``credits_returned``
     - ``plb_tile``
     - every credit and i-slot is back when the partitions are idle and no
       entry is on its way
   * - ``fifo_bound``
     - ``plb_merger``
     - no beat is written into a full merger FIFO
   * - ``fw_hold``
     - ``plb_merger``
     - a refused packet stays on the port with its valid lanes unchanged

The whole sign-off of both levels from a clean checkout of commit 75a29cd
(release 1.1) gives SIGNOFF PASS. Its bench caught 29 of 30 mutants and 19 of
20 control mutants at each level, and covered every line and branch of both
levels. The two partition survivors cannot be seen at the ports: one takes the
reset off the pair list's buffer select, after which the buffers only swap
roles, and the other holds the partition's enable at 1, which moves the close
of a buffer during a drain by a cycle. Of the tile's, one takes the reset off
the filter's stage tags, which the 40 ns minimum reset empties anyway, and the
other clears the wrong stage's tag at a core reset. Only a partition reset of
one cycle, far below the minimum, shows it. The ``reset_core`` run resets the
core while a pair's last step sits in that stage, and the mutant survives it.
The project's own scripts add the following in the same run. The four-state
run of a short stream, in which no control output may be unknown after reset,
passes. The scan shift simulation passes through every chain of the routed
partition and the routed tile. Flat timing of both levels, with each
partition's parasitics on its four instances, passes in ``func`` and ``shift``
with setup +38.5 ps at SS and hold +7.7 ps at FF.

For release 1.2, the sign-off of the partition and of the tile after the
drop-count ECO, from a clean checkout of commit 14ff429, gives SIGNOFF PASS.
The patched copy's bench passes every run, covers every line and branch of
the copy's RTL and catches 29 of 30 mutants and 19 of 20 control mutants,
with the same two survivors as release 1.1's tile. The scan shift, the
four-state runs of the frozen RTL and of the copy, and flat timing (setup
+38.5 ps at SS, hold +7.7 ps at FF) pass on the tile after the ECO.

The sign-off of release 1.3, from a clean checkout of commit bb4720f, gives
SIGNOFF PASS at both levels (run record "Release 1.3"). The bench passes
every run, covers every line and branch of both levels and catches 29 of 30
mutants and 19 of 20 control mutants at the tile, with the same two
survivors as before. Its reset runs offer a beat in each ``clk`` edge around
the assertion and the release of each reset, at four phases of the pin
edge, and give the same port traces on the RTL of release 1.2 in all twelve
runs. The scan shift through every chain, the four-state run and flat timing
(setup +38.5 ps at SS, hold +4.7 ps at FF, both modes) passed in release
1.3. Every partition port group lay inside its window in all four contexts
and both modes but ``rst_n`` into ``u_part1``, 1.7 ps under its minimum at
FF, and the tile's clock skew missed its 30 ps target (45.8 ps). Release
1.4 meets both, and its flat timing of three modes passes (setup +38.5 ps
at SS, hold +7.7 ps at FF; run record "Release 1.4"). Release 1.5 passes
the same checks with the rebuilt tile, and its bench catches 29 of 30
mutants and 19 of 20 control mutants at each level (run record "Release
1.5").

14 Drop-count ECO of release 1.2
================================

Release 1.2 added ``DROP_COUNT`` (interface specification, section 5) as an
ECO on the routed tile of release 1.1, and this section records how. Release
1.2 is built from its own commit (7ad78cc), where the patches, the ECO's
stages and its sign-off configuration stand as described below. Release 1.3
carries the same function in its RTL (section 14.3).

14.1 Method
-----------

The partition was not changed, and its release 1.1 sign-off stood for all
four instances. The frozen RTL, constraints and layout scripts were kept, so
that the build still made release 1.1's tile, which was the ECO's start. The
RTL change and the model, case and bench changes that test it were patches,
applied to a copy of the checkout, and the copy's RTL was synthesized with
the tile's own script.

The new netlist and the start were compared register by register. The
fan-in cone of each new or changed register was copied into the start, and a
gate whose function already existed on a start net was not copied but driven
from that net. The drop register was thus driven from the dispatcher's
existing decision nets, and the prefilter's sum and compare were not copied a
second time. The changed registers (the read data and ``apb_slverr`` of the
register file) kept their start logic and took the new case through a gate
on their old D input, so that no start gate was left without loads.

The new cells were placed with every start cell locked. A register was
placed at the start registers of its own function (the drop counter beside
the dispatcher, the snapshot bits beside their banks), and a gate at the
centre of the registers that it feeds. The 32 new flops of each snapshot bank
hung on one new leaf buffer under that bank's gate (``u_hold_gate``,
``u_counts_gate``), placed at them and sized so that each gate's registers
stayed within 10 ps of their mean. The drop counter's 32 flops got a leaf of
their own under the ``clk`` tree. The new flops joined the tile's scan chains
near them, so that the chains stayed within one flop of each other. The
changed nets were routed, setup and hold were repaired with the start cells
held in place and in size, and the tile was filled and merged with fixed
dates.

Flat timing of the ECO'd tile, at SS and FF in both modes and all four
contexts, had to keep every partition port group at or above its frozen
minimum outside delay (section 9). A group found short was padded with a
delay cell on the tile side, in the ECO's repair stage. The frozen budgets
did not change.

14.2 Targets
------------

The ECO's targets are listed below. They were goals of its own sign-off
configuration, which included the tile's locked limits unchanged. The cell
figures came from the cone count and a measured trial, and the ``[frozen]``
table kept the pins, pin order, outline, placement and clock tree of the
start, with every removed cell, added flop and new clock buffer listed.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Figure
     - Target
     - Basis
   * - Cells added
     - at most 600
     - 241 gates and 97 registers from the cone count, three clock leaves,
       five buffers of start nets and one port pad (347), and the trial's
       219 repair buffers
   * - Cells removed
     - at most 8
     - the cone count removes none, and restitching frees at most one
       scan-link buffer in each of the eight chains
   * - Start cells moved or resized
     - none
     - every start cell is held through placement and repair
   * - Nets rerouted
     - at most 900
     - the router also rips up neighbours of the changed nets, and the
       trial rerouted 825
   * - Setup at SS, hold at FF
     - at least 0
     - as the tile's own
   * - Clock skew
     - at most 30 ps
     - as the tile's own (section 11)
   * - Registers of each snapshot gate
     - within 10 ps of their mean
     - the clock stage's rule for a gated bank
   * - Partition port groups in flat timing at FF
     - at or above the frozen minimum
     - section 9

14.3 Release 1.3
----------------

Release 1.3 is a new base of the tile, built from its RTL through the whole
layout flow. The drop counter, the drop pulse registered in the dispatcher,
the 144-bit snapshot and the read of address 0x020 are part of that RTL, with
the address, reset and counting of release 1.2's patches. The reference
model, the bench cases and the bench checks of the patched copy are part of
the project's model and bench (section 13). At its ports release 1.3
does what release 1.2 does, ``DROP_COUNT`` included. The ECO's patches,
stages and sign-off configuration serve release 1.2 alone.

14.4 Targets of release 1.3
---------------------------

The targets of release 1.3 are listed below. The tile keeps its locked limits
and every target of the sections above; these come on top.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Partition
     - unchanged: the GDS of release 1.1 (SHA-1 ``6ffbfde2...``) and its
       sign-off
   * - Tile outline, pin order, bump plan, port budgets
     - unchanged (outline 232.416 x 268.110 um, 62,313.1 um2)
   * - Every partition port group, four contexts, ``func`` and ``shift``
     - inside its frozen window: outside delay at most the maximum at SS
       (374.8 ps in ``func``, 4,000 ps in ``shift``) and at least the frozen
       minimum at FF (section 9.2)
   * - Flat timing, both modes, SS and FF
     - clean
   * - Ports
     - as release 1.2: the same function, ``DROP_COUNT`` included, and the
       same reset edges (interface specification, section 7)
   * - Tile sign-off and release bars
     - SIGNOFF PASS, nothing open
   * - Workload
     - at least 342.3 cluster pairs per 1000 cycles
   * - Tile cells
     - routed cells of the whole tile within 2% of release 1.2's 123,676,
       every added cell counted by class, and the tile's hold buffers counted
       and compared with release 1.2's
   * - Clock skew of the tile, partition pins included
     - at most 30 ps

14.5 Release 1.4
----------------

Release 1.4 adds the ``capture`` mode to both levels (section 7.4) and
brings the tile's ``clk`` tree back within the 30 ps skew target (section
11). Release 1.3 timed no capture cycle: ``func`` held ``scan_mode`` at 0 and
``shift`` timed only the scan paths, so the reset bypass paths and the switch
of ``scan_en`` were timed in no mode. Its tree came out of routing with
45.8 ps of skew, because the registers on the partition branches lay 18 to
28 ps before the mean and the merger's stream 1 entries up to 15 ps after
it. The RTL, the partition's layout, the outline, the pin order and the
``func`` and ``shift`` budgets are those of release 1.3.

14.6 Targets of release 1.4
---------------------------

The targets of release 1.4 are listed below. They come on top of the locked
limits and the targets of the sections above.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Partition
     - unchanged: the GDS of release 1.1 (SHA-1 ``6ffbfde2...``), sign-off
       PASS in ``func``, ``shift`` and ``capture``
   * - Tile outline, pin order, bump plan
     - unchanged
   * - Port budgets
     - ``func`` and ``shift`` unchanged, ``capture`` added (section 9)
   * - Flat timing, ``func``, ``shift`` and ``capture``, SS and FF
     - clean in the four contexts
   * - Every partition port group, four contexts, three modes
     - inside its frozen window, maximum at SS and minimum at FF; ``rst_n``
       of ``u_part1`` at least as close to its minimum at FF as in release
       1.3 (-1.7 ps) and inside at SS, and listed while outside
   * - ``clk`` skew of the tile, partition pins at their insertion
     - at most 30 ps at SS over every register but the four reset stages,
       which stay within 30 ps of the mean; ``pclk`` skew at most 30 ps
   * - Tile sign-off and release bars
     - SIGNOFF PASS in three modes, no sign-off item pending
   * - Ports and function
     - as release 1.3: the same port traces in every bench run
   * - Tile cells
     - routed cells within 2% of release 1.3's 125,205, hold buffers and
       window hold cells counted by class against release 1.3
   * - ``make signoff`` from a clean checkout
     - every project check passes but the listed ``rst_n`` miss

14.7 Release 1.5
----------------

Release 1.5 mends the configuration and status crossings at a reset of
their ``clk`` half (section 6.4): no decision of a ``pclk`` half rests on an
acknowledge that the ``clk`` half's reset cleared, so ``STATUS.idle`` is no
longer set by a snapshot that was never captured while ``CTRL.enable`` is 1,
and a cleared sticky bit is not set again by such a snapshot. The tile is
built again from its RTL through the whole layout flow. The partition, the
outline, the pin order, the bump plan and the port budgets of every mode are
those of release 1.4.

14.8 Targets of release 1.5
---------------------------

The targets of release 1.5 are listed below. They come on top of the locked
limits and the targets of the sections above, those of release 1.4
included.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Target
   * - Partition
     - unchanged: the GDS of release 1.1 (SHA-1 ``6ffbfde2...``), sign-off
       PASS in ``func``, ``shift`` and ``capture``
   * - Tile outline, pin order, bump plan, port budgets
     - unchanged
   * - ``STATUS`` across core resets
     - the bench's ``rst_n`` sweeps across a ``CTRL`` write's transfer and
       across the resend read ``idle`` = 0 while ``CTRL.enable`` = 1, and
       no sticky bit cleared after its report is set again; the checks fail
       on release 1.4's RTL
   * - Crossing entries of the sign-off configuration
     - true of the mended logic
   * - Every partition port group, four contexts, three modes
     - inside its frozen window in flat timing, maximum at SS and minimum
       at FF
   * - Tile sign-off
     - SIGNOFF PASS at both levels in three modes, flat timing clean
   * - ``make signoff`` from a clean checkout
     - every project check passes

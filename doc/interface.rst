..
   ===========================================================================
   interface.rst
   Ports, formats, protocols and registers of the tile
   ===========================================================================

======================================
Kazanlak-PLB interface specification
======================================

1 Overview
==========

``plb_tile`` is the top level of Kazanlak-PLB. It contains four instances of
the hardened partition ``plb_part``, named in the table below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Instance
     - Place
     - Orientation
   * - ``u_part0``
     - south-west
     - R0
   * - ``u_part1``
     - south-east
     - MY
   * - ``u_part2``
     - north-west
     - R0
   * - ``u_part3``
     - north-east
     - MY

Ports of the ``clk`` domain are sampled and driven at the rising edge of
``clk``, and the APB ports at the rising edge of ``pclk``. All signals are
active high except the two resets. The constants below are set in the package
``plb_pkg`` and are not overridden at any instance.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Constant
     - Value
     - Meaning
   * - ``FILTER_LANES``
     - 6
     - exact-filter lanes in each partition (2 to 6 accepted)
   * - ``CAND_QUEUE_DEPTH``
     - 6
     - candidate queue entries in each partition
   * - ``MAX_CHUNK``
     - 4
     - candidates in one chunk for full throughput, independent of the queue
       depth
   * - ``RPL_CREDITS``
     - 4
     - replay credits, equal to the merger FIFO depth
   * - ``LIST_DEPTH``
     - 256
     - entries in one pair-list buffer

This specification describes release 1.3. At the tile's ports release 1.3
behaves as release 1.2 does. The function, ``DROP_COUNT`` included, the
register map, the access rules and the edges at which the ports follow each
reset are unchanged. Release 1.3 changes only how the configuration and the
core reset reach the partitions inside the tile. Each partition takes
``cfg_enable``, ``cfg_pair_cutoff`` and ``rst_n`` from registers that serve
it alone, one ``clk`` edge after the core (section 8).

2 Tile ports
============

The ports of ``plb_tile`` are listed below. The specification, section 9.1,
gives their budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 937 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, a test input in ``capture`` (section 12)
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, a test input in ``capture`` (section 12)
   * - ``crd_valid``
     - in
     - 1
     - ``clk``
     - coordinate beat valid
   * - ``crd_ready``
     - out
     - 1
     - ``clk``
     - coordinate beat accepted, from a flop
   * - ``crd_data``
     - in
     - 512
     - ``clk``
     - coordinate beat (section 3.2)
   * - ``fw_valid``
     - out
     - 1
     - ``clk``
     - force-work packet valid
   * - ``fw_ready``
     - in
     - 1
     - ``clk``
     - force-work packet accepted
   * - ``fw_data``
     - out
     - 512
     - ``clk``
     - two beats of eight atom-pair words (section 4.1)
   * - ``fw_lanes``
     - out
     - 16
     - ``clk``
     - lane-valid mask of ``fw_data``
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - select
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - 1 write, 0 read
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - access complete (APB3 PREADY)
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - access refused, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     - test
     - scan enable, also the clock-gate test enable (section 12)
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - ``shift``
     - chain inputs, [7:0] ``clk`` chains, [8] ``pclk`` chain
   * - ``scan_out``
     - out
     - 9
     - ``shift``
     - chain outputs, tied to 0 in the RTL

3 Coordinate stream
===================

3.1 Handshake
-------------

A beat moves at a rising ``clk`` edge at which ``crd_valid`` and ``crd_ready``
are both high. The producer holds ``crd_valid`` and ``crd_data`` stable from
the cycle in which it raises ``crd_valid`` until the beat moves. ``crd_ready``
comes from a flop and may be high while ``crd_valid`` is low.

3.2 Beat format
---------------

The fields of ``crd_data`` are listed below. Atom ``a`` (0 to 7) on axis ``k``
(0 for x, 1 for y, 2 for z) takes bits 16(3a+k)+15 to 16(3a+k). The y
coordinate of atom 2, for example, is ``crd_data[127:112]``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 383:0
     - 24 coordinates, unsigned 16-bit fixed point
   * - 396:384
     - cluster index, 13 bits
   * - 404:397
     - box x minimum
   * - 412:405
     - box x maximum
   * - 420:413
     - box y minimum
   * - 428:421
     - box y maximum
   * - 436:429
     - box z minimum
   * - 444:437
     - box z maximum
   * - 445
     - kind, 1 for an i-load, 0 for a j-candidate
   * - 446
     - ``last``, closes the chunk
   * - 511:447
     - reserved, ignored by the tile

3.3 Box quantization
--------------------

The producer quantizes each bound of the cluster's box in steps of 256
coordinate units. The minimum is rounded down and the maximum rounded up, as
given below.

* minimum = floor(min / 256)
* maximum = min(255, ceil(max / 256))

The maximum saturates at 255. A maximum coordinate above 65,280 would
otherwise round to 256 and wrap to 0. The saturation is conservative, because
no rounded-down minimum exceeds 255, and a gap against a saturated maximum is
therefore 0. The tile uses the bounds as given and does not check them against
the coordinates.

3.4 Prefilter, chunks and protocol errors
-----------------------------------------

For each axis the prefilter forms the gap g = max(0, jmin - imax, imin - jmax)
in box steps (8 bits). The i bounds are those of the open chunk's i-load and
the j bounds those of the candidate. The sum s = gx² + gy² + gz² has 18 bits.
The candidate passes when s <= ``LIST_CUTOFF`` and is dropped when s >
``LIST_CUTOFF``.

What the tile does with each beat is listed below. A chunk is open from its
i-load until the beat that closes it, and reset leaves it closed.

.. list-table::
   :header-rows: 1
   :widths: 30 12 43 15

   * - Beat
     - Chunk
     - Action
     - Error
   * - i-load, ``last`` = 0
     - closed
     - opens a chunk and goes to the chosen partition
     - none
   * - i-load, ``last`` = 1
     - closed
     - empty chunk, not dispatched, the chunk stays closed
     - none
   * - candidate that passes, ``last`` = 0
     - open
     - goes to the chunk's partition
     - none
   * - candidate that passes, ``last`` = 1
     - open
     - goes to the chunk's partition with ``last``, the chunk closes
     - none
   * - candidate that is dropped, ``last`` = 0
     - open
     - nothing is sent
     - none
   * - candidate that is dropped, ``last`` = 1
     - open
     - an end marker goes to the chunk's partition, the chunk closes
     - none
   * - i-load, ``last`` = 0
     - open
     - an end marker goes to the open chunk's partition, then the i-load opens
       a new chunk
     - chunk
   * - i-load, ``last`` = 1
     - open
     - an end marker goes to the open chunk's partition, the empty chunk is not
       dispatched and no chunk is open
     - chunk
   * - candidate
     - closed
     - dropped
     - orphan

A chunk error sets ``STATUS`` bit 1, and an orphan error sets bit 2. Each error
adds 1 to ``ERROR_COUNT``. From release 1.2 each candidate dropped with a chunk
open adds 1 to ``DROP_COUNT`` (section 5.3). At an i-load the dispatcher
chooses, among the partitions with a free i-slot, the one with the fewest
outstanding queue entries (``CAND_QUEUE_DEPTH`` minus its credits). Ties go
by rotating priority, with the pointer moving past the winner. The stream
stalls while an i-load finds no partition with a free i-slot, or while a
candidate or end marker finds its partition without credit. A candidate waits
for that credit also when it is then dropped. An i-load that carries ``last``
needs no i-slot.

The producer keeps a chunk to ``MAX_CHUNK`` candidates for full throughput.
Longer chunks are processed correctly but can stall the stream. Within that
limit the third and fourth entries of a chunk can also wait for credit, as
section 9.2 describes.

3.5 When crd_ready is low
-------------------------

``crd_ready`` is low in the cases listed below. A beat accepted while it
was high is processed in full, also when the core is disabled just after.

* The core is in reset, or the configuration resent after a reset has not
  landed.
* The core's ``enable`` is 0. This covers a disabled tile, a drain and an
  enable that is held pending (section 6).
* The skid buffer behind the input register holds a beat. It takes the beat
  that arrives while the beat ahead of it waits for the dispatcher, which
  stalls for a free i-slot or a credit, and empties when that beat moves on.

4 Force-work stream
===================

4.1 Handshake and packet format
-------------------------------

A packet moves at a rising ``clk`` edge at which ``fw_valid`` and ``fw_ready``
are both high. While ``fw_valid`` is high and ``fw_ready`` is low, ``fw_valid``,
``fw_data`` and ``fw_lanes`` are held. A packet carries one replay beat, or two
from two different partitions, as shown below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - ``fw_data[255:0]``
     - first beat, lane k in bits 32k+31 to 32k
   * - ``fw_data[511:256]``
     - second beat, lane k in bits 32k+287 to 32k+256
   * - ``fw_lanes[7:0]``
     - valid lanes of the first beat
   * - ``fw_lanes[15:8]``
     - valid lanes of the second beat, 0 when the packet carries one beat

The lanes of a beat are filled from lane 0 upward, so each half of
``fw_lanes`` is a run of ones from its lowest bit. ``fw_lanes[7:0]`` is not 0
while ``fw_valid`` is high. Words in lanes that are not valid are undefined.

4.2 Atom-pair word
------------------

An atom-pair word names one atom pair within the pair cutoff. Its fields are
given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:16
     - i atom number, the i cluster index times 8 plus the i atom (0 to 7)
   * - 15:0
     - j atom number, the j cluster index times 8 plus the j atom

An atom pair is within the cutoff when dx² + dy² + dz² <=
``PAIR_CUTOFF``. Each difference is taken as j minus i in 17-bit signed
arithmetic and the sum has 34 bits. In a self pair (j cluster index equal to
the i cluster index) only the pairs with the j atom above the i atom are sent.

4.3 Order of words
------------------

Within one cluster pair, words come in ascending i atom and then ascending j
atom. Within one partition, cluster pairs come in the order in which their
candidates reached that partition. The order across partitions is free.
``WORD_COUNT`` adds the number of valid lanes of every packet that moves.

5 APB register file
===================

5.1 Access
----------

The APB port follows APB3 with wait states. An access starts with a setup
cycle (``apb_sel`` = 1, ``apb_enable`` = 0) and continues with access cycles
(``apb_sel`` = 1, ``apb_enable`` = 1) until ``apb_ready`` is high. The register
file performs the access at the rising ``pclk`` edge that ends the first access
cycle in which section 5.4 allows it. A write changes the register at that
edge, and a read takes the register's value at that edge. ``apb_ready`` comes
from a flop and is high for one cycle, the cycle after that edge, with
``apb_rdata`` (for a read) and ``apb_slverr``. An access therefore takes at
least two access cycles, with one wait state, and every access cycle in which
it is not allowed adds one more. A register is selected by the whole of
``apb_addr``, and an address with ``apb_addr[1:0]`` other than 0 is unmapped.

5.2 Register map
----------------

The registers are listed below. All registers are 32 bits wide.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 48

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``CTRL``
     - RW
     - enable
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - idle and sticky event bits
   * - 0x008
     - ``LIST_CUTOFF``
     - RW
     - squared list cutoff in box steps
   * - 0x00C
     - ``PAIR_CUTOFF``
     - RW
     - squared pair cutoff in coordinate units
   * - 0x010
     - ``ERROR_COUNT``
     - RO
     - protocol errors
   * - 0x014
     - ``PAIR_COUNT``
     - RO
     - cluster pairs tested
   * - 0x018
     - ``MASK_COUNT``
     - RO
     - non-empty masks written to the pair lists
   * - 0x01C
     - ``WORD_COUNT``
     - RO
     - atom-pair words sent on force work
   * - 0x020
     - ``DROP_COUNT``
     - RO
     - candidates of an open chunk that the prefilter dropped
   * - any other
     - none
     - unmapped
     - reads 0

``DROP_COUNT`` exists from release 1.2. From release 1.3 it is a register of
the RTL like the other counters, with the address, fields, reset and timing
of release 1.2. Before release 1.2 the address 0x020 was unmapped, and a read
of it returned 0 with ``apb_slverr`` = 1.

5.3 Register fields
-------------------

The fields are listed below. Bits that are not listed read 0, and writes to
them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 9 20 10 9 34

   * - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - ``CTRL``
     - 0
     - ``enable``
     - RW
     - 0
     - 1 opens intake, 0 stops it and drains (section 6)
   * - ``STATUS``
     - 0
     - ``idle``
     - RO
     - 0
     - the core is disabled and has drained
   * - ``STATUS``
     - 1
     - chunk error
     - W1C
     - 0
     - an i-load arrived while a chunk was open
   * - ``STATUS``
     - 2
     - orphan error
     - W1C
     - 0
     - a candidate arrived with no chunk open
   * - ``STATUS``
     - 3
     - cut
     - W1C
     - 0
     - a disable closed an open chunk
   * - ``LIST_CUTOFF``
     - 17:0
     - list cutoff
     - RW
     - 0
     - compared with the squared box gap
   * - ``PAIR_CUTOFF``
     - 31:0
     - pair cutoff
     - RW
     - 0
     - compared with the squared atom distance
   * - ``ERROR_COUNT``
     - 15:0
     - count
     - RO
     - 0
     - saturates at 65,535
   * - ``PAIR_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - wraps
   * - ``MASK_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - wraps
   * - ``WORD_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - wraps
   * - ``DROP_COUNT``
     - 31:0
     - count
     - RO
     - 0
     - candidates of an open chunk with s > ``LIST_CUTOFF``, wraps

The counters are kept in the core and are cleared only by ``rst_n``. The
``pclk`` side holds a snapshot of them, which is cleared by ``presetn`` and
refreshed continuously. Snapshots follow each other without a gap, each
arriving three ``pclk`` cycles after its request. A value read is at most six
``pclk`` cycles older than the read, counted from the ``clk`` edge at which the
core's counter adds the item to the ``pclk`` edge that performs the read.
``WORD_COUNT`` adds a packet at the ``clk`` edge after the one at which it
moves.

The sticky bits are held in the register file. They are set by the events
that the snapshots carry, and no event between two snapshots is lost. They are
cleared by a W1C write and by ``presetn``, and kept through ``rst_n``. Either
reset pin also resets the core's half of the status crossing. An event that
the dispatcher handles while that half is in reset is lost, and so is an event
that no snapshot has carried into the register file when that half enters
reset. An event handled six ``pclk`` cycles or more before ``rst_n`` falls is
never lost. ``STATUS.idle`` is set from a snapshot too, and a read that returns
``idle`` = 1 also returns the final counts of the drained work, except around
``rst_n`` (section 7). A disable cut is recorded only in bit 3 and does not
count in ``ERROR_COUNT``.

A chunk cut by the drain that ``presetn`` starts, a chunk error or an orphan
sets its bit only when the dispatcher handles it after the core's half of the
status crossing has left reset. That happens only when the dispatcher waits for
a free queue entry or a free i-slot through the whole reset. Software must
therefore take bits 1 to 3 after an APB reset as either value, and ``idle``
reads 1 once that drain has finished.

``DROP_COUNT`` counts the candidates that the dispatcher takes with a chunk
open and drops because s > ``LIST_CUTOFF`` (section 3.4). A candidate counts in
the cycle in which the dispatcher takes it. That is the first cycle at the
dispatcher in which its chunk's partition has a credit, because a candidate
waits for that credit also when it is then dropped. The last candidate of a
chunk counts too when it is dropped and an end marker is sent in its place. An
orphan candidate is not counted here, and counts in ``ERROR_COUNT`` and
``STATUS`` bit 2 as before. The drop is registered in the dispatcher, so the
core's counter adds it at the ``clk`` edge after the one at which the candidate
is taken. Like the other counters, ``DROP_COUNT`` is kept in the core, cleared
only by ``rst_n`` and read from the same snapshot.

Every candidate taken with a chunk open is either dropped and counted in
``DROP_COUNT`` or passed to a partition, where ``PAIR_COUNT`` counts it once
its test has finished. Once the tile has drained, ``PAIR_COUNT`` +
``DROP_COUNT`` therefore equals the number of candidates taken with a chunk
open since the last ``rst_n`` (the four candidate rows for an open chunk in
the table of section 3.4), modulo 2³² because both counters wrap. This
holds for a snapshot taken after that reset ended. A read while
``STATUS.idle`` = 1 returns such a snapshot once the first snapshot after the
reset has landed (section 7). Before that it can return the counts from before
the reset with ``idle`` = 1. While work is in flight the sum is lower, because
a passed candidate is counted only when its test has finished.

5.4 Access rules
----------------

A write to ``CTRL``, and a write to a cutoff that is accepted, reaches the
core by a configuration transfer, which carries ``enable`` and both cutoffs.
Such a write is performed as its transfer starts and completes in the next
cycle. A condition below is taken at the edge at which the access is
performed. The outcome of each access is given below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Access
     - Condition
     - Outcome
   * - any access
     - the ``pclk`` domain is in reset
     - waits with ``apb_ready`` low
   * - any write
     - the ``pclk`` copy of ``rst_n`` is low (it follows the pin within three
       ``pclk`` edges)
     - waits with ``apb_ready`` low until that copy is high
   * - write to ``CTRL``, or an accepted write to a cutoff
     - a configuration transfer is pending or in flight, the resend after a
       reset included
     - waits with ``apb_ready`` low until that transfer's acknowledge has
       returned to ``pclk``, then starts its own. A transfer's acknowledge is
       back in ``pclk`` at the second ``pclk`` edge after the transfer starts,
       and the next write is performed at the third at the earliest, so a
       configuration write waits only for the resend after a reset. Writes
       reach the core in the order in which they complete.
   * - write to ``CTRL``
     - none
     - written, and ``STATUS.idle`` is cleared, also when the value is unchanged
   * - write to ``LIST_CUTOFF`` or ``PAIR_CUTOFF``
     - ``CTRL.enable`` = 0 and ``STATUS.idle`` = 1
     - written
   * - write to ``LIST_CUTOFF`` or ``PAIR_CUTOFF``
     - ``CTRL.enable`` = 1 or ``STATUS.idle`` = 0
     - ignored, ``apb_slverr`` = 1, without waiting for a transfer
   * - write to ``STATUS``
     - none
     - Each of bits 1 to 3 written as 1 clears that sticky bit. Bit 0 is
       ignored. No transfer is started.
   * - write to a counter register (``ERROR_COUNT`` to ``DROP_COUNT``)
     - none
     - ignored, ``apb_slverr`` = 0
   * - read of ``STATUS`` or a counter
     - also while the ``clk`` domain is in reset
     - completes, the counters with the last snapshot
   * - read or write of an unmapped address
     - none
     - read data 0, write ignored, ``apb_slverr`` = 1

5.5 Programming the cutoffs
---------------------------

A box gap of g steps on one axis means at least 256g coordinate units between
any atom of one cluster and any atom of the other on that axis. A squared box
gap s therefore means a squared distance of at least 65,536s. The prefilter
drops no candidate that the exact filter would pass when ``LIST_CUTOFF`` >=
floor(``PAIR_CUTOFF`` / 65,536). A larger ``LIST_CUTOFF`` passes more
candidates to the exact filter and changes no result.

The cutoffs are changed by clearing ``CTRL.enable``, waiting for
``STATUS.idle`` = 1, writing the cutoffs and setting ``CTRL.enable`` again.

6 Enable, drain and idle
========================

The core acts on the ``enable`` value of the last configuration that has
landed. A configuration lands at the third ``clk`` edge after the ``pclk`` edge
that starts its transfer (section 5.4), or the fourth when a synchronizer takes
an extra edge. The core acts on it at the next edge, unless an enable is held
pending as described below, and ``crd_ready`` follows one edge later. When its
``enable`` rises, the core loads its working copy of both cutoffs from that
configuration, drives the pair cutoff and ``cfg_enable`` = 1 to the partitions
and opens intake. Each partition receives both one ``clk`` edge after the core,
through a copy in the top (section 8). A partition's flush after a disable
therefore starts one edge later than in release 1.2, which changes no outcome
that this specification gives.

When its ``enable`` falls, the core stops intake at once. The beats already
accepted are processed. If a chunk is still open after the last of them, the
dispatcher sends an end marker to its partition and sets ``STATUS`` bit 3. The
partitions see ``cfg_enable`` = 0, finish their queued work and flush both
pair lists. The core has drained when all of the conditions below hold.

* ``enable`` is 0 and no enable is pending.
* All accepted beats have been processed.
* All credits and i-slots are back at the dispatcher.
* All partitions drive ``stat_idle`` high.
* The merger FIFOs and the force-work output are empty.

An enable that lands before the drain has finished is held pending.
``crd_ready`` stays low and the working cutoffs are kept until the drain has
finished. The core then loads the cutoffs of the last landed configuration and
opens intake. An enable that is cleared again before the drain has finished is
dropped.

``STATUS.idle`` is 0 after ``presetn`` and is cleared by every ``CTRL`` write.
It is set only by a snapshot that reports the core as drained and during whose
round trip no configuration transfer was started, pending or in flight. A
snapshot that overlaps the transfer of a ``CTRL`` write therefore cannot set
it, and a ``CTRL`` write performed in the same ``pclk`` cycle as a drained
snapshot arrives leaves it 0. The first snapshot that can set it after a
``CTRL`` write is requested at the third, fourth or fifth ``pclk`` edge after
the edge that performs the write. ``idle`` is therefore set at the sixth edge
at the earliest, and by the eighth after a write of 0 that finds the core
without work. While ``fw_ready`` is held low a drain cannot finish,
``STATUS.idle`` stays 0 and cutoff writes are refused.

7 Resets at the ports
=====================

Both resets are asynchronous and active low. Their minimum length is 40 ns
with both clocks running (the specification, section 6.2). The rest of this
section holds with ``scan_mode`` at 0, and section 12 gives the resets in
test. A domain's internal
reset follows its pin within three edges of its clock, and the ports driven by
that domain follow one edge later. No port accepts a transfer while the logic
behind it is in reset. After either reset alone, the first snapshot of the
counters lands at the sixth ``pclk`` edge after the pin rises, or the seventh
when a synchronizer takes an extra edge.

The tile's ports follow ``rst_n`` on the same edges in release 1.3 as in
release 1.2. Inside the tile, the partitions enter and leave reset two
``clk`` edges after the tile's own logic (section 8). No port shows this,
because ``crd_ready`` stays low until the resent configuration has landed,
and a partition in reset accepts no candidate and offers no replay word.

What is seen at the ports during and after ``rst_n`` alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``crd_ready``
     - low. Beats accepted before the reset are lost.
     - low until the resent configuration has landed and, with
       ``CTRL.enable`` = 1, the core has loaded the cutoffs (section 6). The
       resend starts at the third ``pclk`` edge after ``rst_n`` rises, or the
       fourth when a synchronizer takes an extra edge. With ``CTRL.enable`` =
       1, ``crd_ready`` therefore rises at the latest at the sixth ``clk`` edge
       after the fourth ``pclk`` edge after ``rst_n`` rises. A beat offered in
       the first cycle waits.
   * - ``fw_valid``
     - low. Words not yet delivered are lost.
     - low until new work produces words
   * - APB read of ``STATUS`` or a counter
     - completes. ``STATUS`` keeps its bits, less the events that section
       5.3 gives as lost, and the counters read the snapshot taken before the
       reset. With the tile idle, a read returns ``idle`` = 1 with the counts
       from before the reset.
     - completes. Until the first snapshot after the reset has landed, a read
       returns the same as during the reset, a read in the first ``pclk``
       cycle included. That snapshot carries counters of 0, and from it on
       they count from the reset. ``STATUS`` keeps its bits until a snapshot
       after the reset sets one.
   * - APB read of another register
     - completes with the register value
     - completes with the register value
   * - APB write
     - waits, once the ``pclk`` copy of ``rst_n`` is low. A write performed
       at one of the first two ``pclk`` edges after ``rst_n`` falls
       completes. One performed at the third edge completes or waits.
     - completes under the rules of section 5.4, once the ``pclk`` copy of
       ``rst_n`` is high. A write to ``CTRL`` or an accepted cutoff write
       first waits for the resent configuration.
   * - partition ports
     - ``cand_valid`` and ``rpl_ready`` low, partition outputs 0 except
       ``rpl_data`` (section 8)
     - credits at ``CAND_QUEUE_DEPTH`` and ``RPL_CREDITS``, two free i-slots
       in each partition

What is seen during and after ``presetn`` alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``presetn`` is low
     - After ``presetn`` rises
   * - APB
     - An access performed at one of the first two ``pclk`` edges after
       ``presetn`` falls completes, one performed at the third completes or
       waits, and none later completes while ``presetn`` is low.
     - An access already in its access phase completes once the internal
       reset has released. Registers hold their reset values, ``STATUS``
       included. ``STATUS.idle`` reads 0 until the drain is reported, and a
       cutoff write before then is refused. The counters read 0 until the
       first snapshot after the reset has landed, a read in the first
       ``pclk`` cycle included, and then the core's values, which
       ``presetn`` does not clear. A write to ``CTRL`` waits for the resent
       configuration.
   * - ``crd_ready``
     - low, because the core's ``enable`` is cleared. No beat is taken after
       the sixth ``clk`` edge after ``presetn`` falls. An open chunk is closed
       as in section 6.
     - low until ``CTRL.enable`` is written 1 and the drain has finished
   * - ``fw_valid``
     - the work in flight is finished and delivered
     - normal operation

When both resets are low together, the ``clk`` ports behave as for ``rst_n``
alone and the APB port as for ``presetn`` alone. The counters and ``STATUS``
then read 0 after the reset.

8 Partition ports
=================

The ports of ``plb_part`` are listed below in their pin order along the
spine-facing edge, from south to north. All ports are in the ``clk`` domain.
Each input is registered inside the partition and each output comes straight
from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cand_valid``
     - in
     - 1
     - candidate-bus entry for this partition
   * - ``cand_kind``
     - in
     - 2
     - entry kind (section 9.1)
   * - ``cand_last``
     - in
     - 1
     - the entry closes its chunk
   * - ``cand_data``
     - in
     - 397
     - cluster index in bits 396 to 384, coordinates in bits 383 to 0 as in
       the beat
   * - ``cand_done``
     - out
     - 1
     - pulse, one entry has left the queue
   * - ``slot_free``
     - out
     - 1
     - pulse, an i-slot has been released
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the tile, active low
   * - ``cfg_pair_cutoff``
     - in
     - 32
     - squared pair cutoff
   * - ``cfg_enable``
     - in
     - 1
     - 0 flushes the fill buffer once the partition has no candidate work
   * - ``stat_idle``
     - out
     - 1
     - level, the partition holds no work
   * - ``stat_pair``
     - out
     - 1
     - pulse, one cluster pair tested
   * - ``stat_mask``
     - out
     - 1
     - pulse, one non-empty mask written to the pair list
   * - ``scan_en``
     - in
     - 1
     - scan enable, also the clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     - scan mode
   * - ``scan_in``
     - in
     - 4
     - chain inputs, unconnected in the RTL
   * - ``scan_out``
     - out
     - 4
     - chain outputs, tied to 0 in the RTL
   * - ``rpl_valid``
     - out
     - 1
     - replay beat valid, sent only with a credit
   * - ``rpl_ready``
     - in
     - 1
     - credit return, one pulse for each beat the merger takes
   * - ``rpl_lanes``
     - out
     - 8
     - lane-valid mask, filled from lane 0 upward
   * - ``rpl_data``
     - out
     - 256
     - lane k in bits 32k+31 to 32k, one atom-pair word each

The partition registers its ``rst_n`` input, so its reset acts one edge after
the input. From the second edge at which ``rst_n`` is sampled low, every output
is 0 except ``rpl_data``, whose lanes hold undefined words while ``rpl_valid``
is low. ``cfg_pair_cutoff`` changes only while the partition holds no work.

From release 1.3 the tile drives three inputs of each partition from
registers that serve that partition alone, clocked from the branch that feeds
its clock pin. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Source in the tile
   * - ``rst_n``
     - the tile's internal core reset, one ``clk`` edge later. In
       ``scan_mode`` the stage is bypassed and the pin follows the core reset
       directly.
   * - ``cfg_enable``
     - the core's ``enable``, one ``clk`` edge later, cleared by the core
       reset
   * - ``cfg_pair_cutoff``
     - the core's working pair cutoff, loaded one ``clk`` edge after the core
       loads it, and kept through reset

A partition's reset therefore acts two ``clk`` edges after the tile's own
logic, in both directions.

9 Candidate bus
===============

9.1 Entries
-----------

``cand_valid`` is high for one cycle for each entry, and at most one entry is
sent to a partition in a cycle. The kinds of entry are listed below. The other
bus signals are undefined while ``cand_valid`` is low. A spine bank drives
``cand_kind``, ``cand_last`` and ``cand_data`` to both partitions of its pair,
and only the addressed partition sees ``cand_valid`` high.

.. list-table::
   :header-rows: 1
   :widths: 15 20 25 40

   * - ``cand_kind``
     - Entry
     - ``cand_last``
     - ``cand_data``
   * - 01
     - i-load
     - 0
     - i cluster index and coordinates
   * - 00
     - candidate
     - 1 on the chunk's last entry
     - j cluster index and coordinates
   * - 10
     - end marker
     - 1
     - undefined
   * - 11
     - not sent
     -
     -

A chunk's i-load reaches its partition before the chunk's other entries, and
all entries of a chunk go to one partition in stream order. Entries to
different partitions interleave freely.

9.2 Credits and i-slots
-----------------------

The dispatcher keeps two counters for each partition, as listed below, and
sends an entry only when the counter for its kind allows it. A partition
therefore never refuses an entry, and its queue holds at most
``CAND_QUEUE_DEPTH`` entries.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Counter
     - After reset
     - Decremented by
     - Incremented by
   * - credits
     - ``CAND_QUEUE_DEPTH``
     - each candidate or end marker sent
     - each ``cand_done`` pulse
   * - free i-slots
     - 2
     - each i-load sent
     - each ``slot_free`` pulse

An i-load goes straight into the next i-slot, taken in turn, and uses no
queue entry. ``cand_done`` pulses for one cycle whenever an entry, candidate or
end marker, leaves the queue, at most once a cycle. ``slot_free`` pulses for
one cycle when the filter has finished the slot's chunk. That is the last step
of the candidate with ``cand_last``, or of the candidate that was being tested
when the filter took the chunk's end marker. Otherwise it is the cycle in which
the filter takes the end marker. Once the tile has drained, all credits and
i-slots are back at the dispatcher.

A partition with a free i-slot holds at most one other chunk. With chunks of
up to ``MAX_CHUNK`` candidates it therefore has at least ``CAND_QUEUE_DEPTH``
minus ``MAX_CHUNK`` credits (two) when an i-load is sent to it, and the first
two entries of that chunk are never held for credit. A third or fourth entry
waits while ``CAND_QUEUE_DEPTH`` entries of the two chunks are outstanding,
until one of them leaves the queue.

9.3 Filter results
------------------

The filter takes entries from the queue in order and tests each candidate
against the i-cluster of the current i-slot. An end marker behind a candidate
of its own chunk leaves the queue while that candidate is tested. An end
marker of a chunk with no candidate waits until the filter holds no candidate,
because the filter releases at most one i-slot in a cycle. Mask bit
p = 8 ia + ja holds the pair of i atom ia and j atom ja (each 0 to 7). The bit is set when the pair is
within ``cfg_pair_cutoff`` by the rule of section 4.2. In a self pair only the
bits with ja > ia are kept. A mask with no bit set is dropped.

``stat_pair`` pulses once for each candidate tested, and end markers are not
counted. ``stat_mask`` pulses once for each non-empty mask written.
``stat_idle`` is high when the queue is empty, both i-slots are free, the
filter is idle, both pair-list buffers are empty with their replay done and no
beat is waiting to be sent.

10 Replay stream
================

``rpl_valid`` is high for one cycle for each beat, and a beat is sent only with
a credit. The partition holds ``RPL_CREDITS`` credits after reset, uses one for
each beat sent and gets one back for each ``rpl_ready`` pulse. The merger holds
one FIFO of ``RPL_CREDITS`` beats for each partition and pulses ``rpl_ready``
for one cycle whenever a beat leaves that FIFO.

``rpl_lanes`` is a run of ones from bit 0 and is not 0 while ``rpl_valid`` is
high. A beat holds eight words unless it is the last beat of a buffer's replay.
The words of one partition come in the order of section 4.3, lane 0 first
within a beat.

11 Where requests meet
======================

The cases in which requests meet on one address or resource are listed below,
with the outcome or the statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Resource
     - Requests
     - Outcome
   * - a pair-list buffer
     - the filter writes masks, the expander reads entries
     - Each buffer has one owner. The filter owns it from empty until it
       closes, and the expander from the start of its replay until it is empty
       again. A buffer's SRAMs are never read and written in one cycle.
   * - the two pair-list buffers
     - the filter needs a buffer while both are closed or in replay
     - The filter stalls. Closed buffers are replayed in closing order.
   * - the force-work packet
     - beats waiting in up to four merger FIFOs
     - Up to two beats from two different FIFOs, by rotating priority. The
       pointer moves past the last winner, and a non-empty FIFO that is passed
       over goes into the next packet. The order across partitions is free.
   * - a merger FIFO
     - a beat arrives and a beat leaves in one cycle
     - Both take place.
   * - the filter
     - an end marker arrives while a candidate of its chunk is tested
     - The marker leaves the queue at once, and the i-slot is released at
       that candidate's last step.
   * - the filter
     - an end marker of a chunk with no candidate arrives while the filter
       holds the previous chunk's last candidate
     - The marker waits until that candidate's last step is done, so that
       each chunk releases its own i-slot.
   * - the choice of partition
     - several partitions with a free i-slot and equal outstanding entries
     - rotating priority, the pointer moving past the winner
   * - a credit or i-slot counter
     - an entry is sent and its counter's pulse arrives in one cycle
     - Both are counted. The same holds for a partition's replay credits.
   * - the open chunk
     - an i-load arrives while a chunk is open
     - The end marker for the open chunk is sent first, then the new chunk
       opens. The chunk error is recorded and counted.
   * - the open chunk
     - a candidate arrives with no chunk open
     - dropped, orphan error recorded and counted
   * - the open chunk
     - the core's ``enable`` falls with a chunk open
     - An end marker follows the last accepted beat, and ``STATUS`` bit 3 is
       set.
   * - ``LIST_CUTOFF``, ``PAIR_CUTOFF``
     - a write while ``CTRL.enable`` = 1 or ``STATUS.idle`` = 0
     - ignored, ``apb_slverr`` = 1
   * - the configuration transfer
     - a write to ``CTRL``, or an accepted cutoff write, while a transfer is
       pending or in flight, the resend after reset included
     - The write waits, then starts its own transfer.
   * - the core's ``enable``
     - an enable lands while a drain has not finished
     - held pending, with ``crd_ready`` low and the old cutoffs kept, until the
       drain has finished. The cutoffs are loaded then (the design review,
       row S1).
   * - ``STATUS.idle``
     - a ``CTRL`` write and a drain report already on its way
     - The write clears ``idle``. A snapshot that overlaps a configuration
       transfer does not set it.
   * - a sticky ``STATUS`` bit
     - a W1C write in the same ``pclk`` cycle as a snapshot that carries a new
       event of that kind
     - The event wins and the bit stays set. An error also counts in
       ``ERROR_COUNT``.
   * - core state
     - an APB access while the ``clk`` domain is in reset
     - Writes wait. Reads of the counters return the last snapshot.
   * - a counter
     - an increment in the cycle in which a snapshot is taken
     - free whether that snapshot includes it. The next snapshot does.
   * - ``ERROR_COUNT``
     - an error at 65,535
     - The count stays at 65,535.
   * - a box maximum
     - ceil(max / 256) = 256 at the top step
     - The producer saturates it at 255 (section 3.3 and the design review,
       row S3).
   * - a coordinate beat
     - a beat accepted in the cycle in which the core is disabled
     - The beat is processed.

12 Test hook-up
===============

The tile has full scan, with nine chains on ``scan_in`` and ``scan_out``
(the specification, section 7.2). ``scan_mode`` is 0 in operation and 1 for
the whole of a test. At 1 it bypasses the four reset synchronizers and the
partitions' reset stages, so ``rst_n`` and ``presetn`` drive the synchronous
resets of both clock domains directly. A test alternates two phases, both at
100 MHz on ``clk`` and ``pclk``:

* Shift (``scan_en`` = 1). Every flop takes its scan input and every clock
  gate is open. The tester holds both resets steady.
* Capture (``scan_en`` = 0). Every flop takes its functional input and every
  clock gate follows its functional enable. The tester pulses one clock,
  ``clk`` or ``pclk``, in each capture cycle.

The tester must never pulse both clocks in one capture cycle. The paths
between the ``clk`` and ``pclk`` registers are timed as asynchronous
crossings in every mode, so a capture of both domains at once is not
covered by timing.

In capture the tester can change ``scan_en`` and either reset in any cycle,
and whichever clock pulses samples the change. These pins are therefore
timed against both clocks in ``capture``. How each test pin and reset is
timed in the three modes is listed below. The budgets are given in the
specification, section 9.1, and every minimum is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pins
     - ``func``
     - ``shift``
     - ``capture``
   * - ``scan_mode``
     - held at 0
     - held at 1
     - held at 1
   * - ``scan_en``
     - held at 0
     - held at 1
     - input against ``clk`` and ``pclk``, at every ``SE`` pin and clock
       gate test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - against ``clk``
     - against ``clk``
     - against ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - against ``pclk``
     - against ``pclk``
     - against ``pclk``
   * - ``rst_n``, ``presetn``
     - asynchronous, wire bounded to one ``clk`` period
     - asynchronous, held steady
     - input against ``clk`` and ``pclk``
   * - stream and APB ports
     - functional budgets
     - functional budgets
     - functional budgets

The partition sees the same modes. Its ``scan_en`` is held in ``func`` and
``shift`` and is a timed input in ``capture``, with the budget of its port
group. Its ``scan_mode`` pin reads nothing, because the partition has no
reset synchronizer.

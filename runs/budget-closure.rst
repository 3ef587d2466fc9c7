..
   ===========================================================================
   budget-closure.rst
   Partition port budgets met again by the tile of release 1.3
   ===========================================================================

==============
Budget closure
==============

The partition's budgets (specification, section 9.2) assume that the top
registers every partition port next to its pins. The hand-off budget table of
release 1.2 found seven port groups over the 374.8 ps maximum at SS in
``func``, so the partition's own sign-off no longer proved the tile. Release
1.3 rebuilds the tile from its RTL, with the release 1.1 partition unchanged,
so that every group lies inside its frozen window in all four contexts and
both modes. The trials below were measured by ``make flat-timing`` on the
layout's own extraction (``build/tile/final.v`` and ``final.spef`` with the
partition's ``final.v`` and ``final.spef``); the release figures come from the
sign-off parasitics of run record "Release 1.3".

1 Causes and fixes
==================

The cause of each group over its window in release 1.2 and its fix are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Group
     - Cause in release 1.2
     - Fix in release 1.3
   * - ``cfg_enable``
     - one ``running_q`` in the core drove all four partitions and the core
     - an enable copy for each partition (RTL), SLVT, placed about 75 um back
       along the spine (30 um across, 45 um along), with SLVT hold cells at
       the pin
   * - ``rst_n``
     - the partitions' pins were leaves of the reset tree of ``core_reset_n``
     - a final reset stage for each partition (RTL), its flop and bypass
       SLVT, placed 100 um back along the spine (40 um across, 60 um along),
       SLVT hold cells at the pin, the path swapped to SLVT and the hold cells
       trimmed on the routed tile
   * - ``scan_out``
     - the north partitions' ``scan_out`` reached the tile's ports directly
     - the three-part stitch: the tail starts at a register next to the pin
   * - ``scan_in``
     - ``u_part0``'s ``scan_out`` drove ``u_part2``'s ``scan_in`` across
       about 130 um
     - the middle part of the stitch links both pins to registers next to
       them
   * - ``rpl_ready``
     - the 1.2 restitch hung a long chain link and a repair buffer on the
       port register's net
     - ``ready_q`` placed at the pin; its chain follower within 5 um on the
       same net, never behind a shared buffer
   * - ``cand_done``
     - ``cand_done_q[3]`` stood about 190 um from ``u_part3``'s pin
     - ``cand_done_q`` placed at its pin
   * - ``cfg_pair_cutoff``
     - one ``pair_cutoff_q`` bank drove all four partitions
     - a cutoff copy for each partition (RTL), placed bit by bit at its pins

2 Method
========

The spine step places the near-pin registers of each partition on the free
sites nearest their targets and keeps them FIRM: ``cand_done_q``,
``slot_free_q``, ``stat_*_q``, the merger's ``ready_q`` and ``pin_valid_q``
and the cutoff copy at the pins they serve, the reset stage and the enable
copy at the offsets above. The candidate banks keep their spine regions. From
the tree on, every partition pin gets a path delay that holds it to its
window, counted from the partition's mean register latency, which the view
session writes beside each view, read with the tile's clock slew at the pin.
The tree and global-route stages hold the maximums. The timing ECO stage on
the routed, extracted tile also holds the minimums. It swaps to SLVT each
window path that its missing hold delay, counted at 2.2 times at SS, would
bring within 60 ps of its maximum, pads each pin short of its minimum with
SLVT hold cells at the pin, routes, reads the tile again and gives back hold
delay on any pin over its maximum that has hold room to spare. The windows'
minimum carries 12 ps over the frozen minimum, the repairs' 10 ps hold margin
included, since flat timing read the hold rooms about 8 ps smaller than the
layout's own figures; the maximum carries none.

The scan stitch (specification, section 7.2) splits each chain's top segment
in a head, a middle part and a tail, so that every partition scan pin links to
a top register next to it. Every register that drives a partition input pin
has its chain follower within 5 um on its own output net, chosen by setup
slack; after each repair the follower goes back on that net wherever repair
had hung it behind a buffer that also drives the port path. The floorplan
check's stitched rules check both.

3 Trials
========

Each trial was placed, routed and timed flat in both modes at SS and FF. Its
worst room in each window is listed below for ``rst_n``, the group that set
the method, with any other group outside its window. Room at SS is against
the 374.8 ps maximum, room at FF against the 129 ps minimum; a negative room
is outside the window.

.. list-table::
   :header-rows: 1
   :widths: 9 24 25 22 20

   * - Trial
     - Commit, change
     - ``rst_n`` room at SS, ``u_part0`` to ``u_part3`` (ps)
     - ``rst_n`` room at FF (ps)
     - Other groups outside
   * - A
     - 5f322c1, near-pin places, windows, RVT hold repair (global route,
       layout's figures)
     - -5.8, -3.4, -44.8, -35.8
     - 4.3 to 23.5
     - north ``scan_out`` -431, -460
   * - 1
     - 3b2a8aa, SLVT hold cells at the pins from the tree on, SLVT swap
     - +7.6, +26.9, +23.6, +21.5
     - +7.1, -0.9, 0.0, +2.0
     - north ``scan_out`` -90.0, -119.3
   * - 2
     - 3b2a8aa with the latency and margins of 246fa00
     - +6.5, +7.4, +2.3, +1.1
     - +8.4, +7.7, +9.9, +11.9
     - ``cfg_enable`` of ``u_part1`` -13.1 at SS; north ``scan_out``
   * - 3
     - 1c88f81, hold cells and swaps kept from repair
     - -30.3, -30.0, -30.4, -10.3
     - +13.3, +14.0, +12.7, +10.8
     - north ``scan_out``
   * - 3, near
     - 1c88f81 with the reset stage and enable copy at the pins
     - -15.6, -15.6, -24.6, -20.8
     - +5.2, +2.7, +9.3, +6.7
     - north ``scan_out``
   * - 4
     - ab6c673, minimums only on the routed tile, three-part stitch
     - -34.3, -21.4, -33.3, -27.2
     - +17.0, +7.9, +16.4, +15.1
     - none
   * - 4, near
     - ab6c673 with the reset stage and enable copy at the pins
     - -33.2, -36.5, -25.4, -21.6
     - +9.2, +10.8, +5.8, +3.3
     - none; shift hold -7.4 ps on scan links
   * - 5
     - 914486b, SLVT reset stage and enable copy, hold margin 6 ps
     - +5.7, -9.7, -10.7, -16.6
     - +1.5, +6.3, +10.9, +11.3
     - ``cfg_enable`` of ``u_part0`` -0.8 at FF
   * - 6
     - afd0739, 3 ps counted for each hold cell, margin 12 ps
     - -8.2, -30.7, -16.3, -15.7
     - +8.3, +15.0, +14.7, +10.8
     - none
   * - 7
     - 4a4d4fa, swap ahead of the hold cells
     - -17.3, +11.5, -6.9, +1.9
     - +13.4, +1.0, +10.1, +6.0
     - none
   * - 8
     - d704a7c, trim by taking hold cells out
     - as trial 7 (no cell fitted the surplus)
     - as trial 7
     - none
   * - 9
     - c7c2d8b, trim by a smaller hold cell's master
     - +14.1, +11.5, +10.6, +1.9
     - +0.9, +1.0, +3.2, +6.0
     - none
   * - 9, sign-off parasitics
     - the same layout, flat timing on the sign-off's extraction
     - +15.3, +16.7, +13.1, +3.9
     - 0.0, -1.7, +1.7, +4.9
     - none
   * - 10
     - 4c7b0f7, top-up of minimums by weaker buffers
     - +15.7, +10.9, +4.3, +1.9
     - -0.6, +1.6, +6.2, +6.1
     - none

The trials fixed the places of both stages. At the same room at FF, the reset
stage 100 um back along the spine came out 8 to 14 ps better at SS than at
the pins (trials 3 and 4 against their near variants), since its path takes
part of its minimum from wire with SLVT repeaters, so the far place stands.
The minimum was never the difficulty: the maximum was. The plan's estimate
that wire with repeaters grows about 2.4 times from FF to SS did not hold for
this path. Its 100 um of wire gave only about 30 ps at FF with two repeaters,
and the rest of the 129 ps had to come from hold cells. What closed the
window was SLVT throughout the path (the flop's clock to output grew 2.4
times in RVT, the bypass 3.0 times), SLVT hold cells (about 2.0 times, against
2.5 for the RVT buffers that hold repair picks) and a trim of the hold cells
on the routed tile, whose rooms at FF spread over 12 ps between the contexts
once routed.

What did not work: padding from the tree stage on with estimated wires
(trials 1 to 3: the cells grew after routing, and setup repair gave them back
their RVT twins until they were kept), a smaller margin instead of counting
each hold cell's routed growth (trial 5), a second padding pass (trial 6:
its allowance began again), a swap after the padding (trials 6 and 7: it
stopped at the first kept cell) and taking hold cells out whole (trial 8).

4 Cells and hold buffers
========================

The top's routed cells by class, against release 1.2's ECO'd tile, are listed
below (``make cell-count-tile``; release 1.2 counted by the same script on
its final DEF).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.2
     - Release 1.3
     - Change
   * - Synthesis cells kept
     - 18,208
     - 18,496
     - +288
   * - Repeaters and setup repair
     - 7,113
     - 7,396
     - +283
   * - Port buffers
     - 464
     - 466
     - +2
   * - Clock tree
     - 657
     - 799
     - +142
   * - Hold buffers
     - 2,255
     - 2,695
     - +440
   * - Port window hold cells (SLVT)
     - 0
     - 374
     - +374
   * - Tie cells
     - 3
     - 3
     - 0
   * - Total
     - 28,700
     - 30,229
     - +1,529

With four partitions of 23,744 routed cells the whole tile has 125,205 cells,
1.24% over release 1.2's 123,676, inside the 2% target. The synthesized top
grew by 391 cells (18,350 to 18,741): the four configuration copies and
reset stages hold 136 flops, with their gates and bypasses and the core's
one load register. The hold buffers by
cause are listed below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cause
     - Release 1.2
     - Release 1.3
   * - Shift paths (SI and SE pins)
     - 60
     - 154
   * - Ports under the 0 ps minimum budget
     - 1,364
     - 1,348
   * - Register to register without logic
     - 831
     - 1,096
   * - Partition pins
     - 0
     - 97
   * - Total
     - 2,255
     - 2,695

The 374 window hold cells and 97 of the hold buffers hold partition pins to
their frozen minimums: the near-pin registers stand right at the pins, where
release 1.2's stood up to 200 um away. The rest add 94 on shift paths and
265 on register-to-register paths, with 16 fewer at the ports; those were
not traced further.

5 Scan stitch
=============

Each top segment's parts and longest hops from the routed tile's scan stage
report are below; every partition scan pin links to a top register within
7.43 um, and the 940 registers that drive partition inputs have their chain
followers within 4.54 um on their own nets.

.. code-block:: text

   chain    head middle   tail  total      head    middle      tail
   0         270    472    454   1196      70.4      90.2      50.1
   2         299    441    456   1196     106.0     195.4      50.8
   5         281    464    451   1196      72.7     182.8      56.7
   8           0      -      -    246
   links                                   940
   longest                                4.54
   follower in the same near-pin group      894
   follower on the same clock net          895
   followers brought to their register       16

The floorplan check of the routed tile (``make tile-check
TILE_STITCHED=build/tile/final.def``) passes 41 rules, the scan pin links,
chains, balance and port links among them. On a copy of the stitched DEF
with ``u_part2``'s ``scan_in[0]`` moved onto ``u_part0``'s ``scan_out[0]``
net it failed three rules (scan pin links, scan chains, scan balance), and
release 1.2's two-part stitch on the same placement failed the scan pin
links (30 faults), scan chains (16) and port links (51, longest 56.8 um).

6 Picture
=========

.. image:: images/spine-bb4720f.png

The spine of release 1.3: cells grey, near-pin registers red, port window
hold cells orange, partition edges blue. The near-pin groups stand at each
partition's pins; the four reset stages and enable copies stand back along
the spine near its middle.

7 Budget table, before and after
================================

The least room of each partition port group in ``func`` over the four
contexts, with the context that sets it, is listed below: release 1.2 from
its hand-off budget table, release 1.3 from flat timing on the sign-off
parasitics of the same layout (hand-off file ``port_budgets.rst``). Room at
SS is against the 374.8 ps maximum, room at FF against the frozen minimum.
``shift`` has a maximum of 4,000 ps and the same minimums, and no group
comes near either there.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Group
     - Release 1.2, SS
     - Release 1.3, SS
     - Release 1.2, FF
     - Release 1.3, FF
   * - ``cand_data``
     - +57.5 (u_part2)
     - +113.2 (u_part1)
     - +13.1 (u_part2)
     - +11.6 (u_part2)
   * - ``cand_done``
     - -33.0 (u_part3)
     - +290.2 (u_part1)
     - +32.6 (u_part0)
     - +20.9 (u_part0)
   * - ``cand_kind``
     - +68.7 (u_part1)
     - +135.6 (u_part1)
     - +12.5 (u_part2)
     - +17.5 (u_part2)
   * - ``cand_last``
     - +124.4 (u_part1)
     - +146.5 (u_part3)
     - +16.6 (u_part0)
     - +22.7 (u_part2)
   * - ``cand_valid``
     - +49.9 (u_part3)
     - +112.2 (u_part3)
     - +9.2 (u_part0)
     - +14.7 (u_part1)
   * - ``cfg_enable``
     - -185.0 (u_part3)
     - +24.4 (u_part2)
     - +11.8 (u_part0)
     - +13.2 (u_part1)
   * - ``cfg_pair_cutoff``
     - -19.6 (u_part3)
     - +123.6 (u_part3)
     - +12.7 (u_part2)
     - +9.1 (u_part3)
   * - ``rpl_data``
     - +338.6 (u_part0)
     - +324.0 (u_part0)
     - +15.4 (u_part0)
     - +23.4 (u_part1)
   * - ``rpl_lanes``
     - +338.9 (u_part2)
     - +324.0 (u_part2)
     - +14.8 (u_part0)
     - +22.2 (u_part1)
   * - ``rpl_ready``
     - -63.9 (u_part0)
     - +171.8 (u_part3)
     - +4.5 (u_part3)
     - +7.0 (u_part2)
   * - ``rpl_valid``
     - +94.3 (u_part1)
     - +204.6 (u_part0)
     - +23.4 (u_part2)
     - +23.8 (u_part0)
   * - ``rst_n``
     - -138.4 (u_part3)
     - +3.9 (u_part3)
     - +39.4 (u_part0)
     - -1.7 (u_part1)
   * - ``scan_in``
     - -27.4 (u_part2)
     - +147.9 (u_part2)
     - +4.9 (u_part1)
     - +16.4 (u_part1)
   * - ``scan_out``
     - -155.4 (u_part3)
     - +235.8 (u_part2)
     - +18.1 (u_part2)
     - +11.2 (u_part2)
   * - ``slot_free``
     - +152.7 (u_part3)
     - +290.1 (u_part1)
     - +30.0 (u_part0)
     - +24.5 (u_part0)
   * - ``stat_idle``
     - +25.9 (u_part1)
     - +171.5 (u_part2)
     - +23.1 (u_part2)
     - +18.1 (u_part0)
   * - ``stat_mask``
     - +69.3 (u_part3)
     - +196.6 (u_part0)
     - +20.8 (u_part0)
     - +13.8 (u_part3)
   * - ``stat_pair``
     - +92.3 (u_part3)
     - +185.3 (u_part1)
     - +8.9 (u_part0)
     - +11.5 (u_part2)

Every group is inside its window but ``rst_n`` into ``u_part1``, 1.7 ps
under its minimum at FF, with ``u_part0`` at it; it stands among the open
items. Flat timing of the same tile has setup +38.5 ps at SS and hold +4.7 ps
at FF in both modes, so the path meets timing on the partition's internal
slack.

..
   ===========================================================================
   clock-insertion.rst
   Attempt at a shorter clock tree in the tile
   ===========================================================================

===============
Clock insertion
===============

The partition's clock tree reaches its registers 218.1 ps after its clock pin
at SS, against the plan's 220 ps, and the tile's tree reaches the partition
pins about 190 ps after the clock port. The launch clock of the worst flat
path therefore arrives at about 400 ps, and the 5% OCV derate takes about
20 ps from each side of every path before pessimism removal. This record
gives one attempt at a shorter tree, judged at the tree and at global route.
It did not gain and was not kept.

1 Where the insertion comes from
================================

The tree builder balances the spine's registers against the partitions'
registers, whose insertion the partition view gives at the clock pin. The
partitions' branches are therefore delayed to the spine's own latency less
the partition's 218 ps. The spine's tree runs from the clock port at the
middle of the south edge to the merger at the north end, about 240 um, and
its registers sit behind clock gates with subtrees of their own. In the
stage-8 database of commit 9ce5f45 at FF, a merger register's clock passed
eleven buffers and a clock gate, and one trunk wire of about 100 um took
37 ps with a 112 ps edge at its end. That wire was the one place where the
tree looked slower than it had to be.

2 Attempt
=========

The builder was limited to 50 um of wire between two cells of the tree
(``-distance_between_buffers``), to cut the long trunk wire into shorter,
sharper stages. Everything else was the layout of commit 742d624, run from
the tree stage at four threads. The clock reports at SS give:

.. list-table::
   :header-rows: 1

   * - Build
     - Partition pins, tree stage (ps)
     - Partition pins, global route (ps)
     - Spine mean, global route (ps)
     - Skew, global route (ps)
     - Hold buffers at the tree
   * - 9ce5f45, release build
     - 198.6 to 201.1
     - 189.2 to 191.6
     - 394.7
     - 17.0
     - 5,731
   * - 742d624
     - 199.1 to 200.6
     - 189.6 to 191.1
     - 392.6
     - 9.4
     - 2,966
   * - 742d624, 50 um limit
     - 261.2 to 263.5
     - 248.7 to 250.9
     - 462.4
     - 16.6
     - 2,957

The limit put repeaters along every wire of the tree over 50 um, and the
extra stages cost more than the sharper edges gained: the spine's registers
came 70 ps later and the partition pins 60 ps later, with the skew back at
17 ps. Global routing had no overflow and 1.2% more wire (519,808 against
513,399 um). The attempt was not kept.

The partition's own tree was not tried. Its insertion is within the plan,
and a change would have needed the partition's layout, views and sign-off
again, and the tile's after them.

3 Result
========

The tile keeps the builder's defaults. The changes of the run record "Tile
global-route overflow" left the insertion as it was (partition pins 189.6 to
191.1 ps at global route against 189.2 to 191.6 ps) and lowered the spine's
skew at global route from 17.0 to 9.4 ps.

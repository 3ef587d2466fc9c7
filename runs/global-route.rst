..
   ===========================================================================
   global-route.rst
   Global-route overflow of the tile's merger
   ===========================================================================

==========================
Tile global-route overflow
==========================

Since commit 9ce5f45 the tile's global route overflowed by 37 tracks on 29
gcell edges, all at the merger (around x = 97 um, y = 230 to 248 um), and its
wire length rose by 11%. Detailed routing cleared the overflow. This record
gives the cause, the fix of commits 742d624 and a52f1ab, and the figures
before and after. The partition's global route has no overflow in either
build.

1 Cause
=======

The merger's FIFO entries feed every lane of the force-work output, so each
entry bit is placed near the middle of the spine and its wires cross the
merger from the replay pin registers at the partition edges and towards all
sixteen lanes. The global router reported the overflow on horizontal gcell
edges only (M2 22, M4 11 and M6 7 tracks in its summary), in the band where
the wires from ``u_part2``'s replay pins enter the merger.

The merger itself was placed at the target density. The cell area in 10 um
bins of the spine, from the stage databases of the 9ce5f45 build, shows where
the excess came from:

.. list-table::
   :header-rows: 1

   * - Stage
     - Merger bins (y = 210 to 280 um)
     - Spine middle (y = 150 to 200 um)
   * - 6_detail, after placement
     - 55 to 65%
     - 0 to 9%
   * - 8_cts, after the tree and its repair
     - 62 to 85%
     - 0 to 14%
   * - 9_groute, after repair on global routes
     - 65 to 89%
     - 1 to 14%

The repairs after placement put 4,480 cells into the design at the tree stage
(5,731 of them hold buffers, after 1,763 buffers were taken out) and 1,743
more hold buffers on global routes, most of them inside the merger: the QN to
SI hops of the scan chains, which stepped between the FIFO entries' clock
gates, and the hops from the replay pin registers into the entries. Commit
9ce5f45 had removed the inverter that stood in each of those hops, so each
hop became a flop output straight into the next flop and needed hold
buffers where the inverter had given the delay. The run record "Cell
growth" counts these buffers by cause.

2 Fix
=====

Two changes were made together in commit 742d624, from the causes above:

- The tile's scan chains thread the flops of one clock net in a run of their
  own, so a chain crosses between clock-gate subtrees a few times per
  segment instead of at almost every flop. Hold buffers after the tree fell
  from 5,731 to 2,966.
- The tile's placement density is 0.45 instead of 0.60, so that the merger
  grows into the empty middle of the spine and leaves room for the cells
  that the repairs add.

A routability-driven global placement was tried as well, at both densities,
and changed nothing: its congestion estimate saw no hot spot at placement,
because the overflow comes from cells added after it. The wider columns of
a first version of the chain order sent the scan wires across the merger
and raised the overflow to 123 tracks at 0.60 density; the columns keep
their width in the version committed.

Commit a52f1ab then keeps the buffer of each tile input, which setup repair
after the tree had taken out on ``crd_valid`` and ``fw_ready`` at the new
density (the sign-off's electrical check found the two inputs straight into
logic).

3 Results
=========

The stage-9 report and log of each build give the figures below. The trials
ran at four threads on the netlist of 9ce5f45, whose synthesized tile is
unchanged since. The a52f1ab figures come from a development build at eight
threads. The clean-checkout release runs of commits 1c856c2 and f05227b built the same
tile (their routed DEFs are equal byte for byte).

.. list-table::
   :header-rows: 1

   * - Build
     - Density
     - Overflow (tracks)
     - Wire at global route (um)
     - Hold buffers, tree and global route
     - Setup at SS, routed (ps)
   * - 9ce5f45, release build
     - 0.60
     - 37
     - 497,299
     - 5,731 + 2,730
     - +27.5
   * - chain order, wide columns (trial)
     - 0.60
     - 123
     - 504,996
     - 3,120 + 341
     - not routed
   * - chain order, wide columns (trial)
     - 0.50
     - 26
     - 529,017
     - 3,762 + 572
     - not routed
   * - chain order as committed (trial)
     - 0.50
     - 1
     - 523,816
     - 4,286 + 1,330
     - not routed
   * - 742d624
     - 0.45
     - 0
     - 513,399
     - 2,966 + 165
     - +53.0
   * - a52f1ab
     - 0.45
     - 0
     - 516,723
     - see "Cell growth"
     - +40.2

The pictures show the global router's congestion over the north half of the
spine, drawn by ``flow/tile/congestion_picture.tcl``. It routes the stage-9
DEF again with OpenROAD's own global router and the flow's layers and kept
shares, so its map stands beside the flow's figures and does not replace
them. The colour scale of each picture is its own.

.. figure:: images/tile-congestion-9ce5f45.png

   Build of 9ce5f45: the merger packed at the top of the spine

.. figure:: images/tile-congestion-742d624.png

   Build of 742d624: the merger spread down into the middle of the spine

4 What was not checked
======================

The two changes of commit 742d624 were judged together; the density was not
tried alone with the old chain order. The wire length at global route is 4%
over that of 9ce5f45 and 16% over that of the build before it; the share of
the scan chains in it was not measured.

..
   ===========================================================================
   release-1.5.rst
   Release run of version 1.5
   ===========================================================================

===========
Release 1.5
===========

Release 1.5 mends the configuration and status crossings at a reset of
their ``clk`` half (run record "Crossing reset") and rebuilds the tile from
its RTL, with release 1.1's partition. Its sign-off run was made from a
clean clone of commit 89c6fc7, with ``build/`` a link to an empty folder, on
15 cores that DRC runs of further seeds shared:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

``make signoff`` ended with exit 0 after 6635 s (111 minutes). It built the
partition and the tile from the RTL to merged GDS, ran the sign-off command
on both levels (SIGNOFF PASS at each, in ``func``, ``shift`` and
``capture``), then the floorplan check of the routed tile, scan shift of
both levels, the four-state run, flat timing of three modes, the bump feed
points and the targets check, all passing, and wrote the hand-off set. The
partition's GDS came out equal to release 1.1's byte for byte (SHA-1
``6ffbfde2...``). The tile's GDS (``b026a9ee...``) and routed DEF
(``c0d466ac...``) are equal to those of the development build of the same
inputs.

The commits after 89c6fc7 add the recorded figures, the layout picture,
documents and records; none of them is an input of the build.

1 Verdict lines
===============

``make signoff`` (the whole lines stand in ``runs/excerpts/``):

.. code-block:: text

   signoff run signoff/plb_part.toml -j 6 --record
   SIGNOFF PASS plb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/plb_tile.toml -j 4 --record
   SIGNOFF PASS plb_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures plb_tile: setup_slack_ns=0.047675 hold_slack_ns=0.008122 synth_cells=18676
                     cell_area_um2=5778 power_mw=117.79 wire_length_um=4.6403e+05
                     timed_endpoints=75935 exceptions=15

The tile's worst setup slack is +47.7 ps at SS and its worst hold slack
+8.1 ps at FF. The partition's are +39.1 ps and +7.7 ps, as in release 1.4.
Each level's bench passes, covers every line and branch, and catches 29 of
30 mutants and 19 of 20 control mutants; the survivors are those of release
1.4 (the tile's control survivor is now drawn as number 108). The deck ran
on 130 of the tile's 648 windows with no marker in a rule that stock blocks
do not break.

The release bars (``signoff run --release``) of the tile were run at
commit 7905556, which records the figures above, on the files of the same
build, and passed (section 6). The partition's release bars were not
run again: its GDS, its sign-off figures and its survivors are release
1.4's, whose bars passed.

2 Project checks
================

The project's own checks of the run are listed below.

.. code-block:: text

   tile-check TILE_STITCHED=build/tile/final.def   41 passed, 0 failed
   scan-shift-part                                 chains 0 to 3, 1417 flops each: PASS
   scan-shift-tile                                 chains 0 to 7, 4031 or 4032 flops, chain 8, 250: PASS
   xcheck                                          BENCH PASS
   flat-timing                                     func SS +38.5 / FF hold +7.7, shift and capture SS +710.1 / FF hold +7.7: PASS
   check-bumps                                     441 feed points match the bump plan: PASS
   check-targets                                   PASS
   handoff                                         six SDC files read back: PASS

3 Flat timing and the budget table
==================================

Flat timing of three modes at SS and FF is clean. The hand-off budget table
(``runs/excerpts/port-budgets.rst``) has every partition port group inside
its window in all four contexts and three modes, with no negative room. The
least room at FF is 2.1 ps, on ``rst_n`` of ``u_part2`` in ``func`` (131.1 ps
against 129 ps), and at SS 6.7 ps, on ``rst_n`` of ``u_part0``. In
``capture``, ``rst_n`` arrives 212.1 to 222.3 ps after the partition's mean
clock at FF and ``scan_en`` 136.3 to 190.4 ps.

4 Targets
=========

The targets check (``runs/excerpts/targets.txt``) passed every row: routed
cells of the whole tile 127,415 (+1.77% against release 1.3's 125,205; top
32,439), SLVT 4.4% of the top's cells and 6.7% of the whole tile, partition
utilization 55.2%, channels 8.178 um, partition skew 15.5 ps and insertion
174.8 ps, tile ``clk`` skew 27.6 ps with the four reset stages apart (the
farthest 12.1 ps before the mean), ``pclk`` skew 4.4 ps, IR drop 0.57% and
1.74%, 2.31% together.

The top's cells against release 1.4's, by class, from the cell count of the
development build, whose routed DEF equals the release build's, are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.4
     - Release 1.5
     - Change
   * - Synthesis cells kept
     - 18,509
     - 18,486
     - -23
   * - Repeaters
     - 6,697
     - 9,181
     - +2,484
   * - Setup repair
     - 560
     - 187
     - -373
   * - Port buffers
     - 466
     - 465
     - -1
   * - Clock tree
     - 811
     - 794
     - -17
   * - Hold buffers
     - 2,645
     - 2,819
     - +174
   * - Port window hold cells
     - 264
     - 499
     - +235
   * - Capture-mode hold cells
     - 1
     - 5
     - +4
   * - Total, with tie cells
     - 29,956
     - 32,439
     - +2,483

The repeaters are the placement's, which the setup repair after the tree
of release 1.4 had replaced in part (run record "Crossing reset", section
4).

5 Hand-off manifest
===================

The hand-off manifest holds 33 entries. Its revision line reads
``89c6fc7-dirty``, because the run's ``--record`` had written
``runs/signoff.csv`` into the clone before the set was made; no build input
was changed. The partition's entries are release 1.4's. The tile's clock
insertion at a slew of 20 ps at its pin moved by 24.0 ps (earliest) and
17.5 ps (latest) earlier at SS against release 1.4, and the ``pclk`` figures
by 6 ps at most (integration notes, section 4).

6 Release bars of the tile
==========================

The tile's release bars, at commit 7905556, on the files of the release
build, ended with exit 0 after 4291 s:

.. code-block:: text

   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check passed again, the ``drc`` on 130 windows of the default
draw, with the same figures as the release run. Nothing of the tile is open.

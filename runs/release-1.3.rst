..
   ===========================================================================
   release-1.3.rst
   Release run of version 1.3
   ===========================================================================

===========
Release 1.3
===========

Release 1.3 is a new base of the tile, built from its RTL with the partition
of release 1.1, so that the partition's port budgets hold in all four of its
places (run record "Budget closure"). Its sign-off run was made from a clean
clone of commit bb4720f, with ``build/`` a link to an empty folder, on 15
cores that a development sign-off and DRC runs of further seeds shared:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

``make signoff`` stopped with exit 2 after 4531 s (76 minutes). It built the
partition and the tile from the RTL to merged GDS and ran the sign-off command
on both levels (SIGNOFF PASS at each), then the floorplan check of the routed
tile, scan shift of both levels, the four-state run, flat timing and the bump
feed points, all passing, and stopped at the targets check, which failed on
the tile's ``clk`` skew alone (45.8 ps against 30 ps). The hand-off set was
then made from the same build folder by ``make handoff``. The partition's GDS came out equal to release 1.1's byte for byte
(SHA-1 ``6ffbfde2...``), and the tile's GDS (``19ff6ee3...``) equal to that of
the development build of the same flow, whose whole sign-off passed too.

The commits after bb4720f add the recorded figures, documents, records and
the open items' rows; none of them is an input of the build.

1 Verdict lines
===============

``make signoff`` (the whole lines stand in ``runs/excerpts/``):

.. code-block:: text

   signoff run signoff/plb_part.toml -j 6 --record
   SIGNOFF PASS plb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/plb_tile.toml -j 4 --record
   SIGNOFF PASS plb_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures plb_tile: setup_slack_ns=0.058636 hold_slack_ns=0.004847 synth_cells=18741
                     cell_area_um2=5598.4 power_mw=117.72 wire_length_um=4.6126e+05

The tile's bench passes its 16 items, covers 537 of 537 lines and 206 of 206
branches, and catches 29 of 30 mutants and 19 of 20 control mutants; the
deck ran on 130 of the 648 windows with no marker.

Release bars, at commit 4327c65, which records the figures above:

.. code-block:: text

   signoff run signoff/plb_part.toml --release -j 6 --out build/signoff-rel-part
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

2 Project checks
================

The project's own checks of the run are listed below.

.. code-block:: text

   tile-check TILE_STITCHED=build/tile/final.def   41 passed, 0 failed
   scan-shift-part                                 chains 0 to 3, 1417 flops each: PASS
   scan-shift-tile                                 chains 0 to 7, 4030 or 4031 flops, chain 8, 246: PASS
   xcheck                                          BENCH PASS
   flat-timing                                     func SS +38.5 / FF hold +4.7, shift SS +672.7 / FF hold +4.7: PASS
   check-bumps                                     441 feed points match the bump plan: PASS
   check-targets                                   FAIL: clk skew of the tile 45.8 ps against 30 ps

3 Flat timing and the budget table
==================================

Flat timing of both modes at SS and FF is clean. The hand-off budget table
(``runs/excerpts/port-budgets.rst``) has every partition port group inside
its window in all four contexts and both modes, with one negative room:
``rst_n`` into ``u_part1`` at FF, 127.3 ps against its 129 ps minimum
(-1.7 ps), and ``u_part0`` at it. The least room at SS is 3.9 ps, on
``rst_n`` of ``u_part3``. Run record "Budget closure" gives the table before
and after.

4 Targets
=========

The targets check (``runs/excerpts/targets.txt``) passed every row but the
tile's ``clk`` skew: routed cells of the whole tile 125,205 (+1.24% against
release 1.2's 123,676), SLVT 4.6% of the top's cells and 6.8% of the whole
tile, partition utilization 55.2%, channels 8.178 um, partition skew 15.5 ps
and insertion 174.8 ps, ``pclk`` skew 14.5 ps, IR drop 0.57% and 1.74%,
2.31% together. The ``clk`` skew with the partition pins is 45.8 ps; the
sign-off's own check of the port registers' skew passes (17.6 ps from the
mean at SS against 46.9 ps).

5 Hand-off manifest
===================

The hand-off manifest holds 29 entries. A second build, the development
build of the same inputs in another checkout with its own sign-off of both
levels, gave the same SHA-1 for 28 of them, both GDS files (``6ffbfde2...``
and ``19ff6ee3...``), the netlists, the parasitics, the views, the SDC files
and the port budget table among them. The 29th, ``power_ir.rst``, differs in
one word: it carries the tile sign-off's verdict, which was FAIL in the
development run because the rebuilt tile's figures had not yet been recorded
(its ``record`` check), and PASS in the release run.

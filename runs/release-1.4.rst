..
   ===========================================================================
   release-1.4.rst
   Release run of version 1.4
   ===========================================================================

===========
Release 1.4
===========

Release 1.4 times the capture cycle at both levels (run record "Capture
mode") and brings the tile's ``clk`` skew back within 30 ps (run record
"Clock tree 1.4"), with release 1.3's RTL and release 1.1's partition. Its
sign-off run was made from a clean clone of commit af03de6, with ``build/``
a link to an empty folder, on 15 cores that DRC runs of further seeds
shared:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

``make signoff`` ended with exit 0 after 4242 s (71 minutes). It built the
partition and the tile from the RTL to merged GDS, ran the sign-off command
on both levels (SIGNOFF PASS at each, in ``func``, ``shift`` and
``capture``), then the floorplan check of the routed tile, scan shift of
both levels, the four-state run, flat timing of three modes, the bump feed
points and the targets check, all passing, and wrote the hand-off set. The
partition's GDS came out equal to release 1.1's byte for byte (SHA-1
``6ffbfde2...``), and the tile's GDS (``96dc2e0b...``) and routed DEF equal
to those of the development build of the same inputs.

The commits after af03de6 add the recorded figures, the layout picture,
documents and records; none of them is an input of the build.

1 Verdict lines
===============

``make signoff`` (the whole lines stand in ``runs/excerpts/``):

.. code-block:: text

   signoff run signoff/plb_part.toml -j 6 --record
   SIGNOFF PASS plb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/plb_tile.toml -j 4 --record
   SIGNOFF PASS plb_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures plb_tile: setup_slack_ns=0.050072 hold_slack_ns=0.005279 synth_cells=18741
                     cell_area_um2=5567 power_mw=117.62 wire_length_um=4.604e+05
                     timed_endpoints=75879 exceptions=15

The tile's worst setup slack is in ``func`` at SS (+50.1 ps) and its worst
hold slack in ``capture`` at FF (+5.3 ps; ``func`` at FF +8.5 ps). The
partition's are +39.1 ps and +7.7 ps, the same in every mode. The tile's
bench passes its 16 items, covers every line and branch, and catches 29 of
30 mutants and 19 of 20 control mutants; the deck ran on 130 of the 648
windows with no marker in a rule that stock blocks do not break.

Release bars, at commit 2f40f2c, which records the figures above, on the
files of the same build:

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

Every other check of both bar runs passed again, the tile's ``drc`` on the
same 130 windows.

2 Project checks
================

The project's own checks of the run are listed below.

.. code-block:: text

   tile-check TILE_STITCHED=build/tile/final.def   41 passed, 0 failed
   scan-shift-part                                 chains 0 to 3, 1417 flops each: PASS
   scan-shift-tile                                 chains 0 to 7, 4030 or 4031 flops, chain 8, 246: PASS
   xcheck                                          BENCH PASS
   flat-timing                                     func SS +38.5 / FF hold +7.7, shift and capture SS +672.1 / FF hold +7.7: PASS
   check-bumps                                     441 feed points match the bump plan: PASS
   check-targets                                   PASS
   handoff                                         six SDC files read back: PASS

3 Flat timing and the budget table
==================================

Flat timing of three modes at SS and FF is clean. The hand-off budget table
(``runs/excerpts/port-budgets.rst``) has every partition port group inside
its window in all four contexts and three modes, with no negative room. The
least room at FF is 0.1 ps, on ``rst_n`` of ``u_part0`` in ``func`` (129.1
ps against 129), and at SS 10.5 ps, on ``rst_n`` of ``u_part1``. In
``capture``, ``rst_n`` arrives 219.4 to 231.2 ps after the partition's mean
clock at FF and ``scan_en`` 60.4 to 151.3 ps.

4 Targets
=========

The targets check (``runs/excerpts/targets.txt``) passed every row: routed
cells of the whole tile 124,932 (-0.22% against release 1.3's 125,205), SLVT
3.7% of the top's cells and 6.6% of the whole tile, partition utilization
55.2%, channels 8.178 um, partition skew 15.5 ps and insertion 174.8 ps,
tile ``clk`` skew 27.0 ps with the four reset stages apart (the farthest
16.0 ps before the mean), ``pclk`` skew 14.5 ps, IR drop 0.57% and 1.74%,
2.31% together.

5 Hand-off manifest
===================

The hand-off manifest holds 33 entries, four of them new with the mode: the
``capture`` SDC files of both levels and the flat timing reports of
``capture`` at SS and FF. Its revision line reads ``af03de6-dirty``, because
the run's ``--record`` had written ``runs/signoff.csv`` into the clone
before the set was made; no build input was changed.

A second build of the same inputs, the development build in another
checkout, gave the same SHA-1 for all 33 entries. Its own sign-off of both
levels, run with the release run's figures recorded, gave SIGNOFF PASS (29
and 30 checks), and its ``make flat-timing`` and ``make handoff`` then gave
the same files.

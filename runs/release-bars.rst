..
   ===========================================================================
   release-bars.rst
   Release bars of both levels on the signed-off build
   ===========================================================================

============
Release bars
============

The sign-off command's release bars allow nothing open: a pending row fails
the run. They were applied once at each level to the signed-off build of
commit 9ce5f45 (the clean-checkout build of run record "Tile sign-off",
unchanged), from a checkout of commit 3b7376d, which adds the locked outline
goals and removes the one pending row. Each run had its own output folder:

.. code-block:: text

   signoff run signoff/plb_part.toml --release -j 6 --out build/signoff-rel-part
   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile

Both passed, with nothing to fix. Their verdict lines:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=21824 die_area_um2=10854 ... setup_slack_ns=0.032182 hold_slack_ns=0.006651 ...
   SIGNOFF PASS plb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=18075 die_area_um2=65437 ... setup_slack_ns=0.043237 hold_slack_ns=0.007066 ...
   SIGNOFF PASS plb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's one goal is its outline (10,854 um2 at most); the tile's two
are the workload figure (at least 240 cluster pairs per 1000 cycles) and its
outline (65,437.5 um2 at most). The notes are
those of the whole runs: the deck ran on 36 of the partition's 112 windows
and 140 of the tile's 696, and one control mutant of the tile survives, as
listed in the README. The layout changed after these runs (run records "Tile
global-route overflow" and "Cell growth"), so the release run of the README
applies the bars again.

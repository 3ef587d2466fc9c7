..
   ===========================================================================
   drc-coverage.rst
   Windows of both levels checked by the DRC deck
   ===========================================================================

============
DRC coverage
============

The sign-off command runs the kit's DRC deck on a sample of the die's
windows: a die of over 36 windows of at most 10 um is checked on 36 of them
or a fifth, whichever is more, and the draw favours the windows that hold
more wires. A whole run checks 36 of the partition's 112 windows and 140 of
the tile's 696. Each further seed (``--seed``) draws another sample, so DRC
was run alone with further seeds at both levels, each with its own output
folder:

.. code-block:: text

   signoff run signoff/plb_part.toml --only drc --seed N -j 4 --out build/signoff-drc-part-sN
   signoff run signoff/plb_tile.toml --only drc --seed N -j 5 --out build/signoff-drc-tile-sN

Every run passed, with no marker in a rule that stock blocks do not break.

1 Windows checked
=================

``scripts/drc_windows.py`` finds the window of each cut that a run keeps in
its ``drc`` folder and counts the windows over the runs. A cut holds what
touches its window and a 0.6 um margin, so the window is the square of the
die's grid whose margin every small shape of the cut touches and which the
shapes fill best. The script fails when two cuts of one run map to one
window, which it did until the grid followed the command's even division of
the die (windows of 9.74 x 9.66 um at the tile).

The partition runs read the layout of the build of commit 9ce5f45, whose
partition the later commits leave unchanged (its routed DEF is equal byte
for byte in the release run). The tile runs read a development build of
commit a52f1ab, whose routed tile DEF equals that of the release run of
commit f05227b.

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Windows checked at least once
   * - partition
     - whole run of the build of 9ce5f45, seeds 1 to 3
     - 74 of 112 (66.1%)
   * - tile
     - whole run of the release run of f05227b, seeds 1 to 4
     - 275 of 696 (39.5%)

The count of each single run was printed but not kept, and the runs' output
folders were in the build folder of a machine that has since been replaced,
so only these totals stand. Tile seeds 6 and 7 also ran and passed, but were
not counted before their folders were lost.

2 Result
========

Every run passed, with no marker. Two thirds of the partition's windows and
two fifths of the tile's have been checked; the tile's share is not yet most
of its windows, so DRC coverage stays open at the tile.

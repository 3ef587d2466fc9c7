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

   signoff run signoff/plb_part.toml --only drc --seed N -j J --out build/signoff-drc-part-sN
   signoff run signoff/plb_tile.toml --only drc --seed N -j J --out build/signoff-drc-tile-sN

J was 2 to 4, as the cores left by other runs allowed; seed 0 is the default
draw, run without ``--seed``.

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

All runs read a development build made at commit f05227b, whose routed DEF files
equal those of the release 1.0 run byte for byte and whose merged GDS files
equal that run's in every record but the date stamps. The default draw is
the one that a whole run makes (no ``--seed``), run alone here as seed 0.
The counts below are the script's output, run by run, in the order given.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Windows
     - Not checked before
     - Checked so far
   * - partition
     - default draw (seed 0)
     - 36
     - 36
     - 36 of 112
   * - partition
     - seed 1
     - 36
     - 20
     - 56 of 112
   * - partition
     - seed 2
     - 36
     - 9
     - 65 of 112
   * - partition
     - seed 3
     - 36
     - 9
     - 74 of 112
   * - partition
     - seed 4
     - 36
     - 4
     - 78 of 112
   * - tile
     - default draw (seed 0)
     - 140
     - 140
     - 140 of 696
   * - tile
     - seed 1
     - 140
     - 48
     - 188 of 696
   * - tile
     - seed 2
     - 140
     - 32
     - 220 of 696
   * - tile
     - seed 3
     - 140
     - 31
     - 251 of 696
   * - tile
     - seed 4
     - 140
     - 24
     - 275 of 696
   * - tile
     - seed 5
     - 140
     - 28
     - 303 of 696
   * - tile
     - seed 6
     - 140
     - 16
     - 319 of 696
   * - tile
     - seed 7
     - 140
     - 13
     - 332 of 696
   * - tile
     - seed 8
     - 140
     - 15
     - 347 of 696
   * - tile
     - seed 9
     - 140
     - 21
     - 368 of 696
   * - tile
     - seed 10
     - 140
     - 10
     - 378 of 696

2 Result
========

Every run passed, with no marker in a rule that stock blocks do not break.
Over five draws, 78 of the partition's 112 windows (69.6%) have been checked
at least once; over eleven draws, 378 of the tile's 696 (54.3%). Each draw
favours the windows with more wires, so each further seed adds fewer new
windows (10 to 21 a seed at the tile from seed 6 on). Not checked: 34
partition windows and 318 tile windows.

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
more wires. Each further seed (``--seed``) draws another sample, so DRC
was run alone with further seeds at both levels, each with its own output
folder:

.. code-block:: text

   signoff run signoff/plb_part.toml --only drc --seed N -j 2 --out build/signoff-drc11-part-sN
   signoff run signoff/plb_tile.toml --only drc --seed N -j 2 --out build/signoff-drc11-tile-sN

``scripts/drc_windows.py`` finds the window of each cut that a run keeps in
its ``drc`` folder and counts the windows over the runs; with ``--unchecked``
it lists the windows that no run checked. A cut holds what touches its
window and a 0.6 um margin, so the window is the square of the die's grid
whose margin every small shape of the cut touches and which the shapes fill
best.

1 Release 1.1 layout
====================

The seeds ran on a development build whose routed DEF and merged GDS files
equal those of the release 1.1 run (commit 75a29cd) byte for byte. The
default draw is that of the release run's whole sign-off. Every run passed,
with no marker in a rule that stock blocks do not break. The partition has
104 windows and the tile 648. The counts below are the script's output, run
by run, in the order given.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Windows
     - Not checked before
     - Checked so far
   * - partition
     - default draw (whole run)
     - 36
     - 36
     - 36 of 104
   * - partition
     - seed 1
     - 36
     - 17
     - 53 of 104
   * - partition
     - seed 2
     - 36
     - 9
     - 62 of 104
   * - partition
     - seed 3
     - 36
     - 9
     - 71 of 104
   * - partition
     - seed 4
     - 36
     - 4
     - 75 of 104
   * - partition
     - seed 5
     - 36
     - 3
     - 78 of 104
   * - partition
     - seed 6
     - 36
     - 2
     - 80 of 104
   * - partition
     - seed 7
     - 36
     - 1
     - 81 of 104
   * - partition
     - seed 8
     - 36
     - 0
     - 81 of 104
   * - partition
     - seed 9
     - 36
     - 1
     - 82 of 104
   * - partition
     - seed 10
     - 36
     - 1
     - 83 of 104
   * - partition
     - seed 11
     - 36
     - 1
     - 84 of 104
   * - tile
     - default draw (whole run)
     - 130
     - 130
     - 130 of 648
   * - tile
     - seed 1
     - 130
     - 47
     - 177 of 648
   * - tile
     - seed 2
     - 130
     - 34
     - 211 of 648
   * - tile
     - seed 3
     - 130
     - 27
     - 238 of 648
   * - tile
     - seed 4
     - 130
     - 21
     - 259 of 648
   * - tile
     - seed 5
     - 130
     - 19
     - 278 of 648
   * - tile
     - seed 6
     - 130
     - 16
     - 294 of 648
   * - tile
     - seed 7
     - 130
     - 10
     - 304 of 648
   * - tile
     - seed 8
     - 130
     - 17
     - 321 of 648
   * - tile
     - seed 21
     - 130
     - 13
     - 334 of 648
   * - tile
     - seed 22
     - 130
     - 10
     - 344 of 648
   * - tile
     - seed 31
     - 130
     - 12
     - 356 of 648

Over twelve draws at each level, 84 of the partition's 104 windows (80.8%)
and 356 of the tile's 648 (54.9%) have been checked at least once. Each draw
favours the windows with more wires, so each further seed adds fewer new
windows (10 to 17 a seed at the tile from seed 6 on, 0 or 1 at the
partition from seed 7 on), and the windows left are those with the fewest.
All 20 left at the partition lie on its SRAM side (x under 40 um), over the
SRAM columns and the rows above and below them; 276 of the 292 left at the
tile lie over the partitions, whose own layout the partition's runs check.
Five further tile seeds (9, 10, 23, 24 and 33) were stopped unfinished at
the end of the session and are not counted. The windows that no run checked
are listed, by column and row from the die's lower left corner with their
boxes in um, in ``runs/drc-unchecked-part.txt`` and
``runs/drc-unchecked-tile.txt``. They have not been checked.

2 Release 1.0 layout
====================

All runs read a development build made at commit f05227b, whose routed DEF
files equal those of the release 1.0 run byte for byte. The partition had
112 windows and the tile 696 (windows of 9.74 x 9.66 um at the tile).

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


Every run passed, with no marker in a rule that stock blocks do not break.
Over five draws, 78 of the partition's 112 windows (69.6%) were checked at
least once; over eleven draws, 378 of the tile's 696 (54.3%).

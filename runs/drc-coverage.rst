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

1 Release 1.2 layout
====================

Release 1.2 leaves the partition's layout as it was in release 1.1. Its
merged GDS (``build/part/final.gds``, SHA-1
``6ffbfde21c95dd9991774730647388e30bc2f625``) equals that of the release 1.1
manifest byte for byte, so the draws below hold for both releases. This
section covers the partition only. The tile's release 1.2 layout has not
been drawn yet, and section 2 keeps its release 1.1 draws.

The script reads each run's ``drc`` folder, and the folders of the release
1.1 draws were not kept. Seeds 12 to 17 were run first, then the default draw
(seed 0) and seeds 1 to 11 again, then seeds 18 to 21. Each run had its own
output folder, and two ran side by side on two cores each:

.. code-block:: text

   signoff run signoff/plb_part.toml --only drc -j 2 --out /var/cache/plb-drc/part-s0
   signoff run signoff/plb_part.toml --only drc --seed N -j 2 --out /var/cache/plb-drc/part-sN
   scripts/drc_windows.py --gds build/part/final.gds --top plb_part \
       --unchecked runs/drc-unchecked-part.txt /var/cache/plb-drc/part-s0 ... /var/cache/plb-drc/part-s21

Every run passed. Each checked 36 of the 104 windows and found no marker in a
rule that stock blocks do not break. Between 14,692 and 17,067 markers a run
fell in the 12 rules that stock blocks break too, which are not judged. A
run took 11 to 15 minutes. The default draw and seeds 1 to 11 gave exactly
the counts of section 2, run by run.

The table below gives the script's output run by run, in seed order.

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
   * - partition
     - seed 12
     - 36
     - 1
     - 85 of 104
   * - partition
     - seed 13
     - 36
     - 1
     - 86 of 104
   * - partition
     - seed 14
     - 36
     - 0
     - 86 of 104
   * - partition
     - seed 15
     - 36
     - 1
     - 87 of 104
   * - partition
     - seed 16
     - 36
     - 0
     - 87 of 104
   * - partition
     - seed 17
     - 36
     - 0
     - 87 of 104
   * - partition
     - seed 18
     - 36
     - 0
     - 87 of 104
   * - partition
     - seed 19
     - 36
     - 2
     - 89 of 104
   * - partition
     - seed 20
     - 36
     - 0
     - 89 of 104
   * - partition
     - seed 21
     - 36
     - 0
     - 89 of 104

Over 22 draws, 89 of the partition's 104 windows (85.6%) have been checked
at least once, five more than in section 2. From seed 7 on, each draw added
two windows at most. Seeds 16 to 18 added none, but seed 19 added two, and
seeds 20 and 21 added none again. The draws were stopped after seed 21
because the 2.5 hours set aside for them had run out, before four seeds in a
row had added nothing.

The 15 windows left are listed, by column and row from the die's lower left
corner with their boxes in um, in ``runs/drc-unchecked-part.txt``, which
replaces the partition's list of section 2. Twelve of them are in the die's
first column (x under 9.558 um), in every row but row 2. The other three are
(1, 8), (3, 3) and (3, 10). All lie on the SRAM side (x under 40 um), as
did the 20 left in section 2. They have not been checked.

2 Release 1.1 layout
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

3 Release 1.0 layout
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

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

1 Release 1.2 layout of the partition
=====================================

Release 1.2 leaves the partition's layout as it was in release 1.1. Its
merged GDS (``build/part/final.gds``, SHA-1
``6ffbfde21c95dd9991774730647388e30bc2f625``) equals that of the release 1.1
manifest byte for byte, so the draws below hold for both releases. This
section covers the partition, and section 2 the tile.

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
the counts of section 3, run by run.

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
at least once, five more than in section 3. From seed 7 on, each draw added
two windows at most. Seeds 16 to 18 added none, but seed 19 added two, and
seeds 20 and 21 added none again. The draws were stopped after seed 21
because the 2.5 hours set aside for them had run out, before four seeds in a
row had added nothing.

The 15 windows left are listed, by column and row from the die's lower left
corner with their boxes in um, in ``runs/drc-unchecked-part.txt``, which
replaces the partition's list of section 3. Twelve of them are in the die's
first column (x under 9.558 um), in every row but row 2. The other three are
(1, 8), (3, 3) and (3, 10). All lie on the SRAM side (x under 40 um), as
did the 20 left in section 3. They have not been checked.

2 Release 1.2 layout of the tile
================================

Release 1.2 is an ECO on release 1.1's routed tile, and the partition is not
changed. The tile's layout therefore equals release 1.1's except around the
new cells and the nets that the router rerouted. Release 1.1's draws are
credited to every window whose drawing the ECO did not change, and the
draws on the release 1.2 layout are measured by the changed windows that
they reach.

Release 1.1's tile is ``build/tile/final.def`` with its merged GDS (SHA-1
``96b7f496...``), and the ECO'd tile is ``build/eco/final.def`` with its
merged GDS (SHA-1 ``ceffe686...``). That file was the same at the start and
the end of the draws, and every run's report gives it the same SHA-256. Both
layouts have the same box, and so the same 648 windows of 9.684 x 9.932 um.

2.1 Changed windows
-------------------

``scripts/eco_drc_windows.py changed`` marks a window as changed when a cell
other than fill or a tap was added, removed, moved or resized in it, as the
two DEF files place them, or when the XOR of the two merged GDS files leaves
a shape in it. The XOR flattens every drawn layer of both files over the
whole die and compares them in tiles of 20 um on two threads, which took
250 s. Labels are not compared. A change counts in each window that it
overlaps. Its neighbours within the cut's 0.6 um margin are checked with it
when that window is drawn, so the windows next to a change need no new
check.

The comparison found the changes below.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Windows
   * - Cells added
     - 566
     - 50, added and removed together
   * - Cells removed (``rebuffer9374``)
     - 1
     -
   * - Cells moved or resized
     - 0
     -
   * - XOR shapes, on 21 layers
     - 59,483
     - 109
   * - Changed windows
     -
     - 109 of 648

Every window with a changed cell also holds XOR shapes, and 59 windows hold
XOR shapes alone. The XOR left shapes on M1 to M7 and their vias and on
the front-end layers of the new cells and of the fill around them, and none
on M8, M9 or a pin layer. 108 of the changed windows lie in columns 7 to 15
(x from 67.8 to 154.9 um), over the spine and the partitions' edges beside
it. The other one, at column 0 and row 13, holds two slivers of M5 at the
west edge beside the ``scan_en`` pin, whose net the ECO rerouted.

When the same files are given as both layouts, the script finds no changed
window and fails, and it fails on a missing file.

2.2 Draws
---------

Each draw ran DRC alone on the ECO'd layout, two at a time, from the main
checkout:

.. code-block:: text

   signoff run signoff/plb_tile_eco.toml --only drc -j 2 --out /var/cache/plb-drc-tile/s-default
   signoff run signoff/plb_tile_eco.toml --only drc --seed N -j 2 --out /var/cache/plb-drc-tile/sN

The windows were then found and counted as follows, with release 1.1's list
of unchecked windows taken from commit 0fa4aa9:

.. code-block:: text

   scripts/eco_drc_windows.py changed --old-def build/tile/final.def --new-def build/eco/final.def \
       --old-gds build/tile/final.gds --new-gds build/eco/final.gds --top plb_tile --threads 2 \
       --out changed-windows.txt
   git show 0fa4aa9:runs/drc-unchecked-tile.txt > unchecked-1.1.txt
   scripts/eco_drc_windows.py count --gds build/eco/final.gds --top plb_tile \
       --changed changed-windows.txt --earlier-unchecked unchecked-1.1.txt \
       --unchecked runs/drc-unchecked-tile.txt RUN_FOLDER...

``count`` finds the window of each cut as ``scripts/drc_windows.py`` does.
A window counts as checked when a draw on the release 1.2 layout drew it, or
when release 1.1's draws drew it and the ECO did not change it. Release
1.1's twelve draws checked 356 windows, 255 of them unchanged, so the count
starts from 255.

The counts below are the script's output, run by run, in the order given.
Every run passed with no marker in a rule that stock blocks do not break.
The stock markers are those of the rules that the sign-off does not judge.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Changed windows drawn
     - Changed windows checked so far
     - Windows checked so far
     - Stock markers
   * - default draw
     - 130
     - 57
     - 57 of 109
     - 312 of 648
     - 141,567
   * - seed 1
     - 130
     - 55
     - 71 of 109
     - 326 of 648
     - 138,116
   * - seed 2
     - 130
     - 54
     - 79 of 109
     - 335 of 648
     - 138,742
   * - seed 3
     - 130
     - 47
     - 83 of 109
     - 339 of 648
     - 139,692
   * - seed 4
     - 130
     - 51
     - 89 of 109
     - 346 of 648
     - 140,671
   * - seed 5
     - 130
     - 51
     - 90 of 109
     - 348 of 648
     - 141,471
   * - seed 6
     - 130
     - 51
     - 92 of 109
     - 350 of 648
     - 137,955

The stock markers fall in the same 13 rules in every run (LIG.LISD.S.7,
LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1 and the AUX.2
rules of V2, V4, V5, V6 and V7). Seeds 1 and 5 add GATE.S.1.

2.3 Result
----------

On the release 1.2 layout, 92 of the 109 changed windows (84.4%) and 350 of
the 648 windows (54.0%) have been checked. The default draw and seeds 1 to
4 ran first; seeds 5 and 6 ran after them, in the same way, into
``/var/cache/plb-drc-tile2/sN``, and the count above takes all seven. Each
draw took 43 to 48 minutes. No seed after 6 was drawn; seed 6 still added
two changed windows, so further seeds would add more.

The 17 changed windows that no draw reached are listed below, with the
changed cells that overlap each. Eleven hold changed cells and six hold
XOR shapes alone. Five lie in row 7 of the spine (y from 69.5 to
79.4 um), among them the unchecked window with the most changes.

====== === ============================== ===== ==========
Column Row Box (um)                       Cells XOR shapes
====== === ============================== ===== ==========
0      13  0.000 129.089 9.684 139.021    0     2
7      13  67.788 129.089 77.472 139.021  1     123
7      20  67.788 198.611 77.472 208.543  1     52
8      17  77.472 168.816 87.156 178.748  1     71
8      18  77.472 178.748 87.156 188.679  0     1
9      5   87.156 49.636 96.840 59.567    3     320
9      6   87.156 59.567 96.840 69.499    4     420
9      16  87.156 158.884 96.840 168.816  1     51
9      17  87.156 168.816 96.840 178.748  1     57
10     7   96.840 69.499 106.524 79.431   12    1620
10     9   96.840 89.362 106.524 99.294   1     595
11     6   106.524 59.567 116.208 69.499  0     171
11     7   106.524 69.499 116.208 79.431  1     301
11     8   106.524 79.431 116.208 89.362  1     50
12     7   116.208 69.499 125.892 79.431  0     181
13     7   125.892 69.499 135.576 79.431  0     178
14     7   135.576 69.499 145.260 79.431  0     20
====== === ============================== ===== ==========

Of the 298 windows left unchecked, 250 lie wholly over the partitions, whose
own layout the partition's runs check. Eleven more lie in the channel between
the partitions (row 13) outside the spine, and 20 unchanged ones in the spine
and the partitions' edges beside it. ``runs/drc-unchecked-tile.txt`` listed
the unchecked windows of the release 1.2 layout, with the changed ones
marked, at commit 7ad78cc; release 1.1's list stays in its history (commit
0fa4aa9), and the file now lists those of release 1.3 (section 4). The
windows that it lists have not been checked on the release 1.2 layout.

3 Release 1.1 layout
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
Five further tile seeds (9, 10, 23, 24 and 33) were stopped before they
finished and are not counted. The windows that no run checked
are listed, by column and row from the die's lower left corner with their
boxes in um, in ``runs/drc-unchecked-part.txt`` and, at the release 1.1
commit, ``runs/drc-unchecked-tile.txt``. They have not been checked.

4 Release 1.0 layout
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

Every run passed, with no marker in a rule that stock blocks do not break.
Over five draws, 78 of the partition's 112 windows (69.6%) were checked at
least once; over eleven draws, 378 of the tile's 696 (54.3%).

4 Release 1.3 layout of the tile
================================

Release 1.3 rebuilds the tile from its RTL, so no earlier draw counts for it;
the partition's layout and its draws (section 1) stand. The seeds ran on
the development build, whose merged GDS (SHA-1 ``19ff6ee3...``) equals that
of the release run byte for byte, two side by side on two cores each, with
the release run and its bars on the other cores:

.. code-block:: text

   signoff run signoff/plb_tile.toml --only drc --seed N -j 2 --out build/signoff-drc13-tile-sN
   scripts/drc_windows.py --gds build/tile/final.gds --top plb_tile \
       --unchecked runs/drc-unchecked-tile.txt build/signoff/plb_tile build/signoff-drc13-tile-s1 ...

Each run checked 130 of the 648 windows of 9.684 x 9.932 um and took about
47 minutes. The counts below are the script's output, run by run.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not checked before
     - Checked so far
   * - default draw (whole run)
     - 130
     - 130
     - 130 of 648
   * - seed 1
     - 130
     - 48
     - 178 of 648
   * - seed 2
     - 130
     - 36
     - 214 of 648
   * - seed 3
     - 130
     - 25
     - 239 of 648
   * - seed 4
     - 130
     - 17
     - 256 of 648
   * - seed 5
     - 130
     - 21
     - 277 of 648
   * - seed 6
     - 130
     - 16
     - 293 of 648
   * - seed 8
     - 130
     - 21
     - 314 of 648
   * - seed 7
     - 130
     - 9
     - 323 of 648

Every run passed, with no marker in a rule that stock blocks do not break.
The draws add fewer windows each time, since each favours the windows with
more wires; 325 windows have not been checked on this layout. The list of
them stands in the history of ``runs/drc-unchecked-tile.txt`` (commit
e0b4a0a); the file now lists those of release 1.4 (section 5).

5 Release 1.4 layout of the tile
================================

Release 1.4 places and routes the tile's spine anew with the rebuilt clock
tree, so no earlier draw counts for it; the partition's layout and its draws
(section 1) stand. The default draw is that of the release run's whole
sign-off (the release bars drew the same 130 windows again). The seeds ran
on the development build, whose merged GDS (SHA-1 ``96dc2e0b...``) equals
that of the release run byte for byte, two or three side by side on two
cores each, beside the release run, its bars and the second build's
sign-off:

.. code-block:: text

   signoff run signoff/plb_tile.toml --only drc --seed N -j 2 --out build/signoff-drc14-tile-sN
   scripts/drc_windows.py --gds build/tile/final.gds --top plb_tile \
       --unchecked runs/drc-unchecked-tile.txt RELEASE/signoff/plb_tile build/signoff-drc14-tile-s1 ...

Each run checked 130 of the 648 windows and took 32 to 42 minutes. The
counts below are the script's output, run by run.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not checked before
     - Checked so far
   * - default draw (release run)
     - 130
     - 130
     - 130 of 648
   * - seed 1
     - 130
     - 50
     - 180 of 648
   * - seed 2
     - 130
     - 36
     - 216 of 648
   * - seed 3
     - 130
     - 26
     - 242 of 648
   * - seed 4
     - 130
     - 17
     - 259 of 648
   * - seed 5
     - 130
     - 19
     - 278 of 648
   * - seed 6
     - 130
     - 17
     - 295 of 648
   * - seed 7
     - 130
     - 11
     - 306 of 648
   * - seed 8
     - 130
     - 18
     - 324 of 648
   * - seed 9
     - 130
     - 16
     - 340 of 648
   * - seed 10
     - 130
     - 11
     - 351 of 648

Every run passed, with no marker in a rule that stock blocks do not break.
The 297 windows that no run checked are listed in
``runs/drc-unchecked-tile.txt``; they have not been checked on this layout.

6 Release 1.5 layout of the tile
================================

Release 1.5 builds the tile again from its RTL, so no draw of release 1.4
counts for it; the partition's layout and its draws (section 1) stand. The
default draw is that of the release run's whole sign-off. The seeds ran on
the development build, whose merged GDS (SHA-1 ``b026a9ee...``) equals that
of the release run byte for byte, two side by side on two cores each,
beside the release run and the tile's release bars:

.. code-block:: text

   signoff run signoff/plb_tile.toml --only drc --seed N -j 2 --out build/signoff-drc15-tile-sN
   scripts/drc_windows.py --gds build/tile/final.gds --top plb_tile \
       --unchecked runs/drc-unchecked-tile.txt RELEASE/signoff/plb_tile build/signoff-drc15-tile-s1 ...

Each run checked 130 of the 648 windows and took 69 to 71 minutes, with no
marker in a rule that stock blocks do not break. A run of seed 3 started
earlier was stopped after a few minutes to leave the release run's draw the
cores, and is not counted; seed 3 was run again in full. The counts below
are the script's output, run by run.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Not checked before
     - Checked so far
   * - default draw (release run)
     - 130
     - 130
     - 130 of 648
   * - seed 1
     - 130
     - 51
     - 181 of 648
   * - seed 2
     - 130
     - 36
     - 217 of 648
   * - seed 3
     - 130
     - 28
     - 245 of 648
   * - seed 4
     - 130
     - 15
     - 260 of 648

260 of the 648 windows (40.1%) have been checked; the 388 left are listed in
``runs/drc-unchecked-tile.txt``, which the script writes.

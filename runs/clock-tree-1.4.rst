..
   ===========================================================================
   clock-tree-1.4.rst
   The tile's clk tree within 30 ps again, release 1.4
   ===========================================================================

==================
Clock tree 1.4
==================

The targets check of release 1.3 read 45.8 ps of ``clk`` skew over the
tile's registers and the four partition pins at their insertion, against the
30 ps target (release 1.2: 24.4 ps). Release 1.4 rebuilds the tile's tree so
that every register but the four partition reset stages lies within 30 ps,
and clocks those four apart on purpose, each within 30 ps of the mean
(specification, section 11). The RTL and the partition are unchanged.

1 Causes
========

The registers of each group of the release 1.3 tile are listed below, from
the mean register arrival at SS, without derates, with the layout's own
extraction of ``12_final`` (``make tile-clock``). Each register counts in the
group of the nearest named branch cell above its clock pin; the reset stages
and the merger's streams are taken by name.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - Group, release 1.3
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - Partition branches, ``u_part0`` to ``u_part3``
     - 4 x 39
     - -28.4 to -20.8
     - -17.5 to -7.7
     - -16.5 to -5.7
   * - Reset stages
     - 4
     - -25.5
     - -21.3
     - -18.1
   * - Merger stream 1
     - 1,329
     - -21.1
     - +1.7
     - +15.3
   * - Merger streams 0, 2, 3
     - 3 x 1,329
     - -20.7 to -12.7
     - +0.3 to +1.3
     - +5.7 to +8.7
   * - Spine tree
     - 1,956
     - -11.2
     - +4.1
     - +9.9
   * - Skew, the top's registers and partition pins
     -
     -
     -
     - 43.8 (targets check: 45.8)

The partition clock pin needs the clock about 159 ps early for the
partition's own insertion. The registers that shared each partition's
branch cell with that pin (near-pin registers, enable and cutoff copies,
reset stage) were brought to the mean as placed, 6 to 8 ps before it, and
routing took them 18 to 28 ps before it. The latest registers were the
merger's stream 1 entry 1 (``g_stream[1].g_entry[1]``), behind a clock gate
that lay 8.4 ps after the mean as placed, under the 10 ps at which the tree
stage raised a gate, and 15 ps after it routed.

2 Changes
=========

Commit 8d6b41c:

* Each partition branch splits at its cell into the partition pin, the
  reset stage and a register subtree (``clock_registers_u_partN``), whose
  registers are brought to 10 ps after the mean as placed, allowing for what
  routing took from them before.
* The reset stages are clocked apart: each stage's clock is delayed toward
  its own placed target (``RESET_STAGE_OFFSETS``), and the clock reports and
  the targets check list them on their own line, within 30 ps of the mean.
* A clock gate is raised from 5 ps after the mean, not 10. Eight gates rose,
  the merger's stream 1 entry 1 among them (+8.4 to -2.1 ps as placed).
* A clock trim stage on the routed tile (``11_clock``) adds a buffer ahead
  of the registers of each leaf net more than 15 ps early and upsizes the
  driver of each leaf net more than 11 ps late, routes the changed nets
  again and lists each change. It changes leaf nets only; the timing ECO
  stage that follows repairs the hold that the later clocks need, with the
  window hold cells at the partition pins.

The reset stages' targets went through three trials, each routed and read
with the layout's own timing (room in the ``rst_n`` windows at SS and FF;
the layout aims at 12 ps of FF room over the frozen minimum):

.. list-table::
   :header-rows: 1
   :widths: 26 24 25 25

   * - Placed targets (ps)
     - Reset stages routed (ps)
     - ``rst_n`` room at SS, ``u_part0`` to ``u_part3`` (ps)
     - ``rst_n`` room at FF (ps)
   * - -17, -13, -17, -17.5
     - -22.2, -18.8, -18.6, -17.1
     - +18.1, -3.9, +8.0, +8.0
     - 8.5, 14.8, 10.6, 12.5
   * - -14, -13, -17, -17.5, SLVT twin trim
     - -19.6, -20.1, -18.8, -17.4
     - +11.1, +11.7, +11.0, +4.2
     - 12.4, 9.9, 10.1, 14.2
   * - -14, -9, -17, -17.5, SLVT twin trim
     - -16.9, +2.7, -15.8, -15.5
     - +11.9, +7.1, +9.4, +9.7
     - 10.0, 11.9, 10.6, 12.0

The first trial left ``u_part1`` over its maximum with too little hold
surplus for the window trim, which could only take out a whole hold cell.
The trim now also sees the general repair's RVT hold cells at a window pin
and may swap them to their SLVT twins. The third trial is the release's. A
trim that was allowed to cut down to 4 ps of hold slack (two further trials)
left as little as 1.3 ps of FF room in the layout's figures, and flat timing
reads the FF room about 10 ps smaller than the layout does, so it was
dropped.

3 Results
=========

The groups of the release 1.4 tile are listed below, as in section 1.

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - Group, release 1.4
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - Register subtrees, ``u_part0`` to ``u_part3``
     - 4 x 39
     - -12.7 to -1.1
     - -2.5 to +6.1
     - -1.2 to +8.0
   * - Reset stages (apart)
     - 4
     - -16.7
     - -11.2
     - +2.9
   * - Merger stream 1
     - 1,329
     - -14.7
     - +3.1
     - +9.1
   * - Merger streams 0, 2, 3
     - 3 x 1,329
     - -14.6 to -14.4
     - +2.6 to +5.2
     - +7.0 to +11.8
   * - Spine tree
     - 1,263
     - -14.6
     - +2.3
     - +6.5
   * - Skew, the top's registers and partition pins, reset stages apart
     -
     -
     -
     - 27.3

The trim stage added 17 buffers and upsized two leaf drivers. Its own
report, with the stage's extraction:

::

   skew, partition pins included              36.2       27.1
   added    clock_trim_012298   BUFx6f_ASAP7_75t_L   clknet_leaf_4_clock_registers_u_part09162   1
            -16.8 -16.8 -> -1.7 -1.7, wanted +8.8, estimated +15.3
   resized  clkbuf_leaf_0__10422_   BUFx8_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L   20
            +14.7 +15.0 -> +8.1 +8.5, wanted -7.0, estimated -7.7

The routed shifts followed the estimates within about 2 ps. The smallest
buffer shift on the list is about 15 ps, so the early leaves, aimed at 8 ps
before the mean, ended between 6 ps before and 2 ps after it.

The targets check with the sign-off's parasitics of the release build:

::

   clock tree  tile   27.0 ps   <= 30 ps      pass  clk skew, partition pins at +159.3 ps, 4 registers clocked apart left out
   clock tree  tile  -16.0 ps   <= 30 ps off  pass  clk registers clocked apart, farthest from the mean of 4: u_copy3.reset_stage_q
   clock tree  tile   14.5 ps   <= 30 ps      pass  pclk skew

With the mean at 388.2 ps, the reset stages lie at -15.0, +3.0, -15.2 and
-16.0 ps. A report with one stage moved to 37 ps before the mean, and one
without the mean line, each failed the check.

4 Windows and cells
===================

In flat timing with the sign-off's parasitics, ``rst_n`` lies inside its
window in all four contexts. The release 1.3 and 1.4 figures are listed
below (room in ps, a negative room outside).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``rst_n``, ``func``
     - Release 1.3
     - Release 1.4
   * - Room at SS, ``u_part0`` to ``u_part3``
     - +15.3, +16.7, +13.1, +3.9
     - +13.0, +10.5, +12.0, +14.8
   * - Room at FF
     - 0.0, -1.7, +1.7, +4.9
     - +0.1, +3.1, +1.0, +2.7

Every other partition port group lies inside its window in all four
contexts and three modes.

The top's routed cells by class are listed below (``make cell-count-tile``,
by the same script on each release's final DEF). With four partitions of
23,744 cells the whole tile has 124,932 cells, 0.22% under release 1.3's
125,205.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Release 1.3
     - Release 1.4
     - Change
   * - Synthesis cells kept
     - 18,496
     - 18,509
     - +13
   * - Repeaters and setup repair
     - 7,396
     - 7,257
     - -139
   * - Port buffers
     - 466
     - 466
     - 0
   * - Clock tree
     - 799
     - 811
     - +12
   * - Hold buffers
     - 2,695
     - 2,645
     - -50
   * - Port window hold cells (SLVT)
     - 374
     - 264
     - -110
   * - Capture-mode hold cells (SLVT)
     - 0
     - 1
     - +1
   * - Tie cells
     - 3
     - 3
     - 0
   * - Total
     - 30,229
     - 29,956
     - -273

The clock tree holds the four register subtree cells, the reset stages'
delay buffers, the raised gates' buffers and the trim's 17 buffers. The
register subtrees and the reset stages launch later than in release 1.3,
which leaves the partition inputs more hold room, and 110 fewer window hold
cells were added.

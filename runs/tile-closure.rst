..
   ===========================================================================
   tile-closure.rst
   Closing the tile's reset crossing, IR drop and flat hold
   ===========================================================================

=============
Tile closure
=============

The first whole run of the tile (record "Tile sign-off, first run") failed the
reset crossing check, missed the IR-drop share once the partitions' power was
on the grid, and left flat timing 2.8 ps short of hold at FF. This record
gives the cause and fix of each, and the runs that confirmed them.

1 Reset crossing
================

The tile's run reported the raw ``rst_n`` and ``presetn`` at 423 places in
functional mode:

.. code-block:: text

   FAIL  crossings  reset/rst_n: presetn reaches u_stat_cdc.u_counts_gate.u_gate.ENA,
                    which is no flip-flop ... and 421 more

Each path ran through the reset synchronizer's scan-mode bypass. The
synthesized netlist of ``plb_reset_sync`` showed the multiplexer mapped as
``OA222x2 (A1 = !scan_mode, A2 = reset_in_n, B1 = scan_mode, B2 = sync,
C1 = reset_in_n, C2 = sync)``. The third term is the consensus of the other
two. It is redundant in logic, but case analysis on ``scan_mode`` = 0 does not
cut ``reset_in_n`` through it, so the raw reset stays a timed path to every
register that the synchronizer resets. Keeping the module apart in synthesis
had not changed the mapping.

The bypass is now an inverter and an ``AO22x1_ASAP7_75t_R`` instantiated in
the RTL (commit 3599cf6). With ``scan_mode`` = 0 the AND term that carries the
raw reset has a constant 0 input. The bench gets models of the two cells, and
all 12 runs pass. The tile's run on the layout of commit ff862fc passed
crossings, with the pending row reported as no longer needed:

.. code-block:: text

   FAIL  crossings  7 of 8 items passed
         fail pending/reset/rst_n: nothing fails under the pending row
         plb_tile:crossings:reset/rst_n: remove the row

The same run passed equiv (6 of 6) and rtl, whose 46 undecided dispatcher
registers of the first run were decided once the partitions' scan inputs were
held. Five of 31,097 compare points rest on 20,000 random cycles, which the
check notes and accepts.

2 IR drop
=========

With each partition loaded at 27.5 mW, the first run's grid dropped 3.88% on
VDD (24.4 mV at ``u_part1``) and 2.26% on VSS, against the tile's 2% share.
The sign-off drop analysis takes 0.40 ohm a square on M7, M8 and M9, so a
1.6 um strap has 0.25 ohm per um. The bump columns stood at x = 10 to 210 um,
80 um apart for each net, and the east partitions lay up to 63 um from the
nearest VDD column. The current reaching them ran sideways along 1.6 um M8
straps 10 um apart. For a strip fed from one end, the drop is J R L^2 / 2;
with the partitions' 4 uA/um2 and 2.5 ohm a square of M8 for each net, 63 um
gives about 20 mV, which is most of the 24.4 mV seen.

Three changes were made together (commits ff862fc and 440aa42):

- The bumps stand in seven columns 36 um apart, centred on the tile, with VDD
  on both edge columns, so no cell lies more than 36 um across from a column
  of either net.
- M8 is covered with 1.8 um straps 1 um apart, alternating between the nets,
  which lowers the sideways resistance of each net about 2.1 times.
- Each column is three 1.8 um M9 straps under its 16 um pad, with three feed
  points along each strap.

The grid was chosen by trial drop analyses on the tile's pin-stage database
of layout b35cd5a, with the four partitions at 27.5 mW and no spine cells.
The trial scripts were not kept, so their figures cannot be rerun from the
repository.

.. list-table::
   :header-rows: 1

   * - Trial grid
     - VDD
     - VSS
   * - first run's grid
     - 3.16%
     - 2.12%
   * - seven columns only
     - 1.20%
     - 1.92%
   * - seven columns, dense M8
     - 0.72%
     - 1.19%
   * - six columns 40 um apart, centred, dense M8
     - 1.31%
     - 1.23%
   * - seven columns, dense M8, wide columns
     - 0.52%
     - 0.89%

The first layout of the new grid was refused by the IR check, because no
feed point lay on its net's wire:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 6.056, 14.0] lies on no wire of VDD

The grid generator takes a strap's offset as its centre line, so each M9 strap
sat 0.9 um west of its place, and it dropped the inner straps of a 2.8 um
pitch without a message. The columns were redrawn as three straps at a 5.6 um
pitch, centred, and the feed points written again from the plan by
``scripts/bump_sources.py``, which ``make check-bumps`` compares with the
configuration (it failed on the old configuration before the points were
written). The placement stage's own estimate now takes M7's sheet
resistance for M8 and M9 and the partition's sign-off power.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - sign-off, first run's grid (layout b35cd5a)
     - 3.88%
     - 2.26%
   * - placement estimate, new grid (layout 4250ba9)
     - 0.70%
     - 0.91%
   * - sign-off ``--only power,ir``, new grid (layout 4250ba9)
     - 1.62% (10.2 mV at ``u_part1``)
     - 1.26% (7.9 mV at ``u_part2``)

The sign-off figure is higher than the estimate because the check draws each
partition's current at the middle of its outline. Both lie within the 2%
share.

3 Hold in flat timing
=====================

Flat timing of the first run read hold -2.8 ps at FF from ``scan_in[5]`` to a
scan input of the configuration crossing, where the tile's own timing with
the partitions' views read +1.4 ps. The tile's repair kept a hold margin of
5 ps, less than the partition's 8 ps. The margin is now 10 ps (commit
ff862fc). Flat timing on the tile layout of commit ff862fc, with the
partition of commit 443e9be, gave setup +42.1 ps at SS and hold +6.3 ps at FF
in both modes, with no failing path.

4 First run from a clean checkout
=================================

``make signoff`` at commit b1182a1, in a fresh clone with an empty build
folder, rebuilt both levels from the RTL and gave SIGNOFF PASS for the
partition (setup +42.2 ps, hold +6.3 ps) and for the tile (setup +24.2 ps,
hold +8.4 ps, drc included, 66 minutes at ``-j 4``). Flat timing passed in
both modes and corners. The project's target check then failed on one
figure:

.. code-block:: text

   clock tree        partition                 220.5 ps     <= 220 ps  FAIL   clk insertion

The latest sinks were the clock pins of the first pair-list buffer's SRAMs,
each behind its own BUFx8, 2 ps after the latest register. The SRAM clock
buffer is now a BUFx12f (commit 41b8725), which puts the SRAMs at 203 to
210 ps and leaves the latest register as the insertion.

5 Bench runs for surviving mutants
==================================

The partition's mutant check passed with five survivors. Three of them are
now caught by checks in the ``swap`` run: a wrong empty test of the pair
list (mutant 3), a filter that starts a pair only with nothing in flight
(24) and a first filter step that skips the room check (96). Each was applied
by hand to a copy of the RTL, and the ``swap`` run failed with it and passed
without it. The checks first stood in two runs of their own, and the
partition's run of commit de65505 failed the design check, which allows at
most 12 runs:

.. code-block:: text

   FAIL  design       13 of 14 items passed
         fail bench/runs: 14 runs (at most 12)

They were folded into ``swap`` (commit 8129726). The other two survivors are
left as they are. Mutant 16 takes the reset off the pair list's buffer
select, after which the two buffers only swap roles, and no entry is read
before it is written. Mutant 98 holds the partition's enable at 1, which
only moves the close of a buffer during a drain by a cycle, a timing that
the specification leaves free.

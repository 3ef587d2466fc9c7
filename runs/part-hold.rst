..
   ===========================================================================
   part-hold.rst
   Hold buffers of the partition, and the fixes kept
   ===========================================================================

======================
Partition hold buffers
======================

The routed partition of release 1.0 holds 28,880 cells, and hold repair put
4,423 buffers among them (run record "Cell growth"). Three changes were made
to the partition's layout scripts, one at a time, and after each the partition was built again from the
netlist through GDS with ``make part-gds part-clock``.
The second change also applies to the tile. All figures come from these
builds, from the flow's own reports unless a section says otherwise.

1 Causes
========

Each hold buffer of the routed database was followed down through further
hold buffers to the pins it feeds, and up to the first cell that is not a
hold buffer. A buffer that feeds only scan inputs is a shift buffer, one that
reaches an SRAM pin is an SRAM buffer, and one with a port at either end is
a port buffer. The baseline is a build of commit a2638f8, whose layout
scripts are those of release 1.0, and it holds the release's 28,880 cells.
Its buffers split as follows.

=================================================== =======
Cause                                               Buffers
=================================================== =======
Shift paths, flop QN to the next SI                 2,867
Ports under the 0 ps minimum budget                 1,059
SRAM inputs, 20 ps SRAM margin                      483
Other logic                                         14
Total                                               4,423
=================================================== =======

This tracing puts 12 fewer buffers under the SRAMs than the earlier record.

Shift paths. The chains were stitched by location alone, and the candidate
queue's eight entries, of 399 flops each behind a clock gate of their own, are
placed interleaved bit by bit. Of the 6,463 QN to SI hops, 4,322 changed
clock net. At FF such a hop met the skew between two gate subtrees, for
example 23.6 ps from ``g_entry[7].word[237]`` to ``g_entry[5].word[237]``,
and kept about 0 ps of hold slack without its buffer. In the last build
the 5,237 hops from a QN straight to an SI on the same leaf net keep a median
of 23.9 ps at FF, and at worst 11.6 ps.

SRAM inputs. With their hold buffers taken out (wires estimated from
placement, on the build of the second change), the SRAM inputs missed the
8 ps repair margin under their 30 ps hold uncertainty at FF by up to 33 ps.
At SS the paths into the SRAMs had at least 138 ps of setup slack in the
baseline (450 ps on write data), and the read paths out of them at least
133 ps. The SRAMs were clocked 4 to 11 ps ahead of the mean register.

2 Fixes
=======

1. Chains by clock gate (commit 4290aa5). Each band half of a chain threads
   the flops of one clock net after another, as the tile's chains do, and
   both ends stay at the spine edge. The chains change clock net 96 times.
2. Hold cells (commit 6712caa). ``HB1xp67`` to ``HB4xp67`` leave the
   ``*xp*`` bar for the span of each hold repair call, at both levels. Hold
   repair chose them for 614 of its 645 buffers, and resized 53 input port
   buffers to them.
3. Early SRAM clock (commit 1ca7fd3). Each SRAM clock buffer hangs three tree
   levels above the leaf buffer nearest the SRAM, which clocks the SRAMs 74 to
   91 ps ahead of the mean register at SS. Two levels (45 to 54 ps ahead)
   left 24 SRAM hold buffers.

The routed partition after each change is given below. Slack is setup at SS
and hold at FF from the final report, and skew and insertion come from
``make part-clock``.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Shift
     - Ports
     - SRAM
     - Other
     - Hold cells
     - Utilization (%)
     - Setup (ps)
     - Hold (ps)
     - Skew (ps)
     - Insertion (ps)
   * - a2638f8
     - 28,880
     - 2,867
     - 1,059
     - 483
     - 14
     - 0
     - 57.2
     - +24.3
     - +8.1
     - 15.8
     - 219.9
   * - 4290aa5
     - 26,177
     - 54
     - 1,070
     - 524
     - 3
     - 0
     - 54.9
     - +17.9
     - +8.0
     - 15.3
     - 216.6
   * - 6712caa
     - 25,171
     - 47
     - 408
     - 179
     - 11
     - 614
     - 54.0
     - +30.0
     - +8.1
     - 13.6
     - 215.1
   * - 1ca7fd3
     - 24,941
     - 48
     - 426
     - 0
     - 2
     - 461
     - 53.8
     - +12.7
     - +8.2
     - 13.8
     - 218.5

Cells leave out taps and fill. The four columns after them split the hold
buffers by cause, and the hold cells are counted among them. The worst setup path of the last build lies in a filter lane
(``distance`` to ``square``), as in the baseline, and its slack moves by
more than 10 ps between builds that leave that logic alone. In the last
build the SRAM inputs keep at least 123 ps of setup slack at SS, the read
paths at least 204 ps, and the read paths' hold at FF at least 138 ps.

The tile, built on each partition's views, changes as follows. Its hold
repair put hold cells in place of 2,604 of its 2,636 buffers.

============ ====== ============ ====== ===== ===========
Build        Cells  Hold buffers Setup  Hold  Skew, clk
============ ====== ============ ====== ===== ===========
a2638f8      29,958 4,157        +40.2  +9.8  15.8
1ca7fd3      28,559 2,636        +56.5  +10.1 12.3
============ ====== ============ ====== ===== ===========

3 Checks on the last build
==========================

Scan shift passes at both levels (``make scan-shift-part``,
``make scan-shift-tile``) and the floorplan check passes (``make
part-check``, 27 items). The sign-off command was run on the partition with
``--only slack,electrical``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 106 s
   PASS  slack        36 of 36 items passed, 107 s
   figures: period_ns=0.937 setup_slack_ns=0.018792 hold_slack_ns=0.007716
   SIGNOFF PARTIAL plb_part (not signed off): 2 passed

Its worst slew is 225 ps at SS against 250 ps, on ``scan_in[0]``, whose
input buffer hold repair resized to ``HB1xp67`` and which drives about 70 um
to the first flop of chain 0. Flat timing (``make flat-timing`` with the
flow's own netlists and parasitics in place of the sign-off's) passes in
both modes: hold at FF +8.0 ps before and +8.4 ps after, setup at SS +24.4
ps before and +12.7 ps after.

4 Not done or not checked
=========================

* Utilization falls to 53.8%, under the 56 +- 2% band of the project's
  target check, because the outline stays as frozen. The target check and a
  whole sign-off were not run.
* Equivalence was not run. The changes only reorder the chains and add or
  resize buffers.
* The 426 port buffers follow from the 0 ps minimum port budgets, which were
  left as they are.
* Global routing of the partition overflowed by 1 track on one gcell edge
  after the second change and by 2 after the third (none before). The
  detailed router left no violation in any build.
* The scan wire between flops, measured at placement, grows from about 10,900
  to 20,200 um, since a clock net's flops spread over the whole band.

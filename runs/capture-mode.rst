..
   ===========================================================================
   capture-mode.rst
   Capture-mode timing at both levels, release 1.4
   ===========================================================================

============
Capture mode
============

Release 1.3 timed two modes. ``func`` held ``scan_mode`` and ``scan_en`` at
0, and ``shift`` held both at 1, so the capture cycle of a scan test (section
7.4 of the specification) was timed in no mode: not the reset bypass paths,
which carry ``rst_n`` and ``presetn`` straight to the synchronous resets of
both domains while ``scan_mode`` is 1, and not the switch of ``scan_en``
between shift and capture at any ``SE`` pin or clock gate test enable.
Release 1.4 adds ``capture`` to both levels' constraints, sign-off
configurations, locked limits, flat timing and hand-off set.

1 Constraints
=============

``capture`` sets ``scan_mode`` to 1 by case analysis and leaves ``scan_en``
free. Both clocks run at 10 ns. The constraints of each level are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``capture``
   * - ``scan_en``
     - input, 2 ns maximum and 0 ps minimum outside, against ``clk`` and, at
       the tile, against ``pclk`` too; the partition's group takes 4 ns and 0
       ps like every partition group in the test modes
   * - ``rst_n``, ``presetn`` (tile)
     - inputs, 2 ns and 0 ps, each against both clocks
   * - Stream and APB ports (tile)
     - the ``func`` budgets
   * - Scan ports
     - 2 ns and 0 ps (tile), the frozen minimum and 4 ns (partition)
   * - ``clk``/``pclk`` crossings
     - the ``func`` bound of 937 ps and no hold check, because the tester
       pulses one clock in each capture cycle
   * - Test inputs into the other clock's registers
     - bounded by the 10 ns test period after their outside delay, from the
       ports to each clock; hold is checked against the capturing
       register's own clock
   * - Reset crossings (sign-off configuration)
     - an entry of their own for ``capture``, as for ``shift``

2 Paths found and fixed
=======================

The first draft of the constraints was timed on the release 1.3 layout by
the tile's sign-off, timing checks only. Hold passed in ``capture`` at every
corner, but setup failed at all three:

::

   fail setup/capture/SS: -2.1546 ns (at least 0), presetn to u_apb_regs.rdata_q[7]$_SDFFE_PP0P_/D;
        10393 of 31292 endpoints miss

The crossing bound, given from clock to clock, also applied to the paths of
a test input timed against one clock into the other clock's registers, and
it counted the input's 2 ns outside delay and its reference clock's latency.
A bound given with ``-through`` the test inputs matched no path in the
sign-off's exceptions check (early run of the tile). The bound is therefore
given from the three test input ports to each clock, at the test period.

The least capture-mode hold on the release 1.3 layout was ``presetn`` into
the first flop of the ``presetn`` synchronizer in the ``clk`` domain
(``u_apb_reset_clk_sync``), +0.5 ps at FF. The tree stage now times the
reset pins in capture mode and puts hold cells only on the bypass input of
each reset multiplexer and on the D input of each synchronizer's first
flop, up to the repairs' 10 ps margin. With estimated wires it found the one
pin below, and added one SLVT hold cell there (``HB2xp67``):

::

   capture pads: u_apb_reset_clk_sync/first_stage$_DFF_P_/D -3.1 ps
   capture pads: u_apb_reset_clk_sync/first_stage$_DFF_P_/D +12.8 ps
   capture pads: u_core_reset_sync/u_bypass/A2 +32.9 ps
   capture pads: u_copy1.u_bypass/A2 +34.4 ps

The other 10 pins had 28.6 to 116.8 ps. The functional reset paths run
through the multiplexers' other input and keep their timing.

Flat timing read the partition outside delays of ``rst_n`` and ``scan_en``
in ``capture`` as "none" at first, because at a pin the earliest arrival of
a test input was its ``pclk`` one, which the partition's ``clk`` budgets do
not count. It now reads the outside delays with the ``clk`` references
alone, after its verdict and path reports.

3 Results
=========

The partition's layout is release 1.1's (GDS SHA-1 ``6ffbfde2...``). The
figures below come from the release run (run record "Release 1.4"): the
sign-off of both levels and flat timing with the sign-off's parasitics. The
development build of the same inputs, whose routed tile is the same, gave
the same flat timing figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - ``capture`` at SS
     - ``capture`` at FF
   * - Partition sign-off, slack
     - PASS (54 of 54 items, every mode and corner); setup +5,552.1 ps
     - hold +7.7 ps
   * - Tile sign-off, slack
     - PASS (54 of 54 items, every mode and corner); setup +672.2 ps
     - hold +5.3 ps
   * - Flat timing, four contexts
     - setup +672.1 ps
     - hold +7.7 ps
   * - ``rst_n`` into the partitions, outside delay
     - 2,582.5 to 2,607.5 ps (maximum 4,000)
     - 219.4 to 231.2 ps (minimum 129)
   * - ``scan_en`` into the partitions, outside delay
     - 2,205.7 to 2,383.4 ps (maximum 4,000)
     - 60.4 to 151.3 ps (minimum 0)

A first sign-off of the partition with the new constraints, before the
release, failed only its ``record`` check, since three modes time 41,182
endpoints against the 23,664 recorded for two; the release run recorded the
new figure. The early sign-off of both levels, which CI runs, passes with
the mode. The tile's worst hold slack of every mode is in ``capture`` at FF
(+5.3 ps, against +8.5 ps in ``func``).

4 Not checked
=============

No pattern was generated or simulated in capture mode. The scan shift
simulation (``make scan-shift-part scan-shift-tile``) still covers only the
chains. The capture-mode hold cells were placed from estimated wires and are
judged by the sign-off and flat timing above, not by the layout's own stage.

..
   ===========================================================================
   crossing-reset.rst
   Crossing acknowledges at a core reset, release 1.5
   ===========================================================================

==============
Crossing reset
==============

Release 1.4 could leave ``STATUS.idle`` at 1 on an enabled tile after a
core reset. A ``CTRL`` write of 1 from idle, followed 11 to 28 ns later by a
40 ns ``rst_n`` pulse, left every later read of ``STATUS`` at 0x00000001
while ``CTRL.enable`` read 1 and the resent configuration let beats in, until
the next ``CTRL`` write. A second ``rst_n`` pulse during the resend after a
first did the same. The same false report could set a sticky bit again after
software had cleared it. Release 1.5 mends the crossings, adds three checks
to the bench and rebuilds the tile from its RTL (run record "Release 1.5").

1 Cause
=======

``rst_n`` reaches the ``clk`` half of both crossings through the ``clk``
synchronizer, two or three ``clk`` edges after the pin, and the ``pclk`` half
through the ``pclk`` synchronizer, two or three ``pclk`` edges after it.
``presetn`` reaches them in the same order. For up to 30 ns the ``clk`` half
is in reset while the ``pclk`` half runs, and that reset cleared each
acknowledge at once.

* In the status crossing, a request that had toggled from 1 to 0 then read
  as acknowledged. The ``pclk`` half took a snapshot that was never
  captured: the held drained flag and events of the last real capture,
  taken while the core was still disabled, with a clean round trip, because
  the configuration crossing had also dropped its ``busy``. ``STATUS.idle``
  was set, and ``rst_n`` does not clear it.
* In the configuration crossing, ``in_flight`` and ``busy`` fell with
  nothing landed, so a configuration write could start a transfer into a
  ``clk`` half in reset. The ``pclk`` half's own reset then started the
  resend, so no port showed it.

2 Fix
=====

Each ``clk`` half now raises a flag (``down_q``) at the first edge of its
reset and clears its acknowledge two edges later. The flag crosses through
a synchronizer of its own. The crossings' 937 ps bound keeps it at least one
``clk`` period ahead of the cleared acknowledge at the ``pclk`` flops, so
the ``pclk`` half sees the flag no later than the acknowledge. While the
flag reads 1, the configuration crossing counts its transfer as in flight,
and the status crossing neither takes nor requests a snapshot, so a report
is taken whole or not at all. The sign-off configuration lists both flags
with the handshake toggles and says when the ``pclk`` side reads the held
snapshot. The specification (section 6.4) and the interface specification
(sections 5.3 and 7) state the result, including which events a core reset
loses.

The first version of the fix (commit bf533d4) had a fault of its own, found
by a phase sweep of 300 ``rst_n`` pulses in a simulation of the tile's ports.
The acknowledge now outlasted the request synchronizer's reset by two edges,
so the status crossing captured during the reset, with reset counts and
``drained`` = 1, and a ``pclk`` half that had not yet seen the flag could
copy that snapshot. 84 of the 300 pulses left ``idle`` at 1 with
``CTRL.enable`` at 1, against none on release 1.4 in the same sweep. The
configuration crossing's landing gate opened the same way. Capture and
landing now wait for the half to leave reset (commit 0efffa6). After that,
the same sweep found no capture inside a reset and no false ``idle``, and
the latest event lost before ``rst_n`` fell was 33.8 ns before the fall
(31.1 ns on release 1.4).

3 Bench
=======

Three checks were added to the ``reset_core`` run, since the bench already
has the sign-off's twelve runs. Each was run on release 1.4's RTL and on the
mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Check
     - Release 1.4
     - Mended
     - Notes
   * - ``idle`` = 0 while ``CTRL.enable`` = 1: ``rst_n`` swept 0 to 42 ``clk``
       cycles after a ``CTRL`` write at six handshake phases (258 points),
       and a second pulse swept 20 to 70 ns after a first at three phases
       (162 points)
     - 66 of 420 points wrong
     - 0 of 420
     - also catches the status crossing without its flag (47 points)
   * - A sticky bit cleared at the pclk edge at which calibration passes saw
       it set stays 0 through ``rst_n``, swept in ``clk`` steps over two
       ``pclk`` edges either side of the report (86 points)
     - 7 of 86 wrong
     - 0 of 86
     - orphan bit only; rests on the simulation being deterministic
   * - A ``CTRL`` write that waits for the resend is performed at ``pclk``
       edge 6 or 7 after ``rst_n`` rises, and ``crd_ready`` follows it (44
       points)
     - passes
     - 0 of 44
     - catches the configuration crossing with ``in_flight`` held at 0
       (44 of 44 wrong), which no run caught before

A typical message on release 1.4's RTL:

.. code-block:: text

   rst_n 12 clk cycles after a CTRL write at handshake phase 2: STATUS reads 1 with
   CTRL.enable at 1 after rst_n fall 1, expected 0

The ``reset_core`` run grew from 111 to 321 us of simulated time, and the
twelve runs together took 14 to 24 s in Verilator, depending on the load.
The sign-off's mutation check of the development build then caught every
drawn mutant but release 1.4's two tile survivors (31 and 108, formerly
107). Before the third check, ``in_flight`` held at 0 (mutant 105)
survived.

Two parts of the fix show at no port in a zero-delay simulation: the
configuration crossing's flag (writes already wait on the ``pclk`` copy of
``rst_n`` while it could act) and the two-edge wait before the acknowledge
clears (both signals cross identical synchronizers). Neither check can fail
without them.

4 Layout
========

The tile was built again from its RTL, which the requirements' rule for
changes after the freeze allows, so the crossing flags are placed and
routed like the rest of the spine. The partition is unchanged (GDS
``6ffbfde2...``). The rebuild needed four changes to the tile's flow:

* The scan stage stopped on ``u_copy0.pair_cutoff_q[22]``: the placer left
  12 flops that drive no partition pin within 40 um of ``u_part0``'s 32 pair
  cutoff copies, against 38 in release 1.4. Followers may now be pulled from
  60 um (two of the twelve pulled came from 44 and 46 um).
* The tree stage stopped with ODB-0370 where it put a scan input back on
  its register's own net, because the follower had been swapped to SLVT for
  a port window and held against resizing. The hold is now lifted for the
  reconnection.
* The tile's sign-off failed hold in ``capture`` at FF by 2.1 ps, ``presetn``
  into ``u_apb_reset_clk_sync/first_stage``, which the tree stage had
  padded to +11.0 ps with estimated wires before the leaf trim moved its
  clock. The ECO stage now measures the reset inputs again in capture mode
  on its extraction and pads those under the margin (four cells).
* Flat timing put ``rst_n`` of ``u_part2`` 0.2 ps under its 129 ps minimum
  at FF, with its reset stage at -9.2 ps from the mean and 22.1 ps of room
  at SS. Its target moved from -17 to -2 ps, which picks a slower buffer
  and puts the stage at -5.3 ps.

The rooms of the ``rst_n`` groups in flat timing of the development builds
are listed below (ps, ``func``, FF then SS).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Build
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - Release 1.4
     - +0.1 / +13.0
     - +3.1 / +10.5
     - +1.0 / +12.0
     - +2.7 / +14.8
   * - Rebuilt, target -17 ps
     - +4.1 / +18.8
     - +3.5 / +15.4
     - -0.2 / +22.1
     - +7.4 / +6.8
   * - Rebuilt, target -2 ps
     - +7.4 / +6.7
     - +3.7 / +15.0
     - +2.1 / +17.7
     - +3.7 / +19.5

The rebuilt spine holds 2,483 more cells than release 1.4's. Most are
repeaters: in release 1.4 the setup repair after the tree replaced 2,032
placement repeaters by 433 buffers, and in the rebuilt tile it took that
step back, since it lowered the worst slack (11.1 against 11.3 ps).
The tile's cells stay within 2% of release 1.3's.

5 Not checked
=============

* No check at the ports covers the configuration crossing's flag or the
  two-edge wait (section 3).
* The sticky-bit check covers the orphan bit only; the chunk and cut bits
  pass through the same held events.
* The extra synchronizer edge is never taken in simulation, so the bounds
  that allow it are accepted but never seen.

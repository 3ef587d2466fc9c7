..
   ===========================================================================
   README.rst
   Table of layout and sign-off runs
   ===========================================================================

====
Runs
====

Each run that reached a layout stage or a sign-off verdict is listed below, by
the commit whose scripts and RTL it used. Slack is in picoseconds, setup at SS
and hold at FF; overflow is global-route overflow in tracks; DRC counts router
markers and, where run, the kit deck's markers. Area is the die area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - partition, four lanes
     - 23601c1
     - detailed placement
     - -20.0
     - -90.2
     - not timed
     - not run
     - not run
     - 75.168 x 127.710
   * - partition, six lanes
     - 58627a2
     - final, GDS
     - +32.6
     - 0
     - +3.5
     - 2
     - 2 router, 21 deck (sampled)
     - 80.352 x 136.620
   * - partition, fixes
     - 443e9be
     - sign-off, SIGNOFF PASS
     - +42.2
     - 0
     - +6.3
     - 1
     - 0
     - 79.920 x 135.810
   * - tile, placed partition views
     - 51e0d7b
     - detailed placement
     - -22.5
     - -39.8
     - not timed
     - not run
     - not run
     - 219.888 x 263.520
   * - tile, routed partition views
     - b35cd5a
     - whole sign-off, SIGNOFF FAIL
     - +36.4
     - 0
     - +1.4
     - 34 (M2)
     - 0 router
     - 233.712 x 279.990
   * - tile, new grid and reset bypass, ``--only`` all but mutants and drc
     - ff862fc
     - sign-off, crossings, equiv and rtl pass; IR refused the feed points
     - +45.8
     - 0
     - +8.9
     - not kept
     - 0 router
     - 233.712 x 279.990
   * - tile, centred M9 straps, ``--only power,ir``
     - 4250ba9
     - IR 1.62% VDD, 1.26% VSS
     - not timed
     - not timed
     - not timed
     - 1
     - 0 router
     - 233.712 x 279.990
   * - both levels, clean checkout, ``make signoff``
     - b1182a1
     - SIGNOFF PASS at both levels; partition insertion 220.5 ps in the target check
     - +42.2 / +24.2
     - 0
     - +6.3 / +8.4
     - not kept
     - 0
     - partition and tile as frozen
   * - both levels, clean checkout, ``make signoff``
     - de65505
     - partition FAIL: design, 14 bench runs
     - +32.2 (partition)
     - 0
     - +6.7 (partition)
     - 0
     - 0
     - partition and tile as frozen
   * - both levels, clean checkout, ``make signoff``
     - 8129726
     - SIGNOFF PASS at both levels, every own check passes
     - +32.2 / +56.1
     - 0
     - +6.7 / +7.6
     - 0 / 2
     - 0
     - partition and tile as frozen
   * - tile, inverted pass-through registers, eight checks (``--only``)
     - 9ce5f45
     - PARTIAL: size, structure, equiv, crossings, rtl, electrical, slack, clocks pass
     - +43.2
     - 0
     - +7.1
     - 37
     - 0
     - tile as frozen
   * - both levels, clean checkout, ``make signoff``
     - 9ce5f45
     - SIGNOFF PASS at both levels, every own check passes
     - +32.2 / +43.2
     - 0
     - +6.7 / +7.1
     - 0 / 37
     - 0
     - partition and tile as frozen
   * - both levels, release bars (``--release``) on the build of 9ce5f45
     - 3b7376d
     - SIGNOFF PASS at both levels
     - +32.2 / +43.2
     - 0
     - +6.7 / +7.1
     - 0 / 37
     - 0
     - partition and tile as frozen
   * - tile, scan chains by clock gate, density 0.45, development build
     - 742d624
     - final, GDS; flow reports only
     - +53.0
     - 0
     - +10.1
     - 0
     - 0 router
     - tile as frozen
   * - tile, input buffers kept, development build, eight checks (``--only``)
     - a52f1ab
     - PARTIAL: size, placement, electrical, slack, routing, clocks, goals pass; flat timing passes
     - +40.2 (flow)
     - 0
     - +9.8 (flow)
     - 0
     - 0 router
     - tile as frozen
   * - both levels, clean checkout, ``make signoff``
     - 1c856c2
     - partition SIGNOFF PASS; tile FAIL: design, 13 bench runs (at most 12)
     - +32.2 (partition)
     - 0
     - +6.7 (partition)
     - 0 / 0
     - 0
     - partition and tile as frozen
   * - both levels, clean checkout, ``make signoff``
     - f05227b
     - SIGNOFF PASS at both levels; every project check passes
     - +32.2 / +47.1
     - 0
     - +6.7 / +7.7
     - 0 / 0
     - 0
     - partition and tile as frozen
   * - both levels, clean checkout, ``make signoff``, then ``--release`` at each level (release try)
     - 6c0fac1
     - SIGNOFF PASS at both levels, release bars too; every project check passes
     - +32.2 / +47.1
     - 0
     - +6.7 / +7.7
     - 0 / 0
     - 0
     - partition and tile as frozen
   * - release 1.0: clean checkout, ``make signoff``, then ``--release`` at each level
     - d35330b
     - SIGNOFF PASS at both levels, release bars too; every project check passes
     - +32.2 / +47.1
     - 0
     - +6.7 / +7.7
     - 0 / 0
     - 0
     - partition and tile as frozen
   * - partition, chains by clock gate, hold cells, early SRAM clock, development build, with the tile on its views
     - 1ca7fd3
     - final, GDS; partition PARTIAL (``--only slack,electrical``): both pass
     - +18.8 / +56.5 (flow)
     - 0
     - +7.7 / +10.1 (flow)
     - 2 / 0
     - 0 router
     - partition and tile as frozen
   * - tile, early ingress clock, development build, two checks (``--only``)
     - 4a7c87e
     - PARTIAL: slack, electrical pass
     - +61.4
     - 0
     - +7.5
     - 0
     - 0 router
     - tile as frozen
   * - release 1.1: clean checkout, ``make signoff``; ``--release`` at each level at 53e3765 on the same files
     - 75a29cd
     - SIGNOFF PASS at both levels; every project check passes
     - +39.1 / +58.7
     - 0
     - +7.7 / +9.1
     - 0 / 0
     - 0
     - 9,930 / 62,313
   * - tile, drop-count ECO, development build without the port pad, six checks (``--only``)
     - 7d59773
     - PARTIAL: frozen, slack, electrical, clocks, parasitics, corners pass; flat timing finds ``stat_idle`` of ``u_part2`` 1.0 ps under its minimum
     - +40.1
     - 0
     - +9.1
     - not run
     - 0 router
     - tile as frozen
   * - tile, drop-count ECO with the port pad, development build, whole sign-off
     - 19f1792
     - SIGNOFF FAIL on ``record`` alone (no recorded figures yet); the other 30 checks pass
     - +40.1
     - 0
     - +9.1
     - not run
     - 0
     - tile as frozen
   * - release 1.2: clean checkout, ``make signoff`` with the drop-count ECO; ``--release`` at each level at 7ad78cc on the same files
     - 14ff429
     - SIGNOFF PASS at the partition and the ECO'd tile; every project check passes
     - +39.1 / +40.1
     - 0
     - +7.7 / +9.1
     - 0 / not run
     - 0
     - 9,930 / 62,313
   * - tile release 1.3, trials 1 to 10 of run record "Budget closure": layout to final stage, flat timing on the layout's extraction
     - 3b2a8aa to 4c7b0f7
     - final stage; flat timing clean in every trial; partition windows as in the record
     - +5.0 to +31.4 (flat)
     - 0
     - +8.5 (flat)
     - 0
     - 0 router
     - 232.416 x 268.110
   * - tile release 1.3, development build of trial 9's flow, whole sign-off
     - c7c2d8b
     - SIGNOFF FAIL on ``record`` alone (no recorded figures of the rebuilt tile yet); the other 29 checks pass, DRC included; flat timing on its parasitics as in the release
     - +58.6
     - 0
     - +4.8
     - not run
     - 0
     - 62,313
   * - release 1.3: clean checkout, ``make signoff``; ``--release`` at each level
     - bb4720f
     - SIGNOFF PASS at both levels; project checks pass but the targets check (tile ``clk`` skew 45.8 ps against 30 ps); ``--release`` at 4327c65: PASS at both levels, nothing open
     - +39.1 / +58.6
     - 0
     - +7.7 / +4.8
     - 0 / not run
     - 0
     - 9,930 / 62,313
   * - tile release 1.3 layout, ``capture`` mode, first draft of 890a178's constraints: sign-off, timing checks only
     - e0b4a0a with the draft constraints
     - ``slack`` FAIL in ``capture`` setup only (crossing bound on the test inputs, 10,393 endpoints); hold passes in every mode
     - -2,154.6 (``capture``)
     - 
     - +0.5 (``capture``)
     - not run
     - not run
     - 62,313
   * - partition, release 1.1 layout with the ``capture`` constraints of 890a178, whole sign-off
     - 890a178
     - SIGNOFF FAIL on ``record`` alone (41,182 timed endpoints against 23,664 recorded for two modes); 28 checks pass, DRC included
     - +39.1
     - 0
     - +7.7
     - 0
     - 0
     - 9,930
   * - tile release 1.4, clock trials of run record "Clock tree 1.4": layout to the ECO stage, layout's own timing
     - 8d6b41c with the trials' offsets
     - ECO stage; skew 24.4 to 27.1 ps as trimmed; ``rst_n`` windows as in the record
     - -3.9 to +7.1
     - 0
     - -0.7 to +7.9
     - 0
     - 106 router (as in release 1.3)
     - 232.416 x 268.110
   * - tile release 1.4, development build, whole sign-off stopped after 25 checks passed (DRC and mutants left to the release run); flat timing and targets on its parasitics
     - 32b080a
     - 25 checks PASS (``slack`` 54 of 54, ``clocks``, ``sdc``, ``crossings``, ``gatesim``); flat timing clean in three modes; targets pass
     - +38.5 (flat)
     - 0
     - +7.7 (flat)
     - not run
     - not run
     - 62,313
   * - release 1.4: clean checkout, ``make signoff``; ``--release`` at each level at 2f40f2c on the same files
     - af03de6
     - SIGNOFF PASS at both levels in three modes; every project check passes (exit 0); ``--release``: PASS at both levels, nothing open
     - +39.1 / +50.1
     - 0
     - +7.7 / +5.3
     - 0 / not run
     - 0
     - 9,930 / 62,313
   * - tile release 1.5, development build, first crossing mend (bf533d4) with the scan stitch's 60 um pull (56270b1): layout to GDS; sign-off ``crossings``, ``electrical``, ``slack``
     - 56270b1
     - final, GDS; the three checks PASS
     - +31.7
     - 0
     - +3.3
     - 0
     - 0 router
     - 62,313
   * - tile release 1.5, development build with capture and landing gated by the reset (0efffa6): layout to GDS; sign-off without function checks and DRC
     - 0efffa6
     - 21 checks PASS; ``slack`` FAIL on ``capture`` hold at FF, ``presetn`` into ``u_apb_reset_clk_sync/first_stage`` (-2.1 ps)
     - +47.3
     - 0
     - -2.1 (``capture``)
     - 0
     - 0 router
     - 62,313
   * - tile release 1.5, development build with the ECO stage's capture pads (ff4bf40): sign-off ``slack``, ``electrical``; flat timing and budget table
     - ff4bf40
     - both PASS; flat timing clean; ``rst_n`` of ``u_part2`` 0.2 ps under its FF minimum in the budget table
     - +47.3
     - 0
     - +8.0
     - 0
     - 0 router
     - 62,313
   * - tile release 1.5, development build with ``u_part2``'s reset stage later (89c6fc7): sign-off ``slack``, ``electrical``; flat timing and budget table
     - 89c6fc7
     - both PASS; flat timing clean; every partition port group inside, least room +2.1 ps at FF
     - +47.7
     - 0
     - +8.1
     - 0
     - 0 router
     - 62,313
   * - release 1.5: clean checkout, ``make signoff``; the tile's ``--release`` at 7905556 on the same files
     - 89c6fc7
     - SIGNOFF PASS at both levels in three modes; every project check passes (exit 0); tile ``--release``: PASS (30 checks), nothing open; partition bars not run again
     - +39.1 / +47.7
     - 0
     - +7.7 / +8.1
     - 0 / not run
     - 0
     - 9,930 / 62,313

The records beside this table give the cause and fix of the runs that decided
something: "First synthesis and the lane count", "Partition layout sign-off,
first two runs", "Tile sign-off, first run", "Tile closure", "Tile
size", "Release bars", "Tile global-route overflow", "Cell growth", "Clock
insertion", "DRC coverage", "Release 1.0", "Partition hold buffers", "Ingress clock", "Area recovery", "Release 1.1", "Drop-count ECO",
"Release 1.2", "Budget closure", "Release 1.3", "Capture mode", "Clock
tree 1.4", "Release 1.4", "Crossing reset" and "Release 1.5". Where two
figures stand in one cell, the first is the partition's and the second the
tile's. The excerpts folder holds the
verdict lines of the whole sign-off runs, and the recorded figures of the
partition stand in the record file of the sign-off command.

..
   ===========================================================================
   release-1.0.rst
   Release run of version 1.0
   ===========================================================================

===========
Release 1.0
===========

Release 1.0 is commit d35330b (tag ``v1.0``). Its run was made from a clean
clone of that commit, with ``build/`` a link to an empty folder, on 15 cores:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record
   signoff run signoff/plb_part.toml --release -j 6 --out build/signoff-rel-part
   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile
   make handoff

``make signoff`` exited 0 after 4059 s (68 minutes): it
built both levels from the RTL to merged GDS, ran the sign-off command on
each, the project's own checks and the hand-off set. Both release runs
passed with nothing open. ``make handoff`` then rewrote only
``power_ir.rst``, which it writes on every run, and printed the manifest below.

The routed DEF files are equal byte for byte to those of the release runs of
commits f05227b and 6c0fac1 (SHA-1 ``f59f2fe6...`` for the partition,
``545ed33f...`` for the tile), so every layout figure of those runs holds
for this one.

1 An earlier release try
========================

The same run was first made at commit 6c0fac1. ``make signoff`` passed, and
so did the partition's release run, with the figures below. Reading the
hand-off set's port budget table then showed that the outside-delay table
of flat timing read the ``clk`` hold uncertainty as -27.0 ps at FF and
-4.6 ps at SS, where the constraints set 10 ps. OpenSTA adds the
reconvergence credit to a check's required time as a signed term, negative
for hold, and the script took it off with the wrong sign, so every output's
hold outside delay came out 37 ps too low at FF (the replay outputs at 41 to
48 ps under the 0 ps minimum, against 4.1 to 10.7 ps after the fix).
Commit d9d2caf corrects the sign; the flat timing verdicts and every
other figure are unchanged, and the table now reads 10.0 ps at both corners.
The release was made again from the corrected commit. The tile's release
run of 6c0fac1 passed as well (SIGNOFF PASS plb_tile: 30 passed).

2 Verdict lines
===============

``make signoff``:

.. code-block:: text

   signoff run signoff/plb_part.toml -j 6 --record
   SIGNOFF PASS plb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/plb_tile.toml -j 4 --record
   SIGNOFF PASS plb_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars:

.. code-block:: text

   signoff run signoff/plb_part.toml --release -j 6 --out build/signoff-rel-part
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The notes of each run are in ``runs/excerpts/plb_part-signoff.txt`` and
``runs/excerpts/plb_tile-signoff.txt``.

3 Project checks
================

.. code-block:: text

   level                   part (plb_part)
   scan flops              6467
   chain      flops    output  compared  result
   0           1616      true      5108  pass
   1           1617  inverted      5107  pass
   2           1617  inverted      5107  pass
   3           1617  inverted      5107  pass
   scan shift: PASS
   level                   tile (plb_tile)
   scan flops              35457
   chain      flops    output  compared  result
   0           4403  inverted     31311  pass
   1           4407  inverted     31307  pass
   2           4405  inverted     31309  pass
   3           4405  inverted     31309  pass
   4           4403  inverted     31311  pass
   5           4408      true     31306  pass
   6           4406      true     31308  pass
   7           4406      true     31308  pass
   8            214      true     35500  pass
   scan shift: PASS
   BENCH PASS
   flat timing func SS: setup 32.3 ps (0.0), hold 25.5 ps (0.0), propagated clocks: PASS
   flat timing func FF: setup 227.9 ps (0.0), hold 6.7 ps (0.0), propagated clocks: PASS
   flat timing shift SS: setup 678.4 ps (0.0), hold 25.5 ps (0.0), propagated clocks: PASS
   flat timing shift FF: setup 816.0 ps (0.0), hold 6.7 ps (0.0), propagated clocks: PASS
   bump sources: PASS: 441 feed points match the bump plan
   target            level                     measured         limit  result note
   utilization       partition                   57.2 %     56 +- 2 %  pass   4748 um2 of cells over 8305 um2
   plain channel     tile                      8.190 um      <= 10 um  pass   u_part0 to u_part2
   plain channel     tile                      8.190 um      <= 10 um  pass   u_part1 to u_part3
   SLVT share        partition                    5.8 %       <= 32 %  pass   cells: 1687 of 28880
   SLVT share        tile                         3.1 %       <= 32 %  pass   top cells: 935 of 29958
   SLVT share        tile                         5.3 %       <= 32 %  pass   with 4 partitions: 7683 of 145478
   clock tree        partition                  14.5 ps      <= 30 ps  pass   clk skew
   clock tree        partition                 218.1 ps     <= 220 ps  pass   clk insertion
   clock tree        tile                       24.3 ps      <= 30 ps  pass   clk skew, partition pins at +218.1 ps
   clock tree        tile                        8.1 ps      <= 30 ps  pass   pclk skew
   IR drop           partition                   0.53 %        <= 1 %  pass   build/signoff/plb_part/report.json
   IR drop           tile                        1.63 %        <= 2 %  pass   build/signoff/plb_tile/report.json
   IR drop           both                        2.16 %        <= 3 %  pass   levels added
   
   check targets: PASS
   sdc read-back: PASS: build/handoff/plb_part_func.sdc
   sdc read-back: PASS: build/handoff/plb_part_shift.sdc
   sdc read-back: PASS: build/handoff/plb_tile_func.sdc
   sdc read-back: PASS: build/handoff/plb_tile_shift.sdc

4 Figures recorded
==================

``--record`` wrote the figures below into ``runs/signoff.csv``; they equal
those of the release run of commit f05227b.

.. code-block:: text

   figures: bench_pairs_per_kcycle=342.5 bench_longest_stall_cycles=16 synth_cells=21824 die_area_um2=10854 core_area_um2=10752 cell_area_um2=4689.7 wire_length_um=1.6954e+05 power_mw=27.44 period_ns=0.937 setup_slack_ns=0.032182 hold_slack_ns=0.006651 timed_endpoints=26864 exceptions=2 excepted_endpoints=0
   figures: bench_pairs_per_kcycle=342.5 bench_longest_stall_cycles=16 synth_cells=18075 die_area_um2=65437 core_area_um2=20562 cell_area_um2=5507.1 wire_length_um=4.55e+05 power_mw=117.94 period_ns=0.937 setup_slack_ns=0.047077 hold_slack_ns=0.007704 timed_endpoints=43086 exceptions=12 excepted_endpoints=1780 max_delays_ns=10.937

5 Manifest
==========

.. code-block:: text

   revision d35330b
   file                         sha1                                     source
   plb_part.gds                 b040125a702dc50db975883bd80de222ccfce08a build/part/final.gds
   plb_part.lef                 9dccd11e4b4b694f67da69211e2a1379194c0d81 build/views/plb_part.lef
   plb_part_ss.lib              ccbec1449db31c7f9f43a929495d37f7fcd44125 build/views/plb_part_ss.lib
   plb_part_tt.lib              abaad24a080ca4f80a3d48f52a65a63f79c80e31 build/views/plb_part_tt.lib
   plb_part_ff.lib              ff297d9208cab3facfc0f2a6b92f5825452186dc build/views/plb_part_ff.lib
   plb_part.v                   0aa898bbd2c2ffa1c1a75522b87fce3308f2b455 build/part/final.v
   plb_part.spef                b49c646a58c5d21df4bad1f9056236ead4310d02 build/part/final.spef
   plb_part_pin_order.csv       3ba21e24d2c16ed07f138370cac0e869dd203a77 flow/part/pin_order.csv
   plb_tile.gds                 9e2def4389751cfa2a14940e98cc6aa872b0c99a build/tile/final.gds
   plb_tile.v                   4af8bfda1aea00e191adec7c76e5c55f7a83ebe0 build/tile/final.v
   plb_tile.spef                880f46fe59d1b4c5aa1eb7cfb07295f14e9829d1 build/tile/final.spef
   plb_tile_pin_order.csv       6234fe74c13e48bd02f351e2c9da629cfc6b0f9c flow/tile/pin_order.csv
   flat_timing_summary.rpt      bae3a1226d80e1ca652227687ce87a8bf58eb4b5 build/checks/flat/summary.rpt
   flat_timing_func_SS.rpt      e4f0954d313f6d4f1dbaf43caf85a6481a2264dc build/checks/flat/func_SS.rpt
   flat_timing_func_FF.rpt      687df54d3ccb895ba8048f1af572be4c1ba2441c build/checks/flat/func_FF.rpt
   flat_timing_shift_SS.rpt     30072a5c052edc5fdfad45772f8f812edb91b5db build/checks/flat/shift_SS.rpt
   flat_timing_shift_FF.rpt     7535ff1b44ed71be0268221b8c17ccc94e11ae02 build/checks/flat/shift_FF.rpt
   plb_tile.lef                 c600acc900194ec3a00e9f0c1141ff324bea954f build/tile/final.odb
   plb_tile_ss.lib              88eab4e7adfeed0c439ee489349fee6a92f81a19 build/tile/final.odb with build/views/plb_part_ss.lib
   plb_tile_tt.lib              353a80f49e0047d207a9ae0227a3ba5ad0a83c4d build/tile/final.odb with build/views/plb_part_tt.lib
   plb_tile_ff.lib              e481538b59ed5d0a74ac19e8eb4b09c536045705 build/tile/final.odb with build/views/plb_part_ff.lib
   plb_part_func.sdc            47a4f2d2282dc637cdef2cdb38d60b0aaf713376 constraints/plb_part.sdc on build/part/final.odb
   plb_part_shift.sdc           b9d7386695fefc363c20ac2450641d7a182bb9b7 constraints/plb_part.sdc on build/part/final.odb
   plb_tile_func.sdc            e67cc9ae2b8f3378a2131a91f4b8c3e9623ae651 constraints/plb_tile.sdc on build/tile/final.odb
   plb_tile_shift.sdc           8ed99cfe2e0c237eb0f676e1f5fa84911251b22c constraints/plb_tile.sdc on build/tile/final.odb
   plb_pin_tables.rst           15dcfad5e01f5b732eaadc40d4b7e70be337d41f flow/part/pin_order.csv flow/tile/pin_order.csv with the abstracts
   port_budgets.rst             b1f1c260b07b824bedb8ea324e4b51c0e1057d1e hand-off SDC files with build/checks/flat
   clock_latency.rst            f445a9f4f720a10f87f41f8b3c2d01215d57c3a9 the timing views of both levels
   power_ir.rst                 e707bb8d9f80c8a86ff8289bc5558b68cb9914d1 build/signoff/plb_part/report.json build/signoff/plb_tile/report.json build/tile/1_floorplan_plan.json

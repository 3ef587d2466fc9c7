..
   ===========================================================================
   release-1.2.rst
   Release run of version 1.2
   ===========================================================================

===========
Release 1.2
===========

Release 1.2 is release 1.1 with the drop-count ECO of run record "Drop-count
ECO". Its sign-off run was made from a clean clone of commit 14ff429, with
``build/`` a link to an empty folder, on 15 cores that DRC runs of further
seeds shared:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

``make signoff`` exited 0 after 4349 s (72 minutes). It built the partition
and release 1.1's tile from the RTL to merged GDS, applied the patches of
``eco/`` to a copy, synthesized it and ran the ECO's stages on the routed
tile, ran the sign-off command on the partition and on the ECO'd tile, the
project's own checks and the hand-off set. Release 1.1's two GDS files came
out equal to those of release 1.1 byte for byte (SHA-1 ``6ffbfde2...`` and
``96b7f496...``), so the frozen design and its scripts still build the ECO's
start.

The commits after 14ff429 add the recorded figures, documents and records;
none of them is an input of the build. The release bars were run at commit
7ad78cc, in the same clone, whose build folder held the files of the run
above.

1 Verdict lines
===============

``make signoff``:

.. code-block:: text

   signoff run signoff/plb_part.toml -j 6 --record
   SIGNOFF PASS plb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/plb_tile_eco.toml -j 4 --record
   SIGNOFF PASS plb_tile-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Release bars, at commit 7ad78cc:

.. code-block:: text

   signoff run signoff/plb_part.toml --release -j 6 --out build/signoff-rel-part
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/plb_tile_eco.toml --release -j 4 --out build/signoff-rel-tile
   PASS  lock         1 of 1 items passed, 0 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plb_tile-eco: 31 passed; not applicable: antenna, rebuilt, faults

The notes of each run are in ``runs/excerpts/plb_part-signoff.txt`` and
``runs/excerpts/plb_tile-eco-signoff.txt``. The ECO's ``frozen`` check
passed with the 101 names of its except list, ``goals`` with all ten goals
(eight of the ECO and the tile's two locked goals), and ``levels`` on the
partition's run above.

2 Project checks
================

The project's checks printed the lines below, in this order: scan shift of
the partition and of the ECO'd tile, the four-state run of the frozen RTL
and of the patched copy, the offsets under the ECO's two gates, flat
timing, the bump feed points of both tile configurations, the targets and
the read-back of the hand-off constraints. Before the sign-off, the except
list was checked against the patch's change list.

.. code-block:: text

   eco except: PASS: signoff/plb_tile_eco.toml lists the changes (1 removed, 3 clock, 97 register)
   level                   part (plb_part)
   scan flops              5668
   chain      flops    output  compared  result
   0           1417  inverted      4508  pass
   1           1417  inverted      4508  pass
   2           1417  inverted      4508  pass
   3           1417  inverted      4508  pass
   scan shift: PASS
   level                   tile (plb_tile)
   scan flops              32354
   chain      flops    output  compared  result
   0           4014      true     28597  pass
   1           4014      true     28597  pass
   2           4014      true     28597  pass
   3           4014      true     28597  pass
   4           4013  inverted     28598  pass
   5           4013  inverted     28598  pass
   6           4013  inverted     28598  pass
   7           4013  inverted     28598  pass
   8            246      true     32365  pass
   scan shift: PASS
   BENCH PASS
   BENCH PASS
   largest offset from a gate's mean       6.0   target  10.0  met
   flat timing func SS: setup 38.5 ps (0.0), hold 22.8 ps (0.0), propagated clocks: PASS
   flat timing func FF: setup 225.8 ps (0.0), hold 7.7 ps (0.0), propagated clocks: PASS
   flat timing shift SS: setup 682.1 ps (0.0), hold 22.8 ps (0.0), propagated clocks: PASS
   flat timing shift FF: setup 816.5 ps (0.0), hold 7.7 ps (0.0), propagated clocks: PASS
   bump sources: PASS: 441 feed points match the bump plan
   bump sources: PASS: 441 feed points match the bump plan
   check targets: PASS
   sdc read-back: PASS: build/handoff/plb_part_func.sdc
   sdc read-back: PASS: build/handoff/plb_part_shift.sdc
   sdc read-back: PASS: build/handoff/plb_tile_func.sdc
   sdc read-back: PASS: build/handoff/plb_tile_shift.sdc

The targets' lines stand in ``runs/excerpts/targets.txt`` and the hand-off
budget table in ``runs/excerpts/port-budgets.rst``. The eight ``clk`` chains
of the tile hold 4,013 or 4,014 flops each, and the ``pclk`` chain 246.

3 Figures recorded
==================

``--record`` wrote the figures below into ``runs/signoff.csv``; the
partition's equal release 1.1's.

.. code-block:: text

   figures: bench_pairs_per_kcycle=342.3 bench_longest_stall_cycles=19 synth_cells=20536 die_area_um2=9930.4 core_area_um2=9833.2 cell_area_um2=4021.3 wire_length_um=1.5833e+05 power_mw=27.211 period_ns=0.937 setup_slack_ns=0.03913 hold_slack_ns=0.007706 timed_endpoints=23664 exceptions=2 excepted_endpoints=0
   figures: bench_pairs_per_kcycle=342.3 bench_longest_stall_cycles=19 synth_cells=18350 die_area_um2=62313 core_area_um2=21196 cell_area_um2=5419.5 wire_length_um=4.5473e+05 power_mw=117.31 period_ns=0.937 setup_slack_ns=0.040075 hold_slack_ns=0.009115 timed_endpoints=43458 exceptions=12 excepted_endpoints=2030 max_delays_ns=10.937

4 Manifest
==========

The hand-off manifest of the clean run is below. Its revision reads
``14ff429-dirty``, since ``--record`` had rewritten ``runs/signoff.csv``.

.. code-block:: text

   revision 14ff429-dirty
   file                         sha1                                     source
   plb_part.gds                 6ffbfde21c95dd9991774730647388e30bc2f625 build/part/final.gds
   plb_part.lef                 232be08bffb6d8d53f389ec6cb9e21bdaf8e1be6 build/views/plb_part.lef
   plb_part_ss.lib              8fcfa4bf938ed768e4463859a8e8c1f3f9399abf build/views/plb_part_ss.lib
   plb_part_tt.lib              dbb396f97a08d250cdba9bbfe840c89ad37bef7e build/views/plb_part_tt.lib
   plb_part_ff.lib              b7e18d3a02ab78b44f1232a9286eb36144d68449 build/views/plb_part_ff.lib
   plb_part.v                   1c36589c383e036f5169183801994e0cb1f7e708 build/part/final.v
   plb_part.spef                87fcd73887c7149ceffac5dd3a0a0ed151f2d3b2 build/part/final.spef
   plb_part_pin_order.csv       a17b634333db0edabaeabbfa07e9ff8357ade6c4 flow/part/pin_order.csv
   plb_tile.gds                 ceffe68643d42ba2e78c98a3a3fbb85737ec78e8 build/eco/final.gds
   plb_tile.v                   ed406e499d71c8f0c1924c8e61c036ce480a00f4 build/eco/final.v
   plb_tile.spef                45da917d80862e54e5171ad578c91ecf035610eb build/eco/final.spef
   plb_tile_pin_order.csv       54647c7650cd39140a8c0393395ee202b2940fcc flow/tile/pin_order.csv
   flat_timing_summary.rpt      4b35edd6ce0e2c3c71aee5a7b369518d7cf908b7 build/checks/flat/summary.rpt
   flat_timing_func_SS.rpt      237d1fcb42630c35ffd192a717757d0ee11f01d8 build/checks/flat/func_SS.rpt
   flat_timing_func_FF.rpt      1a4af19d415dbebb65f2e483bd81f29535246a3c build/checks/flat/func_FF.rpt
   flat_timing_shift_SS.rpt     4193263d41add15c3fb4ef9f582f9ec8c7a0250b build/checks/flat/shift_SS.rpt
   flat_timing_shift_FF.rpt     51ba51a876219da7c9b628a6d8b1d6ecd06f7b89 build/checks/flat/shift_FF.rpt
   plb_tile.lef                 3f78b91fa91d68d6bf79dd667bb52693b2fb4549 build/eco/final.odb
   plb_tile_ss.lib              2ebf3cee6b520a874b35e84fd819ba800aaa52cc build/eco/final.odb with build/views/plb_part_ss.lib
   plb_tile_tt.lib              e51d16daf2ce62698b1696fbd26e8355fd58f7e9 build/eco/final.odb with build/views/plb_part_tt.lib
   plb_tile_ff.lib              bffd0e470c0b542009a4cc3bc62b8c1daa43bb8e build/eco/final.odb with build/views/plb_part_ff.lib
   plb_part_func.sdc            766f3027b470d47fe4effed175696c3311b80476 constraints/plb_part.sdc on build/part/final.odb
   plb_part_shift.sdc           4e5d039ce23e72628f1ea632d4af897c5d099e3e constraints/plb_part.sdc on build/part/final.odb
   plb_tile_func.sdc            9db6451b4ba35e761f9fabed1e9241ef9ad8f66c constraints/plb_tile.sdc on build/eco/final.odb
   plb_tile_shift.sdc           ae8d8984e3af78b79dc2a09625e21b01eed099e2 constraints/plb_tile.sdc on build/eco/final.odb
   plb_pin_tables.rst           43ad591ebda29791fc658f829f64de6720193a29 flow/part/pin_order.csv flow/tile/pin_order.csv with the abstracts
   port_budgets.rst             503bdf24c828a0ad17f5343f8e91d2d8fa34de4b hand-off SDC files with build/checks/flat
   clock_latency.rst            9e5f97e943b779eabd3185de518917b9f33d9955 the timing views of both levels
   power_ir.rst                 96a60065b6af203ac9fa0bbd55e957a806db3a09 build/signoff/plb_part/report.json build/signoff/plb_tile-eco/report.json build/tile/1_floorplan_plan.json

The manifest of a second build of the same inputs, the development build
made before the clean run in another checkout, with its own whole sign-off
of the ECO'd tile (SIGNOFF PASS, 31 passed, at commit e9884cd) and its own
flat timing, lists the same SHA-1 for all 29 files, both GDS files, the
netlists, SPEF files, views, constraints and tables included. Only the
revision line differs.

CI (``.ci/run`` from a clean clone of f1d2759, with an empty home folder)
passed: 10 passed, 0 failed, in about 9 minutes. Its two new steps run the
ECO planner's and except-list writer's tests and the design, bench and
coverage checks of the patched copy.

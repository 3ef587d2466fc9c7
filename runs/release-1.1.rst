..
   ===========================================================================
   release-1.1.rst
   Release run of version 1.1
   ===========================================================================

===========
Release 1.1
===========

Release 1.1 is the area recovery of run record "Area recovery". Its sign-off
run was made from a clean clone of commit 75a29cd, with ``build/`` a link to
an empty folder, on 15 cores that DRC runs of further seeds shared:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--record

``make signoff`` exited 0 after 3555 s (59 minutes): it built both levels
from the RTL to merged GDS, ran the sign-off command on each, the project's
own checks and the hand-off set. The routed DEF files (SHA-1 ``973a53fd...``
for the partition, ``f2260bab...`` for the tile) and both merged GDS files
(``6ffbfde2...``, ``96b7f496...``) equal those of the development build of
the same inputs byte for byte, and so do both netlists and SPEF files and the
partition's LEF and Liberty views.

The commits after 75a29cd add the surviving mutants' rows to
``signoff/pending`` (commit 4113825), the figures that ``--record`` wrote,
documents and records; none of them is an input of the build. The release
bars and the hand-off set were then run at commit 53e3765, in a clone whose
build folder held the files of the run above:

.. code-block:: text

   signoff run signoff/plb_part.toml --release -j 6 --out build/signoff-rel-part
   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile
   make handoff

1 Verdict lines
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
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS plb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/plb_tile.toml --release -j 4 --out build/signoff-rel-tile
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS plb_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The notes of each run are in ``runs/excerpts/plb_part-signoff.txt`` and
``runs/excerpts/plb_tile-signoff.txt``.

2 Project checks
================

.. code-block:: text

   level                   part (plb_part)
   scan flops              5668
   chain      flops    output  compared  result
   0           1417      true      4508  pass
   1           1417  inverted      4508  pass
   2           1417  inverted      4508  pass
   3           1417  inverted      4508  pass
   scan shift: PASS
   level                   tile (plb_tile)
   scan flops              32257
   chain      flops    output  compared  result
   0           4004      true     28510  pass
   1           4009  inverted     28505  pass
   2           4005  inverted     28509  pass
   3           4005  inverted     28509  pass
   4           4005  inverted     28509  pass
   5           4005  inverted     28509  pass
   6           4005  inverted     28509  pass
   7           4005  inverted     28509  pass
   8            214      true     32300  pass
   scan shift: PASS
   BENCH PASS
   flat timing func SS: setup 38.5 ps (0.0), hold 21.9 ps (0.0), propagated clocks: PASS
   flat timing func FF: setup 232.5 ps (0.0), hold 7.7 ps (0.0), propagated clocks: PASS
   flat timing shift SS: setup 682.6 ps (0.0), hold 21.9 ps (0.0), propagated clocks: PASS
   flat timing shift FF: setup 816.8 ps (0.0), hold 7.7 ps (0.0), propagated clocks: PASS
   bump sources: PASS: 441 feed points match the bump plan
   check targets: PASS
   sdc read-back: PASS: build/handoff/plb_part_func.sdc
   sdc read-back: PASS: build/handoff/plb_part_shift.sdc
   sdc read-back: PASS: build/handoff/plb_tile_func.sdc
   sdc read-back: PASS: build/handoff/plb_tile_shift.sdc

The targets' lines stand in ``runs/excerpts/targets.txt``. The target check
was seen to fail on a copy of the partition's clock report without the row
of its clock port's first load ("no arrival at the first load of the clk
port").

3 Figures recorded
==================

``--record`` wrote the figures below into ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_pairs_per_kcycle=342.3 bench_longest_stall_cycles=19 synth_cells=20536 die_area_um2=9930.4 core_area_um2=9833.2 cell_area_um2=4021.3 wire_length_um=1.5833e+05 power_mw=27.211 period_ns=0.937 setup_slack_ns=0.03913 hold_slack_ns=0.007706 timed_endpoints=23664 exceptions=2 excepted_endpoints=0
   figures: bench_pairs_per_kcycle=342.3 bench_longest_stall_cycles=19 synth_cells=18072 die_area_um2=62313 core_area_um2=21196 cell_area_um2=5344.7 wire_length_um=4.4754e+05 power_mw=117.26 period_ns=0.937 setup_slack_ns=0.058733 hold_slack_ns=0.009129 timed_endpoints=43070 exceptions=12 excepted_endpoints=1772 max_delays_ns=10.937

4 Manifest
==========

.. code-block:: text

   revision 53e3765
   file                         sha1                                     source
   plb_part.gds                 6ffbfde21c95dd9991774730647388e30bc2f625 build/part/final.gds
   plb_part.lef                 232be08bffb6d8d53f389ec6cb9e21bdaf8e1be6 build/views/plb_part.lef
   plb_part_ss.lib              8fcfa4bf938ed768e4463859a8e8c1f3f9399abf build/views/plb_part_ss.lib
   plb_part_tt.lib              dbb396f97a08d250cdba9bbfe840c89ad37bef7e build/views/plb_part_tt.lib
   plb_part_ff.lib              b7e18d3a02ab78b44f1232a9286eb36144d68449 build/views/plb_part_ff.lib
   plb_part.v                   1c36589c383e036f5169183801994e0cb1f7e708 build/part/final.v
   plb_part.spef                87fcd73887c7149ceffac5dd3a0a0ed151f2d3b2 build/part/final.spef
   plb_part_pin_order.csv       a17b634333db0edabaeabbfa07e9ff8357ade6c4 flow/part/pin_order.csv
   plb_tile.gds                 96b7f4966dbc2844c5ed3ef8d0f998b397cb921d build/tile/final.gds
   plb_tile.v                   95fb1fa5a96046a85afbde764fe29abba10ad0db build/tile/final.v
   plb_tile.spef                89ba70f194d3780c4f0607b4df3d8d3ccac1410e build/tile/final.spef
   plb_tile_pin_order.csv       54647c7650cd39140a8c0393395ee202b2940fcc flow/tile/pin_order.csv
   flat_timing_summary.rpt      e52ed902a949a0e23dea98962064d6160ef6e8b6 build/checks/flat/summary.rpt
   flat_timing_func_SS.rpt      554b166124e637fa1c7dee398206364bf79d9a1c build/checks/flat/func_SS.rpt
   flat_timing_func_FF.rpt      00b18f3558c5551b8be17ad5f7a70776b7becce0 build/checks/flat/func_FF.rpt
   flat_timing_shift_SS.rpt     8688215e0126d5ad659dbfa4d12f69ad83cdc22e build/checks/flat/shift_SS.rpt
   flat_timing_shift_FF.rpt     abfa06209ce728e810c288649b94c930332fc873 build/checks/flat/shift_FF.rpt
   plb_tile.lef                 3f78b91fa91d68d6bf79dd667bb52693b2fb4549 build/tile/final.odb
   plb_tile_ss.lib              dbc8bd7980647cd4cc3392ef430f319a76a623b7 build/tile/final.odb with build/views/plb_part_ss.lib
   plb_tile_tt.lib              905d349153d083dd57d53e331fdf1004b9d3d9b3 build/tile/final.odb with build/views/plb_part_tt.lib
   plb_tile_ff.lib              a7b52c2add9d868ae157a6cd83b6378391928a19 build/tile/final.odb with build/views/plb_part_ff.lib
   plb_part_func.sdc            766f3027b470d47fe4effed175696c3311b80476 constraints/plb_part.sdc on build/part/final.odb
   plb_part_shift.sdc           4e5d039ce23e72628f1ea632d4af897c5d099e3e constraints/plb_part.sdc on build/part/final.odb
   plb_tile_func.sdc            1cc8f777d31dcc11aae284eea829f6b3772772a6 constraints/plb_tile.sdc on build/tile/final.odb
   plb_tile_shift.sdc           f2bca8a93aa779b8050b768351f7cfc342ffdaf4 constraints/plb_tile.sdc on build/tile/final.odb
   plb_pin_tables.rst           43ad591ebda29791fc658f829f64de6720193a29 flow/part/pin_order.csv flow/tile/pin_order.csv with the abstracts
   port_budgets.rst             57afe89ea8d3167ec778943e4e43683c0f6efcd4 hand-off SDC files with build/checks/flat
   clock_latency.rst            11e15db93c9eb2d77da71dd5eb7b1895677c67f6 the timing views of both levels
   power_ir.rst                 96a60065b6af203ac9fa0bbd55e957a806db3a09 build/signoff/plb_part/report.json build/signoff/plb_tile/report.json build/tile/1_floorplan_plan.json

The manifest that ``make signoff`` wrote in the clean clone of 75a29cd
(revision ``75a29cd-dirty``, since ``--record`` had rewritten
``runs/signoff.csv``) lists the same SHA-1 for every file.

CI (``.ci/run`` from a clean clone of 53e3765, with an empty home folder)
passed: 8 passed, 0 failed, in 490 s.

5 Reproduction
==============

Release 1.0's GDS files carried the time of writing in their library and
structure records, so a rebuild of that commit reproduced every entry of its
manifest but the two GDS files. Release 1.1 writes both with zero dates
(commit 18ba078). Two builds of the release inputs, the clean run above and
the development build made before it, gave the same SHA-1 for both GDS
files, as they did for the DEF, netlist, SPEF and view files.

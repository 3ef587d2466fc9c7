..
   ===========================================================================
   cell-growth.rst
   Cells added from synthesis to the routed database
   ===========================================================================

===========
Cell growth
===========

From synthesis to the routed database the partition ``plb_part`` grows from
21,824 to 28,880 cells (+32%). The tile's own logic grew from 18,075 to 33,501
cells (+85%) in the build of commit 9ce5f45, and grows to 29,958 (+66%) in
the build of commit a52f1ab. Between the two, commit 742d624 threads the
tile's scan chains by clock gate and places the tile at a density of 0.45 in
place of 0.60, and commit a52f1ab keeps the buffers on the tile's inputs
through the repairs that follow the scan stage. The partition is unchanged by
both commits. The added cells are counted below by class and stage, with
their causes.

1 Counting
==========

Every count was taken from the flow's own stage databases (``N_stage.odb``)
of both levels, read with the flow's layout tool. The counts leave out the
taps, the fill and the blocks (SRAMs and partitions), and the routed counts
equal the "cells without taps and fill" line of the final report. Cells are
classed by the name that each command gives them and by master, and a cell
belongs to the first stage whose database holds it. Resizing adds no cell and
is counted apart, without the scan swaps (6,467 in the partition, 9,589 in
the tile). Hold buffers were traced up to the first cell that is not a buffer
and down to the pins they feed. Clock arrivals are taken from the routed
database (``11_eco``) with its extracted wires, at SS.

The partition's figures and the tile's "before" figures come from the clean
build of commit 9ce5f45. The tile's "after" figures come from a development
build at commit a52f1ab, whose flow scripts, constraints, synthesized netlist
and partition views are those of that commit. Its stages 1 to 6 are those of
the earlier development build at commit 742d624, which a52f1ab does not
change, and its stage 7 holds the same cells and masters as that build. The
figures of the 742d624 build are kept where they show the effect of the kept
port buffers (7.3). The clean-checkout release runs of commits 1c856c2 and f05227b built
the same tile: their routed DEFs equal that of the development build byte for
byte.

2 Growth by stage
=================

The partition grows at three places: buffering in the timed global
placement, port buffers at detailed placement, and hold repair after the
clock tree. Deltas are against the stage before, and "Resized" counts cells
whose master changed. Stages 2, 3, 4, 10 and 12 change no logic cell.

=========== ====== ========= ===== ===== ===== ====== ==== ========= =======
Stage       Logic  Repeaters Setup Ports Clock Hold   Tie  Synthesis Resized
=========== ====== ========= ===== ===== ===== ====== ==== ========= =======
1_floorplan 21,824
5_place     23,421 +1,886                                  −289      4,148
6_stitch    23,417                                         −4        0
7_detail    24,165 +7              +714               +27            20
8_cts       28,634 −254      +246        +367  +4,177      −67       3,606
9_groute    28,797                             +163                  28
11_eco      28,880                             +83                   9
=========== ====== ========= ===== ===== ===== ====== ==== ========= =======

The tile's own logic grows mostly in the timed global placement and in hold
repair. The table gives the build of commit 9ce5f45 (before) over that of
commit a52f1ab (after), with the partitions counted as four blocks. Stages
2, 3, 4, 10 and 12 change no logic cell.

=========== ======= ======= ========= ===== ===== ===== ====== ==== ========= =======
Stage       Commit  Logic   Repeaters Setup Ports Clock Hold   Tie  Synthesis Resized
=========== ======= ======= ========= ===== ===== ===== ====== ==== ========= =======
1_floorplan both    18,075
5_place     9ce5f45 25,066  +7,017                                  −26       2,111
5_place     a52f1ab 24,991  +6,942                                  −26       2,087
6_detail    9ce5f45 25,169  +99                                +4             67
6_detail    a52f1ab 25,091  +96                                +4             59
7_scan      9ce5f45 26,162  +530            +474               −2   −9        108
7_scan      a52f1ab 26,102  +549            +473               −2   −9        120
8_cts       9ce5f45 31,355  −1,705    +526        +713  +5,748      −89       4,843
8_cts       a52f1ab 29,498  −1,810    +663        +709  +3,963      −129      4,440
9_groute    9ce5f45 33,098                              +1,743                22
9_groute    a52f1ab 29,584                              +86                   1
11_eco      9ce5f45 33,501  +189                        +214                  22
11_eco      a52f1ab 29,958  +266                        +108                  4
=========== ======= ======= ========= ===== ===== ===== ====== ==== ========= =======

3 Routed logic by class
=======================

The routed logic of each level is made up as follows, with the adding stage
in parentheses.

==================== ================================== ======= ======= =======
Class                Command (stage)                    Part    Tile    Tile
                                                                before  after
==================== ================================== ======= ======= =======
Synthesis cells kept                                    21,463  17,950  17,910
Repeaters            ``global_placement                 1,639   6,130   6,043
                     -timing_driven`` (5),
                     ``repair_design``
Setup repair         ``repair_timing -setup`` (8)       246     526     663
Port buffers         ``buffer_ports`` (7)               714     474     473
Clock tree           ``clock_tree_synthesis``,          367     713     709
                     ``insert_buffer`` (8)
Hold buffers         ``repair_timing -hold`` (8, 9, 11) 4,423   7,705   4,157
Tie cells            synthesis, ``repair_design``       28      3       3
Total                                                   28,880  33,501  29,958
Taps (not counted)   ``tapcell`` (1)                    1,987   3,113   3,113
Fill (not counted)   ``filler_placement`` (12)          126,054 507,643 518,054
==================== ================================== ======= ======= =======

4 Hold buffers
==============

Hold repair after the tree adds most cells at both levels. Each hold buffer
of the routed database is counted under one cause.

============================================== ========= ====== =====
Cause                                          Partition Tile   Tile
                                                         before after
============================================== ========= ====== =====
Shift paths, flop QN straight to the next SI   2,867     3,677  59
Ports under the 0 ps minimum budget            1,059     2,273  3,413
SRAM write data (``wd_in``), 20 ps SRAM margin 495
Register to register without logic (D)                   1,709  685
Partition pins (``rpl_data``)                            36     0
Other logic                                    2         10     0
Total                                          4,423     7,705  4,157
============================================== ========= ====== =====

In the build of commit a52f1ab the tile's hold repair at stage 8 added 3,963
buffers and reached no limit, and stage 9 added 86. In the build of commit
9ce5f45 it had stopped at its buffer limit after 5,748, and stage 9 added
1,743 more. The tile's
register-to-register buffers lie between these registers:

=================================== =============================== ====== =====
Launch                              Capture                         Before After
=================================== =============================== ====== =====
``u_merger.g_stream[*].pin_beat_q`` ``g_entry[*].entry_n_q``        1,313  176
``u_dispatch.payload_q``            ``u_dispatch.south_data_n_q``   302    224
``u_prefilter.payload_n_q``         ``u_dispatch.payload_q``        11     273
``u_ingress.beat_q``                ``u_prefilter.payload_n_q``     40     0
``u_stat_cdc`` counters             ``u_stat_cdc.hold_counts_q``    43     0
``u_cfg_cdc.landed_pair_cutoff_q``  ``u_core_ctrl.pair_cutoff_q``   0      12
=================================== =============================== ====== =====

5 Repeaters by driven net
=========================

Each repeater and setup buffer of the routed tile was traced up to the first
register or port that drives its net.

=================================== ================================= ====== =====
Net driven by                       Where                             Before After
=================================== ================================= ====== =====
``u_merger.g_stream[*].pin_beat_q`` replay pins to the merger's FIFO  1,703  1,487
``u_dispatch.payload_q``            south, both spine banks, chain    949    900
``u_merger.fw_data_n_q``            north merger, force work, chain   861    885
``u_dispatch.north_data_n_q``       north bank to ``cand_data``       668    677
``scan_en``                         scan enable tree                  600    606
``u_dispatch.south_data_n_q``       south bank to ``cand_data``       430    403
other logic                         mostly selects over 32 loads      528    636
other registers and ports                                             917    1,112
Total                                                                 6,656  6,706
=================================== ================================= ====== =====

Of the replay pin registers' repeaters, 1,336 before and 1,093 after sit on
wires over 100 um.

6 Tile as placed
================

The requirements estimate the tile at 110,000 cells as placed. The placed
count is taken after placement and its repair, at stage 7 of each level, the
last stage before the clock tree. The partitions are the same in both builds.

============ ========= ========== ====== ====== ======= =======
Count        Partition Four       Top    Top    Tile    Tile
                       partitions before after  before  after
============ ========= ========== ====== ====== ======= =======
Synthesized  21,824    87,296     18,075 18,075 105,371 105,371
Placed       24,165    96,660     26,162 26,102 122,822 122,762
Routed       28,880    115,520    33,501 29,958 149,021 145,478
============ ========= ========== ====== ====== ======= =======

As placed, the tile is 11.7% over the estimate before and 11.6% after. As
routed it is 35.5% over before and 32.3% after.

7 Causes
========

7.1 Removed: tile scan chains by clock gate
-------------------------------------------

The tile's chains stepped between the merger FIFO entries' clock gates at
almost every flop, and each gate has its own subtree. Each QN to SI hop then
met the skew between two subtrees, and hold repair padded it. Commit 742d624
threads each chain segment through the flops of one clock net at a time. The
tile's shift-path hold buffers fell from 3,677 to 59. In the build of commit
742d624 the hold buffers added at stage 8 fell from 5,748 to 2,969, all hold
buffers of the routed top from 7,705 to 3,209, and its routed cells from
33,501 to 29,056. The build of commit a52f1ab holds 948 more hold buffers,
most of them behind the kept port buffers (7.3), so its routed top holds
4,157 of them and 29,958 cells.

The build holds both changes of commit 742d624, so the figures do not
separate them. In it the replay pin registers no longer launch later than
the FIFO entries at SS (mean difference 1.7 to 13.7 ps before, −6.0 to
+0.5 ps after, by stream), their hold buffers fell from 1,313 to 176, and the
36 buffers on the partitions' ``rpl_data`` pins are gone.

7.2 Placement density 0.45
--------------------------

At 0.60 global routing overflowed by 37 tracks on 29 edges at the merger. At
0.45 its report shows no overflow. The cell count changed little: the timed
global placement added 6,942 buffers in place of 7,017, and setup repair 663
in place of 526 (776 in the 742d624 build, 7.3). The routed repeaters and setup buffers rose from 6,656 to
6,706, on other logic and other registers, while the replay pins' nets lost
216. Hold buffers from ``u_prefilter.payload_n_q`` to ``u_dispatch.payload_q``
rose from 11 to 273, which was not followed up.

7.3 Added: kept port buffers
----------------------------

In the build of commit 742d624 setup repair after the tree took out the
buffers of ``crd_valid`` and ``fw_ready``, and the sign-off's electrical
check found the two inputs driving logic directly. Commit a52f1ab marks
every buffer that stage 7 puts on a tile input as don't-touch (508 cells,
473 of them from ``buffer_ports``), so the later repairs can neither remove
nor resize them. In the 742d624 build the repairs at stage 8 had also resized
474 of these buffers, among them all 447 on ``crd_data``, from BUFx3 in SLVT
to BUFx2 in RVT. In the a52f1ab build these stay BUFx3 in SLVT, and hold
repair puts more buffers on the ``crd_data`` paths into ``u_ingress``. The
two builds compare as follows.

============================================= ======= =======
Routed top                                    742d624 a52f1ab
============================================= ======= =======
Port buffers resized or removed after stage 7 476     0
Hold buffers on the ``crd_data`` port nets    1,583   2,210
Hold buffers behind the ingress multiplexers  936     1,198
Hold buffers on other ports                   1       5
Hold buffers, register to register            630     685
Hold buffers, shift paths                     56      59
Hold buffers, other logic                     3       0
Setup buffers                                 776     663
Repeaters                                     6,088   6,043
Synthesis cells kept                          17,798  17,910
Port buffers, clock tree and tie cells        1,185   1,185
Total                                         29,056  29,958
============================================= ======= =======

The routed top grows by 902 cells, and the hold buffers on the ``crd_data``
paths account for 889 of them (627 on the port nets and 262 behind the
multiplexers). Of the 447 ``crd_data`` bits in use, 344 now carry five hold
buffers on their port net, where 416 carried three or four in the 742d624
build. Of these 2,210 buffers 2,057 are BUFx2, while 995 of the 1,583 in the
742d624 build were BUFx4. The other port hold buffer of the 742d624 build
sat on ``crd_valid``, whose port buffer had been removed. The five in the
a52f1ab build lie behind the APB register logic on ``apb_wdata``.

Setup repair also removed fewer synthesis cells (129 in place of 241) and
added fewer setup buffers, and the register-to-register hold buffers between
``pin_beat_q`` and ``entry_n_q`` rose from 123 to 176. These smaller changes
were not followed up. Keeping the buffers from removal only, so that the
repairs may still resize them, was not tried.

7.4 Left
--------

* Port hold buffers. The frozen port budgets set a minimum input delay of
  0 ps on ``crd_data`` at the tile and ``cand_data`` at the partition, so
  every bit must arrive after its ingress register's clock. The tile's
  ``u_ingress.beat_q`` registers get their clock at 405.4 ps at SS, 3.4 ps
  after the mean of the top's 9,589 registers (411.6 ps and 9.9 ps before).
  The tile holds 3,413 such buffers (2,273 before): 2,210 on the
  ``crd_data`` port nets, 1,198 behind the ingress input multiplexers
  (AO32x1 and AO22x1) and 5 behind the APB register logic on ``apb_wdata``.
  The partition holds 1,059, of which 984 on ``cand_data``. Of the rise,
  893 came with the kept port buffers (7.3). The rest (2,273 to 2,520 in the
  742d624 build) was not followed up.
* Pin registers to FIFO entries. The 176 buffers between ``pin_beat_q`` on
  the partition clock branches and ``entry_n_q`` on the spine tree pay for
  the skew between the branches and the tree at FF. Moving the pin registers
  onto the spine tree moves that skew onto the paths from the partitions'
  pins, and was not tried.
* Partition shift paths. The partition's 2,867 shift-path buffers (2,374 of
  them inside the candidate queue ``u_queue``) pay for the 10 ps hold
  uncertainty and the repair margin of 8 ps, since launch and capture share
  one tree (median skew 0.4 ps). They stay because the flat hold margin of
  6.7 ps lies in the candidate queue. A lower margin was not tried.
* Long spine wires. The 1,093 repeaters on the replay pins' wires to the
  merger, over 100 um, follow from the frozen floorplan, which puts the
  partitions' pins on the spine and the merger at the north edge.
* Timed global placement. Of the buffers it added before any clock existed,
  5,185 are still in the routed top (5,369 before). Setup repair took out
  1,810 repeaters (1,705 before). Placing without this buffering was not
  tried.
* Kit hold cells. ``HB1xp67`` to ``HB4xp67`` are blocked by the ``*xp*``
  pattern of both levels' ``DONT_USE``, so hold repair builds its delay from
  plain buffers. Allowing them was not tried.

8 Not checked
=============

No stage was run again for this record, and no saving above is measured.
The cause of each hold buffer is taken from its chain's structure and clock
arrivals at SS, not from its failing path at FF. The databases of the
742d624 build were replaced by those of a52f1ab, so its figures come from
the dumps taken of it before, and the ``crd_data`` paths of the two builds were
not timed side by side. The development build's timing and sign-off are not
part of this record.

..
   ===========================================================================
   drop-count-eco.rst
   Drop-count ECO on the routed tile of release 1.1
   ===========================================================================

==============
Drop-count ECO
==============

Release 1.2 adds the ``DROP_COUNT`` register (interface specification,
section 5) to release 1.1's routed tile as an ECO (specification, section 14).
The figures below come from the development build at commit 19f1792, whose
build inputs the release run keeps, and its sign-off (``signoff run
signoff/plb_tile_eco.toml -j 4``, whole run). The release run from a clean
checkout of commit 14ff429 (run record "Release 1.2") built the same ECO'd
GDS byte for byte and gave the same sign-off figures. The layout stages are:

.. code-block:: text

   make eco-gds        patched copy, its synthesis, cone plan, 1_patch,
                       10_droute, 2_repair, 12_final, merged GDS

The whole ECO, synthesis of the copy included, runs in about three minutes on
eight threads.

1 Cone count
============

The cone planner compares the copy's synthesized netlist with the start
register by register. Its summary is below.

.. code-block:: text

   eco cones:
     New registers                          97
     Changed registers                      33
       patched on their old D               33
     Cone cells if copied whole            497
     Cells copied                          241
     Start nets reused                      16
       of them through an inverter           2
     Cells removed                           0

The 97 new registers are the drop flag in the dispatcher, the 32-bit counter
and 32 new bits in each snapshot bank. The changed registers are the register
file's 32 read data bits and ``apb_slverr``. Copying every cone whole would
have brought 497 cells, among them a second copy of the prefilter's sum and
compare: the drop flag's cone holds 130 cells, of which three were copied and
three start nets reused. The changed registers keep their start logic and
take the new address through a gate on their old D input, so no start gate
lost its loads and the plan removes none. A self-test rejects a plan with one
pin moved, which the planner's proof then finds differs from the new netlist.

2 Stages
========

The cells and timing after each stage are listed below. Slack is the
layout's own, with the flow's RC estimates until detailed routing, setup at
SS and hold at FF. The last row is the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Cells added
   * - release 1.1, sign-off
     - +58.7
     - +9.1
     - 0
   * - 1_patch, before its repair (global route)
     - -259.8
     - not read
     - 346
   * - 1_patch, after its repair (global route)
     - +13.6
     - +5.4
     - 558
   * - 10_droute, extracted
     - +23.3
     - +6.5
     - 558
   * - 2_repair, port pad and hold repair, routed
     - +23.3
     - +10.1
     - 566
   * - 12_final
     - +23.3
     - +10.1
     - 566
   * - sign-off of the ECO'd tile
     - +40.1
     - +9.1
     - 566

The patch adds its cells in one incremental routing session with every start
cell locked. The new registers stand at the start registers of their own
function, the gates at the centre of the registers that they feed, and only
the new cells are legalized (largest move 2.9 um). Before repair the worst
path ran 259.8 ps short: the drop counter, placed by the dispatcher in the
south spine, feeds its snapshot bits at mid-height, about 90 um away. Repair
added 212 buffers and resized 20 new gates, with the start cells held in
place and in size. Five start nets that gained four or more new loads got a
buffer of their own for them. The repair stage padded ``stat_idle`` of
``u_part2`` (section 5) and added seven hold buffers. The worst setup path
after the ECO lies in the tile's start logic (``scan_en`` into the register
file in the layout's own timing); the worst hold figure is release 1.1's.

The sign-off's ``[frozen]`` figures and the targets of the specification,
section 14.2, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - ECO
   * - Cells added
     - at most 600
     - 566
   * - Cells removed
     - at most 8
     - 1 (a scan-link buffer)
   * - Start cells moved, resized
     - none
     - 0, 0
   * - Nets rerouted
     - at most 900
     - 825
   * - Setup at SS, hold at FF
     - at least 0
     - +40.1 ps, +9.1 ps
   * - Clock skew (sign-off)
     - at most 30 ps
     - 26.0 ps

3 Clock and scan
================

The 32 new flops of each snapshot bank hang on one new ``BUFx12f`` leaf under
the bank's gate, and the drop counter's 32 on a leaf of their own under the
``clk`` tree; the drop flag joins the leaf of its neighbours. The arrivals
below each gate, read by ``make eco-clock`` at SS from the routed ECO without
derates, are listed below.

.. code-block:: text

   gate                               registers     mean earliest   latest off mean  new, mean
   u_stat_cdc.u_hold_gate.u_gate        148    354.4    352.5    358.2      3.8  32, 357.9
   u_stat_cdc.u_counts_gate.u_gate      144    221.1    218.5    227.1      6.0  32, 226.1

   largest offset from a gate's mean       6.0   target  10.0  met

The new flops join the scan chains of their clock near them. The eight
``clk`` chains held 1,170 to 1,175 flops in their top segments; the 65 new
``clk`` flops were spread so that each segment ends within one flop of the
others, and the 32 new ``pclk`` flops join chain 8. The restitch left one
scan-link buffer without loads, which was removed. The scan shift simulation
of the ECO'd tile (``make scan-shift-tile``) is part of the release run.

4 Picture
=========

The spine of the ECO'd tile is shown below, start cells grey, added cells red
and the new registers dark red, with the partitions' edges in blue. The
counter sits by the dispatcher in the south and the snapshot bits by the
status crossing at mid-height, with the repair buffers of the counter's bus
between them.

.. image:: images/eco-spine-19f1792.png
   :alt: Spine of the ECO'd tile with the new cells marked

5 Flat timing and port budgets
==============================

Flat timing of the ECO'd tile (``make flat-timing`` on the sign-off's
netlists and parasitics) gives:

.. code-block:: text

   flat timing func SS: setup 38.5 ps (0.0), hold 22.8 ps (0.0), propagated clocks: PASS
   flat timing func FF: setup 225.8 ps (0.0), hold 7.7 ps (0.0), propagated clocks: PASS
   flat timing shift SS: setup 682.1 ps (0.0), hold 22.8 ps (0.0), propagated clocks: PASS
   flat timing shift FF: setup 816.5 ps (0.0), hold 7.7 ps (0.0), propagated clocks: PASS

Before the pad, every partition port group met its frozen minimum at FF in
all four contexts and both modes but ``stat_idle`` of ``u_part2``, at 65.0 ps
against 66 ps (64.9 ps at release 1.1). One ``HB1xp67`` on the tile's side of
that pin brought it to 89.1 ps; the least margin of any group is then 4.5 ps
(``rpl_ready`` of ``u_part3``). The pad is set in the ECO's settings
(``ECO_PORT_PADDING``) and placed by the repair stage.

The setup side of the budgets was compared with flat timing of release 1.1's
tile, made the same way from a sign-off run of ``signoff/plb_tile.toml``
with ``--only parasitics``. At SS, ``scan_out`` of ``u_part3`` is 14.3 ps
earlier, and every other group but two moved by less than 8 ps.
``stat_idle`` of ``u_part2`` is 67.0 ps later, from the pad, and keeps
134.6 ps of its 374.8 ps budget. ``rpl_ready`` into ``u_part0`` went
from 374.8 ps, exactly its budget, to 438.7 ps, 63.9 ps over it. The scan
stitch chose the chain flop nearest the new registers as the entry of chain
2, and that flop is ``u_merger.g_stream[0].ready_q``, which drives the pin.
Its output net now also carries the scan link to the drop flag in the south
spine, and the patch's limit repair put a ``BUFx3`` on it. The path meets
timing flat on the partition's internal slack, like the groups that exceed
their maximum in release 1.1 (integration notes, section 5), so it was
recorded and not changed. Choosing each chain's entry among its nearest
flops by setup slack at the flop's output would avoid it.

6 Tried and not kept
====================

* A setup margin of 20 ps in the patch's repair made it work on start paths
  all over the tile, which would have touched about 9,700 start nets. With
  no margin it works on the new paths only, and the sign-off still finds
  +40.1 ps.
* The port pad was first inserted after the start cells were held, and the
  repair refused it, since the pad's driver is a partition (a start cell).
  The pad now goes in before the hold.
* The ``[frozen]`` start was first release 1.1's routed database. The
  sign-off's own database reader takes an older schema than the router
  writes, so the start is that database as the final stage writes it to DEF.
* The ECO's detailed route stage ends with 98 router markers, as release
  1.1's did, all on one via keep-out rule; the repair stage's route and the
  final check find none.

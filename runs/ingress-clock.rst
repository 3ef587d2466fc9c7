..
   ===========================================================================
   ingress-clock.rst
   Early clock for the tile's ingress registers
   ===========================================================================

=============
Ingress clock
=============

The coordinate inputs keep a minimum input delay of 0 ps from the mean clock
arrival, so every ``crd_data`` bit into a register clocked at the mean needs
hold padding at FF. In the release layout the skid registers
(``u_ingress.skid_q``) and the input registers (``u_ingress.beat_q``) were
clocked within 1 ps of the mean, and 3,408 hold buffers sat on these paths.
Commit 4a7c87e clocks both groups about 17 ps early at SS. The tile's routed
top lost 787 cells, and sign-off's slack and electrical checks pass.

1 Change
========

Each register group sits behind a clock gate of its own (``u_main_gate`` and
``u_skid_gate``), and each gate had a leaf buffer of its own in the spine's
tree. After the tree is built, the tree stage moves each gate two levels up
the tree, behind a new buffer, and removes the old leaf. The new buffer's cell
is picked from a list of LVT and RVT buffers so that the gate's registers
land nearest 16 ps before the mean at SS, as placed. The two gates take
different cells (BUFx3 and BUFx8, both LVT), because their subtrees differ by
about 8 ps.

The advance is bounded three ways:

* The skew of the top's tree must stay within the 30 ps target of the
  specification, section 11. The latest register comes about 8 ps after the
  mean, so the earliest may come about 22 ps before it. This bound binds.
* Sign-off holds registers on port paths within 30 ps of the mean.
* The input registers feed the prefilter with little hold slack: 11.5 ps at
  FF after the 10 ps hold uncertainty, with both groups of registers
  clocked within 1.5 ps of each other. Every picosecond of advance takes a
  picosecond from it, and repair pads what falls under the 10 ps margin.

2 Results
=========

The figures below come from the flow's own reports and from the routed
database of each build, at SS for setup and FF for hold. The baseline is a
clean build of commit a2638f8, whose routed top equals the release layout's
cell count. Clock figures come from the tile's clock report (``make
tile-clock``), at SS without derates.

=============================================== ========= =========
Routed top                                      a2638f8   4a7c87e
=============================================== ========= =========
Cells without taps and fill                     29,958    29,171
Hold buffers                                    4,157     3,373
Hold buffers on the ``crd_data`` port nets      2,210     1,646
Hold buffers behind the ingress multiplexers    1,198     663
Hold buffers from the input to the prefilter    0         260
Repeaters (placement and repair buffering)      6,605     6,609
Skid registers from the mean, SS / FF (ps)      −1.1/−1.3 −18.3/−8.6
Input registers from the mean, SS / FF (ps)     −1.0/−1.3 −17.0/−9.1
Skew of the top's ``clk`` tree (ps)             15.8      27.5
Mean insertion, ``clk`` (ps)                    387.0     387.0
Setup WNS at SS, final report (ps)              40.2      47.2
Hold WNS at FF, final report (ps)               9.8       10.1
Hold, input to prefilter at FF (ps)             11.5      10.4
Global-route overflow                           0         0
=============================================== ========= =========

The repeater count takes the cells named by timed placement and repair
(``rebuffer``, ``load_slew`` and ``max_length``). The hold buffers were
traced up through buffers to the first other cell or port.

The sign-off run on the build of commit 4a7c87e, ``signoff run
signoff/plb_tile.toml --only slack,electrical``, gave:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 102 s
   PASS  slack        36 of 36 items passed, 102 s
   figures: period_ns=0.937 setup_slack_ns=0.061407 hold_slack_ns=0.007486

Its worst setup path is now ``crd_data[132]`` into ``u_ingress.beat_q[132]``
at SS (+61.4 ps, against +47.1 ps at release). Its worst hold
path lies between the merger's replay pin registers and FIFO entries at FF
(+7.5 ps), away from the change. The electrical check's worst slew is at the
input of the new buffers (95 ps at SS, against 250 ps).

3 Tried
=======

The table gives the other settings that were run to GDS. Each was judged by
its routed cells and the clock report's skew.

============================================ ======= =========================
Setting                                      Cells   Outcome
============================================ ======= =========================
One buffer for both gates, BUFx6f (LVT)      28,987  Skid registers 28.5 ps
                                                     early, skew about 36 ps
One buffer for both gates, BUFx4f (LVT)      28,971  Skew 32.9 ps, missed
Own buffers, target −17.5 ps                 29,025  Skew 29.5 ps, too close
Own buffers, eight cells, reached −12.5 ps   29,320  Skew met, less saving
============================================ ======= =========================

The skew of the first row was estimated from the measured arrivals and was
not taken from the clock report.

4 Replay pin wires
==================

Of the 1,487 repeaters on the replay pin registers' wires, 1,116 serve the
two south streams, whose pin registers sit at their partitions' replay pins
(median height 108 um) while their FIFO entries sit in the merger at the
north edge (190 to 272 um). Each south bit's wire runs a median 137 to
143 um to its farthest entry, and 449 of the 528 south bits carry exactly
two repeaters. The north streams' pins already lie at the merger, with
wires of a median 15 to 20 um. Almost all of these repeaters are added by the
timed global placement. The wire from each south replay pin to the merger's
output register is set by the floorplan. Placing the registers or the FIFO
entries elsewhere only moves the long wire onto another net of the same
width.

Two guide regions for the south streams' FIFO entries were tried and
removed. They are listed below.

======================================= ======= ========= ================
South FIFO entries guided to            Cells   Repeaters Replay repeaters
======================================= ======= ========= ================
Merger, as released (72 to 100%)        29,171  6,609     1,487
Bottom of the merger (72 to 82%)        29,824  7,416     1,626
Below the merger (62 to 72%)            29,852  7,152     1,573
======================================= ======= ========= ================

The partitions' replay pins lie from 77.6 to 134.6 um up their 135.8 um
edge, which is already the end nearest the merger. Moving them cannot bring
the south streams closer by more than a few microns, so a new pin order
would save no repeaters that could be measured here.

5 Not checked
=============

The sign-off groups other than slack and electrical were not run, so the
port-register window was read only from the flow's arrivals (19.6 ps at SS
at most). The flat timing of both levels was not run. The spread that hold repair
alone gives between runs was not measured.

6 In release 1.1
================

The figures above come from release 1.0's floorplan. In the release 1.1
outline the tile's tree came out with the partitions and two clock gates
late against the mean, and a target of -16 ps put the tile's skew over its
30 ps target. The target is -10 ps there, and the same stage now also moves
late gates and partition branches (run record "Area recovery", section 4).

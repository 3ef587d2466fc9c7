..
   ===========================================================================
   tile-size.rst
   Attempts at the size of the tile's own logic
   ===========================================================================

=========
Tile size
=========

The tile's own logic synthesized to 22,312 cells at the RTL freeze (commit
8129726), against the requirements' estimate of about 14,000. Its 9,589 flops
are the registers that the plan places in the spine, and 6,457 of the other
cells were inverters. This record gives three attempts at the figure, each
with the synthesis run that measured it, and what limits the figure now. All
counts leave out the four partition boxes.

1 Inverted pass-through registers
=================================

The kit's flops and scan flops have only an inverted output. Synthesis keeps
each register's polarity, so that the equivalence and RTL checks can pair
registers one to one, and it therefore put an inverter behind each bit that
passes from one register to the next or to a port. A count over the
synthesized netlist of commit 8129726, by the driver and loads of each
inverter, found them in register chains:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Inverter behind
     - Count
   * - Merger replay port registers, into the FIFO entries
     - 1,056
   * - Merger force-work data register, into the ports
     - 512
   * - Merger skid register, into the output multiplexer
     - 508
   * - Ingress input and skid registers
     - 894
   * - Prefilter and dispatcher payload registers, into the next register
     - 794
   * - Spine banks, into the partitions' candidate ports
     - 794

Commit 9ce5f45 makes the RTL hold the complement in the prefilter payload
register, both spine banks, the merger FIFO entries and the force-work data
register. Along the candidate path the four registers from the port to the
spine banks then alternate in polarity, and each bit passes from one flop's
inverted output straight to the next. Function and register count are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Cells
     - Inverters
     - Area (um2)
   * - commit 8129726
     - 22,312
     - 6,457
     - 3,889.8
   * - commit 9ce5f45
     - 18,075
     - 2,177
     - 3,722.9

All twelve bench runs pass on the new RTL, with the workload figure unchanged
at 342.5. The sign-off command's tile run on its layout, with the checks
size, structure, equiv, crossings, rtl, electrical, slack and clocks only,
passed all eight (setup +43.2 ps, hold +7.1 ps). The whole sign-off of both
levels from a clean checkout of commit 9ce5f45 then gave SIGNOFF PASS at both
levels, and every check of the project's own passed. The layout gained less
than synthesis did, as the table below shows. Timing repair added buffers,
so the routed cell area grew by 0.3%. The wire length grew by 11%, and global
routing overflowed by 37 tracks on 29 edges at the merger's west side, which
detailed routing cleared. The cause of the longer wires has not been looked
into.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Tile's own logic, routed
     - commit 8129726
     - commit 9ce5f45
   * - Cells, taps and fill excluded
     - 36,239
     - 33,501
   * - Cell area (um2)
     - 5,775.2
     - 5,790.5
   * - Wire length (um)
     - 397,279
     - 439,767
   * - Global-route overflow (tracks)
     - 2
     - 37
   * - Setup at SS, hold at FF (ps)
     - +56.1, +7.6
     - +43.2, +7.1

2 Inverted skid register
========================

The merger's skid register still drives 508 inverters, and the ingress skid
register 447. At the ingress the polarity is fixed, since the input register
selects between the port and the skid, and four registers lie between the
port and the spine banks' outputs. In the merger the skid register was made
to hold the complement as well, in a copy of commit 9ce5f45. Synthesis then
gave 18,782 cells, 707 more, because the output multiplexer was built with
the inversion on the FIFO side. The change was not kept.

3 Synthesis for area
====================

The RTL of commit 9ce5f45 was synthesized again at high effort, and again
with area as the goal in place of the balanced default. Synthesis rated its
own builds 1.6% and 1.1% worse in period and area, and both runs wrote the
balanced medium-effort netlist, the same file byte for byte (18,075 cells,
3,722.9 um2).

4 What limits the figure
========================

The flops alone are 9,589 of the 18,075 cells, close to the 9,700 that the
specification counts for the spine. They are set by the plan: the candidate
path's input, skid, prefilter, dispatcher and two spine-bank registers of
about 400 bits each, and the merger's four credit FIFOs (4,224 flops, as deep
as the credit loop), its replay port registers (1,064, the top's near-pin
registers) and its force-work output with the skid buffer (1,058). Most of the
other cells are the merger's read and merge multiplexers, which take 16 FIFO
entries to two 264-bit beats. The requirements' 14,000 cells leave about
4,400 cells beside those flops, which this structure does not reach without
taking out registers that the plan sets. The figure stays open in
``signoff/pending`` at 18,075 cells.

..
   ===========================================================================
   tile-signoff.rst
   First whole sign-off run of the tile
   ===========================================================================

========================
Tile sign-off, first run
========================

1 Run
=====

The tile was routed with views of the routed partition (layout of commit
b35cd5a) and the whole sign-off run was started at once, with ``-j 4``. The
partition's own run had passed on the same GDS and RTL. Timing, clocks,
electrical, routing, LVS, macros, bench, coverage, gatesim and mutants passed.
The drc check had not finished when this record was written.

.. code-block:: text

   FAIL  crossings  reset/rst_n: presetn reaches u_stat_cdc.u_counts_gate.u_gate.ENA,
                    ... and 421 more
   FAIL  equiv      macros: 8 of 1772 macro inputs differ: u_part1/scan_in[0] ...
   FAIL  rtl        macros: the same 8; 46 dispatcher registers undecided
   PASS  slack      setup +36.4 ps at SS, hold +1.4 ps at FF
   PASS  ir         with no load for the partitions

2 Diagnosis
===========

The stitched tile drives each entry partition's ``scan_in`` from its own chain
segment, where the synthesized netlist drove it from the port. The partitions
read those inputs only while ``scan_en`` is 1, so the inserted scan now holds
them with ``scan_en``; ``--only equiv`` then passed 6 of 6. The rtl check was not
run again.

The crossing check found the raw resets past the synchronizers' scan-mode
bypass. Synthesis maps the bypass to an OA222 whose consensus term passes the
raw reset in functional mode, although the synchronizer is now built apart.
The fix belongs in the RTL of the synchronizer and is open.

The IR check passed because the partitions drew nothing on the tile grid:
the run noted that a hardened block's power is only what its Liberty or
``macro_mw`` states. With 27.5 mW for each partition, from the partition's
own sign-off, ``--only power,ir`` gave 3.88% on VDD and 2.26% on VSS against
the tile's share of 2%. The bump columns end at x = 210 um on a die that grew
to 233.7 um, so the east partitions lie beyond the last VDD column. This
confirms the second review's case S2; the bump plan is to be redrawn for the
final outline.

3 Flat timing
=============

The project's flat timing of both levels, with each partition's parasitics on
its instance, was clean for setup (+39.9 ps at SS) and missed hold at FF by
2.8 ps in both modes, on ``scan_in[5]`` to a scan input of the configuration
crossing. The sign-off command's own tile run read +1.4 ps on its worst hold
path; the two timers differ by about 4 ps there, and the cause is not yet
found.

..
   ===========================================================================
   design_review.rst
   Review findings on the tile plan and their fixes
   ===========================================================================

===========================
Kazanlak-PLB design review
===========================

1 Scope
=======

The plan of the tile was reviewed before any design work, against the
requirements alone, by reviewers who had no part in it. They worked concrete
cases through the plan and reported only faults that they could show. A second
review of the fixed plan followed. Every fix below is part of the
specification and the interface specification.

Rows R1 to R11 come from the first review and rows S1 to S3 from the second.
Rows A1 to A4 come from the review of the area-recovery change of release 1.1.
Rows E1 to E4 come from the review of release 1.2, which adds the
``DROP_COUNT`` register as an ECO on the routed tile of release 1.1. That
change was reviewed against the requirements, the plan and the released design
before any work on it. The same review found no fault in the count one cycle
late through the registered drop pulse, the exclusion of orphans, ``presetn``
alone, the age bound of the wider snapshot, the crossing constraints on the
wider bank or the setup of the drop pulse's path.

Rows B1 to B4 come from the review of release 1.3. That release builds the
tile again from its RTL, with ``DROP_COUNT`` in it, gives each partition its
own configuration copy and final reset stage, and places each partition's
port registers for its budgets. The change was reviewed against the
requirements, the plan, the released RTL and the hand-off budget table of
release 1.2, before any work on it. The same review found no fault in the
enable and cutoff that reach the partitions one edge after the core, a
disable during a drain, ``STATUS.idle``, ``presetn`` alone, both resets
together or the allowance of 2% more cells than release 1.2. Rows C1 to C8
come from the review of release 1.4 and stand in a table of their own
(section 3).

The last column names what covers each row. For rows R1 to A4 the bench runs
and RTL assertions are those of the specification, section 13. All twelve runs
pass, and every assertion is active in each of them. Rows E1 to E4 name the
runs and checks of the ECO, whose figures stand in the run record "Drop-count
ECO" and in the specification's section on the ECO. Rows B1 to B4 name the
runs of release 1.3 in the run records "Budget closure", for the placed and
routed trials, and "Release 1.3". B2, B3 and B4 are met. B1 is met but for
``rst_n`` into ``u_part1``, 1.7 ps under its minimum at FF, which stands
among the open items.

2 Findings
==========

The findings are listed below with their severity, the fix and the test or run
that covers them.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Pair-list entries held a 3-bit i-slot number into an eight-entry table
       of i-clusters. After eight chunks with non-empty masks every table entry
       pointed into the open buffer. That buffer was neither full nor idle, so
       it never closed and the partition hung.
     - high
     - The 32-bit word of each entry holds the i cluster index itself, beside
       the j index and the flags. The table is removed.
     - ``swap``, with 2,400 chunks of one candidate, so that both buffers of
       every partition fill to 256 and swap, and every word checked.
   * - R2
     - A buffer closed on a short idle gap while the other was still in
       replay (about 1,500 cycles for a full buffer). The filter then waited
       for that whole replay, losing about 9% of its time against a margin of
       4%.
     - high
     - A buffer closes on idle only when the other buffer has finished its
       replay. The flush after a disable always closes it.
     - ``mixed``, with idle gaps long enough for a buffer to close on idle
       and every word checked. Built with the option ``FILTER_FIGURE``, the
       bench counts the filter cycles in which a candidate waits for
       pair-list room while a closed buffer is only partly full. No run loses
       any: ``mixed`` closes a buffer on idle 159 times in 7,678 busy
       partition-cycles, and ``workload``, whose stream has no gaps, 274
       times. On a copy of the RTL without the fix the workload loses 7.5% of
       its filter time and its figure falls from 342.5 to 320.8.
   * - R3
     - ``rpl_ready`` was registered in the top and again in the partition. A
       partition learned of a refusal two edges late and its next beats
       overwrote the one held at the pins. Atom pairs were lost whenever three
       or four partitions replayed at once or ``fw_ready`` was low.
     - high
     - The replay stream runs on credits, with a FIFO of ``RPL_CREDITS`` beats
       for each stream at the merger, counted in the top's size.
     - ``dense`` with two seeds, ``fw_ready`` high in 60% of the cycles with
       random stops, kept through the drain, every word checked, and a check
       that packets were held at the port; the assertions ``fifo_bound`` and
       ``fw_hold``. Until release 1.3 the back-pressure ended with the last
       beat, before the dense case's buffers closed, so no packet was held.
   * - R4
     - With chunks of up to eight and a queue of eight, a full chunk fitted
       only a partition with a free i-slot and an empty queue. The stream
       waited about 70 cycles for one while the other three partitions ran dry
       (about 96 idle partition-cycles in 160).
     - medium
     - Chunks hold at most ``MAX_CHUNK`` = 4 candidates. At the queue depth
       of 8 of release 1.0 a partition with a free i-slot had credit for a
       whole chunk. At the depth of 6 (row R9) it has credit for the first
       two entries, and a third or fourth entry can wait until an entry of
       the partition's other chunk leaves the queue.
     - The ``workload`` figure with chunks of 1 to 4: 342.3 at 6 lanes and
       depth 6 (commit d7003ec), against 342.5 at depth 8 and 242.1 at 4
       lanes and depth 8 (commit ab8436e). ``lastdrop`` with chunks of 24
       candidates checked word by word.
   * - R5
     - Cutoff writes were accepted as soon as the APB copy of ``enable`` was
       0, while queued candidates were still being tested. One i-cluster's list
       was then built with two cutoffs, and a larger new list cutoff made
       earlier prefilter drops unsafe.
     - high
     - The core loads its cutoffs only when its ``enable`` rises.
       ``STATUS.idle`` comes only from the core's drain report. Cutoff writes
       need ``enable`` = 0 and ``idle`` = 1 and are refused with
       ``apb_slverr`` otherwise. A disable closes an open chunk and records
       the cut.
     - ``disable``, with cutoff writes while enabled and during a drain, a
       disable in mid-chunk with the output held and new cutoffs at idle,
       checked against the model.
   * - R6
     - With two copies of the configuration, ``rst_n`` alone left the core
       disabled while the register file read ``enable`` = 1, and
       ``crd_ready`` stayed low for good. ``presetn`` alone let a cutoff write
       reach a running core.
     - high
     - The register file owns the configuration and resends it whenever the
       ``clk`` half leaves reset, with ``crd_ready`` low until it lands. The
       ``clk`` copy of ``presetn`` clears the core's ``enable``. APB writes
       wait while the ``clk`` half is in reset.
     - ``reset_core``, ``reset_apb`` and ``reset_both``, with each reset
       alone and both together at 40 ns, in each ``clk`` cycle of a
       configuration transfer, and register readback compared with the tile's
       behaviour.
   * - R7
     - End markers passed through the queue but returned no credit. With
       about half the chunks ending on a dropped candidate, each partition lost
       its last credit after about 16 chunks and the stream stopped.
     - high
     - Every queue entry costs one credit, and ``cand_done`` pulses for each
       entry that leaves the queue.
     - ``lastdrop``, with every chunk's last candidate dropped, and the
       assertions ``credits_returned`` and ``credit_bound``.
   * - R8
     - A missing ``last``, a bare i-load or a candidate after a core reset in
       mid-chunk had no recovery. i-slots were never freed and the tile hung,
       or a candidate was tested against i coordinates never loaded and left
       control outputs unknown.
     - high
     - The dispatcher tracks the open chunk, which reset closes. It closes an
       open chunk with an end marker at the next i-load, drops a candidate
       with no chunk open, skips empty chunks and records each error in a
       sticky bit and a counter.
     - ``errors``, with each error and a core reset in mid-chunk followed by
       the rest of the chunk.
   * - R9
     - The partition's flops were understated. Its named registers alone came
       to over 5,000 against 4,400 planned, which put the 74 x 126 um outline
       at 63 to 66% utilization and left the lower half too small for the
       queue and the filter.
     - high
     - The estimate is raised to about 6,000 flops and 78 x 132 um. The flops
       are recounted at the first synthesis and the outline is sized from the
       count. The queue depth is the smallest whose workload figure lies
       within 1% of that at a depth of 8 (339.1 or more). Release 1.0 kept 8,
       and release 1.1 sets 6 (commits ab48ee5 and d7003ec).
     - The first synthesis count (6,467 flops at 6 lanes) and the routed
       partition's 57.5% utilization at commit 443e9be, in the specification,
       sections 4.1 and 5.1. The depth was measured in bench builds of the
       RTL of commit ab48ee5 with only ``CAND_QUEUE_DEPTH`` changed, the
       dispatcher's credits following it. The workload figure is 342.5 at 8,
       342.3 at 6 and 337.7 at 5, and every bench run passes at each depth,
       the run of row S1 included. An earlier build of this kind gave 326.6
       at 4. Synthesis of commit d7003ec against the same RTL at a depth of
       8 shows what the depth of 6 saves in each partition: 799 flops (6,467
       to 5,668), 1,288 cells and 297.8 um2 of standard-cell area (3,629.0 to
       3,331.3 um2, 8.2%), or about 149 um2 for each entry. The tile's own
       logic loses 4 flops and 8.3 um2 in its credit counters, so the tile
       saves 1,199.4 um2 of synthesized area. The outline of release 1.0 has
       not been derived again from these counts.
   * - R10
     - About 700 ports of each partition are register-to-register hops across
       its edge, with 11 to 16 ps of hold margin at the fast corner. A
       partition register 15 ps late against a top register 15 ps early misses
       hold by up to about 28 ps, in up to 2,800 places.
     - medium
     - The partition's budgets have minimum delays of 0 ps, so the master
       carries the hold buffers for all four contexts. The top's near-pin
       registers hang on the branch that feeds that partition's clock pin.
     - Flat timing of both levels, with the routed partition's parasitics
       on each of its four instances, at SS and FF in both modes (clean
       checkout of commit 9ce5f45): hold +6.7 ps at FF, and +13.4 ps on the
       worst hold path across a partition's edge in ``func``.
   * - R11
     - The pipeline table allowed an optional extra spine stage for the north
       pair, which made the farthest candidate latency 7 against a limit of 6.
     - medium
     - The option is removed, because the 150 um hop fits in edge 3 with about
       500 ps to spare. The counting of the latency is defined, and it is 5
       for every partition.
     - The assertions ``candidate_latency`` and ``candidate_bypass``, active
       in every bench run.
   * - S1
     - After ``presetn`` alone the core drains the old work. When the drain
       cannot finish (``fw_ready`` held low), an enable written meanwhile would
       load the reset cutoffs from the register file and test the old queued
       work against them.
     - high
     - A new enable that arrives during an unfinished drain is held pending,
       with ``crd_ready`` low and the old cutoffs kept, until the drain has
       finished. The cutoffs are loaded then.
     - The last phase of ``swap`` (``test_apb_pending``). The core runs with
       cutoffs other than their reset
       values, and ``fw_ready`` is held low until every filter waits with
       candidates queued. ``presetn`` alone is pulsed and an enable is
       written during the drain. The old work is checked word by word
       against the old cutoffs, and ``crd_ready`` and ``STATUS.idle`` must
       stay low until the drain has finished. When ``crd_ready`` rises, every
       old word must have left the tile. The work after it is checked
       against the reset values that the register file then holds, since
       cutoff writes are refused until idle. The run fails on a copy of the
       RTL that starts the core as soon as the enable lands. ``disable``
       covers the same hold with unchanged cutoffs.
   * - S2
     - The tile's static IR-drop check, with its 2% share, loaded the grid
       only with the top's own cells. A grid that fails under the current of
       four partitions would have passed.
     - medium
     - Each partition instance counts as a load on the tile grid with the
       power of the partition's own sign-off run, SRAMs included, which is the
       sign-off default for a hardened block. The specification, section 8,
       states this.
     - The tile's sign-off IR-drop check with each partition at 27.5 mW:
       1.63% on VDD and 1.26% on VSS (commit 9ce5f45). The first grid failed
       it with 3.88%, and the bump plan and M8 and M9 were redrawn (run record
       "Tile closure", section 2).
   * - S3
     - The rounded-up box maximum of a cluster above 65,280 is 256, which
       overflows 8 bits and wraps to 0. The prefilter then sees a wrong box
       and can drop candidates that the exact filter would pass.
     - high
     - The maximum saturates at 255. This is conservative, because no
       rounded-down minimum exceeds 255.
     - ``boundary``, whose top-step clusters have coordinates from 65,281 to
       65,535.
   * - A1
     - An earlier clock at the ingress registers cannot remove the coordinate
       stream's 3,413 hold buffers alone. 344 of the 447 ``crd_data`` bits
       carried five hold buffers on the port net, which the skid register
       needs as much as the input register. The sign-off holds port registers
       within 30 ps of the mean arrival, and the next hop (input register to
       prefilter, no logic) has little hold slack at FF with equal clocks.
     - high
     - The skid and input registers' clock gates hang higher in the tree, as
       far as the tile's 30 ps skew target allows (about 13 ps before the
       mean as placed). Hold repair may use the kit's hold cells HB1xp67 to
       HB4xp67 at both levels, which the ``*xp*`` don't-use pattern blocked,
       so one cell replaces a stack of buffers.
     - Hold buffers by cause, before and after, in the run record "Area
       recovery", and hold at FF in the sign-off of both levels and in flat
       timing.
   * - A2
     - A narrower tile loses the seven-column bump plan. The columns, 36 um
       apart, with their outer pads need a width of about 232 um, and a
       partition under about 10,450 um2 with the width at height/1.2 would put
       the outer pads outside the outline.
     - medium
     - The tile's width is the larger of height/1.2 and the bump plan's 232 um
       (specification, section 5.3). The bump plan is kept and the tile saves
       height: 232.416 x 268.110 um, a height-over-width ratio of 1.154.
     - The bump feed point check and the IR-drop checks of both levels in the
       release 1.1 sign-off.
   * - A3
     - ``MAX_CHUNK`` was derived in the RTL package as half of
       ``CAND_QUEUE_DEPTH``. At a depth of 6 or 7 the package would publish a
       chunk limit of 3, and at 4 or 5 a limit of 2, against the 4 that the
       reference model, the bench's cases and the workload measurements of
       row R9 use.
     - medium
     - ``MAX_CHUNK`` is a constant of its own at 4, and the queue depth no
       longer changes it.
     - Every bench run at a depth of 6, with chunks of 1 to 4 in
       ``workload`` and ``mixed`` (commit d7003ec). On the same commit the
       placed partition is proved equal to the RTL, the bench covers every
       line and branch of both levels, and it catches 29 of 30 mutants and
       19 of 20 control mutants at each level.
   * - A4
     - The replay outputs' outside hold delay was already 4.1 to 10.7 ps
       below the 0 ps minimum in all four contexts, so a minimum derived from
       the release 1.0 contexts without its sign would loosen budgets that
       were already exceeded. The tile's clock changes of the same release
       move those figures again.
     - medium
     - Each port group's minimum input and output delay is derived with its
       sign from the shortest outside path at FF in the four placed contexts
       of the 1.1 tile, after its clock tree and merger placement exist, less
       10 ps (specification, section 9.2). The replay outputs get -20 ps. The
       budgets are frozen with release 1.1.
     - Flat timing at FF in both modes and four contexts, and the hand-off
       budget table, of the release 1.1 run.
   * - E1
     - ``u_hold_gate`` clocks 116 flops and ``u_counts_gate`` 112, each
       through a buffer tree, because the constraints limit fanout to 32.
       The 32 new snapshot flops of each bank, wired to the gate's output
       net, would give it 33 or more loads and fail the fanout check. Hung on
       the existing leaves, they would load the one subtree that had already
       been raised for arriving 13.7 ps late, and a late hold bank cost 43
       hold buffers at release 1.0.
     - high
     - Each gate gets one new leaf buffer for its 32 new flops, placed among
       them and sized so that all of the gate's registers stay within 10 ps
       of the mean. The ECO's sign-off configuration lists both buffers among
       its exceptions.
     - The run record "Drop-count ECO", with the clock offsets of
       ``u_hold_gate`` and ``u_counts_gate`` and the tile's skew, and the
       clock and electrical checks of the ECO's sign-off configuration.
   * - E2
     - ``STATUS.idle`` and the ``pclk`` snapshot are kept through ``rst_n``.
       After ``rst_n`` alone at idle, a read for several ``pclk`` cycles
       returns ``idle`` = 1 with the old ``PAIR_COUNT`` and ``DROP_COUNT``.
       The planned rule, that at idle their sum equals the candidates taken
       since ``rst_n``, then fails at the first read after the reset.
     - medium
     - The sum is stated for a snapshot taken after the last ``rst_n`` ended,
       once the tile has drained. The interface specification, sections 5.3
       and 7, states what a read during ``rst_n`` or just after it can
       return.
     - The bench of the patched copy, which checks the sum after every
       drain, and its ``reset_core`` and ``reset_apb`` runs, with a read in
       the first ``pclk`` cycle after ``rst_n`` alone and after ``presetn``
       alone.
   * - E3
     - Detailed routing on a routed database also moves neighbouring wires
       and the clock trunks, so a target of rerouting only the touched nets
       cannot be held. A moved trunk shifts the clock arrival at the
       partition pins, which is how ``stat_idle`` of ``u_part2`` fell to
       64.9 ps against its frozen minimum of 66 ps in release 1.1. Padding
       that one path from the release 1.1 figures leaves the other groups
       unchecked.
     - medium
     - The target for rerouted nets is set from a measured trial, or the
       untouched nets are held fixed while the changed ones are routed. The
       padding of ``stat_idle``, and of any other group found short, is
       taken from flat timing of the tile after the ECO in all four
       contexts.
     - Flat timing at FF of the tile after the ECO, in both modes and four
       contexts, and the hand-off budget table, with every partition port
       group checked against its frozen minimum.
   * - E4
     - Copying the drop register's whole fan-in cone brings in a second copy
       of the prefilter's 18-bit sum and compare (about 150 cells), and the
       changed read-data registers bring their whole read decode (about
       160). The ECO then adds about 500 cells and removes about 160, outside
       the planned 300 to 500 added.
     - medium
     - The drop register is driven from the dispatcher's existing nets where
       the netlist keeps them. The targets for added and removed cells are
       set from a count of the cones that are copied.
     - The figures of the ECO's ``[frozen]`` table (cells added, removed and
       moved) against its targets in the specification's section on the
       ECO, and equivalence of the netlist after the ECO with synthesis of
       the patched RTL.
   * - B1
     - The plan took the growth of a delay from FF to SS as about 1.8.
       Single-bit paths of release 1.2 grow 2.3 to 3.3 times (176.9 ps at FF
       and 513.2 ps at SS on ``rst_n`` into ``u_part3``), and the hold pad on
       ``stat_idle`` of ``u_part2`` grew 2.8 times. A reset stage at the pins
       (about 31 ps at FF and 90 ps at SS) padded with hold cells to 137 ps
       at FF would end near 385 ps at SS, over the 374.8 ps maximum. The
       tile's 30 ps skew target leaves only about 10 ps for an earlier clock.
     - high
     - The reset stage and the enable copy take their minimum mostly from
       wire with repeaters, which grows about 2.4 times, so that 137 ps at
       FF comes to about 330 ps at SS. They stand back along the spine,
       about 100 um and 75 um from the pins, and a placed and routed trial
       in all four contexts confirms each place before the method is kept.
       A pin still short of its minimum gets SLVT hold cells, which grow
       about 1.9 times, and a window path over its maximum is swapped to
       SLVT (specification, section 9.2).
     - Flat timing of the trial (run record "Budget closure") and of the
       release (run record "Release 1.3"), at SS and FF in all four
       contexts and both modes, and the hand-off budget table with the room
       of every group.
   * - B2
     - Splitting each top scan segment in two, between the partitions and
       after the north one, left the tile's ``scan_in`` port driving the
       south partition's ``scan_in`` directly. In ``func`` the port carries
       374.8 ps of input delay, so ``u_part0`` and ``u_part1`` would see
       about 515 ps and 585 ps outside, the fault that the north partitions'
       ``scan_out`` showed in release 1.2.
     - medium
     - Each segment is split in three. A head runs from the tile's
       ``scan_in`` port to a register next to the south partition's
       ``scan_in``, a middle part runs between the partitions, and a tail
       runs from the north partition's ``scan_out`` to the tile's
       ``scan_out`` port. No partition scan pin connects to another
       partition or to a tile port directly.
     - The scan rows of the floorplan check, flat timing of ``scan_in`` and
       ``scan_out`` in both modes, and the scan shift simulation through
       every chain, in the run records "Budget closure" and "Release 1.3".
   * - B3
     - The plan forbade a chain link on the output net of a register that
       drives a partition pin. The kit's scan flops have only an inverted
       output, which is also the functional output, so with full scan about
       940 such registers carry a link, and the ban could be kept only by
       leaving them out of the chains. The 63.9 ps by which ``rpl_ready``
       into ``u_part0`` exceeded its maximum in release 1.2 came from a long
       link to the south spine and the buffer that repair put on it, not from
       the link as such.
     - medium
     - A bound replaces the ban. The chain flop after a port register stands
       in the same near-pin group, within a few micrometres, the port net
       gets no buffer for the link, and the stitch chooses among the nearest
       candidates by setup slack at the register's output.
     - The stitch's report of link lengths from port registers, and flat
       timing of ``rpl_ready`` and the other groups driven by top registers,
       in the run records "Budget closure" and "Release 1.3".
   * - B4
     - A reset stage of the same depth in front of the tile's own logic
       would make ``crd_ready`` and ``fw_valid`` fall at the fourth edge
       after ``rst_n`` in place of the third. A beat offered at the fourth
       edge would then be taken in release 1.3 and refused in release 1.2,
       against the interface specification, section 7.
     - low
     - Only the partitions get the extra stage, and the tile's own logic
       stays on the synchronized core reset. The partitions enter and leave
       reset two edges after the tile's own logic, which no port shows,
       because ``crd_ready`` waits for the resent configuration.
     - The bench's reset runs, with a beat offered at each ``clk`` edge
       around the fall and the rise of ``rst_n``, and the specification,
       sections 6.2 and 6.3, which state the partitions' two edges.

3 Release 1.4
=============

Release 1.4 adds ``capture`` as a third timing mode of both levels and brings
the tile's ``clk`` skew back within 30 ps. The change was reviewed against
the requirements, the plan, the locked limits of both levels and the
sign-off command's rules for clocks and ports, before any work on it. Three
high and five low faults were shown, and each fix below is part of the
plan for release 1.4. The last column names the check and the run record that
covers each row: "Capture mode" for the timing of the new mode and "Clock
tree 1.4" for the tile's clock tree.

The findings are listed below in the format of section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Balanced to the mean like every other register, the four partition
       reset stages would launch 18 to 28 ps later at SS and 8 to 13 ps
       later at FF. The ``rst_n`` windows have only 3.9 to 16.7 ps of room
       at SS, so ``u_part3`` would exceed its 374.8 ps maximum. Trimming
       SLVT hold cells gives back a few picoseconds at most, because they
       grow about 2.0 times from FF to SS against about 2.2 for the clock.
       Left early, the stages spread the tile's arrivals over 29 to 39 ps,
       so the 30 ps skew target and the ``rst_n`` windows could not both be
       met.
     - high
     - The reset stages are clocked apart on purpose. Each keeps the launch
       that its window needs, within 30 ps of the mean at SS, and the
       specification names them with their offsets and the reason. The
       targets check reports them on a line of their own and keeps every
       other register in the 30 ps figure. The ``rst_n`` target has two
       sides, the minimum at FF and the maximum at SS.
     - Run record "Clock tree 1.4": the targets check's skew lines, flat
       timing of ``rst_n`` at SS and FF in all four contexts, and the
       hand-off budget table.
   * - C2
     - With ``scan_mode`` at 1 the synchronizers into the other domain are
       bypassed too, so ``presetn`` reaches ``clk`` registers and ``rst_n``
       reaches ``pclk`` registers. Timed against its own clock only, with
       the hold exceptions between ``clk`` and ``pclk`` in place, a change
       of ``presetn`` during a ``clk`` capture pulse would get no hold check
       at either corner.
     - high
     - In ``capture`` each reset pin is timed against both clocks, with
       2 ns and 0 ps against each, so that its paths into either domain are
       checked for setup and hold. The register-to-register crossings keep
       their exceptions, because the tester pulses one clock in each capture
       cycle, and the constraints state that reason.
     - Run record "Capture mode": sign-off of both levels in ``capture``
       (the ``sdc`` check, and hold at FF in the ``slack`` check) and flat
       timing of ``capture`` at FF.
   * - C3
     - ``scan_en`` was held constant in every mode: 0 in ``func``, 1 in
       ``shift`` and, as first planned, 0 in ``capture``. The change
       between shift and capture was then timed at no ``SE`` pin and no
       clock gate test enable. A late fall at a gate whose functional
       enable is 0 lets the capture pulse through to its registers.
     - high
     - ``scan_en`` is left free in ``capture`` and is timed as an input with
       2 ns and 0 ps at the tile, and with its port group's budget at the
       partition. The partition's ``scan_en`` group has its window in the
       budget table.
     - Run record "Capture mode": sign-off of both levels in ``capture``,
       flat timing of ``capture``, and the ``scan_en`` rows of the hand-off
       budget table.
   * - C4
     - In the locked tile limits the reset pins matched only the entry for
       all ports, which sets no input budget, so the sign-off would not
       check their budget in ``capture``.
     - low
     - The locked tile limits give ``rst_n`` and ``presetn`` 2 ns and 0 ps
       in ``capture``.
     - Run record "Capture mode": the ``sdc`` check of the tile's sign-off
       in ``capture``.
   * - C5
     - Bringing later, to the mean, the near-pin registers that capture
       partition outputs (``cand_done_q``, ``slot_free_q``, ``stat_*_q``
       and the chain flop after ``scan_out``) takes about half of that move
       from their hold room at FF. The clock ECO may not add the hold cells
       that would restore it.
     - low
     - The window stage of the routed tile restores the room with hold
       cells, and the windows are measured again after the tree change, not
       carried over from release 1.3.
     - Run record "Clock tree 1.4": flat timing at FF in all four contexts,
       and the hand-off budget table.
   * - C6
     - Hold repair placed only on the bypass side of the reset multiplexers
       cannot reach the first flop of each reset synchronizer, whose D input
       takes the pin with no multiplexer in between.
     - low
     - Hold delay for the capture paths also goes on the D input of each
       synchronizer's first flop, within the 937 ps bound of the
       asynchronous path in ``func``.
     - Run record "Capture mode": hold at FF in ``capture``, and ``func``
       timing of the bounded reset paths.
   * - C7
     - The plan stated that no port budget changes, yet added budgets for
       ``capture``, among them new ones on the reset pins. Its tables of
       clocks, resets and modes still listed two modes.
     - low
     - The budgets of ``func`` and ``shift`` are unchanged and ``capture``
       adds its own. The specification lists the third mode, both clocks
       at 10 ns in it and the reset pins as test inputs in ``capture``
       (sections 6.1, 6.2, 7.1 and 9.1).
     - Run record "Capture mode": the hand-off SDC files and budget table,
       and the specification's tables.
   * - C8
     - The targets asked for nothing open at the sign-off, beside an
       accepted miss on ``rst_n`` into ``u_part1``.
     - low
     - The sign-off itself has no pending item. The ``rst_n`` row is a check
       of the project's own scripts and may stay listed in
       ``signoff/pending``.
     - Run record "Capture mode": the release bars at both levels
       (``signoff run --release``), and ``signoff/pending``.

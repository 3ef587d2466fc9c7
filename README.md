# Kazanlak-PLB

Kazanlak-PLB is the cluster-pair interaction mask builder tile of a molecular
dynamics accelerator, in ASAP7 at 1.067 GHz (937 ps). The tile takes i-cluster
loads and j-cluster candidates on a 512-bit coordinate stream, drops candidates
whose bounding boxes lie beyond the list cutoff, and sends each i-cluster with
its candidates to the least-loaded of four copies of one hardened partition.
Each partition tests every atom pair against the pair cutoff with six filter
lanes, keeps the non-empty 64-bit masks in a double-buffered pair list of four
SRAMs and expands them into 32-bit atom-pair words. The top level merges the
four word streams into 16-lane force-work packets and holds the APB register
file. The chip carries 24 of these tiles.

![Routed tile plb_tile of release 1.5, 232.4 x 268.1 um: the four partitions around the spine, M7 shown](doc/images/plb_tile.png)

**Status: released as version 1.5 (commit 7905556), with every target met.
The tile's release bars passed; the partition's, unchanged since release
1.4, were not run again (open items).** Release 1.5 mends the
configuration and status crossings at a core reset: release 1.4 could leave
`STATUS.idle` at 1 on an enabled tile after `rst_n`, and set a cleared
sticky bit again. `make signoff`, run from a clean checkout of commit
89c6fc7 with an empty build folder, built the partition and the tile from
the RTL to merged GDS, gave **SIGNOFF PASS** for the partition `plb_part`
and the tile `plb_tile` in `func`, `shift` and `capture` (whole runs, DRC
included), and passed every project check: the floorplan check of the
stitched tile, scan shift of both levels, the four-state run, flat timing
of three modes at SS and FF, the bump feed points and the targets. It
exited 0 after 111 minutes on 15 cores, which DRC runs of further seeds
shared. In flat timing every partition port group lies inside its frozen
window in all four contexts and three modes. Every figure below comes from
that run unless its row says otherwise.

## Release 1.5

- **Commit:** 7905556, whose build inputs equal those of 89c6fc7.
- **Run:** the clean-checkout run of run record "Release 1.5": `make
  signoff SIGNOFF_FLAGS=--record`, then the tile's `--release` at
  7905556 on the same files (PASS, 30 checks, nothing open). Its verdict lines, the project checks'
  summary and the hand-off manifest stand in that record. The development
  build of the same inputs gave the same tile GDS (`b026a9ee...`) and routed
  DEF. CI (`make test`) passes at c75a1f0 (8 passed, in 11 minutes from a clean
  clone with an empty home folder); the commits after it change only
  records, recorded figures, the picture and documents.
- **What changed, and why:** the `clk` half of each crossing enters reset up
  to 30 ns before the `pclk` half, and its reset cleared the acknowledge,
  which the `pclk` half read as an answer. The status crossing then took a
  snapshot that had never been captured, with the drained flag and events
  of the last real capture. Each `clk` half now raises a synchronized flag
  two `clk` edges before its reset clears the acknowledge, takes nothing
  while in reset, and the `pclk` half neither takes nor requests a snapshot
  and counts a configuration transfer as in flight while the flag reads 1
  (specification, section 6.4; run record "Crossing reset"). The sign-off
  configuration's crossing entries name the flags. The bench's `reset_core`
  run sweeps `rst_n` across a `CTRL` write's transfer, across the resend,
  across a sticky bit's report and clear, and across a `CTRL` write waiting
  for the resend. On release 1.4's RTL the first two sweeps read a wrong
  `STATUS` at 66 of 420 points and the third at 7 of 86. The interface specification states the crossings'
  latencies, the reset edges and the events that a core reset loses. The
  tile is built again from its RTL. Its flow pulls scan followers from 60
  um, keeps a held flop's scan link, pads the reset inputs for capture-mode
  hold again on the routed tile, and clocks `u_part2`'s reset stage about
  4 ps later. The partition (GDS `6ffbfde2...`), the outline, the pins and
  every mode's budgets are release 1.4's; the partition's `8_cts.tcl`
  comment on the SRAM clock is corrected, and the partition rebuilt from it
  is the same file.
- **Figures against the targets of release 1.5** (specification, section
  14.8):

| Target | Limit | Release 1.5 |
|---|---|---|
| Partition | unchanged, SIGNOFF PASS in three modes | same GDS (`6ffbfde2...`); SIGNOFF PASS (28 checks), setup +39.1 ps, hold +7.7 ps |
| Outline, pin order, bump plan, port budgets | unchanged | unchanged (62,313.1 um2); the sign-off's `sdc` check passes in three modes at both levels |
| `STATUS` across core resets | `idle` = 0 while `CTRL.enable` = 1, no cleared sticky bit set again; the checks fail on release 1.4 | `reset_core` passes (0 of 420, 0 of 86 and 0 of 44 points wrong); on release 1.4's RTL 66 of 420 and 7 of 86 fail |
| Crossing entries | true of the mended logic | the flags listed with the handshake toggles; `crossings` passes (10 items) |
| Partition port groups, four contexts, three modes | inside, maximum at SS, minimum at FF | all inside; least room at FF +2.1 ps (`rst_n` of `u_part2`), at SS +6.7 ps (`rst_n` of `u_part0`) |
| Tile sign-off | SIGNOFF PASS in three modes, flat timing clean | SIGNOFF PASS (29 checks), setup +47.7 ps, hold +8.1 ps; flat timing clean |
| `make signoff` from a clean checkout | every project check passes | exit 0 |

The top's cells against release 1.4's by class (run record "Release 1.5",
section 4): synthesis -23, repeaters +2,484, setup repair -373, port
buffers -1, clock tree -17, hold buffers +174, port window hold cells +235,
capture-mode hold cells +4.

## Release 1.4

- **Commit:** 2f40f2c, whose build inputs equal those of af03de6.
- **Run:** the clean-checkout run of run record "Release 1.4": `make signoff
  SIGNOFF_FLAGS=--record`, then `--release` at both levels. Its verdict
  lines, the project checks' summary and the hand-off manifest stand in that
  record. A second build of the same inputs, the development build with
  its own sign-off of both levels (SIGNOFF PASS, 29 and 30 checks at the
  recorded figures), gave the same SHA-1 for all 33 entries of the hand-off
  manifest. CI (`make test`) passes at ac3b469 (8 passed, in 7 minutes from
  a clean clone with an empty home folder).
- **What changed, and why:** release 1.3 timed `func` with `scan_mode` at 0
  and `shift` with `scan_en` at 1, so the reset bypass paths and the switch
  of `scan_en` between shift and capture were timed in no mode, and its
  targets check failed on 45.8 ps of `clk` skew. Both levels' constraints,
  sign-off configurations and locked limits now hold `capture`
  (`scan_mode` 1, `scan_en` free, both clocks at 10 ns): the reset pins are
  test inputs against both clocks, `scan_en` is timed at every scan enable
  and clock gate, and the crossings keep their bound and hold exceptions
  (specification, section 7.4; run record "Capture mode"). The tree stage
  puts capture-mode hold cells only on the reset multiplexers' bypass inputs
  and the synchronizers' first flops (one was needed). The tile's tree
  splits each partition branch into the partition pin, the reset stage and a
  register subtree aimed after the mean, raises late clock gates from 5 ps,
  clocks the four reset stages apart at the launch their `rst_n` windows
  need, and trims the routed tree on its leaf nets in a new stage
  (specification, section 11; run record "Clock tree 1.4"). Flat timing,
  the hand-off SDC files and the budget table gain the mode. The RTL, the
  partition (GDS `6ffbfde2...`), the outline, the pins and the `func` and
  `shift` budgets are release 1.3's.
- **Figures against the targets of release 1.4** (specification, section
  14.6):

| Target | Limit | Release 1.4 |
|---|---|---|
| Partition | unchanged, SIGNOFF PASS in three modes | same GDS (`6ffbfde2...`); SIGNOFF PASS (28 checks), setup +39.1 ps, hold +7.7 ps in every mode |
| Outline, pin order, bump plan | unchanged | unchanged (62,313.1 um2) |
| Port budgets | `func` and `shift` unchanged, `capture` added | as specified; the sign-off's `sdc` check passes in three modes at both levels |
| Flat timing, three modes, SS and FF | clean, four contexts | clean: `func` setup +38.5 ps, hold +7.7 ps; `shift` and `capture` setup +672.1 ps, hold +7.7 ps |
| Partition port groups, four contexts, three modes | max at SS, frozen min at FF; `rst_n` of `u_part1` at least as close as -1.7 ps at FF and inside at SS | all inside; least room at FF +0.1 ps (`rst_n` of `u_part0`), `u_part1` +3.1 ps; least room at SS +10.5 ps (`rst_n` of `u_part1`) |
| `clk` skew of the tile, partition pins at their insertion | <= 30 ps but the reset stages, which stay within 30 ps of the mean; `pclk` <= 30 ps | 27.0 ps (release 1.3: 45.8 ps); reset stages -16.0 to +3.0 ps from the mean; `pclk` 14.5 ps |
| Tile sign-off and release bars | SIGNOFF PASS in three modes, nothing pending | SIGNOFF PASS (29 checks), setup +50.1 ps (`func` SS), hold +5.3 ps (`capture` FF); release bars PASS at both levels (29 and 30 checks), nothing open |
| Ports and function | the same port traces as release 1.3 in every bench run | `rtl/`, `tb/` and `model/` are byte for byte release 1.3's, so each run drives and sees the same traces; the bench passes its 16 items |
| Tile cells | within 2% of 125,205, hold cells by class | 124,932 (-0.22%): top 29,956; hold buffers 2,645 and 264 window hold cells, against 2,695 and 374; 1 capture-mode hold cell |
| `make signoff` from a clean checkout | every project check passes | exit 0 |

The top's cells against release 1.3's by class (run record "Clock tree
1.4", section 4): synthesis +13, repeaters and setup buffers -139, port
buffers 0, clock tree +12, hold buffers -50, port window hold cells -110,
capture-mode hold cells +1.

## Release 1.3

Release 1.3 rebuilt the tile from its RTL, which then took in release 1.2's
`DROP_COUNT` register, so that the partition's port budgets held again in
all four of its places. Its `make signoff` stopped at the targets check on
the tile's clock skew (45.8 ps against 30 ps), and `rst_n` into `u_part1`
was 1.7 ps under its minimum at FF; release 1.4 closes both.

- **Commit:** 4327c65, whose build inputs equal those of bb4720f.
- **Run:** the clean-checkout run of run record "Release 1.3": `make signoff
  SIGNOFF_FLAGS=--record`, then `--release` at both levels. Its verdict
  lines, the project checks' summary and the hand-off manifest stand in that record. A second
  build of the same inputs, the development build with its own sign-off of
  both levels, gave the same SHA-1 for 28 of the 29 entries of the hand-off
  manifest, both GDS files included; the 29th, `power_ir.rst`, carries the
  tile sign-off's verdict, which the development run gave as FAIL on its
  `record` check alone, before the rebuilt tile's figures were recorded. CI
  (`make test`) passes at 72c91fb (8 passed, in 9 minutes from a clean clone
  with an empty home folder).
- **What changed, and why:** the hand-off budget table of release 1.2 found
  seven partition port groups over their 374.8 ps maximum at SS (`cfg_enable`
  up to 185.0 ps over, `rst_n`, `scan_out`, `rpl_ready`, `cand_done`,
  `scan_in`, `cfg_pair_cutoff`), so the partition's own sign-off no longer
  proved the tile. The RTL gives each partition its own copy of `part_enable`
  and `pair_cutoff`, loaded one cycle after the core's, and its own final
  reset stage after `core_reset_n`, bypassed in `scan_mode`; the top's logic
  stays on `core_reset_n`, so the ports react to `rst_n` on the same edges
  (specification, sections 2.8, 6.2 and 9.2). `DROP_COUNT` is part of the RTL,
  model, cases and bench. The layout places each partition's port registers
  by query at its pins, the reset stage and enable copy back along the spine,
  holds every partition pin to its budget window from the tree on, fills
  short minimums with SLVT hold cells and trims them on the routed tile, and
  stitches each scan chain's top segment in a head, a middle part and a tail,
  with every port register's chain follower within 5 um on its own net (run
  record "Budget closure"). The partition is release 1.1's, its GDS the same
  file (`6ffbfde2...`). The bench's reset runs now offer a beat in each edge
  around a reset of each domain, and its dense runs keep `fw_ready`
  back-pressure through the drain.
- **Figures against the targets of release 1.3** (specification, section
  14.4):

| Target | Limit | Release 1.3 |
|---|---|---|
| Partition | unchanged | same GDS (`6ffbfde2...`) and sign-off |
| Outline, pin order, bump plan, port budgets | unchanged | unchanged (62,313.1 um2) |
| Partition port groups, four contexts, `func` and `shift` | max at SS, frozen min at FF | all inside but `rst_n` into `u_part1`, 1.7 ps under its minimum at FF (`u_part0` at it); least room at SS 3.9 ps (`rst_n` of `u_part3`) |
| Flat timing, both modes, SS and FF | clean | clean: `func` setup +38.5 ps at SS, hold +4.7 ps at FF; `shift` setup +672.7 ps, hold +4.7 ps |
| Ports | as release 1.2 | same function and reset edges (bench against release 1.2's RTL: same port traces in all 12 runs) |
| Tile sign-off and release bars | SIGNOFF PASS, nothing open | both SIGNOFF PASS (partition 28, tile 29 checks); release bars PASS at both levels (29 and 30), nothing open |
| Workload | >= 342.3 pairs per 1000 cycles | 342.3 |
| Tile cells | within 2% of 123,676 | 125,205 (+1.24%): top 30,229, +1,529 against release 1.2 |
| Hold buffers of the tile | counted against release 1.2 | 2,695 and 374 port window hold cells, against 2,255 |
| Clock skew, partition pins included | <= 30 ps | 45.8 ps, missed (open items) |

The top's cells against release 1.2's by class (run record "Budget
closure", section 4): synthesis +288 (the four copies and reset stages),
repeaters and setup buffers +283, port buffers +2, clock tree +142, hold
buffers +440, port window hold cells +374.

![Spine of release 1.3: cells grey, near-pin registers red, port window hold cells orange, partition edges blue](runs/images/spine-bb4720f.png)

## Release 1.2

- **Commit:** 7ad78cc, whose build inputs equal those of 14ff429. Release
  1.2 is built from that commit: its patches (`eco/`), ECO stages and
  sign-off configuration (`signoff/plb_tile_eco.toml`) left the main line
  with release 1.3, whose RTL holds the same register. Its run records stay
  in `runs/`.
- **Run:** the clean-checkout run of run record "Release 1.2": `make signoff
  SIGNOFF_FLAGS=--record`, then `--release` at both levels. A second build
  of the same inputs gave the same SHA-1 for all 29 entries of the hand-off
  manifest.
- **What changed, and why:** software asked for a count of the candidates
  that the prefilter drops, to tune `LIST_CUTOFF`. Release 1.1's layouts
  were frozen, so the register `DROP_COUNT` (0x020, interface
  specification, section 5) was added as an ECO on release 1.1's routed tile
  (specification, section 14; run record "Drop-count ECO"), with its own
  sign-off configuration and targets. It also padded `stat_idle` of
  `u_part2`, which missed its frozen minimum at FF by 1.1 ps in release 1.1.
- **Figures against the ECO's targets:**

| Target (specification, section 14.2) | Limit | Release 1.2 |
|---|---|---|
| Cells added | <= 600 | 566 (241 gates and 97 registers from the cone count, 9 clock, split and pad cells, 219 repair buffers) |
| Cells removed | <= 8 | 1 (a scan-link buffer) |
| Start cells moved, resized | 0, 0 | 0, 0 |
| Nets rerouted | <= 900 | 825 |
| Setup at SS, hold at FF | >= 0 | +40.1 ps, +9.1 ps (release 1.1: +58.7 ps, +9.1 ps) |
| Clock skew (sign-off) | <= 30 ps | 26.0 ps |
| Registers of each snapshot gate from its mean | <= 10 ps | 3.8 ps (`u_hold_gate`), 6.0 ps (`u_counts_gate`) |
| Partition port groups at FF, flat, four contexts, both modes | >= frozen minimum | met; least room 4.5 ps; `stat_idle` of `u_part2` 89.1 ps against 66 ps |

![Spine of the ECO'd tile of release 1.2: start cells grey, added cells red, new registers dark red, partition edges blue](runs/images/eco-spine-19f1792.png)

## Release 1.1

- **Commit:** 53e3765, whose build inputs equal those of 75a29cd. The
  repository holds no release tag; each release is named by its commit.
- **Run:** the clean-checkout run of run record "Release 1.1": `make
  signoff SIGNOFF_FLAGS=--record`, then `--release` at both levels, then
  `make handoff`. Its verdict lines, the project checks' summary, the
  recorded figures and the hand-off manifest stand in that record. A second,
  incremental build from the same inputs gave the same SHA-1 for both
  routed DEF and GDS files, both netlists and SPEF files and the
  partition's LEF and Liberty views. CI (`make test`) passes at 53e3765 (8
  passed, in 8 minutes from a clean clone with an empty home folder).
- **What changed, and why:** the chip carries 24 tiles, so release 1.1 makes
  both levels smaller without changing what the tile does (run record "Area
  recovery"). The candidate queue holds 6 entries in place of 8 and
  `MAX_CHUNK` is its own constant at 4, which keeps the workload figure
  within 1% (342.3 against 342.5). The partition's scan chains run by clock
  gate, hold repair may use the kit's hold cells, each partition port group
  has a minimum outside delay derived from the placed tile, and the tile
  clocks its ingress registers early: the routed partition holds 564 hold
  buffers in place of 4,423, and the tile's own logic 2,248 in place of
  4,157. The outlines are derived again from the routed partition:
  partition 76.464 x 129.870 um (9,930 um2, was 10,854), tile 232.416 x
  268.110 um (62,313 um2, was 65,437), whose width the seven-column bump
  plan sets. The stream pins are on M5 alone, so that a tile mirrored about
  its vertical axis keeps them on the chip's tracks, and both GDS files are
  written with fixed dates, so that a rebuild reproduces the whole manifest.
- **Figures:** both levels SIGNOFF PASS; setup at SS +39.1 ps (partition)
  and +58.7 ps (tile), hold at FF +7.7 ps and +9.1 ps, flat timing clean in
  both modes at SS and FF (hold +7.7 ps), static IR drop 2.31% of 3%, power
  on the workload 27.2 mW and 117.3 mW, outlines 9,930 um2 and 62,313 um2
  (1.496 mm2 for 24 tiles, 1.571 at release 1.0), routed tile 123,111 cells
  (145,478).
- **Handed over:** `make handoff` writes the set into `build/handoff/`: GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for `func`
  and `shift` of both levels, the frozen pin order with its tables, the port
  budgets beside flat timing, the clock insertion at each clock pin, the
  power and IR-drop figures with the bump plan, the flat timing reports, and
  `MANIFEST.txt` with each file's SHA-1, source and revision. The
  integration notes (`doc/integration.rst`) say how to place and hook up the
  tile.

## Release 1.0

- **Commit:** d35330b. The README of that commit names a tag `v1.0`, which
  the repository does not hold; the release is its commit.
- **Run:** run record "Release 1.0", from a clean checkout of that commit:
  both levels SIGNOFF PASS with and without the release bars, setup at SS
  +32.2 ps (partition) and +47.1 ps (tile), hold at FF +6.7 and +7.7 ps,
  static IR drop 2.16% of 3%, outlines 10,854 um2 and 65,437 um2. Release
  1.0 stays buildable from its commit.

## RTL freeze

The RTL is frozen from commit 4250ba9. The RTL, the outlines, the pin order
of both levels (`flow/part/pin_order.csv`, `flow/tile/pin_order.csv`) and the
port budgets in `constraints/` are fixed from then on, and a later change to
any of them needs a reason from a report, a review or a failing test, given
in its commit. The layout stops if a pin plan or the tile's derived outline
departs from them. The locked limits keep release 1.1's outlines (9,930.4 um2
and 62,313.1 um2) as upper bounds.

Since the freeze, the RTL has changed three times: commit 9ce5f45 holds the
tile's pass-through data registers inverted, because the kit's flops have
only an inverted output (run record "Tile size"); commit ab48ee5 sets the
candidate queue to 6 entries and gives `MAX_CHUNK` its own value (design
review rows R9 and A3); commit d7003ec reads the queue through a multiplexer
over the entries that exist, without which the equivalence check found no
answer at a depth of 6. Release 1.1 froze new outlines (partition 76.464 x
129.870 um, tile 232.416 x 268.110 um), a new pin order for both levels and
the partition's derived minimum port delays (specification, sections 5.4
and 9.2). Release 1.2 left `rtl/` as it was and carried its RTL change as a
patch for its ECO. Release 1.3 changes the RTL twice, each for the hand-off
budget table of release 1.2: commit 269aa93 folds release 1.2's `DROP_COUNT`
into `rtl/` with its model, cases and bench checks, and commit 49d5d54 gives
each partition its own configuration copy and final reset stage
(`rtl/plb_part_copy.sv`; review row B4). Release 1.4 leaves `rtl/`, the
outlines, the pin order and the `func` and `shift` budgets as they were; its
constraints add the `capture` mode with budgets of its own (review rows C2
to C4 and C7). Release 1.5 changes the RTL of the two crossings twice, for
the `STATUS` fault at a core reset found in release 1.4: commit bf533d4 adds
the `clk` half's reset flag, and commit 0efffa6 stops capture and landing
while that half is in reset (run record "Crossing reset").

## Targets and results

The targets are the specification's. "Sign-off" is the installed sign-off
command, whole run; "targets" is `scripts/check_targets.py`. The report
lines stand in `runs/excerpts/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 937 ps, 5% OCV, 28 ps uncertainty | >= 0 | partition +39.1 ps, tile +47.7 ps | sign-off of each level |
| Hold at FF, 10 ps uncertainty, three modes | >= 0 | partition +7.7 ps, tile +8.1 ps | sign-off of each level |
| Flat timing, both levels, four contexts, `func`, `shift` and `capture` | clean at SS and FF | `func`: setup +38.5 ps (SS), hold +7.7 ps (FF); `shift` and `capture`: setup +710.1 ps (SS), hold +7.7 ps (FF) | `make flat-timing` |
| Tile port budgets (stream 470/420 ps, APB 4 ns, scan 2 ns; resets 2 ns in `capture`) | as specified | met | sign-off `sdc`, `slack`, tile |
| Partition port budgets | 40% of the period outside; minimums derived by group (specification, section 9.2) | met at the partition's sign-off; in flat timing every group lies inside its window in all four contexts and three modes, the least room +2.1 ps (`rst_n` of `u_part2` at FF) | sign-off `sdc`, `slack`, partition; `make flat-timing` and the hand-off file `port_budgets.rst` |
| Outlines (locked goals, release 1.1's) | partition <= 9,930.4 um2, tile <= 62,313.1 um2 | 9,930 um2, 62,313 um2 | sign-off `goals` |
| Partition utilization | 56 +- 2% | 55.2% | targets |
| Channels between partitions | <= 10 um | 8.178 um | targets |
| SLVT share | <= 32% of cells | partition 7.5%, tile's own cells 4.4% (1,432 of 32,439), whole tile 6.7% (8,584 of 127,415) | targets |
| Routed cells of the whole tile (releases 1.4 and 1.5) | within 2% of 125,205 | 127,415 (+1.77%) | targets |
| Clock skew / insertion, partition | 30 ps / 220 ps | 15.5 ps / 174.8 ps | targets |
| Clock skew, tile (partition pins included, reset stages apart within 30 ps of the mean) | 30 ps | `clk` 27.6 ps, reset stages -12.1 to -4.5 ps; `pclk` 4.4 ps (release 1.4: 27.0 ps and 14.5 ps) | targets |
| Static IR drop | 1% partition + 2% tile = 3% | partition 0.57%; tile 1.74% VDD, 1.27% VSS, with each partition loaded at 27.5 mW; sum 2.31% | sign-off, targets |
| Sustained workload | >= 240 cluster pairs per 1000 cycles | 342.3 at six lanes and a queue of 6 (342.5 at a queue of 8, release 1.0) | bench `workload` run |
| Candidate latency | <= 6 cycles | 5, held by RTL assertions | `candidate_latency`, `candidate_bypass` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; tile 96.7% and 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% (both levels) | sign-off |
| Power on the workload at SS (estimate) | none | partition 27.2 mW, tile 117.8 mW | sign-off |

Cell counts are estimates, and none is a target. The requirements estimate
the partition at about 24,000 cells, the top at about 14,000 and the tile at
about 110,000 as placed. After the first synthesis the plan was corrected to
about 18,000 cells for the top and about 105,400 for the tile, since the
top's flops are the spine banks, credit FIFOs and port registers that the
architecture sets. Measured:

| Level | Synthesized | Placed | Routed |
|---|---|---|---|
| Partition (`FILTER_LANES` = 6) | 20,536 | 22,794 | 23,744 |
| Top's own logic, release 1.5 | 18,676 | 26,367 | 32,439 |
| Tile, four partitions and the top, release 1.5 | 100,820 | 117,543 | 127,415 |
| Top's own logic, release 1.4 | 18,741 | 26,314 | 29,956 |
| Tile, four partitions and the top, release 1.4 | 100,885 | 117,490 | 124,932 |
| Top's own logic, release 1.3 | 18,741 | 26,314 | 30,229 |
| Tile, four partitions and the top, release 1.3 | 100,885 | 117,490 | 125,205 |
| Top's own logic, release 1.2 (ECO) | 18,350 (the patched copy) | placed by the ECO | 28,700 |
| Tile, four partitions and the top, release 1.2 | 100,494 | placed by the ECO | 123,676 |
| Top's own logic, release 1.1 | 18,072 | 26,440 | 28,135 |
| Tile at release 1.1 | 100,216 | 117,616 | 123,111 |
| Tile at release 1.0 | 105,371 | 122,762 | 145,478 |

Placed counts are taken after each level's placement and its repair, routed
counts from the final stage, both without taps and fill. Release 1.2's ECO
added 566 cells to release 1.1's routed top and removed one; release 1.3's
top has 1,529 cells more than release 1.2's, counted by class in run record
"Budget closure", and release 1.4's 273 fewer than release 1.3's, counted in
run record "Clock tree 1.4", and release 1.5's 2,483 more than release
1.4's, counted in run record "Release 1.5". The run records "Cell
growth" and "Area recovery" count the growth by class and cause. Six
filter lanes stay, since fewer lanes would lower the workload figure, which
release 1.1 keeps within 1% of release 1.0.
The `cells` limit of each locked limits file (48,000 and 28,000) is a ceiling
against a runaway synthesis, twice the requirements' estimate.

## Open items

No target of release 1.5 is open. `signoff/pending` holds four rows of the
project's own, which the sign-off does not judge: the surviving mutants
below. The partition's release bars were not run again for release 1.5,
since its GDS, sign-off figures and survivors are release 1.4's, whose bars
passed.

- **DRC:** the kit's deck runs on a sample of 10 um windows, and each draw
  favours the windows with more wires. The partition's layout is release
  1.1's, and over the sign-off's own draw and 21 further seeds 89 of its 104
  windows (85.6%) have been checked. The tile of release 1.5 is placed and
  routed anew, so release 1.4's draws do not count for it: the release
  run's draw and seeds 1 to 4 checked 260 of its 648 windows (40.1%; run
  record "DRC coverage", section 6, and `runs/drc-unchecked-tile.txt` for
  the 388 windows left). No run found a marker; the rest have not been
  checked.

Known weaknesses, none of which fails a check:

- Two partition mutants and two tile mutants survive. The partition's take
  the reset off the pair list's buffer select, after which the buffers only
  swap roles, and hold the partition's enable at 1, which moves a buffer
  close during a drain by a cycle, a timing that the specification leaves
  free. The tile's control mutant takes the reset off the filter's stage
  tags, which the 40 ns minimum reset empties anyway. The other clears the
  wrong stage's tag at a core reset; the stale tag carries step 0 and
  rewrites only mask bits that the next pair writes again, and only a
  partition reset of one cycle shows it, while the minimum reset gives the
  partition 42 cycles or more.
- The sign-off's `rtl` check proves most compare points and runs the rest on
  64 runs of 20,000 random cycles: in the partition 576 of 17,510 (431 bits
  of the filter lanes' squares, 137 of their sums, 8 of the expander's row
  popcounts), in the tile 5 of 31,787 (bits of the prefilter's squares and
  of the merger's sent-word count). The `equiv` check proves each final
  netlist equal to its synthesized netlist, and the bench and `gatesim`
  compare every atom-pair word with the model; no check proves that
  synthesis kept the RTL's arithmetic for every operand.
- The bench's `boundary` run is meant to run at 80% `fw_ready`, and
  `lastdrop` holds packets too, but neither holds a packet at the port in
  practice (0 of 88 and 0 of 3,867 cycles with `fw_valid` high); the dense
  runs now do (about 2,300 held cycles each), and `reset_both` holds packets
  but never fills a merger FIFO. The reset-edge sweep starts from a settled
  state and uses the minimum reset length only.
- The windows' figures in the layout differ from flat timing's: hold rooms
  at FF of `rst_n` read 8 to 10 ps larger in the layout's own timing than
  in flat timing on the sign-off's parasitics, and the window padding counts
  3 ps less margin for each hold cell on a pin, so a routed `rst_n` can end
  under its minimum in flat timing. The rebuilt tile first put `rst_n` of
  `u_part2` 0.2 ps under it, mended by a later clock of its reset stage; the
  least room at FF is now 2.1 ps, and any change to the spine can take a
  group outside again.
- In `capture` the paths of `rst_n`, `presetn` and `scan_en` into either
  clock's registers are bounded by a 10 ns `set_max_delay` from the ports,
  which counts their 2 ns outside delay, in place of a setup check against
  the capturing clock; the sign-off notes them as timed by `set_max_delay`
  alone. Hold is checked against the capturing register's own clock.
- The reset stages' clocks are delayed in buffer steps of 15 to 25 ps, so
  they land up to 11 ps from their targets as placed (`u_copy0` at -3.1 ps
  for -14 ps), and a target is a choice among buffers rather than a delay.
- Two parts of the crossing mend show at no port in a zero-delay
  simulation, so no bench check fails without them: the configuration
  crossing's reset flag and the two-edge wait before the acknowledge clears.
  The sticky-bit check of `reset_core` exercises the orphan bit only and
  takes the report's edge from calibration passes, which rests on the
  simulation being deterministic. The bounds that allow an extra
  synchronizer edge are accepted by the bench but never seen.
- The rebuilt tile's top has 2,483 more cells than release 1.4's, most of
  them placement repeaters that release 1.4's setup repair had replaced and
  that of release 1.5 kept, since the step lowered the worst slack by
  0.2 ps; the tile's cells are 1.77% over release 1.3's, inside the 2%
  target.
- `PAIR_COUNT` + `DROP_COUNT` equals the candidates accepted modulo 2^32,
  since both counters wrap (interface specification, section 5).
- The SRAM models are typical only, so every SRAM timing and power figure is
  an estimate, and so are both IR-drop figures.
- The tile still carries about 1,350 hold buffers on its coordinate inputs.
  The early ingress clock is bounded by the tile's skew target, and the
  tile's ports keep a 0 ps minimum budget, which is the chip's interface.
- Only R0 has been timed flat and checked for DRC. R0 and MY keep every pin
  on the chip's tracks; in MX and R180 the west edge's M4 pins fall at least
  8 nm off them, and no keep-out around the tile has been checked in a chip
  context (integration notes, section 2).
- The tile's width (232.416 um) is set by the seven-column bump plan, not by
  the near-square rule (223.4 um); a new bump plan for a narrower tile was
  not tried.
- The capture mode is timed at both levels, but no capture pattern has been
  generated or simulated; the scan shift simulation covers the chains only.
- The tile's timing views leave out the clock-crossing `set_max_delay`
  exceptions. The crossings run from register to register inside the tile,
  which no timing view models, so the chip needs nothing for them; the
  tile's hand-off SDC files carry them (integration notes, section 5).

The records of each run, with the sign-off reports' lines, are in `runs/`.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
counts as signed off), and four installed tools for synthesis, place and route,
simulation and equivalence, which `tools/` names with their versions and the
step each runs. Everything else is open tools (OpenROAD, Verilator, KLayout,
Python 3.11 with its standard library).

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench, coverage and mutants of the tile; the model's tests and cases; synthesis and layout of the partition through detailed placement with its gates; equivalence of the placed netlist with the RTL; the early sign-off of both levels; the floorplan check |
| `make cases` | regenerate the bench's cases from the reference model |
| `make bench` | all twelve bench runs in Verilator (`make bench-4state` in the four-state simulator) |
| `make part-gds part-clock` | the partition from RTL to a routed, merged GDS, and its clock report |
| `make views` | the partition's abstract LEF and SS, TT and FF timing views |
| `make tile-gds` | the tile from RTL to a routed, merged GDS |
| `make tile-check TILE_STITCHED=build/tile/final.def` | the floorplan check of the tile, with the scan stitch's and port links' rules on the routed tile |
| `make tile-spine-picture tile-clock` | the picture of the spine with the near-pin registers and window hold cells, and the tile's clock report |
| `make handoff` | the hand-off set of both levels in `build/handoff/`: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, stand-alone SDC of each mode, pin order and tables, port budgets with flat timing, clock insertion at the clock pins, power and IR drop, with a manifest |
| `make signoff` | every level to GDS, then the sign-off command on the partition and the tile, the project's own checks (floorplan check of the stitched tile, scan shift of both levels, four-state run, flat timing, bump feed points, targets) and the hand-off set |
| `make part-final-picture tile-final-picture` | the pictures of the routed levels, as `doc/images/` holds them |

Build outputs go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking tile testbench and the simulation models of the SRAMs and the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | bench cases generated by the model (`cases/`) |
| `constraints/` | timing constraints by level, three modes |
| `flow/` | layout stages of the partition and the tile, the partition views, the hand-off views and the frozen pin order |
| `tools/` | everything that names the four installed tools |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, targets), the writer of the bump feed points, the count of checked DRC windows, the cell count and the spine picture |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records and sign-off excerpts |

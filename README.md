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

![Routed tile plb_tile of release 1.1, 232.4 x 268.1 um: the four partitions around the spine, M7 shown; release 1.2 changes it only in the spine](doc/images/plb_tile.png)

**Status: released as version 1.2 (commit 7ad78cc).** Release 1.2 adds
the `DROP_COUNT` register by an ECO on release 1.1's routed tile. `make
signoff`, run from a clean checkout of commit 14ff429, whose build inputs
7ad78cc keeps, with an empty build folder, rebuilt the partition and
release 1.1's tile from the RTL to merged GDS, applied the ECO to the tile,
and gave **SIGNOFF PASS** for the partition `plb_part` and for the ECO'd
tile `plb_tile-eco` (whole runs, DRC included). It then passed every check
of the project's own on the ECO'd tile: scan shift of both levels, the
four-state run of both the frozen RTL and the patched copy, the clock
offsets of the ECO's gates, flat timing of both levels in both modes at SS
and FF, the bump feed points and the targets that the command does not
measure, and wrote the hand-off set. It took 72 minutes on 15 cores,
which DRC runs of further seeds shared. The release bars (`signoff run
--release`) then passed at both levels on the files of that build, with
nothing open. Every figure below comes from that run unless its row says
otherwise.

## Release 1.2

- **Commit:** 7ad78cc, whose build inputs equal those of 14ff429.
- **Run:** the clean-checkout run of run record "Release 1.2": `make signoff
  SIGNOFF_FLAGS=--record`, then `--release` at both levels. Its verdict
  lines, the project checks' summary, the recorded figures and the
  hand-off manifest stand in that record. A second build of the same inputs,
  the development build made before it, with its own sign-off of the ECO'd
  tile, gave the same SHA-1 for all 29 entries of the hand-off manifest, both
  GDS files included. CI (`make test`) passes at f1d2759 (10
  passed, in 9 minutes from a clean clone with an empty home folder).
- **What changed, and why:** software asked for a count of the candidates
  that the prefilter drops, to tune `LIST_CUTOFF`. Release 1.1's layouts
  are frozen, so the register `DROP_COUNT` (0x020, interface
  specification, section 5) is added as an ECO (specification, section 14;
  run record "Drop-count ECO"). The frozen RTL and scripts are kept, and
  `make tile-gds` still builds release 1.1's tile byte for byte. The RTL
  change and the model, case and bench changes stand as patches in `eco/`,
  which make applies to a copy. The ECO stages copy the changed registers'
  fan-in cones into the routed tile with every start cell locked, clock the
  new snapshot bits from one new leaf under each bank's gate, stitch the new
  flops into the scan chains, route, repair and fill. The ECO has its own
  sign-off configuration, `signoff/plb_tile_eco.toml`, with the tile's
  locked limits, a `[frozen]` table whose start is release 1.1's routed tile
  and its own targets. It also pads `stat_idle` of `u_part2`, which missed its
  frozen minimum at FF by 1.1 ps in release 1.1. The partition is
  unchanged, and `tb/` gains a test for the tile's surviving mutant 31.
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

![Spine of the ECO'd tile: start cells grey, added cells red, new registers dark red, partition edges blue](runs/images/eco-spine-19f1792.png)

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
and 9.2). Release 1.2 leaves `rtl/` as it is: its RTL change stands as
the patch `eco/1_rtl.patch`, which make applies to a copy for the ECO.

## Targets and results

The targets are the specification's. "Sign-off" is the installed sign-off
command, whole run; "targets" is `scripts/check_targets.py`. The report
lines stand in `runs/excerpts/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 937 ps, 5% OCV, 28 ps uncertainty | >= 0 | partition +39.1 ps, ECO'd tile +40.1 ps | sign-off of each level |
| Hold at FF, 10 ps uncertainty | >= 0 | partition +7.7 ps, ECO'd tile +9.1 ps | sign-off of each level |
| Flat timing, both levels, four contexts, `func` and `shift` | clean at SS and FF | `func`: setup +38.5 ps (SS), hold +7.7 ps (FF); `shift`: setup +682.1 ps (SS), hold +7.7 ps (FF) | `make flat-timing` |
| Tile port budgets (stream 470/420 ps, APB 4 ns, scan 2 ns) | as specified | met | sign-off `sdc`, `slack`, tile |
| Partition port budgets | 40% of the period outside; minimums derived by group (specification, section 9.2) | met at the partition's sign-off; in flat timing every minimum is met at FF (least room 4.5 ps), and some maximums are exceeded (open items) | sign-off `sdc`, `slack`, partition; `make flat-timing` and the hand-off file `port_budgets.rst` |
| Outlines (locked goals, release 1.1's) | partition <= 9,930.4 um2, tile <= 62,313.1 um2 | 9,930 um2, 62,313 um2 | sign-off `goals` |
| Partition utilization | 56 +- 2% | 55.2% | targets |
| Channels between partitions | <= 10 um | 8.178 um | targets |
| SLVT share | <= 32% of cells | partition 7.5%, tile's own cells 3.4% (972 of 28,700), whole tile 6.6% (8,124 of 123,676) | targets |
| Clock skew / insertion, partition | 30 ps / 220 ps | 15.5 ps / 174.8 ps | targets |
| Clock skew, tile (partition pins included) | 30 ps | `clk` 24.4 ps, `pclk` 13.5 ps (release 1.1: 23.7 ps, 5.3 ps) | targets |
| Static IR drop | 1% partition + 2% tile = 3% | partition 0.57%; tile 1.74% VDD, 1.27% VSS, with each partition loaded at 27.5 mW; sum 2.31% | sign-off, targets |
| Sustained workload | >= 240 cluster pairs per 1000 cycles | 342.3 at six lanes and a queue of 6 (342.5 at a queue of 8, release 1.0) | bench `workload` run |
| Candidate latency | <= 6 cycles | 5, held by RTL assertions | `candidate_latency`, `candidate_bypass` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; ECO'd tile 96.7% and 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% (both levels, the ECO's copy at the tile) | sign-off |
| Power on the workload at SS (estimate) | none | partition 27.2 mW, tile 117.3 mW | sign-off |

Cell counts are estimates, and none is a target. The requirements estimate
the partition at about 24,000 cells, the top at about 14,000 and the tile at
about 110,000 as placed. After the first synthesis the plan was corrected to
about 18,000 cells for the top and about 105,400 for the tile, since the
top's flops are the spine banks, credit FIFOs and port registers that the
architecture sets. Measured:

| Level | Synthesized | Placed | Routed |
|---|---|---|---|
| Partition (`FILTER_LANES` = 6) | 20,536 | 22,794 | 23,744 |
| Top's own logic, release 1.2 (ECO) | 18,350 (the patched copy) | placed by the ECO | 28,700 |
| Tile, four partitions and the top, release 1.2 | 100,494 | placed by the ECO | 123,676 |
| Top's own logic, release 1.1 | 18,072 | 26,440 | 28,135 |
| Tile at release 1.1 | 100,216 | 117,616 | 123,111 |
| Tile at release 1.0 | 105,371 | 122,762 | 145,478 |

Placed counts are taken after each level's placement and its repair, routed
counts from the final stage, both without taps and fill. The ECO adds 566
cells to release 1.1's routed top and removes one. The run records "Cell
growth" and "Area recovery" count the growth by class and cause. Six
filter lanes stay, since fewer lanes would lower the workload figure, which
release 1.1 keeps within 1% of release 1.0.
The `cells` limit of each locked limits file (48,000 and 28,000) is a ceiling
against a runaway synthesis, twice the requirements' estimate.

## Open items

`signoff/pending` holds six rows of the project's own, which the sign-off
does not judge: the surviving mutants below, two of the partition, two of
release 1.1's tile and the same two as drawn in the ECO's copy. Checked only
in part:

- DRC: the kit's deck runs on a sample of 10 um windows, and each draw
  favours the windows with more wires. The partition's layout is
  unchanged from release 1.1, and over the sign-off's own draw and 21
  further seeds 89 of its 104 windows (85.6%) have been checked. The ECO
  changed the drawing of 109 of the tile's 648 windows; the default draw and
  seeds 1 to 6 of the release 1.2 layout checked 92 of them, and with
  release 1.1's checks of the windows that did not change, 350 of the 648
  (54.0%) have been checked at least once (run record "DRC coverage", which
  lists the windows left). No run found a marker; the rest have not been
  checked.
- Flat timing finds the partition's maximum port budgets exceeded inside the
  tile in places (below). Every minimum is met at FF in both modes and all
  four contexts, with 4.5 ps of room at least.

Known weaknesses, none of which fails a check:

- Two partition mutants and two tile mutants survive, at release 1.1's tile
  and in the ECO's copy alike. The partition's take the reset off the pair
  list's buffer select, after which the buffers only swap roles, and hold
  the partition's enable at 1, which moves a buffer close during a drain by
  a cycle, a timing that the specification leaves free; neither was
  simulated again. The tile's control mutant takes the reset off the
  filter's stage tags, which the 40 ns minimum reset empties anyway. The
  other clears the wrong stage's tag at a core reset. The `reset_core` run
  now resets the core in each cycle of a pair's filtering in `u_part0`, with
  its last step in that stage among them, and the mutant still survives: the
  stale tag carries step 0 and rewrites only mask bits that the next pair
  writes again. A comparison of the filter with and without it found
  different outputs only after partition resets of one cycle, and the
  minimum reset gives the partition 42 cycles or more.
- None of the sign-off's 50 drawn mutants falls in the drop-count logic. Its
  bench checks were each seen to fail on a hand-made bad copy of the
  patched RTL (orphans counted, the counter kept through `rst_n` or cleared
  by `presetn`) and on a model whose count is off by one. The identity
  check adds nothing to the two counter checks, since the bench counts the
  candidates taken as its own pairs plus drops.
- The sign-off's `rtl` check proves most compare points and runs the rest on
  64 runs of 20,000 random cycles. In the partition 576 of 17,510 rest on
  random cycles: 431 bits of the filter lanes' squares, 137 of their sums and
  8 of the expander's row popcounts (`u_expander.row_size`). In the ECO'd
  tile 5 of 31,376 do: bits of the prefilter's squares and of the merger's
  sent-word count (5 of 31,085 at release 1.1's tile). The `equiv` check
  proves each final netlist equal to its synthesized netlist with no point
  left open, and the bench on the RTL and `gatesim` on both netlists
  compare every atom-pair word with the model. No check proves that
  synthesis kept the RTL's arithmetic for every operand: a fault that only
  some operands show would have to be reached by the random cycles or by
  the bench's traffic, whose `boundary` run covers the coordinate, box and
  cutoff limits.
- The ECO's design file gives the bench's runs as a table of names and
  arguments, which the installed sign-off (1.6d) reads and runs, while its
  help shows only a list. A later version of the command may need the list
  form, with the cases' folder given another way.
- The SRAM models are typical only, so every SRAM timing and power figure is
  an estimate, and so are both IR-drop figures.
- The flat hold margin is 7.7 ps, inside a partition's candidate queue.
- The tile still carries 1,361 hold buffers on its coordinate inputs. The
  early ingress clock is bounded by the tile's 30 ps skew target, and the
  tile's ports keep a 0 ps minimum budget, which is the chip's interface.
- Inside the tile, flat timing finds the partition's maximum port budgets
  exceeded in places (setup up to 185.0 ps over on `cfg_enable` and 155.4 ps
  on `scan_out` in `func`). Every such path meets timing flat, on the
  partition's internal slack; the hand-off file `port_budgets.rst` lists
  each figure. One of them comes from the ECO: `rpl_ready` into `u_part0`,
  exactly at its maximum in release 1.1, is 63.9 ps over it, since the
  ECO's scan stitch hung a chain's new segment on the net of the register
  that drives that pin (run record "Drop-count ECO", section 5). Choosing
  each chain's entry by setup slack would avoid it, and was not done for
  this release.
- Only R0 has been timed flat and checked for DRC. R0 and MY keep every pin
  on the chip's tracks; in MX and R180 the west edge's M4 pins fall at least
  8 nm off them, and no keep-out around the tile has been checked in a chip
  context (integration notes, section 2).
- The tile's width (232.416 um) is set by the seven-column bump plan, not by
  the near-square rule (223.4 um); a new bump plan for a narrower tile was
  not tried.
- The sign-off times `func` and `shift`; a capture cycle with `scan_mode` =
  1 and `scan_en` = 0 is neither, and has not been timed.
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
| `make test` | the CI checks: lock, design, bench, coverage and mutants of the tile; the model's tests and cases; synthesis and layout of the partition through detailed placement with its gates; equivalence of the placed netlist with the RTL; the early sign-off of both levels; the floorplan check; the ECO planner's and except-list writer's tests; design, bench and coverage of the ECO's patched copy |
| `make cases` | regenerate the bench's cases from the reference model |
| `make bench` | all twelve bench runs in Verilator (`make bench-4state` in the four-state simulator) |
| `make part-gds part-clock` | the partition from RTL to a routed, merged GDS, and its clock report |
| `make views` | the partition's abstract LEF and SS, TT and FF timing views |
| `make tile-gds` | release 1.1's tile to a routed, merged GDS, the ECO's start |
| `make eco-gds` | the drop-count ECO: the patched copy in `build/eco/src`, its synthesis, the cone plan, the ECO's layout stages on release 1.1's tile and the merged GDS |
| `make eco-bench eco-xcheck` | the patched copy's bench and four-state run |
| `make eco-clock eco-picture` | the arrivals under the ECO's two gates against their 10 ps target, and the picture of the spine with the new cells |
| `make handoff` | the hand-off set of both levels in `build/handoff/`: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, stand-alone SDC of each mode, pin order and tables, port budgets with flat timing, clock insertion at the clock pins, power and IR drop, with a manifest |
| `make signoff` | every level to GDS and the ECO, then the sign-off command on the partition and the ECO'd tile, the project's own checks (scan shift of both levels, four-state runs, the ECO's gate offsets, flat timing, bump feed points, targets) and the hand-off set |
| `make part-final-picture tile-final-picture` | the pictures of the routed levels, as `doc/images/` holds them |

Build outputs go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking tile testbench and the simulation models of the SRAMs and the kit cells that the RTL instantiates |
| `eco/` | the drop-count ECO's patches (RTL, model, cases, bench), applied in order to a copy of the checkout |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | bench cases generated by the model (`cases/`), and the tests of the ECO's planner and except-list writer |
| `constraints/` | timing constraints by level, both modes |
| `flow/` | layout stages of the partition, the tile and the ECO, the partition views, the hand-off views and the frozen pin order |
| `tools/` | everything that names the four installed tools |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, targets), the writer of the bump feed points, the count of checked DRC windows, and the ECO's cone planner, except-list writer and spine picture |
| `signoff/` | sign-off configurations (the ECO's in `plb_tile_eco.toml`), locked limits and open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records and sign-off excerpts |

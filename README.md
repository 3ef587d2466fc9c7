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

![Routed tile plb_tile, 233.7 x 280.0 um: the four partitions around the spine, M7 shown](doc/images/plb_tile.png)

**Status: released as version 1.0 (commit d35330b, tag `v1.0`).** `make
signoff`, run from a clean checkout of that commit with an empty build folder,
rebuilt both levels from the RTL to merged GDS and gave **SIGNOFF PASS** for
the partition `plb_part` and for the tile `plb_tile` (whole runs, DRC
included), then passed every check of the project's own: scan shift of both
levels, the four-state run, flat timing of both levels in both modes at SS and
FF, the bump feed points and the targets that the command does not measure,
and wrote the hand-off set. It took 68 minutes on 15 cores, which DRC runs of
further seeds shared. The release bars (`signoff run --release`) then passed
at both levels on the same build, with nothing open. Every figure below comes
from that run unless its row says otherwise; its routed layouts are equal byte
for byte to those of the earlier clean-checkout runs of commits f05227b and
6c0fac1. CI (`make test`) passes at the release commit (8 passed, in 9 minutes
from a clean clone with an empty home folder); the commits after it add only
records and documents. No item is open in `signoff/pending`.

## Release 1.0

- **Commit:** d35330b, annotated tag `v1.0`.
- **Run:** the clean-checkout run of run record "Release 1.0": `make signoff
  SIGNOFF_FLAGS=--record`, then `--release` at both levels, then `make
  handoff`. Its verdict lines, the project checks' summary, the recorded
  figures and the hand-off manifest stand in that record.
- **Signed off:** both levels, SIGNOFF PASS, with and without the release
  bars: setup at SS +32.2 ps (partition) and +47.1 ps (tile), hold at FF
  +6.7 ps and +7.7 ps, flat timing clean in both modes at SS and FF, static
  IR drop 2.16% of 3%.
- **Handed over:** `make handoff` writes the set into `build/handoff/`: GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF, stand-alone SDC for `func`
  and `shift` of both levels, the frozen pin order with its tables, the port
  budgets beside flat timing, the clock insertion at each clock pin, the
  power and IR-drop figures with the bump plan, the flat timing reports, and
  `MANIFEST.txt` with each file's SHA-1, source and revision. The
  integration notes (`doc/integration.rst`) say how to place and hook up the
  tile.
- **Known weaknesses that fail no check:** listed under "Open items" below.

## RTL freeze

The RTL is frozen from commit 4250ba9. The RTL, the outlines (partition
79.920 x 135.810 um, 10,854 um2; tile 233.712 x 279.990 um, 65,437 um2), the
pin order of both levels (`flow/part/pin_order.csv`, `flow/tile/pin_order.csv`)
and the port budgets in `constraints/` are fixed from then on. The locked
limits hold both outlines as goals, and the layout stops if a pin plan or the
tile's derived outline departs from them. A later change to any of them needs
a reason from a report, a review or a failing test, given in its commit.
Since the freeze, the RTL has changed once: commit 9ce5f45 holds the tile's
pass-through data registers inverted, because the kit's flops have only an
inverted output and synthesis put an inverter behind every pass-through bit
(run record "Tile size"). The partition's SRAM clock buffer, the tile's scan
chain order, placement density and port buffers, and the bench have changed
too, each for a reason given in its commit.

## Targets and results

The targets are the specification's. "Sign-off" is the installed sign-off
command, whole run; "targets" is `scripts/check_targets.py`. The report
lines stand in `runs/excerpts/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 937 ps, 5% OCV, 28 ps uncertainty | >= 0 | partition +32.2 ps, tile +47.1 ps | sign-off of each level |
| Hold at FF, 10 ps uncertainty | >= 0 | partition +6.7 ps, tile +7.7 ps | sign-off of each level |
| Flat timing, both levels, four contexts, `func` and `shift` | clean at SS and FF | `func`: setup +32.3 ps (SS), hold +6.7 ps (FF); `shift`: setup +678.4 ps (SS), hold +6.7 ps (FF) | `make flat-timing` |
| Tile port budgets (stream 470/420 ps, APB 4 ns, scan 2 ns) | as specified | met | sign-off `sdc`, `slack`, tile |
| Partition port budgets | 40% of the period outside, 0 ps minimum | met | sign-off `sdc`, `slack`, partition |
| Outlines (locked goals) | partition 10,854 um2, tile 65,437.5 um2 | 10,854 um2, 65,437 um2 | sign-off `goals` |
| Partition utilization | 56% | 57.2% | targets |
| Channels between partitions | <= 10 um | 8.19 um | targets |
| SLVT share | <= 32% of cells | partition 5.8%, tile's own cells 3.1% (935 of 29,958), whole tile 5.3% (7,683 of 145,478) | targets |
| Clock skew / insertion, partition | 30 ps / 220 ps | 14.5 ps / 218.1 ps | targets |
| Clock skew, tile (partition pins included) | 30 ps | `clk` 24.3 ps, `pclk` 8.1 ps | targets |
| Static IR drop | 1% partition + 2% tile = 3% | partition 0.53%; tile 1.63% VDD, 1.26% VSS, with each partition loaded at 27.5 mW; sum 2.16% | sign-off, targets |
| Sustained workload | >= 240 cluster pairs per 1000 cycles | 342.5 at six lanes (242.1 at four lanes, commit ab8436e) | bench `workload` run |
| Candidate latency | <= 6 cycles | 5, held by RTL assertions | `candidate_latency`, `candidate_bypass` |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 95%; tile 100% and 95% | sign-off |
| Line and branch coverage | 90% | 100%, 100% (both levels) | sign-off |
| Power on the workload at SS (estimate) | none | partition 27.4 mW, tile 117.9 mW | sign-off |

Cell counts are estimates, and none is a target. The requirements estimate
the partition at about 24,000 cells, the top at about 14,000 and the tile at
about 110,000 as placed. After the first synthesis the plan was corrected to
about 18,000 cells for the top and about 105,400 for the tile, since the
top's flops are the spine banks, credit FIFOs and port registers that the
architecture sets. Measured:

| Level | Synthesized | Placed | Routed |
|---|---|---|---|
| Partition (`FILTER_LANES` = 6) | 21,824 | 24,165 | 28,880 |
| Top's own logic | 18,075 | 26,102 | 29,958 |
| Tile, four partitions and the top | 105,371 | 122,762 | 145,478 |

Placed counts are taken after each level's placement and its repair, routed
counts from the final stage, both without taps and fill. Most of the growth
is hold buffers; the run record "Cell growth" counts it by class and cause.
The `cells` limit of each locked limits file (48,000 and 28,000) is a ceiling
against a runaway synthesis, twice the requirements' estimate.

## Open items

`signoff/pending` has no row. Checked only in part:

- DRC: the kit's deck runs on a sample of 10 um windows. Over the sign-off's
  own draw and further seeds, 78 of the partition's 112 windows (69.6%) and
  378 of the tile's 696 (54.3%) have been checked at least once, with no
  marker (run record "DRC coverage"); the rest have not been checked.

Known weaknesses, none of which fails a check:

- Two partition mutants and one tile control mutant survive. One takes the
  reset off the pair list's buffer select, after which the buffers only swap
  roles; another holds the partition's enable at 1, which moves a buffer
  close during a drain by a cycle, a timing that the specification leaves
  free; the tile's takes the reset off the filter's stage tags, which no
  reset length within the specification reaches. No test from the
  specification can see them.
- The SRAM models are typical only, so every SRAM timing and power figure is
  an estimate, and so are both IR-drop figures.
- The flat hold margin is 6.7 ps, inside a partition's candidate queue, and
  the partition's clock insertion (218 ps) is close to the plan's 220 ps. One
  attempt at a shorter tree in the tile did not gain (run record "Clock
  insertion").
- The tile carries about 3,400 hold buffers on its coordinate inputs, which
  the ports' 0 ps minimum budget needs against the spine's clock; moving the
  ingress registers earlier in the tree was not tried (run record "Cell
  growth").
- Inside the tile, flat timing finds the partition's port budgets exceeded
  in places (setup up to 169.9 ps over on `scan_out` in `func`, 100.8 ps on
  `rpl_ready` into `u_part1`; replay outputs 4.1 to 10.7 ps under the 0 ps
  hold minimum). Every such path meets timing flat, on the partition's internal
  slack; the hand-off file `port_budgets.rst` lists each figure.
- Only R0 has been timed flat and checked for DRC. In a mirrored placement,
  one of each pin edge's two layers falls 8 nm off the kit's tracks, and no
  keep-out around the tile has been checked in a chip context (integration
  notes, section 2).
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
| `make test` | the CI checks: lock, design, bench, coverage and mutants of the tile; the model's tests and cases; synthesis and layout of the partition through detailed placement with its gates; equivalence of the placed netlist with the RTL; the early sign-off of both levels; the floorplan check |
| `make cases` | regenerate the bench's cases from the reference model |
| `make bench` | all twelve bench runs in Verilator (`make bench-4state` in the four-state simulator) |
| `make part-gds part-clock` | the partition from RTL to a routed, merged GDS, and its clock report |
| `make views` | the partition's abstract LEF and SS, TT and FF timing views |
| `make tile-gds` | the tile to a routed, merged GDS |
| `make handoff` | the hand-off set of both levels in `build/handoff/`: GDS, LEF, SS, TT and FF Liberty, netlist, SPEF, stand-alone SDC of each mode, pin order and tables, port budgets with flat timing, clock insertion at the clock pins, power and IR drop, with a manifest |
| `make signoff` | every level to GDS, then the sign-off command on the partition and the tile, the project's own checks (scan shift of both levels, four-state run, flat timing, bump feed points, targets) and the hand-off set |
| `make part-final-picture tile-final-picture` | the pictures of the routed levels, as `doc/images/` holds them |

Build outputs go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking tile testbench and the simulation models of the SRAMs and the kit cells that the RTL instantiates |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases generated by the model |
| `constraints/` | timing constraints by level, both modes |
| `flow/` | layout stages of the partition and the tile, the partition views, the hand-off views and the frozen pin order |
| `tools/` | everything that names the four installed tools |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, targets), the writer of the bump feed points and the count of checked DRC windows |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records and sign-off excerpts |

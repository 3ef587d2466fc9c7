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

![Routed partition plb_part, 79.9 x 135.8 um](doc/images/plb_part.png)

**Status: not signed off.** The partition `plb_part` gives SIGNOFF PASS
(commit 443e9be layout, recorded at 7f97aaa). The tile `plb_tile` is routed to
a merged GDS (commit b35cd5a layout) and its whole sign-off run fails on the reset crossing check, and on
equiv and rtl at a scan-input difference since settled for equiv; its DRC
check had not finished when these figures were taken. With the partitions'
power on the tile grid, the tile misses its IR-drop share. The project's flat timing of
both levels misses hold at FF by 2.8 ps. The RTL is not frozen yet.

## RTL freeze

The RTL is frozen from the commit that adds this section. The RTL, the
outlines (partition 79.920 x 135.810 um, tile 233.712 x 279.990 um), the pin
order of both levels (`flow/part/pin_order.csv`, `flow/tile/pin_order.csv`)
and the port budgets in `constraints/` are fixed from then on. The layout
stops if a pin plan or the tile's derived outline departs from them. A later
change to any of them needs a reason from a report, a review or a failing
test, given in its commit.

## Targets and results

The targets are the specification's; each measured figure names the run that
made it. "Sign-off" is the installed sign-off command, whole run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 937 ps, 5% OCV, 28 ps uncertainty | >= 0 | partition +42.2 ps, tile +36.4 ps | sign-off of each level |
| Hold at FF, 10 ps uncertainty | >= 0 | partition +6.3 ps, tile +1.4 ps | sign-off of each level |
| Flat timing, both levels, four contexts, both modes | clean at SS and FF | setup +39.9 ps (SS); hold -2.8 ps (FF) | `make flat-timing` |
| Tile port budgets (stream 470/420 ps, APB 4 ns, scan 2 ns) | as specified | held by the constraints | sign-off `sdc`, tile |
| Partition port budgets | 40% of the period outside, 0 ps minimum | as specified | sign-off `sdc`, partition |
| Partition utilization | 56% | 57.5% | partition final stage |
| Channels between partitions | <= 10 um | 8.19 um | tile floorplan |
| SLVT share | <= 32% of cells | partition 6.3%, tile's own cells 1.4% | final stages |
| Static IR drop | 1% partition + 2% tile = 3% | partition 0.41%; tile 3.88% VDD, 2.26% VSS with the partitions' 27.5 mW each (open) | sign-off |
| Sustained workload | >= 240 cluster pairs per 1000 cycles | 342.5 at six lanes, 242.1 at four | bench `workload` run |
| Candidate latency | <= 6 cycles | 5, held by RTL assertions | `candidate_latency`, `candidate_bypass` |
| Clock skew / insertion, partition | 30 ps / 220 ps | 13.2 ps / 205.8 ps mean latency | sign-off figures |
| Clock skew, tile's own registers | 30 ps | 19.0 ps | tile clock report, final stage |
| Partition size (estimate) | about 24,000 cells | 21,824 synthesized, `FILTER_LANES` = 6 | synthesis |
| Top size (estimate) | about 14,000 cells | 22,120 synthesized | synthesis |
| Mutants | 85% of 30, 70% of 20 control | partition 90% and 90%; tile pass | sign-off |
| Line and branch coverage | 90% | 100%, 100% (both levels) | sign-off |

## Open items

Every miss stands in `signoff/pending` with its figure and reason:

- The tile's reset crossings: the raw resets pass the synchronizers' scan-mode
  bypass, which synthesis maps with a consensus term.
- The tile's IR drop: 3.88% on VDD and 2.26% on VSS against its 2% share, with
  each partition's 27.5 mW; the bump plan stops short of the east partitions.
- The tile's rtl check, not run again since the partitions' scan inputs were
  held; its DRC check, not finished.
- Flat timing: hold -2.8 ps at FF on a scan input of the tile.
- The tile's own logic is 22,120 cells against the specification's estimate of
  about 14,000. The locked planned sizes (48,000 for the partition, 28,000 for
  the top) are twice the specification's, so the command's size check is looser
  than the specification.
- RTL freeze, the hand-off views of the tile (LEF, Liberty), and `make signoff`
  run from a clean checkout.

The records of each run, with the sign-off reports' lines, are in `runs/`.

## Use

The project needs the installed sign-off command `signoff` (only SIGNOFF PASS
counts as signed off), and four installed tools for synthesis, place and route,
simulation and equivalence, which `tools/` names with their versions and the
step each runs. Everything else is open tools (OpenROAD, Verilator, KLayout,
Python 3.11 with its standard library).

| Command | What it does |
|---|---|
| `make test` | the CI checks: lock, design, bench and mutants of the tile; the model's tests and cases; synthesis and layout of the partition through detailed placement with its gates; equivalence of the placed netlist with the RTL; the early sign-off of both levels; the floorplan check |
| `make cases` | regenerate the bench's cases from the reference model |
| `make bench` | all twelve bench runs in Verilator |
| `make part-gds part-clock` | the partition from RTL to a routed, merged GDS |
| `make views` | the partition's abstract LEF and SS, TT and FF timing views |
| `make tile-gds` | the tile to a routed, merged GDS |
| `make signoff` | every level to GDS, then the sign-off command on the partition and the tile, and the project's own checks (scan shift, flat timing, targets) |

Build outputs go to `build/`, which is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking tile testbench and the simulation models of the SRAMs and clock gate |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench cases generated by the model |
| `constraints/` | timing constraints by level, both modes |
| `flow/` | layout stages of the partition, the tile and the partition views |
| `tools/` | everything that names the four installed tools |
| `scripts/` | the project's own checks: floorplan, scan shift, flat timing, targets |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs, run records and sign-off excerpts |

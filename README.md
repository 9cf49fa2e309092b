# Macerata-MDET

Macerata-MDET is the K-best MIMO detector of the modem: it detects 4x4
spatial-multiplexing vectors after QR decomposition (QPSK, 16-QAM and
64-QAM, K = 12) and returns 24 max-log LLRs a vector, bit-exact with the
reference model in `model/`. It is built as one flat ASAP7 hard macro,
`mdet`, with a 983.04 MHz core clock, a 400 MHz AHB-Lite register clock and
two 64x256 SRAMs in each detector lane. `LANES` is 2, the lane count whose
first synthesis came nearest 50,000 cells, so the block accepts one vector
every 48 cycles (20.48 M vectors/s).

![Placed cells coloured by unit](doc/images/mdet_placement_small.png)

The picture shows the placed cells coloured by unit, with lane 1 in the
north half and lane 0 in the south half. Full-size pictures of the
[placement by unit](doc/images/mdet_placement.png) and of the
[routed layout](doc/images/mdet_layout.png) are drawn at 0.21 um a pixel.
All three are generated from the placed and final DEFs by `make pictures`,
which `make signoff` also runs.

Release 1.0 is the block as signed off by run `release-2`: `make release`
from a clean checkout of commit 93084fe rebuilt every stage, gave
`SIGNOFF PASS` with the release bars, passed every one of the project's own
checks and the hand-off checks, and built the views whose checksums stand in
`runs/release.rst`. The integration notes are in `doc/integration.rst`.

## Targets and results

The table gives each target of the specification against the measured
result, with the run that measured it (`runs/runs.csv`) and the commit that
the run was made from. Runs `signoff-7`, `release-1` and `release-2` are of
the same layout, with the same figures.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact with the model | 12 of 12 bench runs pass, also on the synthesised and final netlists | `signoff-7` (bench, gatesim), 3e79fc3 |
| Vector interval | 96 / LANES = 48 cycles | 48.00 cycles: 20.48 M vectors/s for one instance, 61.4 M for the three of a carrier (92.2 M with three-lane instances) | `signoff-7` (goals), 3e79fc3 |
| Lanes and size | 2 to 4 lanes, about 50,000 cells | 2 lanes, the count nearest the estimate; 92,587 cells (93,706 at first synthesis; 3 lanes: 132,504) | `signoff-7` (size), `synth-lanes*` |
| Mutants, coverage | sign-off bars | 30 of 30 and 20 of 20 mutants caught; lines 99.87%, branches 99.74% | `signoff-7`, 3e79fc3 |
| Setup, SS, routed | >= 0 at 983.04 MHz | +56.7 ps (func), +4,748.2 ps (shift) | `signoff-7` (slack), 3e79fc3 |
| Hold, SS and FF, routed | >= 0 | SS +25.9 ps, FF +6.6 ps (both modes) | `signoff-7` (slack), 3e79fc3 |
| Sorter loop, routed, no exception | >= 0 | setup SS lane 0 +119.1, lane 1 +94.1 ps; hold SS +57.4, +61.0 ps; hold FF +23.1, +24.7 ps | `signoff-7` (own check), 3e79fc3 |
| Outline | about 1.5:1, long edge west, 53% | core 167.994 x 251.910 um, die 172.314 x 256.230 um (44,152.0 um2), 53.0% after the scan swap, 55.6% routed | `signoff-7` (goals, own check), 3e79fc3 |
| SLVT share | at most 25% | 1.95% | `signoff-7` (own check), 3e79fc3 |
| Static IR drop | 3% a rail, 3 mW an SRAM | VDD 1.23% (8.62 mV), VSS 1.18% (8.27 mV) | `signoff-7` (ir), 3e79fc3 |
| Power, TT, workload | reported | 57.8 mW | `signoff-7` (power), 3e79fc3 |
| Clock skew, clock-pin slew | sign-off bars | 30.0 ps, 47.9 ps at TT | `signoff-7` (clocks), 3e79fc3 |
| Routing, LVS, crossings, equivalence | clean | passed; the final netlist proved equal to the RTL with its x left free | `signoff-7`, 3e79fc3 |
| DRC | no marker beyond a stock block's | 0 judged markers in every run; 332 of the 468 windows checked over eleven draws | `signoff-7`, `drc-seeds` |
| Hand-off views | built, checked against the layout | models within 3 ps optimistic at SS and FF, abstract and constraints checked | `release-2`, 93084fe |

## Closed and open

The review of the landed design (`doc/design_review.rst`, section 4) was
settled as follows. The output buffer of `mdet_llr` is read through a
compare with each entry's number, and equivalence now leaves the RTL's x
free. The clock spread was measured (`runs/clock_spread.rst`): the
registers lie within 31.1 ps nominal, and the spread costs the worst setup
path 10.2 ps of its 56.7 ps, so the tree was kept. The bench resets the core at
every beat position (`reset_beats`) and reaches every sorter entry's valid
bit in every bank (`runs/valid_bits.rst`). The pictures are readable and
rebuilt by make.

Still open or weak:

- DRC windows: sign-off's drc draws 94 windows a run, and eleven draws
  checked 332 of the die's 468 windows (70.9%), all without a judged
  marker. The draws stop adding windows at about 340, so the 90% asked
  for is out of reach by seeds (`runs/drc_coverage.rst`). A run of the
  flow's deck on the whole GDS, tried in their place, was stopped after two
  hours without a result.
- Size: the block has about 1.85 times the specification's estimate of
  50,000 cells at the smallest lane count, because the enumerator's parent
  sets hold 6,480 flops a lane. The planned size is the measured one; it
  is a deviation from the estimate, within the specification's planned
  size of 100,000 cells.
- Throughput: at two lanes one carrier's three instances accept 61.4 M
  vectors/s, against 92.2 M at three lanes.
- The sorter's shift-back condition at entries 0, 5 and 9 to 11 and a lost
  clear at entry 11 change no output, so such mutants would survive.
- An inverted clock at an enumerator residual, vector, R column or pop
  queue clock gate changes no output, because those registers are written
  at least a cycle before every read. Mutant 9 at `mdet3` is of this kind
  and survives (29 of 30 caught, `runs/mutant_mdet3.rst`).
- The timing models cover the functional mode only, and the kit's single
  RC corner makes the maximum and minimum SPEF files equal.
- The own clock tree check reports the insertion range over every clock
  pin, SRAMs and clock gates included; the spread among registers alone is
  in `runs/clock_spread.rst`.

## RTL freeze and release 1.0

RTL freeze was declared at commit 32ed35e. The one change since, the output
buffer select of `mdet_llr` (commit 147d98c), answers review finding RV-01.
Release 1.0 is commit 93084fe, built and signed off by `make release`
(run `release-2`).

## Three-lane derivative mdet3

`mdet3` is the same RTL at three lanes and six 64x256 SRAMs, to be
released as 1.1. Release 1.0 stays as it is: the define `MDET3` selects
the top's declaration `mdet3` (three lanes, six scan chains), and without
it `mdet`'s netlist is unchanged byte for byte. `make check-release-views`
rebuilds `mdet`'s views and compares each with the checksums of
`runs/release.rst`; from a clean checkout after the derivative's changes
all nine matched (run `release-views-1`), and `make signoff` of `mdet` gave
`SIGNOFF PASS mdet: 29 passed` with its record and own checks (run
`signoff-8`).

`mdet3` has had its first full pass: synthesis, the outline derived at 53%
and frozen, placement, clock tree, routing, GDS and a whole sign-off, which
gave `SIGNOFF PASS mdet3: 28 passed` (run `signoff-mdet3-2`, commit
d4d44a9), and the project's own checks, which all pass
(`runs/mdet3_first_pass.rst`, plan section 10, design review section 5).

| Figure | Result | Run |
|---|---|---|
| Outline | core 202.770 x 304.290 um, die 207.090 x 308.610 um (63,910.0 um2), 52.99% after the scan swap | `mdet3-place` |
| Cells | 133,814 at synthesis, 133,550 by sign-off's size check (limit 150,000) | `mdet3-synth`, `signoff-mdet3-2` |
| Vector interval | 32.00 cycles, 30.72 M vectors/s; 108, 34, 32 and 32 cycles for batches of 1, 4, 6 and 12 | `bench-mdet3` |
| Placed setup, SS, ideal clocks | +43.8 ps | `mdet3-place` |
| Setup, SS, routed | +47.4 ps (func), +4,737.9 ps (shift) | `signoff-mdet3-2` |
| Hold, SS and FF, routed | +23.5 ps, +8.4 ps | `signoff-mdet3-2` |
| Static IR drop | VDD 1.38%, VSS 1.22% | `signoff-mdet3-2` |
| Power, TT, workload | 84.5 mW | `signoff-mdet3-2` |
| Mutants | 29 of 30 and 20 of 20 | `signoff-mdet3-2` |
| Sorter loop, routed, no exception | setup SS +144.9, +144.6, +150.2 ps; hold FF +24.9, +25.2, +23.3 ps (lanes 0 to 2) | `signoff-mdet3-2` (own check) |
| Scan chains | five of 7,392 flops on `clk`, one of 166 on `hclk` | `mdet3-route` |

Open for `mdet3`: the die area is not yet locked, no hand-off views are
built, and mutant 9 (an inverted clock at an enumerator residual gate)
survives because it changes no output.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the flow through placement of each, the equivalence proof of each
placed netlist against the RTL, `signoff run --early` on each placed DEF,
the floorplan check with its faults, and `make check-release-views`
(`scripts/ci.sh`). Every target takes the level as `BLOCK=mdet` (the
default) or `BLOCK=mdet3`. `make signoff` rebuilds every stage from a clean
checkout and runs the whole sign-off with the project's own checks.
`make release` does the same with the release bars, then checks the
hand-off views (`make check-model`, `check-final`, `check-sdc` and their
faults) and lists their checksums. `make handoff` builds the views alone
into `build/BLOCK/handoff/`, `make pictures` draws the layout pictures and
`make clock-spread` reports the clock arrival spread of the final layout.

The project needs the `signoff` command, which is the sign-off of record;
only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence use the tools listed in `tools/README.rst`,
which holds everything specific to them. The layout scripts in `flow/` use
OpenROAD commands.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface specification, block plan, design review table, generated layout pictures (`images/`) |
| `rtl/` | Verilog, one module a file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | top-level testbench and the clock-gate cell model |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | test inputs (`cases/`) and unit benches (`unit/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/`, `tools/` | layout scripts, own checks, tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

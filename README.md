# Macerata-MDET

Macerata-MDET is the K-best MIMO detector of the modem: it detects 4x4
spatial-multiplexing vectors after QR decomposition (QPSK, 16-QAM and
64-QAM, K = 12) and returns 24 max-log LLRs a vector, bit-exact with the
reference model in `model/`. It is built as one flat ASAP7 hard macro,
`mdet`, with a 983.04 MHz core clock, a 400 MHz AHB-Lite register clock and
two 64x256 SRAMs in each detector lane. `LANES` is 2, the lane count whose
first synthesis came nearest 50,000 cells, so the block accepts one vector
every 48 cycles (20.5 M vectors/s).

![Placed cells coloured by unit](doc/images/mdet_placement_small.png)

The picture shows the placed cells coloured by unit, with lane 1 in the
north half and lane 0 in the south half. Full-size pictures of the
[placement by unit](doc/images/mdet_placement.png) and of the
[routed layout](doc/images/mdet_layout.png) are drawn at 0.21 um a pixel.
All three are generated from the placed and final DEFs by `make pictures`,
which `make signoff` also runs.

The block is **signed off**: `make signoff` from a clean checkout of commit
df2b2ed (run `signoff-6`) rebuilt every stage, gave `SIGNOFF PASS mdet: 29
passed` and passed every one of the project's own checks. One target is
not met: the block has 92,397 cells by sign-off's count, about 1.85 times
the specification's 50,000, even at the smallest lane count; the locked
planned size of 100,000 cells lets the size check pass. That and the other
open items stand in `signoff/pending` and below. RTL freeze is declared at commit
32ed35e: from there an RTL change needs a reason from a report, a review or
a failing test.

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv`,
`runs/signoff_report_excerpt.txt`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact with the model | 11 of 11 bench runs pass, also on the synthesised and final netlists | `signoff-6` (bench, gatesim) |
| Vector interval | 96 / LANES = 48 cycles | 48.00 cycles (20.48 M vectors/s) | `signoff-6` (goals) |
| Lanes | 2 to 4, nearest 50,000 cells | 2 (93,706 cells; 3: 132,504; 4: 175,072) | `synth-lanes*` |
| Mutants, coverage | sign-off bars | 100% and 100% of mutants, no survivor; lines 99.87%, branches 99.74% | `signoff-6` |
| Core clock setup, SS, routed | >= 0 at 983.04 MHz | +56.7 ps (func), +4,764.6 ps (shift) | `signoff-6` (slack) |
| Hold at SS and FF, routed | >= 0 | SS +16.4 ps, FF +5.0 ps (both modes) | `signoff-6` (slack) |
| Sorter loop, routed, no exception | >= 0 | setup SS lane 0 +147.6, lane 1 +147.8 ps; hold FF +23.2, +23.4 ps | `signoff-6` (own check) |
| Outline | about 1.5:1, long edge west, 53% | core 167.994 x 251.910 um, die 172.314 x 256.230 um, 53.0% after the scan swap (frozen) | `signoff-6` |
| SLVT share | at most 25% | 3.86% | `signoff-6` (own check) |
| Static IR drop | 3% a rail, 3 mW an SRAM | VDD 1.29% (9.06 mV), VSS 1.18% | `signoff-6` (ir) |
| Clock skew, clock-pin slew | sign-off bars | 39.6 ps, 37.6 ps at TT | `signoff-6` (clocks) |
| Routing, LVS, crossings, equivalence | clean | passed | `signoff-6` |
| DRC | no marker beyond a stock block's | passed, 0 judged markers | `signoff-6` (drc) |

## Open items and known weaknesses

- Size: 92,397 cells against about 50,000 (`signoff/pending`, row
  `lock-cells`). The enumerator's three parent sets hold 6,480 flops a
  lane; `LANES` = 2 is the nearest count the specification allows.
- The `ties` test that catches the sorter's entry-3 valid-bit mutant
  reaches it only where a four-parent vector lands on lane 0, bank 0:
  8 of its 40 vectors do.
- The `core_reset` bench run resets at six random points in mid-traffic,
  not at every beat position.
- `mdet_llr` reads a 6-entry array with a 3-bit index, which is out of
  range only in unreachable states; the equivalence proof takes the
  unknown value there as a don't-care.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mdet.toml --only lock,design,bench,mutants,coverage`,
the flow through placement, the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF and the floorplan
check (`scripts/ci.sh`). `make signoff` rebuilds every stage from a clean
checkout and runs the whole sign-off with the project's own checks.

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

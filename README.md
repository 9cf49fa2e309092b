# Macerata-MDET

Macerata-MDET is the K-best MIMO detector of the modem: it detects 4x4
spatial-multiplexing vectors after QR decomposition (QPSK, 16-QAM and
64-QAM, K = 12) and returns 24 max-log LLRs a vector, bit-exact with the
reference model in `model/`. It is built as one flat ASAP7 hard macro,
`mdet`, with a 983.04 MHz core clock, a 400 MHz AHB-Lite register clock and
two 64x256 SRAMs in each detector lane. `LANES` is 2, the lane count whose
first synthesis came nearest 50,000 cells, so the block accepts one vector
every 48 cycles (20.5 M vectors/s).

![Placed layout](doc/images/mdet_placed.png)

The block is **not signed off**: the layout has been taken through
placement and the clock tree, and routing and the full sign-off run are
open (`signoff/pending`).

## Targets and results

Figures come from the runs named in the last column (`runs/runs.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Function | bit-exact with the model | 11 of 11 bench runs pass | `signoff --only design,bench`, commit e3e6675 |
| Vector interval | 96 / LANES = 48 cycles | 48.00 cycles | bench run `workload` |
| Lanes | 2 to 4, nearest 50,000 cells | 2 (93,706 cells; 3: 132,504; 4: 175,072) | `synth-lanes*` |
| Mutants | 26 of 30 and 14 of 20 caught | passed, 5 survivors listed | `signoff --only mutants` |
| Coverage | 90% lines and branches | passed | `signoff --only coverage` |
| Core clock setup at SS, placed | WNS >= -51 ps | +16.2 ps | `place-lanes2` |
| Sorter loop setup at SS, placed | no exception, >= 0 | lane 0 +72.0 ps, lane 1 +104.5 ps | `place-lanes2` |
| Outline | about 1.5:1, long edge west, 53% | core 168.372 x 252.450 um, 53.02% | `place-lanes2` |
| SLVT share | at most 25% | 6.2% (synthesis) | `synth-lanes2` |
| Hold at SS and FF, routed | >= 0 | open | |
| Static IR drop | 3% a rail | open | |
| DRC, LVS | clean | open | |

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
| `doc/` | interface specification, block plan, design review table |
| `rtl/` | Verilog, one module a file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | top-level testbench and the clock-gate cell model |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | test inputs (`cases/`) and unit benches (`unit/`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/`, `tools/` | layout scripts, own checks, tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

# Macerata-MDET

Macerata-MDET is the K-best MIMO detector of the modem: it detects 4x4
spatial-multiplexing vectors after QR decomposition (QPSK, 16-QAM and
64-QAM, K = 12) and returns 24 max-log LLRs a vector, bit-exact with the
reference model in `model/`. It is built as a flat ASAP7 hard macro with a
983.04 MHz core clock, a 400 MHz AHB-Lite register clock and two 64x256
SRAMs in each detector lane.

The released block is `mdet3`, release 1.2: three lanes, the
specification's planned count, and six SRAMs. It accepts one vector every
32 cycles (30.72 M vectors/s), so the three instances of a carrier accept
92.2 M vectors/s. The two-lane `mdet` stays available as release 1.0.

![mdet3, placed cells coloured by unit](doc/images/mdet3_placement_small.png)

The picture shows `mdet3`'s placed cells coloured by unit, lane 0 in the
south, lane 1 at mid height and lane 2 in the north, each beside its SRAM
pair. Full-size pictures of the [placement by unit](doc/images/mdet3_placement.png)
and of the [routed layout](doc/images/mdet3_layout.png) are drawn at
0.21 um a pixel by `make pictures BLOCK=mdet3`, which `make signoff` also
runs. The integration notes are in `doc/integration.rst` (section 10 for
`mdet3`).

## mdet3, release 1.2

Release 1.2 is the block as built and signed off by run `release-1.2`:
`make release BLOCK=mdet3` from a clean checkout of commit 33ef040, with an
empty `HOME`, no build folder and the locked limits beside it. It rebuilt
every stage, gave `SIGNOFF PASS mdet3` with the release bars, the lock and
the die area goal included, passed every one of the project's own checks
and the hand-off checks with their faults, and built the eleven views
whose checksums stand in `runs/release.rst`. Its layout is byte for byte
that of release 1.1 (run `release-1.1`, commit 6a75cd0), whose nine views
it rebuilt to their checksums. It adds timing models of the scan shift
mode. The RTL, the floorplan and every script up to the final layout are
those of release 1.1. With the bench's corrected `sizes` run, run
`signoff-mdet3-3` (commit 2a9b721) signed the same layout off again:
`SIGNOFF PASS mdet3: 28 passed`, with every figure of `release-1.2` except
the interval of batches of 4 and the simulation time. The longer `sizes`
run took that sign-off from 80 minutes to 2 h 50 min at three jobs.
The table gives each target of the specification against the measured
result, with the run that measured it (`runs/runs.csv`) and its commit.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Function | bit-exact with the model | 12 of 12 bench runs pass, also on the synthesised and final netlists (24 of 24) | `release-1.2` (bench, gatesim), 33ef040 |
| Vector interval | 96 / LANES = 32 cycles, 30.7 M vectors/s | 32.00 cycles, 30.72 M vectors/s; in the steady state batches of 1, 4, 6 and 12 take 108, up to 35, 32 and 32 cycles a vector | `release-1.2` (goals), 33ef040; `signoff-mdet3-3` (bench), 2a9b721 |
| Lanes and size | 3 lanes planned, about 50,000 cells | 3 lanes; 133,552 cells without buffers and ties, 133,808 in all in the synthesis netlist, 2.7 times the estimate (see below) | `release-1.2` (size), 33ef040 |
| Mutants, coverage | sign-off bars | 29 of 30 and 20 of 20 mutants caught; lines 99.87%, branches 99.74% | `release-1.2`, 33ef040 |
| Setup, SS, routed | >= 0 at 983.04 MHz | +47.4 ps (func), +4,737.9 ps (shift) | `release-1.2` (slack), 33ef040 |
| Hold, SS and FF, routed | >= 0 | SS +23.5 ps, FF +8.4 ps (both modes) | `release-1.2` (slack), 33ef040 |
| Sorter loop, routed, no exception | >= 0 | setup SS lane 0 +144.9, lane 1 +144.6, lane 2 +150.2 ps; hold SS +60.6, +60.7, +57.7 ps; hold FF +24.9, +25.2, +23.3 ps | `release-1.2` (own check), 33ef040 |
| Outline | about 1.5:1, long edge west, 53%; die 63,860 to 63,960 um2 | core 202.770 x 304.290 um, die 207.090 x 308.610 um (63,910.0 um2), 52.99% after the scan swap, 55.76% routed | `release-1.2` (goals, own check), 33ef040 |
| SLVT share | at most 25% | 5.05% | `release-1.2` (own check), 33ef040 |
| Static IR drop | 3% a rail, 3 mW an SRAM | VDD 1.38% (9.69 mV), VSS 1.22% (8.56 mV) | `release-1.2` (ir), 33ef040 |
| Power, TT, workload | reported | 84.5 mW | `release-1.2` (power), 33ef040 |
| Clock skew, clock-pin slew | sign-off bars | 46.3 ps, 54.0 ps at TT; registers of `clk` within 48.7 ps nominal | `release-1.2` (clocks), 33ef040; `clock-spread-mdet3`, 508dfa0 |
| Routing, LVS, crossings, equivalence | clean | passed; the final netlist proved equal to the RTL | `release-1.2`, 33ef040 |
| DRC | no marker beyond a stock block's | 0 judged markers in every run; 504 of the 651 windows checked over fifteen draws | `release-1.2`, 33ef040; `drc-mdet3` |
| Hand-off views | built, checked against the layout | functional and shift models at most 1.5 ps optimistic and 14.3 ps pessimistic at SS and FF; abstract and constraints checked; release 1.1's nine views rebuilt to their checksums | `release-1.2`, 33ef040 |

Open or weak at `mdet3`:

- Short batches: batches of 4 offered back to back take up to 35.00
  cycles a vector in the steady state, against the lane limit of 32 (run
  `signoff-mdet3-3`, bench run `sizes`). The two batch slots hold a batch
  until its last vector's level-0 turn, and the steady state depends on
  the batches before them (34.38 from idle, up to 35.00 after batches of
  12). Only the histories in the run record on steady intervals were
  tried, and no proof bounds the steady state.
- DRC windows: each sign-off run checks 131 of the die's 651 windows, and
  fifteen draws on the release layout checked 504 (77.4%), all without a
  judged marker. Seed 12 was the first to add fewer than ten windows. The
  147 windows never drawn lie mostly over the SRAMs (80) and along the east
  edge (34); no other check stands in for them (run record on DRC window
  coverage, section 4).
- Size: 133,552 cells against the specification's estimate of about
  50,000. The enumerator's parent sets hold 6,480 flops a lane, so even two
  lanes (`mdet`, 92,587 cells) are 1.85 times the estimate. The planned
  lane count was kept, since the estimate is not a target; the size is
  within the level's limit of 150,000 cells.
- Mutants: mutant 9, an inverted clock at an enumerator residual clock
  gate, survives (29 of 30 caught). It changes no output, because a set's
  residual is never read in the cycle in which it is written: this is
  checked over all bench runs at both levels and in the unit benches
  (`make check-residual`, `make unit`) and proved on one lane by
  k-induction (`make check-residual-proof`), each refusing its fault. An
  inverted clock at a vector, R column or pop queue gate would survive the
  same way. Those registers have the same property, checked over all bench
  runs at both levels and in the lane bench (`make check-gated-reads`,
  `make unit`) and proved on one lane by PDR (`make
  check-gated-reads-proof`), each refusing its fault (run `gates-1`,
  commit 33ef040). The proofs cover one lane and say nothing of `scan_en`
  high, and each check names its readers by hand, so a reader added to the
  RTL is unchecked until its check lists it (mutant record, section 8).
- Timing models: the Liberty views cover the functional and the scan
  shift mode, at SS and FF. Each holds `scan_en` and `test_mode` constant
  as its mode does, so neither has arcs for them, and there is no TT
  model. The kit has one set of RC rules, so the rcmax and rcmin SPEF
  files are equal and every model uses the same extraction.
- Paths at the SRAMs, their power and the drop rest on the SRAM's typical
  view and are estimates.

## mdet, release 1.0

`mdet` is the same RTL at two lanes and four SRAMs (one vector every 48
cycles, 20.48 M vectors/s, 61.4 M for the three instances of a carrier).
Two lanes was the count whose first synthesis came nearest the estimate
of 50,000 cells. Release 1.0 is commit 93084fe, built and signed off by
`make release` (run `release-2`); RTL freeze was commit 32ed35e. The
define `MDET3` selects the three-lane top, and without it `mdet`'s netlist
is unchanged byte for byte: `make check-release-views` rebuilds `mdet`'s
views and compares each with the checksums of `runs/release.rst`, and CI
runs it on every landing (run `release-views-1`). After the derivative's
shared changes `make signoff` of `mdet` gave `SIGNOFF PASS mdet: 29 passed`
with its record and own checks (run `signoff-8`). With the corrected `sizes`
run the bench passes 12 of 12 at `mdet` and on its synthesised and final
netlists 24 of 24, with unchanged figures (run `bench-mdet-2`). The whole
sign-off of `mdet` was not repeated.

| Target | Measured | Run, commit |
|---|---|---|
| Function, mutants, coverage | 12 of 12 bench runs; 30 of 30 and 20 of 20 mutants; lines 99.87%, branches 99.74% | `signoff-7`, 3e79fc3 |
| Vector interval | 48.00 cycles, 20.48 M vectors/s | `signoff-7` (goals), 3e79fc3 |
| Size | 92,587 cells | `signoff-7` (size), 3e79fc3 |
| Setup, SS / hold, SS and FF | +56.7 ps (func), +4,748.2 ps (shift) / +25.9 ps, +6.6 ps | `signoff-7`, 3e79fc3 |
| Sorter loop, routed | setup SS +119.1, +94.1 ps; hold FF +23.1, +24.7 ps | `signoff-7` (own check), 3e79fc3 |
| Outline | die 172.314 x 256.230 um (44,152.0 um2), 53.0% after the scan swap | `signoff-7`, 3e79fc3 |
| IR drop, power | VDD 1.23%, VSS 1.18%; 57.8 mW at TT | `signoff-7`, 3e79fc3 |
| DRC | 0 judged markers; 332 of the 468 windows checked over eleven draws | `signoff-7`, `drc-seeds` |
| Hand-off views | models within 3 ps optimistic at SS and FF | `release-2`, 93084fe |

Open or weak at `mdet`:

- DRC windows: eleven draws checked 332 of the die's 468 windows (70.9%).
  The draws level off at about 340 windows, mostly missing those over the
  SRAMs and along the east edge.
- Size: 92,587 cells, 1.85 times the estimate of about 50,000, for the
  reason given above.
- Mutants: all 30 drawn were caught, but the same kind of clock gate
  inversion as `mdet3`'s survivor would survive here too.
- Throughput: one carrier's three instances accept 61.4 M vectors/s,
  against 92.2 M with `mdet3`.
- Timing models: functional mode only, one RC corner. Release 1.0 keeps
  its nine views, so `mdet` has no shift-mode models.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on both
levels, the unit benches, the residual and other gated register properties
over the bench runs and by proof with their faults, and beside them the
flow through placement of each level, the equivalence proof of each placed
netlist against the RTL, `signoff run --early` on each placed DEF, the
floorplan check with its faults, and `make check-release-views`
(`scripts/ci.sh`). Every target takes the level as `BLOCK=mdet` (the
default) or `BLOCK=mdet3`. `make signoff` rebuilds every stage from a
clean checkout and runs the whole sign-off with the project's own checks.
`make release` does the same with the release bars, then checks the
hand-off views (`make check-model`, `check-final`, `check-sdc` and their
faults), lists their checksums and compares the views of the level's last
release with the release record (`runs/release.rst`). `make handoff`
builds the views alone into `build/BLOCK/handoff/`, `make pictures` draws
the layout pictures and `make clock-spread` reports the clock arrival
spread of the final layout.

The project needs the `signoff` command, which is the sign-off of record;
only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence use the tools listed in `tools/README.rst`,
which holds everything specific to them. The layout scripts in `flow/` use
OpenROAD commands. The residual proof runs in SBY on Z3, and its fault on
Yices. The other gated register proofs and their faults run on ABC's PDR.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | interface specification, block plan, design review table, generated layout pictures (`images/`) |
| `rtl/` | Verilog, one module a file; `rtl/models/` the SRAM's behavioural model |
| `tb/` | top-level testbench and the clock-gate cell model |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | test inputs (`cases/`), unit benches (`unit/`), the gated register proofs (`formal/`), deliberate faults (`faults/`), scan and reset benches |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/`, `scripts/`, `tools/` | layout scripts, own checks, tool layer |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

# Concertina-CPE

Concertina-CPE is the carrier phase recovery of a hub receiver's coherent DSP, for
eight DP-QPSK subcarriers of 4.5 GBd each, in ASAP7. Each of eight hardened lane
partitions (`cpe_lane`) takes one subcarrier, eight symbols every cycle of the
1.125 GHz root clock, and estimates its phase with a fourth-power estimator over
16-symbol blocks, seeded by the pilot-tone phasor. The top (`cpe_top`) removes each
subcarrier's constant offset, averages the phases of each transmitter's subcarriers
in a quarter-rate Kalman tracker, returns one phase per group to the lanes'
derotators, and corrects cycle slips from known pilots in a lookback buffer before the
soft symbols leave for the FEC. An AHB-Lite register file holds the group map, gains,
pilot and slip counters. Throughput is 64 symbols per root cycle with no stall.

![lane placement](runs/cpe_lane-place-2.png)

*The lane after placement (run cpe_lane-place-2): the two delay-line SRAMs in the
middle with their pins facing east, estimator and phase extraction to the west,
derotators and slicers to the east.*

## Targets and results

| target (specification) | limit | result | run |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | testbench `workload`, commit in the status note below |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23 (21 for the second block) | by construction, design plan section Latency; not yet measured by a script |
| lane size | about 26,000 cells at `ANGLE_BITS` 6 | 14,257 | synthesis, runs/size.rst |
| top's own logic | about 16,000 cells | 28,938 | synthesis, runs/size.rst |
| `clk_root` setup at SS, placed, lane | WNS no worse than -44 ps | see runs/runs.csv | cpe_lane-place-3 |
| `clk_root`/`clk_quarter` setup at SS, placed, top | WNS no worse than -44 ps | see runs/runs.csv | cpe_top-place-3 |
| setup and hold in both modes, SS with 5% OCV and FF | met | not yet signed off | |
| crossing skew, root to divided clocks | 100 ps | not yet measured | |
| skew within a domain | 100 ps | not yet measured | |
| insertion delay, root / divided | 600 / 715 ps | not yet measured | |
| SLVT share | 28% of cells | 15.9% (lane synthesis) | synthesis, runs/size.rst |
| static IR drop per rail | 1% lane, 2% top | not yet measured | |

## Status

The design is not signed off. The RTL, the reference model, the testbench and the
placement of both levels exist; clock trees, routing, GDS and the whole sign-off run
are open. The open items and their figures are in `signoff/pending` and in the run
records in `runs/`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's and scripts' unit tests, the sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane's flow through global placement with its gates, the lane's equivalence check, the early sign-off of both levels and the floorplan check |
| `make cases` | regenerates the testbench vectors from the reference model |
| `make synth-cpe_lane`, `make synth-cpe_top` | synthesis of a level |
| `make cpe_lane-place`, `make cpe_top-place` | the layout stages through placement |

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/cpe_lane.toml`, `signoff/cpe_top.toml`, with the locked limits of the
specification beside them). The synthesis, layout, simulation and equivalence tools
and the steps each one runs are listed in `tools/README.rst`; the rest of the project
reaches them only through `tools/tools.mk`.

| folder | contents |
|---|---|
| `doc/` | design plan, interface specification, verification plan, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM model |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | generated vectors and check inputs, with their generators |
| `constraints/` | SDC for each level and mode |
| `flow/` | the layout stages and their settings |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, pictures and report excerpts |

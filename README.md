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

![routed lane](runs/cpe_lane-route-3.png)

*The routed lane (run cpe_lane-route-3, 95.0 um by 60.5 um): the two delay-line SRAMs
in the middle with their pins facing east, estimator and phase extraction to the west,
derotators and slicers to the east.*

## Targets and results

Figures are from the runs named, on the RTL of commit 253e0e2 (``ANGLE_BITS`` 7), at
which the RTL is frozen (doc/plan.rst, RTL freeze). Run records are in `runs/`.

| target (specification) | limit | result | run |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | testbench `workload` (sign-off bench check, both levels) |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23, and 21 for the second block of a pair | own check `latency` |
| tracker state update | one quarter cycle | one quarter edge after capture | own check `latency` |
| lane, setup and hold in both modes at SS (5% OCV) and FF | met | setup 23.7 ps at SS, hold 12.3 ps at FF; SIGNOFF PASS | cpe_lane-route-4 |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup 1.3 ps at SS, hold 4.4 ps at FF; SIGNOFF PASS. Flat, with the lanes' netlists and parasitics: setup -4.4 ps at SS, hold -27.8 ps at FF (open, see Status) | cpe_top-route-8 |
| lane, static IR drop | 1% | 0.386% VDD | cpe_lane-route-4 |
| top, static IR drop | 2% | 1.60% VDD | cpe_top-route-8 |
| lane, utilization and aspect | 54%, at most 2:1 | 55.0% routed, 1.57:1 | cpe_lane-route-4 |
| channels between lanes | 12 um | 10.2 um | own check `floorplan_figures` |
| crossing skew, root to divided clocks | 100 ps | 48.6 ps (quarter to root at SS); 57.8 ps half to quarter in the crossings report | own check `crossing_skew`, runs/cpe_top-crossings.rst, cpe_top-route-8 |
| skew within a domain | 100 ps | 84.1 ps on `clk_root` at SS, the SRAMs clocked 50 ps ahead included; lane alone 13.9 ps | own check `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 538.5 ps root, 545.5 ps quarter, 496.9 ps half at SS | own check `insertion_delay` |
| SLVT share | 28% of cells | 12.6% lane, 14.3% top with its lanes, as placed | own check `slvt_share` |
| size | about 26,000 per lane, 224,000 in all | 17,385 per lane, 173,849 in all | runs/size.rst |

## Status

Both levels are signed off: `signoff run` ends in SIGNOFF PASS for `cpe_lane`
(28 checks, cpe_lane-route-4) and for `cpe_top` on the merged GDS with the lanes by
their views (29 checks, cpe_top-route-8), in both modes at SS and FF. `make signoff`
rebuilds both levels from a clean checkout and runs these and our own checks.

Open items, each listed in `signoff/pending` with its figure:

* Flat timing of the top, with each lane's netlist and parasitics in place of its
  views, misses setup by 4.4 ps at SS (152 endpoints) and hold by 27.8 ps at FF
  (321 endpoints). The misses lie on the inputs into the lanes and on scan-in pins
  inside the lanes at root and half crossings. The sign-off times the lanes by their
  Liberty views and passes; why the flat figures differ by up to 32 ps was not
  analysed in this pass.
* The crossings report (runs/cpe_top-crossings.rst) lists the same hold misses at
  three root and half crossings. Its skew figures pass.
* The inputs into the lanes keep only a few ps at both corners, by the budgets and
  the derates on the shared spine.

The lane is about a third smaller than the plan's 26,000 cells even at the widest
angle the specification allows, and the top's own logic nearly twice the plan's
16,000 (runs/size.rst).

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's and scripts' unit tests, the sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane's flow through global placement with its gates, the lane's equivalence check, the early sign-off of both levels and the floorplan check |
| `make signoff` | rebuilds both levels to GDS, runs the sign-off command on the lane and then the top, and our own checks (`make checks`) |
| `make cases` | regenerates the testbench vectors from the reference model |
| `make synth-cpe_lane`, `make synth-cpe_top` | synthesis of a level |
| `make cpe_lane-gds`, `make lane-views`, `make cpe_top-gds` | the layout stages through the ECO stage and GDS, and the lane's LEF and Liberty views |
| `make crossings-report-cpe_top` | the crossings report of the related clocks (runs/cpe_top-crossings.rst) |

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

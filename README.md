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

Figures are from the runs named, on the RTL of commit 253e0e2 (``ANGLE_BITS`` 7) unless
the run says otherwise. Run records are in `runs/`.

| target (specification) | limit | result | run |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | testbench `workload` (sign-off bench check, both levels) |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23, and 21 for the second block of a pair | own check `latency` |
| tracker state update | one quarter cycle | one quarter edge after capture | own check `latency` |
| lane, setup and hold in both modes at SS (5% OCV) and FF | met | setup 26.7 ps at SS, hold 10.0 ps at FF; SIGNOFF PASS | cpe_lane-route-3 |
| lane, static IR drop | 1% | 0.386% VDD, 0.347% VSS | cpe_lane-route-3 |
| lane, utilization and aspect | 54%, at most 2:1 | 54.8% routed, 1.57:1 | cpe_lane-route-3 |
| lane, skew within a domain | 100 ps | 40.4 ps on `clk_root` at SS | own check `domain_skew`, cpe_lane-route-3 |
| top, setup at SS after placement (scan, clock gates, 5% OCV, 3% uncertainty) | WNS no worse than -44 ps | +45.8 ps worst (`clk_quarter`), `clk_root` +69.3 ps | cpe_top-place-4 |
| top, setup and hold in both modes, SS and FF | met | not signed off: the top's clock tree read -144 ps at SS on the old scan budget, and its routing is open | runs/cpe_top-place-4.rst |
| crossing skew, root to divided clocks | 100 ps | not measured: needs the routed top | |
| insertion delay, root / divided | 600 / 715 ps | lane alone about 166 ps from its pin (sign-off of cpe_lane-route-1); flat top not measured | cpe_lane-route-1 |
| SLVT share | 28% of cells | 11.8% lane routed (cpe_lane-route-3), 12.1% top with its lanes as placed (cpe_top-place-3) | own check `slvt_share` |
| size | about 26,000 per lane, 224,000 in all | 17,387 per lane, 173,849 in all | runs/size.rst |

## Status

The lane is signed off: `signoff run signoff/cpe_lane.toml` ends in SIGNOFF PASS with
27 checks passed (cpe_lane-route-3, commit eb4c667). The top is not signed off. Its
clock spine, routing and merged GDS are built by `flow/`, but no whole sign-off run of
the top has completed, and the own checks that need the routed top (flat timing,
crossing skew, domain skew and insertion delay) stand in `signoff/pending` as open.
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
| `make cpe_lane-gds`, `make lane-views`, `make cpe_top-gds` | the layout stages through GDS, and the lane's LEF and Liberty views |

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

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

<img src="runs/release-1.png" alt="routed top" width="120" align="right">

*The routed top of the release run (143.4 um by 579.1 um): the eight lanes in the
west column, lane 0 at the north, the clock spine's M7 trunks beside them, the logic
column, the lookback SRAMs and the `fec_` strip in the east.*

## Targets and results

Every figure below is from one `make signoff` run from a clean checkout of commit
bb88d10 with an empty build folder (run record runs/release-1.rst), on the RTL frozen
at 253e0e2 (`ANGLE_BITS` 7). Own checks are the project's scripts in `scripts/`; the run
stopped at the first of them to fail, and they were all run again on its databases after
two fixes to the scripts (commits c736975 and ba73add), as the record says.

| target (specification) | limit | result | source |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | testbench `workload`, sign-off bench check at both levels |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23, and 21 for the second block of a pair | own check `latency` |
| tracker state update | one quarter cycle | one quarter edge after capture | own check `latency` |
| lane, setup and hold in both modes at SS (5% OCV) and FF | met | setup +4.5 ps at SS, hold +13.8 ps at FF; SIGNOFF PASS | sign-off, `cpe_lane` |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup +2.0 ps at SS, hold +1.1 ps at FF; SIGNOFF PASS | sign-off, `cpe_top` |
| whole design flat, each lane's netlist and parasitics | met | setup +1.3 ps at SS; hold -4.9 ps at FF on 82 endpoints (open) | own check `flat_timing` |
| pin-arrival budget at every lane (design plan, Clocks) | 55 ps SS, 40 ps FF | 56.9 ps and 40.9 ps at lane 3 (open); 52.6 ps and 37.6 ps at the others | own check `pin_arrival` |
| lane, static IR drop | 1% | 0.386% VDD | sign-off, `cpe_lane` |
| top, static IR drop | 2% | 1.91% (VSS), 1.70% (VDD) | sign-off, `cpe_top` |
| lane outline | 5,600 to 6,000 um2, near 54% | 5,748 um2, 53.4% placed, 1.57:1 | sign-off goal, own check `floorplan_figures` |
| top outline | at most 85,000 um2 | 83,053 um2 (143.4 by 579.1 um) | sign-off goal |
| channels between lanes | 12 um | 10.2 um | own check `floorplan_figures` |
| crossing skew, root to divided clocks | 100 ps | 41.7 ps; 42.8 ps in the crossings report | own check `crossing_skew`, runs/cpe_top-crossings.rst |
| skew within a domain | 100 ps | 98.0 ps on `clk_root` at SS, the SRAMs clocked 50 ps ahead included; lane alone 71.4 ps | own check `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 546.5 ps root, 542.1 ps divided at SS | own check `insertion_delay` |
| SLVT share | 28% of cells | 11.9% lane, 12.7% whole design, final layouts | own check `slvt_share` |
| scan | every chain shifts its length | 4 of 4 lane chains, 9 of 9 top chains, lockup latches at every change of clock | own check `scan_shift`, floorplan check |
| size (corrected plan, design plan, Sizes) | lane about 17,400 synthesized and 19,300 placed; top's own about 29,800 and 51,000 | lane 17,091 synthesized, 19,079 placed; top's own 29,762 synthesized | sign-off size check, router, runs/size.rst |


## Status

Both levels are signed off: in the release run `signoff run` ends in SIGNOFF PASS for
`cpe_lane` (28 checks) and for `cpe_top` on the merged GDS with the lanes by their
views (29 checks), in both modes at SS and FF. The run's sign-off figures are recorded
in runs/signoff.csv.

The design is not closed. Two of our own checks fail on the release run, and both come
from one cause: the spine reaches lane 3's root pin 12 to 17 ps after the other lanes'.
Each is listed in `signoff/pending` with its figure:

* Flat timing of the whole design misses hold at FF by 4.9 ps on 82 endpoints. Setup at
  SS is met with 1.3 ps. Three attempts (feed buffers on the spine's taps, a finer
  head delay on the root trunk, a 10 ps hold guard band wherever setup allows) closed
  it on an earlier build (cpe_top-route-11) but not on this one.
* The pin-arrival figure at lane 3 is 56.9 ps at SS and 40.9 ps at FF, against budgets
  of 55 and 40 ps. The crossings report lists the same two figures.

The cause was found after the release run: the `middle` region covered the spine column
over lanes 3 and 4, and detailed placement moved lane 3's clock tap 25 um from its pin.
With the region kept off the spine (commit 3048f30, run cpe_top-route-12, built in the
working folder and not yet through a clean `make signoff`) flat timing is met in both
modes at both corners (+1.8 ps setup at SS, +2.4 ps hold at FF), and the pin-arrival
figure misses by 1.5 ps at SS and 1.1 ps at FF at lanes 4 to 7 instead, where the
routed root trunk arrives about 13 ps after the half trunk.

Also open or thin:

* The top's sign-off margins are small: setup +2.0 ps at SS, hold +1.1 ps at FF. The
  router's guard bands (5 ps setup, 10 ps hold where setup allows) did not carry
  through on the inputs into the lanes, whose setup and hold windows are narrow.
* `signoff run --release` passes at both levels on the release databases (see
  Release 1.0), but it does not judge our own checks, two of which fail.
* Domain skew at the top is 98.0 ps against 100 ps, the SRAMs' deliberate 50 ps lead
  included.
* The SRAMs have a typical timing view only, derated 10% at SS and FF, so every timing
  figure of a path through an SRAM, and the power figures that count the SRAMs' own
  power, are estimates (the sign-off says so in its notes).

The closure's findings are in doc/design_review.rst (DR-13 to DR-20, C-1 to C-6), and
the runs behind them in runs/ (cpe_lane-route-5, cpe_top-route-9, release-1).

## Release 1.0

The release run is the `make signoff` of commit bb88d10 (run record runs/release-1.rst).
On its databases `signoff run --release` gives SIGNOFF PASS at `cpe_lane` (29 checks)
and SIGNOFF PASS at `cpe_top` (30 checks, the record of its figures included). Not met
in it, and listed in `signoff/pending`: flat hold at FF on the inputs into lane 3
(-4.9 ps) and the pin-arrival figure at lane 3 (56.9 ps at SS, 40.9 ps at FF), so the
design is not closed. The hand-off views were
built from its databases with `make handoff`; their manifest is
runs/release-1-handoff.txt.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's and scripts' unit tests, the sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane's flow through global placement with its gates, the lane's equivalence check, the early sign-off of both levels and the floorplan check |
| `make signoff` | rebuilds both levels to GDS from the sources, runs the sign-off command on the lane and then the top, and our own checks (`make checks`), the crossings reports included; `SIGNOFF_ARGS=--record` records the run's figures |
| `make handoff` | after `make signoff`, the hand-off views of both levels in `build/handoff/`: database, GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists with and without supplies, SDC for each mode, and a manifest |
| `make cases` | regenerates the testbench vectors from the reference model |
| `make synth-cpe_lane`, `make synth-cpe_top` | synthesis of a level |
| `make cpe_lane-gds`, `make lane-views`, `make cpe_top-gds` | the layout stages through the ECO stage and GDS, and the lane's LEF and Liberty views |
| `make crossings-report-cpe_top` | the crossings report of the related clocks (runs/cpe_top-crossings.rst) |

The project needs the installed sign-off command `signoff`, which judges every level
(`signoff/cpe_lane.toml`, `signoff/cpe_top.toml`, with the locked limits of the
specification beside them). The synthesis, layout, simulation and equivalence tools
and the steps each one runs are listed in `tools/README.rst`; the rest of the project
reaches them only through `tools/tools.mk`. The integration notes for the chip team
are in `doc/integration.rst`.

| folder | contents |
|---|---|
| `doc/` | design plan, interface specification, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM model |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/` | generated vectors and check inputs, with their generators |
| `constraints/` | SDC for each level and mode, and the lane's pin-arrival budget |
| `flow/` | the layout stages, their settings and the hand-off views |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, pictures and report excerpts |

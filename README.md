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

<img src="runs/release-2.png" alt="routed top" width="120" align="right">

*The routed top of release run 2 (143.4 um by 579.1 um): the eight lanes in the
west column, lane 0 at the north, the clock spine's M7 trunks beside them, the logic
column, the lookback SRAMs and the `fec_` strip in the east.*

## Targets and results

Every figure below is from one `make signoff` run from a clean checkout of commit
108e986 with an empty build folder (run record runs/release-2.rst), on the RTL frozen
at 253e0e2 (`ANGLE_BITS` 7). The call rebuilt both levels to GDS, ran the sign-off
command on each and then our own checks (the scripts in `scripts/`), and ended without
a failure in 71 minutes.

| target (specification) | limit | result | source |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | testbench `workload`, sign-off bench check at both levels |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23, and 21 for the second block of a pair | own check `latency` |
| tracker state update | one quarter cycle | one quarter edge after capture | own check `latency` |
| lane, setup and hold in both modes at SS (5% OCV) and FF | met | setup +4.5 ps at SS, hold +13.8 ps at FF; SIGNOFF PASS | sign-off, `cpe_lane` |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup +3.3 ps at SS, hold +8.3 ps at FF; SIGNOFF PASS | sign-off, `cpe_top` |
| whole design flat, each lane's netlist and parasitics | met | setup +4.6 ps at SS, hold +2.3 ps at FF, both modes | own check `flat_timing` |
| pin-arrival budget at every lane (design plan, Pin-arrival budget) | 55 ps SS, 40 ps FF | 45.1 ps at SS (lane 1), 32.8 ps at FF (lane 4) | own check `pin_arrival` |
| lane, static IR drop | 1% | 0.386% VDD | sign-off, `cpe_lane` |
| top, static IR drop | 2% | 1.38% (VDD), 1.22% (VSS) | sign-off, `cpe_top` |
| lane outline | 5,600 to 6,000 um2, near 54% | 5,748 um2, 53.4% placed, 1.57:1 | sign-off goal, own check `floorplan_figures` |
| top outline | at most 85,000 um2 | 83,053 um2 (143.4 by 579.1 um) | sign-off goal |
| channels between lanes | 12 um | 10.2 um | own check `floorplan_figures` |
| crossing skew, root to divided clocks | 100 ps | 42.8 ps; 49.4 ps worst in the crossings report | own check `crossing_skew`, runs/cpe_top-crossings.rst |
| skew within a domain | 100 ps | 83.7 ps on `clk_root` at SS, the SRAMs clocked 50 ps ahead included; lane alone 71.4 ps | own check `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 552.0 ps root, 578.3 ps divided at SS | own check `insertion_delay` |
| SLVT share | 28% of cells | 11.9% lane, 13.0% whole design, final layouts | own check `slvt_share` |
| scan | every chain shifts its length | 4 of 4 lane chains, 9 of 9 top chains, lockup latches at every change of clock | own check `scan_shift`, floorplan check |
| power at the workload | estimate | 25.2 mW lane, 334.9 mW top with the lanes | sign-off power check |
| size (corrected plan, design plan, Sizes) | lane about 17,400 synthesized and 19,300 placed; top's own about 29,800 and 51,000 | lane 17,091 synthesized, 19,077 placed; top's own 29,762 synthesized, 50,379 placed | sign-off size check, runs/size.rst |

## Status

Both levels are signed off and the design is closed: in release run 2 `signoff run`
ends in SIGNOFF PASS for `cpe_lane` (27 checks) and for `cpe_top` on the merged GDS
with the lanes by their views (28 checks), in both modes at SS and FF, and every own
check passes on the same databases, flat timing of the whole design and the
pin-arrival budget included. `signoff/pending` holds no row. The run's sign-off figures
are recorded in runs/signoff.csv.

Two changes after release run 1 closed it. The `middle` region had covered the spine
column, so detailed placement moved lane 3's clock tap 25 um from its pin, which cost
flat hold at FF on the inputs into lane 3 (C-7). With the region kept off the spine,
the routed `clk_half` branches reached lanes 4 to 7 12 to 15 ps before `clk_root`,
where the placement estimate had seen no difference, so the ECO stage now measures
both pins of every lane on the routed wires and puts a delay buffer ahead of the
earlier one (C-8, design plan, Pin-arrival budget).

Thin or resting on estimates:

* Flat hold at FF is met by 2.3 ps on the inputs into the lanes, and the sign-off's
  setup slack at the top is 3.3 ps. The router's guard bands (5 ps setup, 10 ps hold
  where setup allows) carry through only in part on these narrow windows.
* Domain skew at the top is 83.7 ps against 100 ps, the SRAMs' deliberate 50 ps lead
  included.
* The SRAMs have a typical timing view only, derated 10% at SS and FF, so every timing
  figure of a path through an SRAM, and the power figures that count the SRAMs' own
  power (1.2 mW each on top of their Liberty power), are estimates (the sign-off says
  so in its notes).

The closure's findings are in doc/design_review.rst (DR-13 to DR-20, C-1 to C-8), and
the runs behind them in runs/ (cpe_lane-route-5, cpe_top-route-9, cpe_top-route-12,
release-1, release-2).

## Release 1.0

Release 1.0 is the design of release run 2, the `make signoff` of commit 108e986
(run record runs/release-2.rst): SIGNOFF PASS at `cpe_lane` and at `cpe_top`, every
own check passing, nothing listed as not met. On its databases, at commit 9230cdf
(the same design with its records committed), `signoff run --release` gives SIGNOFF
PASS at `cpe_lane` (28 checks) and at `cpe_top` (29 checks, the record of its figures
included). The lock check was not applicable in that clean checkout, which has no
locked limits beside it; `signoff lock` passes in the project's own checkout. The
hand-off views were built from the run's databases with `make handoff`; their
manifest is runs/release-2-handoff.txt. A repeat of the whole `make signoff` from a
clean checkout of 73ee751 gave a byte-identical GDS and the same verdicts and figures,
the sign-off's record check included (runs/release-2.rst).

Four mutants survive at the two levels (three of 30 at the top, one of 30 in the
lane), within the sign-off's bars. None of them changes a port under the inputs that
the interface specification allows; the verification plan (Mutants) gives the reason
for each.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's and scripts' unit tests, the sign-off's lock, design, bench, coverage and mutant checks at both levels, the lane's flow through global placement with its gates, the lane's equivalence check, the early sign-off of both levels, the floorplan check, and a dry run of `make signoff handoff` that shows make finds a rule for every file they need |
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

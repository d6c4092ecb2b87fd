# Concertina-CPE

Concertina-CPE is the carrier phase recovery of a hub receiver's coherent DSP, for
eight DP-QPSK subcarriers in ASAP7, offered at two speed grades: 1.125 GHz (4.5 GBd
per subcarrier, release 1.0's) and 1.2 GHz (4.8 GBd). Each of eight hardened lane
partitions (`cpe_lane`) takes one subcarrier, eight symbols every cycle of the root
clock, and estimates its phase with a fourth-power estimator over 16-symbol blocks,
seeded by the pilot-tone phasor. The top (`cpe_top`) removes each subcarrier's
constant offset, averages the phases of each transmitter's subcarriers in a
quarter-rate Kalman tracker, returns one phase per group to the lanes' derotators, and
corrects cycle slips from known pilots in a lookback buffer before the soft symbols
leave for the FEC. An AHB-Lite register file holds the group map, gains, pilot and slip
counters. Throughput is 64 symbols per root cycle with no stall at both grades.

<img src="runs/release-4.png" alt="routed top" width="120" align="right">

*The routed top of release run 4 (143.4 um by 579.1 um): the eight lanes in the
west column, lane 0 at the north, the clock spine's M7 trunks beside them, the logic
column, the lookback SRAMs and the `fec_` strip in the east.*

One layout serves both grades. It is closed with the 1.2 GHz constraints and signed off
at 1.2 GHz and at 1.125 GHz, each with the locked limits of the specification included
(design plan, Speed grades).

## Targets and results

Every figure below is from release run 4, one `make signoff` from a clean checkout of
commit 953dfca with an empty build folder (run record runs/release-4.rst), on the RTL
frozen at 253e0e2 (`ANGLE_BITS` 7), which release 1.1 leaves unchanged. The call
rebuilt both levels to GDS, ran the sign-off command on each level at each grade, and
then our own checks (the scripts in `scripts/`) at each grade.

### 1.2 GHz

| target (specification) | limit | result | source |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | sign-off bench check on the grade's vectors (`tests/cases-1200`) |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23, and 21 for the second block of a pair | own check `latency` |
| tracker state update | one quarter cycle | one quarter edge after capture | own check `latency` |
| lane, setup and hold in both modes at SS (5% OCV) and FF | met | setup +15.6 ps at SS, hold +0.3 ps (shift mode at FF; +12.0 ps in functional mode); SIGNOFF PASS, 28 checks | sign-off, `cpe_lane-1200` |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup +6.5 ps at SS, hold +10.6 ps at FF; SIGNOFF PASS, 29 checks | sign-off, `cpe_top-1200` |
| whole design flat, each lane's netlist and parasitics | met | setup +2.9 ps at SS, hold +4.4 ps at FF; shift mode +266.0 ps and +7.2 ps | own check `flat_timing` |
| pin-arrival budget at every lane | 55 ps SS, 40 ps FF | 51.9 ps at SS, 37.5 ps at FF, both at lane 3 | own check `pin_arrival` |
| crossing skew, root to divided clocks | 100 ps | 37.2 ps, `clk_root` to `clk_quarter` at SS | own check `crossing_skew`, runs/cpe_top-crossings-1200.rst |
| skew within a domain | 100 ps | 87.2 ps on `clk_root` at SS, the SRAMs clocked ahead included; lane alone 69.4 ps | own check `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 554.3 ps root, 570.1 ps divided at SS | own check `insertion_delay` |
| lane, static IR drop | 1% | 0.406% | sign-off, `cpe_lane-1200` |
| top, static IR drop | 2% | 1.55% | sign-off, `cpe_top-1200` |
| power at the workload | estimate | 27.2 mW lane, 359.8 mW top with the lanes | sign-off power check |

### 1.125 GHz

| target (specification) | limit | result | source |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | sign-off bench check on the locked vectors (`tests/cases`) |
| lane, setup and hold in both modes at SS and FF | met | setup +39.2 ps at SS, hold +0.3 ps (shift mode at FF); SIGNOFF PASS, 28 checks | sign-off, `cpe_lane` |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup +24.2 ps at SS, hold +10.6 ps at FF; SIGNOFF PASS, 29 checks | sign-off, `cpe_top` |
| whole design flat | met | setup +20.7 ps at SS, hold +4.4 ps at FF; shift mode +321.6 ps and +7.2 ps | own check `flat_timing` |
| pin-arrival budget at every lane | 55 ps SS, 40 ps FF | 51.9 ps at SS, 37.5 ps at FF, at lane 3 (the budget is absolute) | own check `pin_arrival` |
| crossing skew / skew within a domain | 100 ps / 100 ps | 37.2 ps / 87.2 ps | own checks `crossing_skew`, `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 554.3 ps root, 570.1 ps divided | own check `insertion_delay` |
| static IR drop, lane / top | 1% / 2% | 0.386% / 1.47% | sign-off |
| power at the workload | estimate | 25.8 mW lane, 340.6 mW top with the lanes | sign-off power check |

### Both grades

| target (specification) | limit | result | source |
|---|---|---|---|
| lane outline | 5,600 to 6,000 um2, near 54% | 5,748 um2 (95.04 by 60.48 um), 55.5% placed, 1.57:1 | sign-off goal, own check `floorplan_figures` |
| top outline | at most 85,000 um2 | 83,053 um2 (143.4 by 579.1 um) | sign-off goal |
| channels between lanes | 12 um | 10.176 um | own check `floorplan_figures` |
| SLVT share | 28% of cells | 18.2% lane, 18.4% whole design, final layouts | own check `slvt_share` |
| scan | every chain shifts its length | 4 of 4 lane chains, 9 of 9 top chains, lockup latches at every change of clock | own check `scan_shift`, floorplan check |
| size | lane about 17,400 synthesized | lane 18,500 synthesized, 20,785 placed; top's own 29,950 and 50,394 | sign-off size check, runs/size.rst |
| surviving mutants | the sign-off's bars | 3 of 30 at the top, 1 of 30 in the lane, each equal to the RTL at every port in functional mode, three of them not in test mode | sign-off, own check `mutant_compare` |

## Status

Both levels are signed off at both grades from one layout: in release run 4
`signoff run` ends in SIGNOFF PASS for `cpe_lane-1200` (28 checks), `cpe_top-1200`
(29), `cpe_lane` (28) and `cpe_top` (29), in both modes at SS, TT and FF, with the
locked limits and the locked testbench, and the run's figures are recorded in
runs/signoff.csv. Every own check passes at both grades on the run's databases: flat
timing of the whole design (setup at SS +2.9 ps at 1.2 GHz and +20.7 ps at 1.125 GHz,
hold at FF +4.4 ps), pin arrival, crossing and domain skew, insertion delay, the
crossings reports, reset simulation, latency, scan shift, SLVT share, floorplan figures
and the mutant comparison. The pending list (`signoff/pending`) is empty.

Release run 3 had missed flat hold at FF by 0.6 ps on 11 inputs into lane 1. The
lane's `rx_` inputs now cross SLVT hold buffers into SLVT flops, which widen their
window between setup at SS and hold at FF, and the top's router keeps its whole hold
band into every lane (design plan, The west window; run record
runs/grade-1200-closure.rst).

Thin or resting on estimates:

* The lane's hold is +0.3 ps at FF in shift mode, from `cfg_lane_enable` to
  `enable_seen`, at both grades: its shift-mode constraints give that input a minimum
  delay of 0 where the functional ones give 30 ps, and the router repairs hold through
  the functional ones only (design review, C-16). Release run 3 read +2.3 ps in shift
  mode at FF.
* The pin-arrival budget keeps 3.1 ps at SS and 2.5 ps at FF, at lane 3, whose routed
  `clk_root` branch comes 10.2 ps before `clk_half` and is left untrimmed because the
  lane's ports are timed on it.
* The domain skew of `clk_root` rests on where the lane's tree puts its SRAM read
  clocks: a lane built with the same settings but for its input flops read 107.7 ps
  (design review, C-15).
* The SRAMs have a typical timing view only, derated 10% at SS and FF, so every timing
  figure of a path through an SRAM, and the power figures that count the SRAMs' own
  power (1.2 mW each on top of their Liberty power), are estimates at both grades.
* The 1.2 GHz grade's bench runs the locked testbench on vectors that the model writes
  at 4.8 root cycles to a fabric cycle; the locked vectors, written at 4.5, also pass at
  833.333 ps, because the bench chooses among eight landing edges of a commit.

The grade's findings are in doc/design_review.rst (DR-21 to DR-26, C-9 to C-16), and
the runs behind them in runs/ (grade-1200-trial, grade-1200-closure, release-3,
release-4).

## Release 1.2

Release 1.2 is release 1.1's design with spare cells in both levels, for changes in
metal only, and with four of release 1.1's findings fixed at their cause (run record
runs/release-1.2-base.rst; design review DR-27 to DR-31). The RTL is release 1.0's. On
its layouts at commit b8d9703 (cpe_lane-route-18, cpe_top-route-26):

* Spares: clusters of sixteen RVT cells, 320 cells (1.52%) in the lane and 864 (1.50%)
  at the top, every register within 14.0 and 18.1 um of a cluster, two clusters at each
  lane's slip counter; own check `spare_census` (design plan, Spare cells; integration
  notes, Spare cells). The lane is one site step wider, 96.8 by 60.5 um (55.3% placed),
  and the top 145.2 by 579.1 um, 84,053 um2.
* Hold in both modes: the lane's hold at FF is +11.6 ps in shift mode as in functional
  mode by its sign-off at 1.2 GHz, where release 1.1 kept +0.3 ps.
* Pin-arrival budget: each lane's `clk_half` comes from a copy of the divider gate at its
  `clk_root` tap, and the worst lane reads 22.5 ps at SS and 12.9 ps at FF against 55 and
  40 ps (cpe_top-route-24).
* SRAM lead: 47.3 ps at SS at both of the lane's SRAMs against 50 +- 5 ps, and 52.1 and
  48.7 ps on a second lane build with another placement seed, whose top reads a domain
  skew of 73.5 ps.
* A trial of release 1.3's saturating slip counts, made with 56 spares on a copy of the
  routed top, passes the sign-off's frozen check with the base kept.

The release call of release 1.2 (`make signoff` from a clean checkout) had started but
not ended when this was written, so release 1.2 is not yet signed off and nothing above
replaces release 1.1's tables. Open: the top's hold buffers rose to 6,092 and their
causes were named but not fixed (runs/size.rst), the top's repair rebuilt 11,258 cells
of logic after the tap gates' enable net reached it unbuffered, and the lane's setup at
SS fell from +15.6 to +9.3 ps on a path with one more hold buffer.

## Release 1.1

Release 1.1 is the design of release run 4, the `make signoff` of commit 953dfca with
`SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder (run record
runs/release-4.rst): SIGNOFF PASS at both levels at 1.2 GHz and at 1.125 GHz, every
own check passing at both grades. On its databases `signoff run --release` gives
SIGNOFF PASS at `cpe_lane-1200` (29 checks, lock and record included) and at
`cpe_top-1200` (30 checks, lock, levels and record included); at 1.125 GHz `cpe_lane` gives SIGNOFF PASS (29 checks) and `cpe_top`, run again to its end on the same databases, SIGNOFF PASS (30 checks). The hand-off
views, with the constraints of both grades, were built from the same databases with
`make handoff`; their manifest is runs/release-4-handoff.txt. No RTL changed from
release 1.0. Release run 3 (commit e298bc2, run record
runs/release-3.rst) was the first release of the grade and missed flat hold at FF.
Release 1.1 stays buildable from commit 953dfca with the same locked files: check it
out in a fresh clone, link `build/` to an empty folder, and run `make signoff`.

## Release 1.0

Release 1.0 is the design of release run 2, the `make signoff` of commit 108e986 at
1.125 GHz (run record runs/release-2.rst, hand-off manifest runs/release-2-handoff.txt).
It stays buildable from that commit with the same locked files: check out 108e986 in a
fresh clone, link `build/` to an empty folder, and run `make signoff`. Release run 2's
repeat from a clean checkout of 73ee751 gave a byte-identical GDS.

## Using the repository

| command | what it does |
|---|---|
| `make test` | what CI runs: the model's and scripts' unit tests, the sign-off's lock, design, bench, coverage and mutant checks at both levels, the design file and bench of the 1.2 GHz grade, the lane's flow through global placement with its gates, the lane's equivalence check, the early sign-off of both levels, the floorplan check, and a dry run of `make signoff handoff` |
| `make signoff` | rebuilds both levels to GDS at the layout grade (`LAYOUT_GRADE` in `constraints/grades.mk`), runs the sign-off command on the lane and the top at 1.2 GHz and at 1.125 GHz, and our own checks (`make checks`), the timing ones once for each grade; `SIGNOFF_ARGS=--record` records the run's figures |
| `make signoff-cpe_top-1200`, `make signoff-cpe_top` | one level's sign-off at one grade |
| `make checks`, `make checks-grade-1200` | our own checks, or only the timing ones at one grade |
| `make handoff` | after `make signoff`, the hand-off views of both levels in `build/handoff/`: database, GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists with and without supplies, SDC for each mode and grade, and a manifest |
| `make cases`, `make cases-1200` | regenerates the testbench vectors from the reference model, at 4.5 or at 4.8 root cycles to a fabric cycle |
| `make check-mutant_compare` | compares the surviving mutants with the RTL at every port, with `test_mode` at 0 and at 1 (verification plan, Mutants) |
| `make cpe_lane-gds`, `make lane-views`, `make cpe_top-gds` | the layout stages through the ECO stage and GDS, and the lane's LEF and Liberty views |
| `make crossings-report-cpe_top GRADE=1200` | the crossings report of the related clocks at a grade (runs/cpe_top-crossings-1200.rst) |
| `make check-spare_census` | counts each level's spare cells on its final layout by kind and region, with the farthest register from a cluster |
| `make trial`, `make signoff-trial` | on a copy of the routed top, release 1.3's saturating slip counts made with spares only, and the sign-off's frozen check of it against the routed top (never handed off) |

The project needs the installed sign-off command `signoff`, which judges every level at
every grade (`signoff/cpe_lane.toml` and `signoff/cpe_top.toml` at 1.125 GHz,
`signoff/cpe_lane-1200.toml` and `signoff/cpe_top-1200.toml` at 1.2 GHz, with the
locked limits of the specification included in all four). The synthesis, layout,
simulation and equivalence tools and the steps each one runs are listed in
`tools/README.rst`; the rest of the project reaches them only through `tools/tools.mk`.
The integration notes for the chip team are in `doc/integration.rst`.

| folder | contents |
|---|---|
| `doc/` | design plan, interface specification, verification plan, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the SRAM model |
| `model/` | the bit-accurate reference model and the vector generator |
| `tests/cases/`, `tests/cases-1200/` | generated vectors of each grade and check inputs, with their generators |
| `tests/mutants/` | the surviving mutants' edits, harness and arctangent bench |
| `constraints/` | SDC for each level and mode, the speed grades and the lane's pin-arrival budget |
| `flow/` | the layout stages, their settings and the hand-off views |
| `scripts/` | our own checks |
| `signoff/` | sign-off configurations of each level and grade, locked limits and the pending list |
| `runs/` | the run table, run records, pictures and report excerpts |

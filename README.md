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

<img src="runs/release-9.png" alt="routed top" width="120" align="right">

*The routed top of release run 9 (145.2 um by 579.1 um): the eight lanes in the
west column, lane 0 at the north, the clock spine's M7 trunks beside them, the logic
column, the lookback SRAMs and the `fec_` strip in the east.*

One layout serves both grades. It is closed with the 1.2 GHz constraints and signed off
at 1.2 GHz and at 1.125 GHz, each with the locked limits of the specification included
(design plan, Speed grades).

## Targets and results

Every figure below is from release run 9, one `make signoff` from a clean checkout of
commit 61db4af with an empty build folder (run record runs/release-9.rst), on release
1.2.2's RTL (see Release 1.2.2). The call rebuilt both
levels to GDS, ran the sign-off command on each level at each grade, and then our own
checks (the scripts in `scripts/`) at each grade; the own checks' figures below come
from the same checks run beside the call on a byte-identical layout of the same commit.

### 1.2 GHz

| target (specification) | limit | result | source |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | sign-off bench check on the grade's vectors (`tests/cases-1200`) |
| latency, last block symbol to group phase at the derotator | 32 root cycles | 23, and 21 for the second block of a pair | own check `latency` |
| tracker state update | one quarter cycle | one quarter edge after capture | own check `latency` |
| lane, setup and hold in both modes at SS (5% OCV) and FF | met | setup +15.1 ps at SS, hold +10.5 ps at FF in both modes; SIGNOFF PASS, 28 checks | sign-off, `cpe_lane-1200` |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup +16.0 ps at SS, hold +10.9 ps at FF; SIGNOFF PASS, 29 checks | sign-off, `cpe_top-1200` |
| whole design flat, each lane's netlist and parasitics | met | setup +17.5 ps at SS, hold +8.3 ps at FF; shift mode +148.6 ps and +10.1 ps | own check `flat_timing` |
| pin-arrival budget at every lane | 55 ps SS, 40 ps FF | 22.4 ps at SS (lane 4), 12.9 ps at FF (lane 5) | own check `pin_arrival` |
| SRAM clock lead in the lane | 50 +- 5 ps at SS | both SRAMs within 2.0 ps of 50 ps (48.0 ps the farthest) | own check `sram_lead` |
| crossing skew, root to divided clocks | 100 ps | 42.2 ps, `clk_quarter` to `clk_root` at FF | own check `crossing_skew`, runs/cpe_top-crossings-1200.rst |
| skew within a domain | 100 ps | 60.6 ps on `clk_root` at SS, the SRAMs clocked ahead included; lane alone 52.7 ps | own check `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 500.1 ps root, 522.7 ps divided at SS | own check `insertion_delay` |
| lane, static IR drop | 1% | 0.846% | sign-off, `cpe_lane-1200` |
| top, static IR drop | 2% | 1.07% | sign-off, `cpe_top-1200` |
| power at the workload | estimate | 27.5 mW lane, 361.4 mW top with the lanes | sign-off power check |

### 1.125 GHz

| target (specification) | limit | result | source |
|---|---|---|---|
| throughput | 64 symbols per root cycle | 64 | sign-off bench check on the locked vectors (`tests/cases`) |
| lane, setup and hold in both modes at SS and FF | met | setup +32.9 ps at SS, hold +10.5 ps at FF in both modes; SIGNOFF PASS, 28 checks | sign-off, `cpe_lane` |
| top, setup and hold in both modes at SS and FF, lanes by their views | met | setup +33.8 ps at SS, hold +10.9 ps at FF; SIGNOFF PASS, 29 checks | sign-off, `cpe_top` |
| whole design flat | met | setup +35.3 ps at SS, hold +8.3 ps at FF; shift mode +204.1 ps and +10.1 ps | own check `flat_timing` |
| pin-arrival budget at every lane | 55 ps SS, 40 ps FF | 22.4 ps at SS, 12.9 ps at FF (the budget is absolute) | own check `pin_arrival` |
| crossing skew / skew within a domain | 100 ps / 100 ps | 42.2 ps / 60.6 ps | own checks `crossing_skew`, `domain_skew` |
| insertion delay, root / divided | 600 / 715 ps | 500.1 ps root, 522.7 ps divided | own check `insertion_delay` |
| static IR drop, lane / top | 1% / 2% | 0.795% / 1.01% | sign-off |
| power at the workload | estimate | 26.0 mW lane, 342.1 mW top with the lanes | sign-off power check |

### Both grades

| target (specification) | limit | result | source |
|---|---|---|---|
| register file crossings under resets of either side and of both | interface specification, Resets and Register file | 0 failures in 37,529 and 38,279 checks at 1.2 and 1.125 GHz; `cut_read` and `cut_commit` pass at both (checks of commit 8aa6fc4, see Status) | own checks `crossings_test`, `bench_runs` |
| lane outline | 5,600 to 6,000 um2, near 54% | 5,852 um2 (96.77 by 60.48 um), 55.7% placed, 1.60:1 | sign-off goal, own check `floorplan_figures` |
| top outline | at most 85,000 um2 | 84,053 um2 (145.2 by 579.1 um) | sign-off goal |
| channels between lanes | 12 um | 10.176 um | own check `floorplan_figures` |
| spare cells | about 1.5%, every register within about 20 um | lane 320 (1.50%, 18.0 um), top 912 (1.72%, 18.2 um), two clusters at each slip counter | own check `spare_census` |
| SLVT share | 28% of cells | 18.9% lane, 18.4% top, final layouts | own check `slvt_share` |
| scan | every chain shifts its length | 4 of 4 lane chains, 9 of 9 top chains, lockup latches at every change of clock, spare flops on none | own check `scan_shift`, floorplan check |
| size | lane about 17,400 synthesized | lane 18,500 synthesized, 21,345 placed with the spares; top's own 30,200 and 52,944 | sign-off size check |
| surviving mutants | the sign-off's bars | 3 of 30 at the top, 1 of 30 in the lane, each equal to the RTL at every port in functional mode, three of them not in test mode | sign-off, own check `mutant_compare` |

## Status

Both levels are signed off at both grades from one layout: in release run 9 `signoff
run` ends in SIGNOFF PASS for `cpe_lane-1200` (28 checks), `cpe_top-1200` (29),
`cpe_lane` (28) and `cpe_top` (29), in both modes at SS, TT and FF, with the locked
limits and the locked testbench, and the run's figures are recorded in runs/signoff.csv.
Every own check passes at both grades on a byte-identical layout of the same commit, run
beside the call: flat timing of the whole design (setup at SS +17.5 ps at 1.2 GHz and
+35.3 ps at 1.125 GHz, hold at FF +8.3 ps), pin arrival, the SRAM lead, crossing and
domain skew, insertion delay, the crossings reports, the register file crossings, the
`cut_read` run, the spare census, reset simulation, latency, scan shift, SLVT share,
floorplan figures and the mutant comparison (36 checks, exit 0), and the call's own run
of them passed the same 36 checks, so the call exited 0. The pending list
(`signoff/pending`) is empty.

Since release run 9 only tests have changed, and none of the sign-off's inputs (RTL,
constraints, flow, locked files, the bench's run list). A fabric reset that cuts a commit
write must never commit (interface specification, Resets). The vector run `cut_commit`
checks this for a commit write cut at the edge that ends its data phase, and the
crossings check's sweep `commit_fabric_cut` checks it with `HWDATA[0]` still 1 after the
reset, which the locked testbench cannot drive because it holds `HWDATA` at 0 outside a
write data phase. Each fails on its own bad input, a register file that takes the
commit at the cut edge and one that keeps `write_ctrl_q` through the reset (verification
plan, Runs and Register file crossings). On commit 8aa6fc4 `crossings_test` passes with
0 failures in 37,529 checks at 1.2 GHz and 38,279 at 1.125 GHz, and `bench_runs` passes
both of its runs at both grades. Both levels were laid out again from commit f3ce405 on a
new machine, and their final databases and GDS have the SHA-256 of release run 9's
(runs/release-9-handoff.txt). On that layout every own check of commit eea2e8e passed at
both grades (36 checks, `make -k checks CHECK_THREADS=4`) with release run 9's figures;
its `crossings_test` ran before the new sweep.

Thin or resting on estimates:

* The top's spare share is 1.72% against the census's limit of 1.75%: the top's layout
  has 2,854 fewer cells than release 1.2.1's with the same 912 spares.
* Flat hold at FF is +8.3 ps at both grades, and the sign-off's hold at FF +10.9 ps at
  the top and +10.5 ps in the lane.
* The SRAMs have a typical timing view only, derated 10% at SS and FF, so every timing
  figure of a path through an SRAM, and the power figures that count the SRAMs' own
  power (1.2 mW each on top of their Liberty power), are estimates at both grades. The
  SRAM lead of 50 ps is set and measured on these views.
* The 1.2 GHz grade's bench runs the locked testbench on vectors that the model writes
  at 4.8 root cycles to a fabric cycle; the locked vectors, written at 4.5, also pass at
  833.333 ps, because the bench chooses among eight landing edges of a commit. The
  generator under-costs slip-count reads (verification plan, Vector files).
* The lane's typical corner is timed with the slow corner's pin-arrival budget (design
  review, C-21).
* The crossings check sweeps a reset of both sides only at one point of a commit's send
  (the fabric reset at the edge after its data phase), and sweeps no fabric reset alone
  during a send, no reset of both sides during a slip-count read and no paused
  `clk_fabric` (verification plan, Register file crossings).
* A cut commit is checked only for a `CTRL` write taken while `COMMIT_BUSY` is clear. No
  test cuts a `CTRL` write in its wait state or a `LANE_MAP`, `GAIN` or `PILOT` write, and
  the vector runs cannot show a fault that needs `HWDATA` outside a write data phase.

The findings of releases 1.2.1 and 1.2.2 are in doc/design_review.rst (C-24 to C-29),
and the runs behind them in runs/ (release-8, release-9, runs.csv).

## Release 1.2.2

Release 1.2.2 is release 1.2.1 with one repair in the register file (design review
C-29). A reset of both sides that met a commit's send ended the request on the fabric
side while a root leaving reset could still apply the copy, so the lanes ran a map that
the fabric had cleared, `STAMP` read 0 and a later root reset sent nothing. The fabric
side now notes a request that such a reset ends, reads the synchronized configured flag
at the last of the eight quiet cycles that follow, and keeps the copy and the landing's
stamp when the root has applied it (interface specification, Resets). Its release run is
release run 9, the `make signoff` of commit 61db4af with `SIGNOFF_ARGS=--record` from a
clean checkout with an empty build folder (run record runs/release-9.rst). Only the top
was laid out again; the lane's layout is byte for byte release 1.2.1's.

* The own check `crossings_test` has a fifth sweep, `commit_both_reset`, which fails on
  release 1.2.1's register file at both grades (kept as the bad input
  `tests/cases/checks/crossings_both_reset_rtl.patch`) and passes on release 1.2.2's.
* The interface specification states when a reset of both sides happens and what
  becomes of a send or a snapshot that it meets, and the integration notes say how
  software tells the two outcomes apart.
* `signoff run --release` on release run 9's databases gives SIGNOFF PASS at all four
  configurations: `cpe_lane-1200` (29 checks), `cpe_top-1200` (30), `cpe_lane` (29) and
  `cpe_top` (30), lock and record included, and levels at the top. `make handoff` wrote
  both levels' views with both grades' constraints (manifest runs/release-9-handoff.txt).
* No ECO or metal-change script was needed for this release. Release 1.2's trial script
  (`flow/trial.tcl`, `make trial`) still runs at commit b3e04dc and was not run on this
  layout.

## Release 1.2.1

Release 1.2.1 is release 1.2 with the register file's clock crossings repaired (design
review C-24 to C-26) and both levels laid out again. Its release run is release run 8,
the `make signoff` of commit 78bfabc with `SIGNOFF_ARGS=--record` from a clean checkout
with an empty build folder (run record runs/release-8.rst). It ends in SIGNOFF PASS at
all four configurations, and `signoff run --release` on its databases gives SIGNOFF PASS
at `cpe_lane-1200` (29 checks) and `cpe_top-1200` (30 checks, lock, levels and record
included), the grade of the release. The 1.125 GHz configurations were not run with
`--release`, and `make handoff` was not run.

* Both handshakes between `clk_fabric` and the root clocks are four-phase and whole
  through a reset of either side: a request stays up until its acknowledge is seen, the
  data each side loads is still while the other may load it, and a request or
  acknowledge from before a reset never completes a later transfer. A slip-count read
  that a root reset meets gets ERROR or a count recorded before the reset, a read behind
  one that a fabric reset cut returns its own lane's count, and `COMMIT_BUSY` reads 1
  whenever `ROOT_IN_RESET` does with a configuration committed (interface
  specification, Resets and Register file).
* The tracker's next groups are selected by the staged flag alone, which keeps the root
  reset out of its adders (C-28). A cell left over a macro after global placement moves
  only into free rows that a spare cluster can reach (C-27), anchored spare clusters
  stay in their registers' region, and the ECO stage swaps threshold voltages on every
  path within 20 ps at SS.
* Two own checks cover the repair: `crossings_test` sweeps resets across both
  handshakes, and `bench_runs` runs the locked bench on the `cut_read` vectors, which
  the sign-off's bench (twelve runs at most) cannot take. Both fail on release 1.2's
  register file (verification plan, Register file crossings).
* The interface specification and the integration notes state the least root reset
  (eight root cycles with both clocks running), the power-on sequence, when `clk_fabric`
  may stop, the commit's timing, and what a read that a reset abandons does.
* Release 1.2's trial of saturating slip counts in metal (`make trial`, `make
  signoff-trial`) was made for release 1.2's layout. Its script stays in `flow/` and runs
  at commit b3e04dc; it was not run on release 1.2.1's layout.

## Release 1.2

Release 1.2 is release 1.1's design with spare cells in both levels, for changes in
metal only, and with four of release 1.1's findings fixed at their cause (design review
DR-27 to DR-31). Its release run is release run 5, the `make signoff` of commit 5a17bb6
with `SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder (run record
runs/release-5.rst), whose layouts are byte for byte those of the working folder's
cpe_lane-route-18 and cpe_top-route-26 (run record runs/release-1.2-base.rst). The RTL is
release 1.0's.

* Spares: clusters of sixteen RVT cells, 320 cells (1.52%) in the lane and 864 (1.50%)
  at the top, every register within 14.0 and 18.1 um of a cluster, two clusters at each
  lane's slip counter (design plan, Spare cells; integration notes, Spare cells). The
  lane is one site step wider and the top with it.
* Hold in both modes: the lane's hold at FF is +11.6 ps in shift mode as in functional
  mode, where release 1.1 kept +0.3 ps.
* Pin-arrival budget: each lane's `clk_half` comes from a copy of the divider gate at its
  `clk_root` tap, and the worst lane reads 22.7 ps at SS and 13.0 ps at FF against 55 and
  40 ps; the post-route trim moves nothing.
* SRAM lead: 47.3 ps at SS at both of the lane's SRAMs against 50 +- 5 ps, and 52.1 and
  48.7 ps on a second lane build with another placement seed, whose top reads a domain
  skew of 73.5 ps against 76.3 ps in the release.
* A trial of release 1.3's saturating slip counts, made with 56 spares on a copy of the
  routed top, passes the sign-off's frozen check with the base kept.

The call's own run of the checks had not ended when this was written, so its exit code
is not given; the same checks run beside it passed (exit 0). On its databases `signoff
run --release` gives SIGNOFF PASS at `cpe_lane-1200` (29 checks, lock and record
included) and `cpe_top-1200` (30 checks, lock, levels and record included), the grade of
the release, and at `cpe_lane` at 1.125 GHz (29 checks); `cpe_top` at 1.125 GHz was not
run with `--release`, and the hand-off and a repeat of the call were not made (run
record release-5). Open: the top's hold buffers rose to 6,092 and their causes were
named but not fixed (runs/size.rst), and the top's repair rebuilt 11,258 cells of logic
after the tap gates' enable net reached it unbuffered (design review, C-18, C-20).

## Release 1.1

Release 1.1 is the design of release run 4, the `make signoff` of commit 953dfca with
`SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder (run record
runs/release-4.rst): SIGNOFF PASS at both levels at 1.2 GHz and at 1.125 GHz, every own
check passing at both grades. On its databases `signoff run --release` gives SIGNOFF
PASS at `cpe_lane-1200` (29 checks, lock and record included) and at `cpe_top-1200` (30
checks, lock, levels and record included); at 1.125 GHz `cpe_lane` gives SIGNOFF PASS
(29 checks) and `cpe_top`, run again to its end on the same databases, SIGNOFF PASS (30
checks). The hand-off views, with the constraints of both grades, were built from the
same databases with `make handoff`; their manifest is runs/release-4-handoff.txt. No RTL
changed from release 1.0. Release run 3 (commit e298bc2, run record runs/release-3.rst)
was the first release of the grade and missed flat hold at FF. Release 1.1 stays
buildable from commit 953dfca with the same locked files: check it out in a fresh clone,
link `build/` to an empty folder, and run `make signoff`.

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
| `make trial`, `make signoff-trial` | on a copy of the routed top, release 1.3's saturating slip counts made with spares only, and the sign-off's frozen check of it against the routed top (never handed off); made for release 1.2's layout, and run at commit b3e04dc |
| `make check-crossings_test`, `make check-bench_runs` | the register file's crossings under resets, and the top's bench runs beyond the sign-off's twelve (`cut_read`, `cut_commit`), at both grades (verification plan, Register file crossings) |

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

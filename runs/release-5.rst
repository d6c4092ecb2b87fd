Release run 5: release 1.2 at both grades from one make signoff
===============================================================

Commit 5a17bb6, cloned afresh into an empty folder with an empty build folder and the
locked files beside it, and ``make signoff PNR_THREADS=8 CHECK_THREADS=4
SIGNOFF_ARGS=--record``, with the call's output and its exit code written to its log.
The call started at 20:31 UTC. Its layout of both levels was done at 20:41 UTC, and the
final DEF of each level is byte for byte the one of cpe_lane-route-18 and
cpe_top-route-26 built in the working folder (run record release-1.2-base), so the trial
of release 1.3's change and the analyses made there hold for this layout. The call then
ran the sign-off command on ``cpe_lane-1200``, ``cpe_top-1200``, ``cpe_lane`` and
``cpe_top`` in that order, one at a time, and after them every own check, the timing
ones once for each grade. The figures were recorded into runs/signoff.csv, so the
``record`` check was not applicable in this run.

From 20:48 UTC the own checks were also run beside the call on the same databases and
scripts, ``make -k checks CHECK_DIR=build/checks-par CHECK_THREADS=4``, so that their
results came before the call's own run of them.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 GHz
     - 1.125 GHz
   * - sign-off, lane
     - SIGNOFF PASS, 28 checks: setup +9.3 ps at SS, hold +11.6 ps at FF in both modes,
       IR 0.699%, 27.5 mW
     - SIGNOFF PASS, 28 checks: +33.0 ps, +11.6 ps, IR 0.657%, 26.0 mW
   * - sign-off, top
     - SIGNOFF PASS, 29 checks: setup +7.4 ps at SS, hold +10.6 ps at FF, IR 1.43%,
       361.8 mW
     - SIGNOFF PASS, 29 checks: +25.2 ps, +10.6 ps, IR 1.34%, 342.5 mW
   * - flat timing of the top
     - +7.9 ps setup at SS, +6.1 ps hold at FF; shift mode +241.5 / +8.5 ps
     - +25.7 / +6.1 ps; shift mode +297.1 / +8.5 ps
   * - flat timing of the lane
     - +7.4 ps setup, +11.8 ps hold
     - +33.0 ps, +11.8 ps
   * - pin arrival, worst lane
     - 22.7 ps at SS, 13.0 ps at FF, lane 3 (budgets 55 and 40 ps)
     - the same
   * - SRAM lead
     - 47.3 ps at SS at both SRAMs (50 +- 5 ps)
     - the same
   * - domain skew
     - 76.3 ps top, 52.6 ps lane
     - the same
   * - crossing skew
     - 53.2 ps, ``clk_root`` to ``clk_quarter`` at SS
     - the same; both crossings reports pass
   * - insertion
     - 521.2 ps root, 547.5 ps divided
     - the same
   * - spare census
     - lane 320 spares, 1.52%, 14.0 um; top 864 spares, 1.50%, 18.1 um
     - not grade-dependent
   * - scan shift
     - 4 of 4 lane chains, 9 of 9 top chains; 40 and 108 spare flops counted apart
     - not grade-dependent
   * - SLVT share
     - 19.7% lane, 19.0% whole design
     - not grade-dependent
   * - reset, latency, floorplan, mutants
     - pass: no unknown from root edge 8; 23 cycles; 55.3% placed; the four survivors
       equal in functional mode and as recorded in test mode
     - not grade-dependent

Against release run 4
---------------------

Figures of release 1.1's table that fall, and why:

* Lane setup at SS, +15.6 to +9.3 ps at 1.2 GHz and +39.2 to +33.0 ps at 1.125 GHz: its worst path, ``cfg_lane_enable``
  into ``pair_valid_wait``, crosses six SLVT hold buffers where release run 4 had five
  (design review C-23). Flat timing of the lane falls with it, +12.4 to +7.4 ps.
* Crossing skew, 37.2 to 53.2 ps (``clk_root`` to ``clk_quarter``). With the tap gates no
  gated trunk reaches a lane pin, so the root trunk lost the three delay buffers at its
  head that matched it to the gated trunks, and starts about 40 ps before the quarter
  trunk, whose registers the group delays can only delay.
* Lane IR drop, 0.406% to 0.699% at 1.2 GHz (0.386% to 0.657% at 1.125 GHz), now at a cell just east of the lower SRAM (4.9 mV) where
  release run 4's worst was the SRAM itself (2.84 mV). The lane's SRAMs now take 95 hold
  buffers on their east-facing inputs against 37, which may load the rails there; this
  was not traced.
* Cell area, power and cell counts rise with the spares, the SRAM inputs' hold buffers
  and, at the top, 9,152 more cells of rebuilt logic (runs/size.rst; design review C-18):
  lane cell area 2,871.4 um2, top 7,126.2 um2; 27.5 and 361.8 mW against 27.2 and
  359.8 mW at 1.2 GHz, and 342.5 against 340.6 mW at the top at 1.125 GHz.

Figures that improve: lane hold in shift mode +0.3 to +11.6 ps, flat top +2.9 / +4.4 to
+7.9 / +6.1 ps, pin arrival 51.9 / 37.5 to 22.7 / 13.0 ps, domain skew 87.2 to 76.3 ps,
insertion 554.3 / 570.1 to 521.2 / 547.5 ps, top setup +6.5 to +7.4 ps.
The sign-offs ended at 21:03 (``cpe_lane-1200``), 21:51 (``cpe_top-1200``), 22:10
(``cpe_lane``) and 22:51 UTC (``cpe_top``). The own checks beside the call ended at
23:09 UTC with every check passing (exit 0). The call then started its own run of the
checks, which had not ended when this record was written, so the call's exit code is
not given here.

Release bars and hand-off
-------------------------

On the same databases ``signoff run signoff/NAME.toml --release --out
build/signoff-release/NAME``, one configuration at a time while the call's own checks
ran, gave SIGNOFF PASS at ``cpe_lane-1200`` (29 checks, lock and record included, ended
23:04 UTC) and SIGNOFF PASS at ``cpe_top-1200`` (30 checks, lock, levels and record
included, ended 23:51 UTC). At 1.125 GHz ``cpe_lane`` with ``--release`` gave SIGNOFF PASS
(29 checks, ended 00:04 UTC); ``cpe_top`` at 1.125 GHz was not run with ``--release``,
and ``make handoff`` was not run.

.. code-block:: text

   SIGNOFF PASS cpe_lane-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cpe_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cpe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Release run 8: release 1.2.1 at both grades from one make signoff
=================================================================

Commit 78bfabc, cloned afresh into an empty folder with an empty build folder and the
locked files beside it, and ``make signoff PNR_THREADS=8 CHECK_THREADS=4
SIGNOFF_ARGS=--record``, with the call's output and its exit code written to its log.
The call started at 18:59 UTC and had laid out both levels by 19:07 UTC; the final DEF
of each level is byte for byte the one built in the working folder from the same commit.
The call then ran the sign-off command on ``cpe_lane-1200``, ``cpe_top-1200``,
``cpe_lane`` and ``cpe_top`` in that order, one at a time, and after them every own
check, the timing ones once for each grade. The figures were recorded into
runs/signoff.csv, so the ``record`` check was not applicable in this run.

From 19:00 UTC the own checks were also run beside the call in the working folder, on
the byte-identical layout and the same scripts (``make -k checks CHECK_THREADS=4
CHECK_DIR=build/checks8``), so that their results came before the call's own run of them.

How the release got here
------------------------

Release 1.2.1 repairs the register file's crossings (design review C-24 to C-26). Its
layout took three release calls:

* Release run 6 (commit a44d722, 16:58 UTC) passed the sign-off at ``cpe_lane-1200``,
  ``cpe_top-1200`` (setup +3.1 ps at SS) and ``cpe_lane``, but the own spare census
  failed the top: one of slip counter 5's two anchored clusters had taken the nearest
  free point outside the middle region. It was stopped during ``cpe_top``. Anchored
  clusters now stay inside their registers' region (commit 958a7d6).
* Release run 7 (commit 958a7d6, 17:54 UTC) passed the census, but ``cpe_top-1200``
  failed setup at SS by 2.7 ps on ``u_slip_correct[2].u_slip_correct.pilot_symbols[1]``
  into ``u_slip_detect.quadrant_prev[5]``, where the router had read +10.0 ps after its
  ECO stage. It was stopped during ``cpe_top``. The ECO stage now swaps threshold
  voltages on every path within 20 ps at SS (commit 78bfabc); on the same routed
  database the sign-off's slack check then read +0.3 ps.

Before these, the top's first layout of the repaired RTL missed setup at SS by 158.5 ps
after placement, every failing path from the root reset synchronizer into the tracker's
reference adders (C-28), and the second stopped in the spare stage with a register
moved into the blocked channel between lanes 3 and 4 (C-27). Both are in runs/runs.csv
(cpe_top-place-27 and -28).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 GHz
     - 1.125 GHz
   * - sign-off, lane
     - SIGNOFF PASS, 28 checks: setup +15.1 ps at SS, hold +10.5 ps at FF in both modes,
       IR 0.846%, 27.5 mW
     - SIGNOFF PASS, 28 checks: +32.9 ps, +10.5 ps, IR 0.795%, 26.0 mW
   * - sign-off, top
     - SIGNOFF PASS, 29 checks: setup +0.3 ps at SS, hold +5.8 ps at FF, shift mode +237.5 / +7.4 ps, IR 1.16%, 361.9 mW
     - SIGNOFF PASS, 29 checks: +27.0 ps, +5.8 ps, IR 1.09%, 342.6 mW
   * - flat timing of the top
     - +14.4 ps setup at SS, +4.8 ps hold at FF; shift mode +229.6 / +6.5 ps
     - +32.2 / +4.8 ps; shift mode +285.2 / +6.5 ps
   * - flat timing of the lane
     - +16.2 ps setup, +10.7 ps hold
     - +34.0 ps, +10.7 ps
   * - pin arrival, worst lane
     - 22.6 ps at SS (lane 3), 12.9 ps at FF (lane 6); budgets 55 and 40 ps
     - the same
   * - SRAM lead
     - 48.0 ps at SS at the farther SRAM (50 +- 5 ps)
     - the same
   * - domain skew
     - 84.2 ps top, 52.7 ps lane
     - the same
   * - crossing skew
     - 47.9 ps, ``clk_root`` to ``clk_quarter`` at SS; both crossings reports pass
     - the same; both crossings reports pass
   * - insertion
     - 530.8 ps root, 537.8 ps divided
     - the same
   * - register file crossings, ``cut_read``
     - 0 failures in 36,590 checks; BENCH PASS
     - 0 failures in 37,348 checks; BENCH PASS
   * - spare census
     - lane 320 spares, 1.50%, 18.0 um; top 912 spares, 1.63%, 18.9 um, 16 anchored
       clusters in the middle region, the farthest 20.0 um from its slip counter
     - not grade-dependent
   * - scan shift
     - 4 of 4 lane chains, 9 of 9 top chains
     - not grade-dependent
   * - SLVT share
     - 18.9% lane, 16.8% top
     - not grade-dependent
   * - reset, latency, floorplan, mutants
     - pass: no unknown from root edge 8; 23 cycles; 55.7% placed; the four survivors
       equal in functional mode and as recorded in test mode
     - not grade-dependent

Against release run 5
---------------------

Figures that fall against release 1.2, and why:

* Top setup at SS at 1.2 GHz, +7.4 to +0.3 ps: the repaired RTL gave a new synthesis
  and layout of the top, whose worst paths now run from a slip corrector's pilot symbols
  on ``clk_root`` into the slip detector at a quarter edge through three or four RVT hold
  buffers. The sign-off reads up to 12.7 ps more on them than the router does; the ECO
  stage's swaps cannot take the hold buffers without losing hold at FF. This was not
  traced further.
* Top hold at FF, +10.6 to +5.8 ps, and flat hold +6.1 to +4.8 ps, on the ``rx_symbols``
  inputs into lane 3. Release run 6's layout, before the ECO change, read +11.8 ps at the
  sign-off, and release run 7's +5.8 ps, with the same routed lane; the cause was not
  traced.
* SLVT share 19.7 / 19.0% to 18.9 / 16.8% (lane / top) and lane setup at 1.2 GHz +9.3 to
  +15.1 ps: the lane's layout changed with the macro exits (C-27).
* Spares at the top 864 to 912 (1.50 to 1.63%), 57 clusters.

.. code-block:: text

   SIGNOFF PASS cpe_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpe_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK flat_timing PASS cpe_top setup 14.4 ps, hold 4.8 ps (limit 0 ps)
   CHECK flat_timing PASS cpe_top setup 32.2 ps, hold 4.8 ps (limit 0 ps)
   CHECK crossings_test PASS 0 failures in 36590 checks (limit 0 failures)
   CHECK crossings_test PASS 0 failures in 37348 checks (limit 0 failures)
   CHECK bench_runs PASS 1 of 1 runs pass (limit BENCH PASS in every run)
   CHECK spare_census PASS 912 spares, 1.63%, farthest 18.9 um (limit share 1.25% to 1.75%, reach from settings)

The sign-offs ended at 19:10 (``cpe_lane-1200``), 19:32 (``cpe_top-1200``), 19:38
(``cpe_lane``) and 20:00 UTC (``cpe_top``). The own checks beside the call ended at
20:00 UTC with 36 checks passing and none failing (exit 0). The call then ran its own
checks, which ended at 21:04 UTC with the same 36 checks passing, and the call exited 0.
The crossings reports in runs/ are those of the call.

On the same databases ``signoff run signoff/NAME.toml --release --out
build/signoff-release/NAME``, one configuration at a time, gave SIGNOFF PASS at
``cpe_lane-1200`` (29 checks, lock and record included, ended 21:16 UTC) and at
``cpe_top-1200`` (30 checks, lock, levels and record included, ended 21:33 UTC), the
grade of the release. The 1.125 GHz configurations were not run with ``--release``, and
``make handoff`` was not run.

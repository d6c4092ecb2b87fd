Release run 9: release 1.2.2 at both grades from one make signoff
=================================================================

Commit 61db4af, cloned afresh into an empty folder with an empty build folder and the
locked files beside it, and ``make signoff PNR_THREADS=8 CHECK_THREADS=4
SIGNOFF_ARGS=--record``, with the call's output and its exit code written to its log.
The call started at 22:52 UTC and had laid out both levels by 22:56 UTC; the final DEF
of each level is byte for byte the one built in the working folder from the same RTL
and constraints, and the lane's is byte for byte release run 8's. The call then ran the
sign-off command on ``cpe_lane-1200``, ``cpe_top-1200``, ``cpe_lane`` and ``cpe_top``
in that order, one at a time, and after them every own check, the timing ones once for
each grade. The figures were recorded into runs/signoff.csv, so the ``record`` check was
not applicable in this run.

From 23:06 UTC the own checks were also run beside the call in the working folder, on
the byte-identical layout and the same scripts (``make -k checks CHECK_THREADS=4
CHECK_DIR=build/checks9``), so that their results came before the call's own run of them.

What changed
------------

Release 1.2.2 is release 1.2.1 with one repair in the register file (design review
C-29): a reset of both sides that meets a commit's send could let the root apply the
copy that the fabric side had cleared, with ``STAMP`` at 0 and no send after a later
root reset. The fabric side now keeps such a copy and takes its stamp when the root
has applied it. The own check ``crossings_test`` has a fifth sweep,
``commit_both_reset``, which fails on release 1.2.1's register file at both grades and
passes on this commit. Only the top's RTL changed, so only the top was laid out again;
its layout is cpe_top-route-30 in runs/runs.csv.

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
     - SIGNOFF PASS, 29 checks: setup +16.0 ps at SS, hold +10.9 ps at FF, shift mode
       +151.9 / +10.9 ps, IR 1.07%, 361.4 mW
     - SIGNOFF PASS, 29 checks: +33.8 ps, +10.9 ps, IR 1.01%, 342.1 mW
   * - flat timing of the top
     - +17.5 ps setup at SS, +8.3 ps hold at FF; shift mode +148.6 / +10.1 ps
     - +35.3 / +8.3 ps; shift mode +204.1 / +10.1 ps
   * - flat timing of the lane
     - +16.2 ps setup, +10.7 ps hold
     - +34.0 ps, +10.7 ps
   * - pin arrival, worst lane
     - 22.4 ps at SS (lane 4), 12.9 ps at FF (lane 5); budgets 55 and 40 ps
     - the same
   * - SRAM lead
     - 48.0 ps at SS at the farther SRAM (50 +- 5 ps)
     - the same
   * - domain skew
     - 60.6 ps top, 52.7 ps lane
     - the same
   * - crossing skew
     - 42.2 ps, ``clk_quarter`` to ``clk_root`` at FF; both crossings reports pass
     - the same; both crossings reports pass
   * - insertion
     - 500.1 ps root, 522.7 ps divided
     - the same
   * - register file crossings, ``cut_read``
     - 0 failures in 37,046 checks; BENCH PASS
     - 0 failures in 37,796 checks; BENCH PASS
   * - spare census
     - lane 320 spares, 1.50%, 18.0 um; top 912 spares, 1.72%, 18.2 um
     - not grade-dependent
   * - scan shift
     - 4 of 4 lane chains, 9 of 9 top chains
     - not grade-dependent
   * - SLVT share
     - 18.9% lane, 18.4% top
     - not grade-dependent
   * - reset, latency, floorplan, mutants
     - pass: no unknown from root edge 8; 23 cycles; 55.7% placed; the four survivors
       equal in functional mode and as recorded in test mode
     - not grade-dependent

Against release run 8
---------------------

The top's new synthesis (30,200 cells against 30,054) gave a layout of 52,968 cells
against 55,822: by instance name, 3,620 cells made by the repair steps against 9,583,
and 4,984 hold buffers against 6,088. The top's worst setup path at SS is now an
``rx_symbols`` input into lane 4 (+16.0 ps at 1.2 GHz), where release run 8 read +0.3 ps
on the slip correctors' pilot symbols into the slip detector; the ECO stage swapped 846
cells to LVT and left 4 endpoints within 20 ps. Hold at FF rose from +5.8 to +10.9 ps at
the sign-off and from +4.8 to +8.3 ps flat, domain skew fell from 84.2 to 60.6 ps and
insertion from 530.8 / 537.8 to 500.1 / 522.7 ps. The top's spare share rose from 1.63
to 1.72% with the same 912 spares in fewer cells, near the limit of 1.75%. None of these
was traced to a single cause; the register file's change itself is a few gates.

.. code-block:: text

   SIGNOFF PASS cpe_lane-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpe_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cpe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK flat_timing PASS cpe_top setup 17.5 ps, hold 8.3 ps (limit 0 ps)
   CHECK flat_timing PASS cpe_top setup 35.3 ps, hold 8.3 ps (limit 0 ps)
   CHECK crossings_test PASS 0 failures in 37046 checks (limit 0 failures)
   CHECK crossings_test PASS 0 failures in 37796 checks (limit 0 failures)
   CHECK spare_census PASS 912 spares, 1.72%, farthest 18.2 um (limit share 1.25% to 1.75%, reach from settings)

The sign-offs ended at 23:01 (``cpe_lane-1200``), 23:26 (``cpe_top-1200``), 23:32
(``cpe_lane``) and 23:54 UTC (``cpe_top``). The own checks beside the call ended at
00:10 UTC with 36 checks passing and none failing (exit 0). The call then ran its own
checks, which ended at 00:58 UTC with the same 36 checks passing, and the call exited 0.
The crossings reports in runs/ are those of the call; the ones beside it differ only in
the stage dates they print.

On the same databases ``signoff run signoff/NAME.toml --release --out
build/signoff-release/NAME``, one configuration at a time and beside the call's own
checks, gave SIGNOFF PASS at ``cpe_lane-1200`` (29 checks, lock and record included,
ended 00:08 UTC), ``cpe_top-1200`` (30 checks, lock, levels and record included, ended
00:31 UTC), ``cpe_lane`` (29, ended 00:37 UTC) and ``cpe_top`` (30, ended 00:59 UTC).

``make handoff PNR_THREADS=4`` ran from 00:12 to 00:14 UTC in the working folder, a clean
work tree of commit 61db4af whose final databases and GDS of both levels have the same
SHA-256 as the call's. Its manifest is runs/release-9-handoff.txt.

Release run 4: both grades from one make signoff
================================================

Commit 953dfca, cloned afresh into an empty folder with an empty build folder and the
locked files beside it, and ``make signoff PNR_THREADS=8 CHECK_THREADS=4
SIGNOFF_ARGS=--record``. The call synthesized and laid out both levels at the 1.2 GHz
grade, ran the sign-off command on ``cpe_lane-1200``, ``cpe_top-1200``, ``cpe_lane`` and
``cpe_top`` in that order, one at a time, and then every own check, the timing ones once
for each grade. The sign-off's figures were recorded into runs/signoff.csv, so its
``record`` check was not applicable in this run. The call started at 13:12 UTC, its
layout of both levels was done at 13:25 UTC, and its four sign-offs ended at 13:31,
14:17, 14:40 and 15:24 UTC. Its own checks ended at 17:36 UTC with every check passing,
and the call ended then. Its log holds no failed step, so by the recipe of ``make
signoff`` it exited with 0; the exit code itself was not captured. The 1.125 GHz timing
checks were also run a second time beside the call, ``make checks-grade-1125
CHECK_DIR=build/checks-par``, on the same databases and scripts, with the same figures
and the same crossings reports.

Against release run 3 (commit e298bc2) one change reaches the layout: the lane's hold
repair uses SLVT buffers only, and the flops behind the ``rx_`` ports are SLVT scan
flops kept by ``dont_touch`` (commit d9fa611; design plan, The west window; run record
grade-1200-closure). The layout equals the working folder's cpe_lane-route-14 and
cpe_top-route-21: the same router figures to the tenth of a ps (lane +12.1 ps setup at
SS and +12.5 ps hold at FF, top +10.0 ps and +11.1 ps after the ECO stage), the same
cell counts (20,787 and 50,418 in the router's count) and the same ECO stage, which
swapped 197 cells to LVT at the top and trimmed no lane: ``clk_root`` reached lanes 2
and 3 8.6 and 10.2 ps before ``clk_half``, which the trim leaves, and every other lane
was within 4.9 ps.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 GHz
     - 1.125 GHz
   * - sign-off, lane
     - SIGNOFF PASS, 28 checks: setup +15.6 ps at SS, hold +0.3 ps (shift mode, FF;
       +12.0 ps in functional mode), IR 0.406%, 27.2 mW
     - SIGNOFF PASS, 28 checks: setup +39.2 ps, hold +0.3 ps (shift, FF), IR 0.386%,
       25.8 mW
   * - sign-off, top
     - SIGNOFF PASS, 29 checks: setup +6.5 ps at SS (``rx_symbols[106]`` into lane 0),
       hold +10.6 ps at FF (``rx_pilot[3]`` into lane 3), IR 1.55%, 359.8 mW
     - SIGNOFF PASS, 29 checks: setup +24.2 ps, hold +10.6 ps, IR 1.47%, 340.6 mW
   * - flat timing, lane
     - PASS, setup +12.4 ps, hold +0.8 ps (shift mode at FF)
     - PASS, setup +39.4 ps, hold +0.8 ps
   * - flat timing, top
     - PASS, setup +2.9 ps at SS, hold +4.4 ps at FF in functional mode (shift mode
       +266.0 ps and +7.2 ps)
     - PASS, setup +20.7 ps at SS, hold +4.4 ps at FF (shift mode +321.6 ps and +7.2 ps)
   * - domain skew
     - PASS, lane 69.4 ps, top 87.2 ps on ``clk_root`` at SS
     - PASS, the same figures: the check times the same clock trees
   * - crossing skew
     - PASS, 37.2 ps from ``clk_root`` to ``clk_quarter`` at SS
     - PASS, 37.2 ps
   * - insertion delay
     - PASS, root 554.3 ps, divided 570.1 ps
     - PASS, the same figures
   * - pin arrival
     - PASS, 51.9 ps at SS and 37.5 ps at FF, both at lane 3
     - PASS, the same figures (the budget is absolute)
   * - crossings reports
     - PASS: lane worst skew 9.2 ps from ``clk_root`` to ``clk_half``, top 40.2 ps from
       ``clk_half`` to ``clk_quarter`` at FF (runs/cpe_lane-crossings-1200.rst,
       runs/cpe_top-crossings-1200.rst)
     - PASS: lane worst skew 9.2 ps, top 40.2 ps (runs/cpe_lane-crossings-1125.rst,
       runs/cpe_top-crossings-1125.rst)
   * - reset simulation, latency, scan shift
     - PASS: no unknown after root edge 8; 23 cycles, state update 4 cycles after
       capture; 4 of 4 lane chains, 9 of 9 top chains
     - the same RTL and netlists
   * - SLVT share, floorplan figures, mutant comparison
     - PASS: 18.2% lane, 18.4% whole design; lane 51.6% at the floorplan and 55.5%
       placed at 1.57:1, channels 10.176 um; 4 of 4 survivors equal over 52 stimuli
     - the same layout

The lane's hold of +0.3 ps is in shift mode, from ``cfg_lane_enable`` to
``enable_seen``: the lane's shift-mode constraints give that input a minimum delay of 0,
where the functional ones give 30 ps (C-10), and the router repairs hold only through
the functional constraints (design review, C-16). Release run 3 read +2.3 ps, also in
shift mode at FF.

Release bars and hand-off
-------------------------

On the same databases ``signoff run signoff/NAME.toml --release --out
build/signoff-release/NAME``, one configuration at a time while the call's own checks
ran, gave SIGNOFF PASS at ``cpe_lane-1200`` (29 checks, lock and record included) and
SIGNOFF PASS at ``cpe_top-1200`` (30 checks, lock, levels and record included).
At 1.125 GHz, in the same way, ``cpe_lane`` gave SIGNOFF PASS (29 checks, lock and
record included). The first run of ``cpe_top`` with ``--release`` had not ended when this
record was first written and was cut off by the end of that session after ``equiv``. It
was run again to its end on the same databases, which were still in the release run's
build folder (``--out build/signoff-release/cpe_top-rerun``, 6 jobs, 62 minutes): SIGNOFF
PASS, 30 checks (lock, levels and record included), with setup +24.2 ps and hold
+10.6 ps, the figures of the call's own run.

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote both levels' views from the same databases, with the constraints
of both grades (``make handoff PNR_THREADS=2``, beside the call's checks); the manifest
is runs/release-4-handoff.txt. It says that the work tree was not clean, because the
run's ``--record`` had rewritten runs/signoff.csv. Against release run 3's manifest the
constraint files and both LEF abstracts keep their checksums (the outlines and pins did
not change); the databases, GDS, netlists, Liberty and SPEF views of both levels
changed.

The picture runs/release-4.png was drawn from the top's final DEF with the flow's
picture script (``make cpe_top-whole-picture``) in the working folder, whose build of
commit d9fa611 gives a final DEF byte-identical to this run's at both levels.

Not run
-------

No repeat of the whole call was made. The SRAM paths and power are estimates on a
typical view, as the sign-off's notes say.

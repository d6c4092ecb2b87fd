Release run 3: both grades from one make signoff
================================================

Commit e298bc2, cloned afresh into an empty folder with an empty build folder and the
locked files beside it, and ``make signoff PNR_THREADS=8 CHECK_THREADS=4
SIGNOFF_ARGS=--record``. The call synthesized and laid out both levels at the 1.2 GHz
grade, ran the sign-off command on ``cpe_lane-1200``, ``cpe_top-1200``, ``cpe_lane``
and ``cpe_top`` in that order, one at a time, and then every own check, the timing
ones once for each grade. The sign-off's figures were recorded into runs/signoff.csv,
so its ``record`` check was not applicable in this run. The call started at 09:08 UTC.
The sign-offs ended at 10:38 UTC and the 1.2 GHz checks at 11:23 UTC; its 1.125 GHz
checks were still running when this record was written. The 1.125 GHz column of the
timing checks below therefore comes from a second run of the same checks beside the
call, ``make checks-grade-1125 CHECK_DIR=build/checks-par``, on the same databases
and scripts.

The layout equals the working folder's cpe_lane-route-9 and cpe_top-route-18: the same
router figures to the tenth of a ps, and the same ECO stage. The ECO stage swapped 326
cells to LVT at the top and trimmed no lane: ``clk_root`` reached lanes 2 and 3 10.3
and 8.6 ps before ``clk_half``, which the trim now leaves, and every other lane was
within 4.8 ps.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - 1.2 GHz
     - 1.125 GHz
   * - sign-off, lane
     - SIGNOFF PASS, 28 checks: setup +6.9 ps at SS, hold +2.3 ps (shift, FF), IR 0.406%,
       27.0 mW
     - SIGNOFF PASS, 28 checks: setup +24.6 ps, hold +2.3 ps, IR 0.386%, 25.5 mW
   * - sign-off, top
     - SIGNOFF PASS, 29 checks: setup +4.5 ps at SS, hold +2.2 ps at FF, IR 1.48%,
       357.8 mW
     - SIGNOFF PASS, 29 checks: setup +22.3 ps, hold +2.2 ps, IR 1.39%, 338.7 mW
   * - flat timing, lane
     - PASS, setup +6.8 ps, hold +2.7 ps
     - PASS, setup +24.6 ps, hold +2.7 ps
   * - flat timing, top
     - FAIL, setup +0.1 ps at SS, hold -0.6 ps at FF on 11 inputs into lane 1 in
       functional mode (shift mode +190.8 ps and +2.2 ps)
     - FAIL, setup +17.9 ps at SS, hold -0.6 ps at FF on the same 11 inputs (shift mode +246.4 ps and +2.2 ps)
   * - domain skew
     - PASS, lane 69.9 ps, top 83.2 ps on ``clk_root`` at SS
     - PASS, the same figures: the check times the same clock trees
   * - crossing skew
     - PASS, 51.1 ps from ``clk_quarter`` to ``clk_root`` at SS
     - PASS, 51.1 ps
   * - insertion delay
     - PASS, root 545.4 ps, divided 569.7 ps
     - PASS, the same figures
   * - pin arrival
     - PASS, 51.6 ps at SS and 38.1 ps at FF, both at lane 2
     - PASS, the same figures (the budget is absolute)
   * - crossings reports
     - PASS: lane worst skew 11.9 ps from ``clk_root`` to ``clk_half``, top 51.1 ps from ``clk_quarter`` to ``clk_root`` (runs/cpe_lane-crossings-1200.rst, runs/cpe_top-crossings-1200.rst)
     - PASS: lane worst skew 11.9 ps, top 51.1 ps (runs/cpe_lane-crossings-1125.rst, runs/cpe_top-crossings-1125.rst)
   * - reset simulation, latency, scan shift
     - PASS: no unknown after root edge 8; 23 cycles, state update 4 cycles after
       capture; 4 of 4 lane chains, 9 of 9 top chains
     - the same RTL and netlists
   * - SLVT share, floorplan figures, mutant comparison
     - PASS: 13.0% lane, 13.9% whole design; lane 51.6% at the floorplan and 55.8%
       placed at 1.57:1, channels 10.176 um; 4 of 4 survivors equal over 52 stimuli
     - the same layout

The flat hold miss is the one of cpe_top-route-17 and -18 (run record
grade-1200-closure): hold does not depend on the period, so it stands at both grades,
and it is listed in signoff/pending. The call's checks step fails on it, so the call
cannot end with exit code 0; it had not ended when this record was written.

Release bars and hand-off
-------------------------

On the same databases, ``signoff run signoff/cpe_lane-1200.toml --release`` gave
SIGNOFF PASS, 29 checks (lock and record included), and ``signoff run
signoff/cpe_top-1200.toml --release`` gave SIGNOFF PASS, 30 checks (lock, levels and record included). ``make handoff`` then wrote both
levels' views, with the constraints of both grades; the manifest is
runs/release-3-handoff.txt. It says that the work tree was not clean, because the run's
``--record`` had rewritten runs/signoff.csv.

Not run
-------

The 1.125 GHz configurations were not run with ``--release``. No repeat of the whole
call was made. The SRAM paths and power are estimates on a typical view, as the
sign-off's notes say.

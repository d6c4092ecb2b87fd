cpe_lane routing 4: constraints read again on the routed wires
==============================================================

The routing stage now reads the constraints again after global routing, after
its repair and after extraction, so that the port delays count from the
register nearest the mean clock arrival on the wires of that step, as the
sign-off chooses it (the cause is in cpe_top-route-4). The lane was rebuilt
with ``make cpe_lane-gds lane-views PNR_THREADS=8`` from the same netlist
(17,385 cells from synthesis), and signed off again with
``make signoff-cpe_lane SIGNOFF_RUN_JOBS=4``. The ECO stage found nothing to
mend and passed the routed database on.

.. list-table::
   :header-rows: 1

   * - run
     - router: setup SS / hold FF (ps)
     - sign-off: setup SS / hold FF (ps)
     - placed cells
     - utilization
     - verdict
   * - cpe_lane-route-3
     - 20.4 / 10.2
     - 26.7 / 10.0
     - 19,191
     - 54.8%
     - SIGNOFF PASS, 27 checks
   * - cpe_lane-route-4
     - 17.5 / 12.3
     - 23.7 / 12.3
     - 19,314
     - 55.0%
     - SIGNOFF PASS, 28 checks

Sign-off lines of cpe_lane-route-4::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       15 of 15 items passed
    SIGNOFF PASS cpe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Figures from the run's report: static drop 0.386% of VDD, clock skew 13.9 ps,
insertion from the clock pin 166.6 ps at SS and 92.9 ps at FF, 25.1 mW on the
sign-off's workload.

What failed or went unchecked
-----------------------------

* The recorded figures in runs/signoff.csv were not renewed, since all stayed
  within the record check's 2%.
